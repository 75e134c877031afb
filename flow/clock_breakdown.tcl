source $::env(SCRIPTS_DIR)/util.tcl

# LAYOUT AT THE SLOW CORNER
# One corner only, because the port delays of the constraints count from the mean arrival of every
# corner loaded.
if {$::env(CORNERS) ne "slow"} { error "clock_breakdown.tcl times the slow corner alone, not $::env(CORNERS)" }
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

set spef $::env(RESULTS_DIR)/6_final.spef
if {[env_var_exists_and_non_empty SIGNOFF_PARASITICS]} { set spef $::env(SIGNOFF_PARASITICS)/SS.spef }
read_spef $spef
set ::clock_tree_built 1
source constraints/func.sdc
# The constraints time the tree before the port delays are set, and the timer keeps the reduced
# loads of that pass until the parasitics are read again.
read_spef $spef

set report [open $::env(REPORTS_DIR)/clock_breakdown.txt w]
proc out {line} {
  puts $line
  puts $::report $line
}

# Midway between early and late arrival of the rising clock edge, in ps
proc arrival {iterm inverted} {
  set pin [sta::db_to_sta_pin $iterm]
  set edge [expr {$inverted ? "fall" : "rise"}]
  expr {([get_property $pin arrival_min_$edge] + [get_property $pin arrival_max_$edge]) / 2.0}
}

proc stats {values} {
  set sum [tcl::mathop::+ 0.0 {*}$values]
  list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# CLOCK NET GRAPH
# The walk starts at the clk port and passes buffers, inverters and clock gates. Each cell keeps its
# parent, the clock gates at and above it and whether the clock is inverted at its output.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set port [$block findBTerm clk]
set clock_port [get_ports clk]
set port_arrival [expr {([get_property $clock_port arrival_min_rise] + [get_property $clock_port arrival_max_rise]) / 2.0}]
set tree {}
set sinks {}
set others {}
set pending [list [list [$port getNet] "" 0 0]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net parent gates inverted
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master [$inst getMaster]
    set type [$master getName]
    set pin [[$load getMTerm] getName]
    set output ""
    if {[string match ICG* $type] && $pin eq "CLK"} {
      set output [$inst findITerm GCLK]
      set kind gate
      set below [expr {$gates + 1}]
      set flip $inverted
    } elseif {[regexp {^(BUF|INV|HB)} $type]} {
      foreach other [$inst getITerms] { if {[$other isOutputSignal]} { set output $other } }
      set kind buffer
      set below $gates
      set flip [expr {[string match INV* $type] ? !$inverted : $inverted}]
    } elseif {([$master isSequential] || [$master isBlock]) && [string toupper $pin] eq "CLK"} {
      lappend sinks [list $load $parent $gates $inverted [$master isBlock]]
      continue
    } else {
      dict incr others "$type/$pin"
      continue
    }
    set fanout [llength [lmap other [[$output getNet] getITerms] { if {![$other isInputSignal]} continue; set other }]]
    dict set tree [$inst getName] [dict create inst $inst type $type kind $kind parent $parent gates $below \
      input [arrival $load $inverted] output [arrival $output $flip] fanout $fanout leaf 0]
    lappend pending [list [$output getNet] [$inst getName] $below $flip]
  }
}
if {![llength $sinks]} { error "no register reached from the clk port" }
foreach sink $sinks {
  set parent [lindex $sink 1]
  if {$parent ne ""} { dict set tree $parent leaf 1 }
}

# BRANCHES
# Cells ahead of the root gate form the feed, cells below it the core clock, and the rest the
# free clock of the input registers and synchronizers.
set root ""
dict for {name node} $tree {
  if {[dict get $node kind] eq "gate" && [string match *u_root_gate* $name]} { set root $name }
}
if {$root eq ""} { error "no root gate on the clk tree" }
dict for {name node} $tree { dict set tree $name branch free }
for {set at $root} {$at ne ""} {set at [dict get $tree $at parent]} { dict set tree $at branch feed }
dict set tree $root branch core
dict for {name node} $tree {
  for {set at [dict get $node parent]} {$at ne ""} {set at [dict get $tree $at parent]} {
    if {$at eq $root} {
      dict set tree $name branch core
      break
    }
  }
}

