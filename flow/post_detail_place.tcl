global_connect

set density_stage detail_place
source flow/density.tcl
