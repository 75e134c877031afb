source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The timing model would add the source latency to every arc
set_clock_latency -source 0 [all_clocks]

# One corner is loaded in each session, so the fast model keeps the fast clock-to-output
write_timing_model -library_name crepe_ilf_$::env(CORNERS) $::env(VIEW_DIR)/crepe_ilf_$::env(CORNERS).lib

# ABSTRACTS
# The bloated abstract gives the pins and the full cover of M1 to M6. Its M7 cover is replaced
# by the block's own M7 metal, taken from the detailed abstract, so the reserved tracks stay
# open to the decoder's buses.
if {$::env(CORNERS) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/6_views_bloated.lef

  # The reservation's blockages are no metal, and would close every reserved track in the
  # detailed abstract. The session ends without saving the database.
  foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  write_abstract_lef -bloat_factor 0 $::env(RESULTS_DIR)/6_views_detail.lef
}
