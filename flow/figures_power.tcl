# LIBRARIES AND LAYOUT
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/6_final.odb

# Every cell must take its power from the typical libraries. The SRAM has a single view.
set corners {}
set physical {}
foreach inst [get_cells *] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    dict incr physical [get_property $inst ref_name]
    continue
  }
  set library [get_name [$cell liberty_library]]
  if {![regexp {_(TT|SS|FF)_} $library -> corner]} { set corner single }
  dict incr corners $corner
}
puts "cells without Liberty views: $physical"
if {![dict exists $corners TT] || [dict exists $corners SS] || [dict exists $corners FF]} {
  error "cells are not all from the typical corner: $corners"
}

# CONSTRAINTS AND PARASITICS
# The project's constraints stand in for the saved ones, whose driving cells name the slow
# library. The port budgets then count from the clock edge, which power does not use.
set ::clock_tree_built 0
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# ACTIVITY
read_saif -scope crepe_ilf_tb/dut $::env(POWER_ACTIVITY)
with_output_to_variable annotation report_activity_annotation
puts $annotation
set counts {}
foreach {line source count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $annotation] {
  dict set counts $source $count
}
set read [expr {[dict exists $counts saif] ? [dict get $counts saif] : 0}]
set pins [tcl::mathop::+ {*}[dict values $counts]]
if {$pins == 0 || $read < 0.95 * $pins} {
  error "activity file annotates $read of $pins pins"
}

# POWER
with_output_to_variable text {report_power -digits 6}
puts $text
set groups {}
foreach group {Clock Macro Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
    error "report_power gave no $group line"
  }
  dict set groups $group [list $total $leakage]
}
set total [expr {[lindex [dict get $groups Total] 0] * 1e3}]
set macro [expr {[lindex [dict get $groups Macro] 0] * 1e3}]
set report [open $::env(POWER_REPORT) w]
puts $report [format {{"activity": "%s", "corner": "TT", "annotated_pins": %d, "pins": %d, "total_mw": %.6f, "macro_mw": %.6f, "clock_mw": %.6f, "leakage_mw": %.6f}} \
  $::env(POWER_ACTIVITY) $read $pins $total $macro [expr {[lindex [dict get $groups Clock] 0] * 1e3}] \
  [expr {[lindex [dict get $groups Total] 1] * 1e3}]]
close $report
puts [format "power %s: total %.3f mW, macros %.3f mW, standard cells %.3f mW" \
  [file rootname [file tail $::env(POWER_ACTIVITY)]] $total $macro [expr {$total - $macro}]]
