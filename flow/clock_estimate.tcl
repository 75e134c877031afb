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

# WHAT-IF: FEED AND CORE TREE IN ANOTHER FLAVOUR
# CLOCK_ESTIMATE_TREE_VT (R, L or SL) gives the buffers from the clk port through the root gate
# down to the first gates and registers that flavour in this session only, as CLOCK_TREE_VT does
# in the flow, and reports the power again with the same activity.
if {[env_var_exists_and_non_empty CLOCK_ESTIMATE_TREE_VT] && [env_var_equals CLOCK_TREE_VT_SCOPE feed]} {
  set block [ord::get_db_block]
  set swapped 0
  set net [[[$block findInst u_root_gate.u_icg] findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver [$pin getInst] } }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
    set master [[$driver getMaster] getName]
    regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$::env(CLOCK_ESTIMATE_TREE_VT)" flavour
    if {$flavour ne $master} {
      replace_cell [get_cells [$driver getName]] $flavour
      incr swapped
    }
    set net [[$driver findITerm A] getNet]
  }
  utl::info FLW 977 "$swapped feed buffers in $::env(CLOCK_ESTIMATE_TREE_VT) for the what-if."
  estimate_parasitics -placement
  report_power
} elseif {[env_var_exists_and_non_empty CLOCK_ESTIMATE_TREE_VT]} {
  set block [ord::get_db_block]
  set swapped 0
  set seen {}
  set pending [list [[$block findBTerm clk] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      set master [[$inst getMaster] getName]
      set tree_buffer [regexp {^(BUF|INV)} $master]
      if {!$tree_buffer && ![string match *u_root_gate* [$inst getName]]} continue
      if {$tree_buffer} {
        regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$::env(CLOCK_ESTIMATE_TREE_VT)" flavour
        if {$flavour ne $master} {
          replace_cell [get_cells [$inst getName]] $flavour
          incr swapped
        }
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  utl::info FLW 977 "$swapped feed and core tree buffers in $::env(CLOCK_ESTIMATE_TREE_VT) for the what-if."
  estimate_parasitics -placement
  report_power
}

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
