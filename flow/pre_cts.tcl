set block [ord::get_db_block]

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

# CLOCK WIRES AND CELLS
set_wire_rc -clock -layer M5
set_cts_config -apply_ndr none
