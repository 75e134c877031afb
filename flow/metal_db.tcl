# Database of the ECO'd block from its spliced DEF, for the report and GDS steps of the flow
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(METAL_DEF)
set block [ord::get_db_block]
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} { error "[llength $unrouted] nets have no wires, first [lindex $unrouted 0]" }
puts "[llength [$block getInsts]] cells, [llength [$block getNets]] nets"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
