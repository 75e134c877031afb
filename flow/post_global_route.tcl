# The saved constraints no longer source the helper that finds the mean clock arrival.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

set report_stage global_route
source flow/clock_report.tcl
