# DEPTH OF THE CLOCK TREE
# Reads the clock tree stage's database and counts, behind the root gate, the tree's buffers at
# each depth and the gates, registers and SRAMs that they drive, and from the clk port the number
# of cells in series to every register. make clock-depth; it compares one build's tree with
# another's, such as release 1.2's rebuilt from its commit.
read_db $::env(RESULTS_DIR)/4_cts.odb
set block [ord::get_db_block]
set root ""
foreach inst [$block getInsts] {
  if {[string match *u_root_gate* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    set root $inst
  }
}
if {$root eq ""} { utl::error FLW 980 "No root clock gate in [$block getName]." }

proc is_buffer {inst} { regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName] }
proc kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return sram }
  if {[string match ICG* [$master getName]]} { return gate }
  if {[$master isSequential]} { return register }
  return other
}

# Behind the root gate, down to the first gate or register of each branch
array set buffers {}
array set sinks {}
array set sizes {}
set pending [list [list [[$root findITerm GCLK] getNet] 0]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net depth
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    if {[is_buffer $inst]} {
      incr buffers($depth)
      incr sizes($depth,[regsub {_ASAP7.*} [[$inst getMaster] getName] {}])
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend pending [list $output [expr {$depth + 1}]] }
    } else {
      incr sinks($depth,[kind $inst])
    }
  }
}
set total 0
foreach depth [lsort -integer [array names buffers]] {
  set line [format "FIGURE root_tree depth %d: %d buffers (" $depth $buffers($depth)]
  set parts {}
  foreach key [lsort [array names sizes $depth,*]] { lappend parts "[lindex [split $key ,] 1] $sizes($key)" }
  puts "$line[join $parts {, }])"
  incr total $buffers($depth)
}
puts "FIGURE root_tree buffers $total behind [$root getName]"
foreach key [lsort -dictionary [array names sinks]] {
  lassign [split $key ,] depth what
  puts "FIGURE root_tree sinks after $depth buffers: $sinks($key) ${what}s"
}

# Cells in series from the clk port to each register's clock pin
array set series {}
set pending [list [list [[$block findBTerm clk] getNet] 0]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net depth
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    set what [kind $inst]
    if {[is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {$what eq "gate"} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      if {$what eq "register"} { incr series($depth) }
      continue
    }
    if {$output ne "NULL"} { lappend pending [list $output [expr {$depth + 1}]] }
  }
}
foreach depth [lsort -integer [array names series]] {
  puts "FIGURE clk_series $depth cells: $series($depth) registers"
}
if {![array size series]} { utl::error FLW 981 "No register found behind the clk port." }
