source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The timing model would add the source latency to every arc
set_clock_latency -source 0 [all_clocks]

# One corner is loaded in each session, so the fast model keeps the fast clock-to-output
write_timing_model -library_name crepe_ilf_$::env(CORNERS) $::env(VIEW_DIR)/crepe_ilf_$::env(CORNERS).lib
if {$::env(CORNERS) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/crepe_ilf.lef
}
