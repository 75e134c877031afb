source flow/scan.tcl
source flow/spares.tcl
place_spare_clusters $::env(SPARE_PITCH) $::env(SPARE_CELLS) $::env(SPARE_FLOPS) $::env(SPARE_GATE) \
  $::env(SPARE_TIE)
stitch_scan_chains 1200 10.8 $::env(RESULTS_DIR)/scan_chains.txt
build_scan_enable_tree 32 24 10.8
protect_spares 1
global_connect

set density_stage global_place
source flow/density.tcl
