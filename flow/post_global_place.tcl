source flow/scan.tcl
stitch_scan_chains 1200 10.8 $::env(RESULTS_DIR)/scan_chains.txt
build_scan_enable_tree 32 24 10.8
global_connect

set density_stage global_place
source flow/density.tcl
