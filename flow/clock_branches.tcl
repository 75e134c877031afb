# BRANCHES OF THE CORE CLOCK AT THE TREE STAGE
# Reads the clock tree stage's database with wires estimated from placement at SS and, for each
# gate on the core clock (behind the root gate, before any other gate), the clock's arrival at the
# gate and the time from there to the latest register below it. The tree builder balances every
# branch to the latest one, so the gates whose trees below take longest set how early the core
# clock's tree must reach them and how much it pads the rest. make clock-branches.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set root ""
foreach inst [$block getInsts] {
  if {[string match *u_root_gate* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    set root $inst
  }
}
if {$root eq ""} { utl::error FLW 985 "No root clock gate in [$block getName]." }

proc is_buffer {inst} { regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName] }
proc arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    utl::error FLW 986 "No clock arrival at [[$iterm getInst] getName]."
  }
  return $value
}

# Latest register clock pin below a net, through buffers and gates
proc latest_below {net} {
  set latest ""
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[is_buffer $inst] || [string match ICG* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } elseif {[$master isSequential]} {
        set value [arrival $load]
        if {$latest eq "" || $value > $latest} { set latest $value }
      }
    }
  }
  return $latest
}

set gates {}
set registers {}
set pending [list [list [[$root findITerm GCLK] getNet] 0]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net depth
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    if {[is_buffer $inst]} {
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      continue
    }
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      if {[string match spare_* [$inst getName]]} continue
      set latest [latest_below [[$inst findITerm GCLK] getNet]]
      if {$latest eq ""} continue
      set at [arrival $load]
      lappend gates [list [$inst getName] $depth $at [expr {$latest - $at}]]
    } elseif {[$master isSequential]} {
      lappend registers [arrival $load]
    }
  }
}
if {[llength $gates] == 0} { utl::error FLW 987 "No gate with registers on the core clock." }

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
set below [lmap gate $gates { lindex $gate 3 }]
puts [format "FIGURE core_clock gates %d, arrival mean %.1f ps, tree below mean %.1f ps, longest %.1f ps" \
  [llength $gates] [mean [lmap gate $gates { lindex $gate 2 }]] [mean $below] [tcl::mathfunc::max {*}$below]]
puts [format "FIGURE core_clock registers %d, arrival mean %.1f ps" [llength $registers] [mean $registers]]
set slowest [lrange [lsort -real -decreasing -index 3 $gates] 0 7]
puts [format "FIGURE core_clock eight slowest trees below a gate: mean %.1f ps, gates reached at %.1f ps on average, after %s buffers" \
  [mean [lmap gate $slowest { lindex $gate 3 }]] [mean [lmap gate $slowest { lindex $gate 2 }]] \
  [join [lsort -unique [lmap gate $slowest { lindex $gate 1 }]] " or "]]
foreach gate $slowest {
  lassign $gate name depth at time
  puts [format "FIGURE core_clock slow tree below %s: %.1f ps, gate reached at %.1f ps after %d buffers" $name $time $at $depth]
}
