source $::env(SCRIPTS_DIR)/util.tcl

# TREE STAGE AT THE TYPICAL CORNER
# The estimate that judged each tree structure: power at TT on the clock tree stage's database,
# wires estimated from placement, with the data pins' activity taken from a workload run and the
# clock pins left to the timer, which carries the clock through the gates by their enables.
# The activity comes either from sign-off's power check of the same netlist (CLOCK_ACTIVITY, a pin
# each) or from a workload run of the tree stage's own netlist (CLOCK_NET_ACTIVITY, a net each,
# from scripts/figures/net_activity.py).
set from_nets [expr {![env_var_exists_and_non_empty CLOCK_ACTIVITY]}]
if {$from_nets} {
  if {![env_var_exists_and_non_empty CLOCK_NET_ACTIVITY] || ![file exists $::env(CLOCK_NET_ACTIVITY)]} {
    utl::error FLW 973 "Neither CLOCK_ACTIVITY nor CLOCK_NET_ACTIVITY names an activity file."
  }
} elseif {![file exists $::env(CLOCK_ACTIVITY)]} {
  utl::error FLW 970 "CLOCK_ACTIVITY must name the activity of a workload run (set \"::so::activity(PIN)\" lines)."
}
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ACTIVITY OF THE DATA PINS
# A pin's activity is kept as transitions per second and the share of time high.
# Only its assignments are read: the file's own last lines apply it with commands of the timer
# that this session does not have.
namespace eval ::so {}
if {$from_nets} {
  set file [open $::env(CLOCK_NET_ACTIVITY)]
  set nets 0
  while {[gets $file line] >= 0} {
    if {[llength $line] != 3} { utl::error FLW 974 "Unparsed line in $::env(CLOCK_NET_ACTIVITY): $line" }
    lassign $line net density duty
    set ::so::net_activity($net) [list $density $duty]
    incr nets
  }
  close $file
  utl::info FLW 975 "$nets nets read from $::env(CLOCK_NET_ACTIVITY)."
} else {
  set file [open $::env(CLOCK_ACTIVITY)]
  while {[gets $file line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} { eval $line }
  }
  close $file
}
set annotated 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin lib_pin_name] in {CLK GCLK clk}} continue
  if {[string match clkbuf* [get_full_name [get_property $pin instance]]]} continue
  if {$from_nets} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    set name [string map {\\ {}} [get_full_name $net]]
    if {![info exists ::so::net_activity($name)]} continue
    lassign $::so::net_activity($name) density duty
  } else {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($name)]} continue
    lassign $::so::activity($name) density duty
  }
  set_power_activity -pins $pin -activity [expr {$density * 0.943e-9}] -duty $duty
  incr annotated
}
if {$annotated < 100000} {
  utl::error FLW 971 "Only $annotated data pins annotated; the activity is not this netlist's."
}
utl::info FLW 972 "$annotated data pins annotated."
report_power

# POWER OF THE CLOCK NETWORK BY INSTANCE
# The tree's buffers and inverters and every clock gate, for the split of the clock power by
# level (scripts/clock_split.py).
if {[env_var_exists_and_non_empty CLOCK_INSTANCES]} {
  set clock_cells {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set name [get_full_name $inst]
    if {[string match ICG* $master] || [string match clkbuf* $name] || [string match clkload* $name] || [string match *_clock_buffer $name]} {
      lappend clock_cells $inst
    }
  }
  report_power -instances $clock_cells -digits 6 > $::env(CLOCK_INSTANCES)
  utl::info FLW 976 "Power of [llength $clock_cells] clock network cells written to $::env(CLOCK_INSTANCES)."
}