# LEVELS
# Gates are counted from the port, so the root gate is at depth 1. Buffers are named by the
# nearest gate above them and split into leaf buffers, which drive registers, and inner ones.
proc level {node} {
  set gates [dict get $node gates]
  set kind [dict get $node kind]
  set reach [expr {[dict get $node leaf] ? "leaf" : "inner"}]
  switch [dict get $node branch] {
    feed { return [list 0 0 0 "feed, port to root gate"] }
    core {
      if {$kind eq "gate"} { return [list 1 $gates 0 [expr {$gates == 1 ? "root gate" : "gates at depth $gates"}]] }
      set above [expr {$gates == 1 ? "root tree" : "below depth-$gates gates"}]
      return [list 1 $gates [expr {$reach eq "leaf" ? 2 : 1}] "$above, $reach"]
    }
    free {
      if {$kind eq "gate"} { return [list 2 $gates 0 "free clock, gates"] }
      set above [expr {$gates == 0 ? "free clock, buffers" : "free clock, below gates"}]
      return [list 2 $gates [expr {$reach eq "leaf" ? 2 : 1}] "$above, $reach"]
    }
  }
}
proc parent_arrival {node} {
  if {[dict get $node parent] eq ""} { return $::port_arrival }
  dict get $::tree [dict get $node parent] output
}
proc stage {node} { expr {[dict get $node output] - [parent_arrival $node]} }

proc path_order {a b} {
  foreach i {0 1 2} { if {[lindex $a $i] != [lindex $b $i]} { return [expr {[lindex $a $i] - [lindex $b $i]}] } }
  return 0
}

set levels {}
set label_keys {}
dict for {name node} $tree {
  lassign [level $node] branch gates order label
  dict lappend levels [list $branch $gates $order $label] [list [dict get $node type] [stage $node] \
    [expr {[dict get $node input] - [parent_arrival $node]}] [dict get $node output] [dict get $node fanout]]
  dict set label_keys $label [list $branch $gates $order $label]
}
dict set label_keys "wire to the register pin" {3 0 0 "wire to the register pin"}

out [format "clk at the slow corner, parasitics %s" $spef]
out [format "%d register and %d macro clock pins, %d tree cells, root gate %s" \
  [llength [lmap sink $sinks { if {[lindex $sink 4]} continue; set sink }]] \
  [llength [lmap sink $sinks { if {![lindex $sink 4]} continue; set sink }]] [dict size $tree] $root]
if {[dict size $others]} { out "clock pins of other cells, not followed: $others" }
out ""
out "Arrivals are midway between early and late, in ps. A stage runs from the parent's output to the"
out "cell's output, so it holds the wire and the cell; the first stage holds the port's drive too."
out [format "%-31s %5s  %-13s %-11s %-17s %-7s  %s" level cells "stage min-max" "wire/cell" \
  "arrival min/mean/max" "fanout" "types"]
foreach key [lsort -command path_order [dict keys $levels]] {
  set rows [dict get $levels $key]
  set types {}
  foreach row $rows { dict incr types [regsub {_ASAP7_75t} [lindex $row 0] ""] }
  set types [lsort -stride 2 -index 1 -integer -decreasing $types]
  lassign [stats [lmap row $rows { lindex $row 1 }]] delay_low delay_mean delay_high
  set wire [lindex [stats [lmap row $rows { lindex $row 2 }]] 1]
  lassign [stats [lmap row $rows { lindex $row 3 }]] low mean high
  lassign [stats [lmap row $rows { lindex $row 4 }]] fan_low fan_mean fan_high
  out [format "%-31s %5d  %5.1f-%-7.1f %4.1f/%-6.1f %5.1f/%5.1f/%-5.1f %4.1f/%-3.0f  %s" [lindex $key 3] [llength $rows] \
    $delay_low $delay_high $wire [expr {$delay_mean - $wire}] $low $mean $high $fan_mean $fan_high [lrange $types 0 5]]
}
out "fanout: mean/max loads of the cell's output net"

