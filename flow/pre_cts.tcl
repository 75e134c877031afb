set block [ord::get_db_block]
source flow/spares.tcl
protect_spares 0 clocked

# SPARE CLOCK GATES
# The spare gates come off the core clock while the tree is built, and post_cts.tcl hangs each on
# the nearest net of the tree that already clocks registers or gates behind the root gate. As
# sinks of their own, spread over the core on a grid, they drew branches of the ungated tree to
# places that nothing else needs: 128 buffers and 0.58 mW more than release 1.2 (run record of
# release 1.4).
set ::spare_gates {}
foreach inst [$block getInsts] {
  if {![string match spare_*_gate [$inst getName]]} continue
  [$inst findITerm CLK] disconnect
  lappend ::spare_gates [$inst getName]
}
utl::info FLW 965 "Took [llength $::spare_gates] spare clock gates off the core clock."

# SRAM CLOCK PINS
# The SRAMs come off their clock net while the tree is built, because the tree builder would
# otherwise clock them from a macro tree of their own, far ahead of their registers.
# post_cts.tcl hangs them on the register tree again.
set ::sram_clock_sources {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  set source ""
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} { set source [[$driver getInst] getName] }
  }
  lappend ::sram_clock_sources [$inst getName] $source
  $pin disconnect
}
utl::info FLW 941 "Took [expr {[llength $::sram_clock_sources] / 2}] SRAM clock pins off the clock nets."

# CLOCK GATES
# Every gate below the root gate takes the strongest plain size, whose clock pin loads the tree
# as much as the smallest one's. A gate whose bank it can drive within the leaf slew at the
# typical corner becomes a leaf of the tree, so no buffer stands between it and its registers.
# The bank's load is the sinks' pin capacitance and an estimate of the wire across them.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set leaf_load $::env(CLOCK_GATE_LEAF_LOAD)
set wire_capacitance 0.17
set micron [$block getDbUnitsPerMicron]
set leaf_gates {}
set tree_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_root_gate* [$inst getName]]} continue
  if {[lsearch -exact $::spare_gates [$inst getName]] >= 0} continue
  $inst swapMaster $gate_master
  set load 0.0
  set xs {}
  set ys {}
  set leaf 1
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$sink isInputSignal]} continue
    set master [[$sink getInst] getMaster]
    if {[$master isBlock] || !([$master isSequential] || [string match ICG* [$master getName]])} {
      set leaf 0
      break
    }
    set load [expr {$load + [get_property [get_property [sta::db_to_sta_pin $sink] liberty_port] capacitance]}]
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {$leaf && [llength $xs]} {
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($micron)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
    set count [llength $xs]
    set wire [expr {max($width + $height, 0.75 * sqrt($count * $width * $height) + 0.5 * ($width + $height))}]
    set load [expr {$load + $wire_capacitance * $wire}]
  }
  if {$leaf && [llength $xs] && $load <= $leaf_load} {
    lappend leaf_gates [$inst getName]
  } else {
    incr tree_gates
  }
}
set ::clock_leaf_gates $leaf_gates
source $::env(CLOCK_TREE_SETTINGS)
utl::info FLW 947 "[llength $leaf_gates] clock gates drive their registers directly, $tree_gates drive a tree."

# CLOCK WIRES AND CELLS
set_wire_rc -clock -layer M5
set_cts_config -apply_ndr none
