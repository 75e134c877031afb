set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]

# Ports of one interface in a fixed order: named scalars and buses first, each bus from bit 0.
proc ordered_ports {block names} {
  set ports {}
  foreach name $names {
    set bits {}
    foreach term [$block getBTerms] {
      if {[regexp "^${name}(\\\[(\\d+)\\\])?\$" [$term getName] -> - bit]} {
        lappend bits [list [expr {$bit eq "" ? 0 : $bit}] [$term getName]]
      }
    }
    if {![llength $bits]} { utl::error FLW 920 "No port matches $name." }
    foreach bit [lsort -integer -index 0 $bits] { lappend ports [lindex $bit 1] }
  }
  return $ports
}

# Nearest track of a layer to a coordinate, in microns.
proc on_track {layer axis position} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $position * $dbu) < abs($best - $position * $dbu)} { set best $track }
  }
  return [expr {$best / double($dbu)}]
}

# REGIONS
# West and east pins stay within the central band between the SRAM rows, south pins within
# the gap between C1 and C2.
set luma_bottom 1e9
set chroma_top 0
set gap_x0 0
set gap_x1 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[regexp {u_sram_l\d} [$inst getName]]} { set luma_bottom [expr {min($luma_bottom, [$box yMin] / double($dbu))}] }
  if {[regexp {u_sram_c\d} [$inst getName]]} { set chroma_top [expr {max($chroma_top, [$box yMax] / double($dbu))}] }
  if {[regexp {u_sram_c1} [$inst getName]]} { set gap_x0 [expr {[$box xMax] / double($dbu)}] }
  if {[regexp {u_sram_c2} [$inst getName]]} { set gap_x1 [expr {[$box xMin] / double($dbu)}] }
}
set pin_depth 0.4
set edge_margin 2.0

# WEST: SAMPLES AND SIDE INFORMATION
# Pins alternate between M4 and M6, so each layer has twice the pitch.
set west [ordered_ports $block {rec_valid rec_ready rec_plane rec_x rec_y rec_data side_valid side_ready side_data}]
set east [ordered_ports $block {flt_valid flt_ready flt_plane flt_x flt_y flt_data}]
foreach side {west east} x [list 0 $die_x1] {
  set ports [set $side]
  set y0 [expr {$chroma_top + $edge_margin}]
  set pitch [expr {($luma_bottom - $chroma_top - 2 * $edge_margin) / ([llength $ports] - 1)}]
  set index 0
  foreach port $ports {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    set y [on_track $layer y [expr {$y0 + $index * $pitch}]]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $pin_depth $width] -force_to_die_boundary
    incr index
  }
}

# SOUTH: RING, CLOCKS, RESETS AND SCAN
# The clock and reset pins stand at the middle of the south gap, the ring to their west and the
# scan ports to their east. M5 is used because a south pin needs a vertical layer.
set ring [ordered_ports $block {ring_in_valid ring_in_data ring_out_valid ring_out_data}]
set clocks [ordered_ports $block {ring_clk ring_rst_n clk rst_n}]
set scan [ordered_ports $block {scan_en scan_in scan_out}]
set middle [expr {($gap_x0 + $gap_x1) / 2}]
set south_pitch 0.384
set clock_pitch 2.0
set width [expr {[[[ord::get_db_tech] findLayer M5] getWidth] / double($dbu)}]
set x [expr {$middle - 1.5 * $clock_pitch}]
foreach port $clocks {
  place_pin -pin_name $port -layer M5 -location [list [on_track M5 x $x] 0] -pin_size [list $width $pin_depth] -force_to_die_boundary
  set x [expr {$x + $clock_pitch}]
}
set x [expr {$middle - 1.5 * $clock_pitch - $clock_pitch}]
foreach port [lreverse $ring] {
  place_pin -pin_name $port -layer M5 -location [list [on_track M5 x $x] 0] -pin_size [list $width $pin_depth] -force_to_die_boundary
  set x [expr {$x - $south_pitch}]
}
set west_end $x
set x [expr {$middle + 1.5 * $clock_pitch + $clock_pitch}]
foreach port $scan {
  place_pin -pin_name $port -layer M5 -location [list [on_track M5 x $x] 0] -pin_size [list $width $pin_depth] -force_to_die_boundary
  set x [expr {$x + $south_pitch}]
}
if {$west_end < $gap_x0 || $x > $gap_x1} {
  utl::error FLW 921 [format "South pins span %.2f to %.2f um, outside the gap %.2f to %.2f um." $west_end $x $gap_x0 $gap_x1]
}
utl::info FLW 922 "Placed [llength $west] west, [llength $east] east and [expr {[llength $ring] + [llength $clocks] + [llength $scan]}] south pins."