# INSERTION OF EACH REGISTER BY LEVEL
# The stages along each register's path are summed by level. Buffers that drive a single cell
# add delay only, mostly to balance short branches, and are summed apart as well.
set latencies {}
set wires {}
set branch_latencies {}
set share {}
set passing {}
set padding {}
set depth_histogram {}
set register_paths {}
foreach sink $sinks {
  lassign $sink iterm parent gates inverted macro
  if {$macro} continue
  set latency [arrival $iterm $inverted]
  lappend latencies $latency
  set parent_output [expr {$parent eq "" ? $port_arrival : [dict get $tree $parent output]}]
  set own [dict create "wire to the register pin" [expr {$latency - $parent_output}]]
  set single 0.0
  set wire [expr {$latency - $parent_output}]
  set path {}
  for {set at $parent} {$at ne ""} {set at [dict get $tree $at parent]} {
    set node [dict get $tree $at]
    set label [lindex [level $node] 3]
    set delay [stage $node]
    dict set own $label [expr {[dict exists $own $label] ? [dict get $own $label] + $delay : $delay}]
    set wire [expr {$wire + [dict get $node input] - [parent_arrival $node]}]
    if {[dict get $node kind] eq "buffer" && [dict get $node fanout] == 1 && [dict get $node branch] ne "feed"} {
      set single [expr {$single + $delay}]
    }
    set path [linsert $path 0 $at]
  }
  lappend wires $wire
  dict for {label delay} $own {
    dict set share $label [expr {[dict exists $share $label] ? [dict get $share $label] + $delay : $delay}]
    dict incr passing $label
  }
  set branch [expr {$parent eq "" ? "free" : [dict get $tree $parent branch]}]
  dict lappend padding $branch $single
  dict lappend branch_latencies $branch $latency
  dict incr depth_histogram [llength $path]
  lappend register_paths [list $latency [[$iterm getInst] getName] $path]
}
set registers [llength $latencies]
lassign [stats $latencies] low mean high
out ""
out [format "Registers: insertion %.1f to %.1f ps, mean %.1f ps (%.1f%% of the 943 ps period)" $low $high $mean \
  [expr {100 * $mean / 943.0}]]
out "Mean share of the insertion by level, over all registers (a level that a register does not pass counts 0):"
set sum 0.0
foreach key [lsort -command path_order [lmap label [dict keys $share] { dict get $label_keys $label }]] {
  set label [lindex $key 3]
  set part [expr {[dict get $share $label] / $registers}]
  set sum [expr {$sum + $part}]
  out [format "  %-31s %6.1f ps  (%d registers pass)" $label $part [dict get $passing $label]]
}
out [format "  %-31s %6.1f ps" total $sum]
out [format "  %-31s %6.1f ps" "of which wire" [lindex [stats $wires] 1]]
out ""
foreach branch {core free} {
  if {![dict exists $padding $branch]} continue
  lassign [stats [dict get $branch_latencies $branch]] branch_low branch_mean branch_high
  lassign [stats [dict get $padding $branch]] pad_low pad_mean pad_high
  out [format "%s clock, %d registers: insertion %.1f to %.1f ps, mean %.1f ps; buffers with a single load %.1f ps mean (%.1f to %.1f)" \
    $branch [llength [dict get $padding $branch]] $branch_low $branch_high $branch_mean $pad_mean $pad_low $pad_high]
}
out ""
out "Tree cells from the port to the register (cells: registers):"
foreach cells [lsort -integer [dict keys $depth_histogram]] {
  out [format "  %2d: %6d" $cells [dict get $depth_histogram $cells]]
}

# GATES BY DEPTH
# Gates are listed by their instance in the RTL. Gates that synthesis inferred are counted
# together.
out ""
out "Clock gates by depth (branch depth: count, RTL instances):"
set gate_names {}
dict for {name node} $tree {
  if {[dict get $node kind] ne "gate"} continue
  set rtl inferred
  if {![string match {clockgate$*} $name]} {
    regsub {\.u_icg$} $name "" rtl
    regsub {^.*\.} $rtl "" rtl
    regsub -all {\\?\[[0-9]+\\?\]} $rtl "" rtl
  }
  set key "[dict get $node branch] [dict get $node gates]"
  dict set gate_names $key $rtl [expr {[dict exists $gate_names $key $rtl] ? [dict get $gate_names $key $rtl] + 1 : 1}]
}
foreach key [lsort [dict keys $gate_names]] {
  set names [lsort -stride 2 -index 1 -integer -decreasing [dict get $gate_names $key]]
  out [format "  %-7s %d: %4d, %s" {*}$key [tcl::mathop::+ {*}[dict values $names]] [lrange $names 0 13]]
}
set above {}
dict for {name node} $tree {
  if {[dict get $node kind] ne "gate" || [dict get $node gates] < 3} continue
  set at [dict get $node parent]
  while {[dict get $tree $at kind] ne "gate"} { set at [dict get $tree $at parent] }
  regsub {\.u_icg$} $at "" rtl
  regsub -all {\\?\[[0-9]+\\?\]} $rtl "" rtl
  dict incr above $rtl
}
if {[dict size $above]} {
  out "  gates at depth 3 and below sit under: [lrange [lsort -stride 2 -index 1 -integer -decreasing $above] 0 15]"
}

