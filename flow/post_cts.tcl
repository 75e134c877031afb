set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM gets a clock buffer of its own beside its pin, fed from the tree net that clocks the
# gate of its write registers. The SRAM is then clocked about one gate ahead of those registers,
# which gives its inputs most of the 50 ps of hold that it asks for and costs little of their
# long setup margin.

# Cell that drives a clock net, past the tree's buffers and inverters
proc tree_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

foreach {sram source} $::sram_clock_sources {
  set macro [$block findInst $sram]
  set pin [$macro findITerm {wd_in[0]}]
  set write_register ""
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach other [[$pin getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} break
    if {[[$driver getMaster] isSequential]} {
      set write_register $driver
      break
    }
    set pin [lindex [lmap input [$driver getITerms] { if {![$input isInputSignal]} continue; set input }] 0]
  }
  if {$write_register eq ""} { utl::error FLW 944 "$sram/wd_in\[0\] comes from no register within eight cells." }
  set gate [tree_source [[$write_register findITerm CLK] getNet]]
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 945 "[$write_register getName] has no clock gate of its own."
  }
  set feed [[$gate findITerm CLK] getNet]
  if {[tree_source $feed] eq "" || [[tree_source $feed] getName] ne $source} {
    utl::error FLW 946 "The gate [$gate getName] lies on another clock than $sram."
  }

  set pin [$macro findITerm clk]
  set box [$pin getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${sram}_clock_buffer]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set sram_clock [odb::dbNet_create $block ${sram}_clock]
  $sram_clock setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $sram_clock
  $pin connect $sram_clock
  utl::info FLW 942 "$sram clocked from [$feed getName], the clock of [$gate getName]."
}
detailed_placement

# SPARE CLOCK GATES
# Each spare gate joins the net of the tree behind the root gate, past its buffers but before any
# other gate, that has a register or a gate within the least distance of the spare gate's clock
# pin. Its clock then arrives as that of every other leaf gate, and it costs the tree one pin and
# a short wire.
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  list $x $y
}
set root ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_root_gate* [$inst getName]]} {
    set root $inst
  }
}
if {$root eq ""} { utl::error FLW 966 "No root clock gate to hang the spare gates on." }
set leaf_points {}
set pending [list [[$root findITerm GCLK] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend pending $output }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend leaf_points [list [pin_point $load] $net]
    }
  }
}
set spare_stub 0.0
foreach name $::spare_gates {
  set inst [$block findInst $name]
  set pin [$inst findITerm CLK]
  lassign [pin_point $pin] x y
  set best ""
  set best_distance ""
  foreach entry $leaf_points {
    lassign [lindex $entry 0] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $entry 1]
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 967 "The root gate's tree has no net for $name." }
  $pin connect $best
  set spare_stub [expr {$spare_stub + $best_distance / double([$block getDbUnitsPerMicron])}]
}
utl::info FLW 968 [format "Hung %d spare clock gates on the tree behind the root gate, %.1f um from a sink on average." \
  [llength $::spare_gates] [expr {$spare_stub / max(1, [llength $::spare_gates])}]]

# COMMON FEED IN SLVT
# The buffers from the clk port down to the point where the root gate's branch and the free
# clock part take the SLVT flavour of their size. Every register's clock passes them, so the
# mean arrival falls and the skew between the two branches, which the port registers see, stays.
# The spare clusters put the mean arrival at SS above the 403.5 ps that the chip budgets (run
# record of release 1.4).
proc clock_sinks {net} {
  set count 0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { incr count [clock_sinks $output] }
    } else {
      incr count
    }
  }
  return $count
}
set net [[$block findBTerm clk] getNet]
set all [clock_sinks $net]
set common {}
while {1} {
  set next ""
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [clock_sinks $output] == $all} { set next $inst }
  }
  if {$next eq ""} break
  lappend common $next
  set net [[$next findITerm Y] getNet]
}
foreach inst $common {
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem flavour]} {
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
  }
}
utl::info FLW 948 "Common feed of clk: [llength $common] buffers in SLVT, ahead of all $all sinks."

# TRUNK RULE
# The trunk runs from the clk port through the root gate down to the nets that drive clock gates
# or registers. It gets twice the spacing of a plain wire. A wider trunk is no use here, because
# the router draws a wide wire at the least width wherever its via cuts would have to be as wide.
create_ndr -name clock_trunk -spacing *2
set trunk {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set only_tree 1
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master] || [string match *u_root_gate* [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    } else {
      set only_tree 0
    }
  }
  if {$only_tree} { lappend trunk $net }
}
foreach net $trunk { assign_ndr -ndr clock_trunk -net [$net getName] }
utl::info FLW 943 "Trunk rule on [llength $trunk] clock nets."
# With CLOCK_RULE_ALL set, every other net of the core clock below the trunk, through the gates
# down to the registers, takes the same rule. The wider spacing cuts the coupling of the clock
# wires, whose charge is most of the clock network's power.
if {[env_var_exists_and_non_empty CLOCK_RULE_ALL]} {
  set below_trunk {}
  set pending [list [[$block findBTerm clk] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[lsearch -exact $trunk $net] < 0} { lappend below_trunk $net }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  foreach net $below_trunk { assign_ndr -ndr clock_trunk -net [$net getName] }
  utl::info FLW 949 "Trunk rule also on [llength $below_trunk] clock nets below the trunk."
}

# SPARES
# The tree stands, so the spare flops and gates are kept from repair again.
source flow/spares.tcl
protect_spares 1

# CONSTRAINTS WITH THE TREE BUILT
# Port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# CHAIN ENDS
# With SCAN_END_SKEW set, each core chain's head and tail become the flops nearest its ends whose
# clock arrives within that many ps of the mean (flow/scan.tcl). Shift paths that change are
# repaired below with the rest.
if {[env_var_exists_and_non_empty SCAN_END_SKEW]} {
  source flow/scan.tcl
  center_chain_ends $::env(SCAN_END_SKEW) $::env(RESULTS_DIR)/scan_chains.txt
  estimate_parasitics -placement
}

# TIMING REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# REPORTS
set report_stage cts
source flow/clock_report.tcl
