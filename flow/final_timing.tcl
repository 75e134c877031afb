source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same SPEF. Each corner
# reads it on its own, or the fast corner keeps the slow corner's annotation.
foreach corner {slow fast} { read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef }

# The saved constraints no longer source the helper that finds the mean clock arrival.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

set report_stage final
source flow/clock_report.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