# FEED TO THE ROOT GATE
set die [$block getDieArea]
lassign [$port getFirstPinLocation] found port_x port_y
out ""
out [format "clk port at (%.1f, %.1f) um, die centre at (%.1f, %.1f) um" [expr {$port_x / double($micron)}] \
  [expr {$port_y / double($micron)}] [expr {([$die xMin] + [$die xMax]) / 2.0 / $micron}] \
  [expr {([$die yMin] + [$die yMax]) / 2.0 / $micron}]]
set feed {}
for {set at $root} {$at ne ""} {set at [dict get $tree $at parent]} { set feed [linsert $feed 0 $at] }
foreach at $feed {
  set node [dict get $tree $at]
  lassign [[dict get $node inst] getLocation] x y
  out [format "  %-24s %-20s at (%5.1f, %5.1f) um, stage %5.1f ps (wire %4.1f), arrival %5.1f ps, fanout %d" $at \
    [dict get $node type] [expr {$x / double($micron)}] [expr {$y / double($micron)}] [stage $node] \
    [expr {[dict get $node input] - [parent_arrival $node]}] [dict get $node output] [dict get $node fanout]]
}

# EARLIEST AND LATEST REGISTER
set register_paths [lsort -real -index 0 $register_paths]
foreach {label entry} [list earliest [lindex $register_paths 0] latest [lindex $register_paths end]] {
  lassign $entry latency name path
  out ""
  out [format "%s register %s at %.1f ps:" $label $name $latency]
  foreach at $path {
    set node [dict get $tree $at]
    out [format "  %-44s %-20s stage %5.1f ps (wire %4.1f), arrival %5.1f ps, fanout %d" $at [dict get $node type] \
      [stage $node] [expr {[dict get $node input] - [parent_arrival $node]}] [dict get $node output] \
      [dict get $node fanout]]
  }
}

# WHAT-IF: FASTER TREE
# Cells are swapped in memory only and every wire stays. The first line bounds what any tree could
# gain on register paths: the clock paths underated, as if launch and capture shared all of it.
proc measure {label} {
  set latencies {}
  foreach sink $::sinks {
    lassign $sink iterm parent gates inverted macro
    if {!$macro} { lappend latencies [arrival $iterm $inverted] }
  }
  lassign [stats $latencies] low mean high
  out [format "  %-36s insertion %5.1f to %5.1f ps, mean %5.1f ps; worst setup %5.1f ps, hold %5.1f ps" $label \
    $low $high $mean [worst_slack -max] [worst_slack -min]]
}
# The spare gates keep the don't-touch mark and their master; the what-if leaves them as built.
set ::kept_spares 0
proc swap_to_slvt {kind} {
  set swapped 0
  dict for {name node} $::tree {
    if {[dict get $node kind] ne $kind} continue
    if {[[dict get $node inst] isDoNotTouch]} {
      incr ::kept_spares
      continue
    }
    set type [dict get $node type]
    if {![regsub {_ASAP7_75t_(R|L)$} $type _ASAP7_75t_SL faster]} continue
    replace_cell [sta::db_to_sta_inst [dict get $node inst]] $faster
    incr swapped
  }
  return $swapped
}
out ""
out "What-if at the slow corner, register clock pins only:"
measure "as built"
set_timing_derate -early -clock 1.0
set_timing_derate -late -clock 1.0
measure "clock paths underated"
set_timing_derate -early -clock 0.95
set_timing_derate -late -clock 1.05
begin_trial
measure "[swap_to_slvt buffer] tree buffers in SLVT"
measure "and [swap_to_slvt gate] clock gates in SLVT ($::kept_spares kept as built)"
end_trial -undo
measure "as built, again"
close $report
