set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc grid_ceil {value grid} { expr {round(ceil($value / $grid - 1e-6) * $grid * 1000) / 1000.0} }
proc grid_floor {value grid} { expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0} }

# CELL AREA
# The outline is sized from the synthesized cells plus what scan insertion adds to each flop,
# and the plan's allowance for the clock tree and repair.
set cell_area 0.0
set scan_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavor]} {
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
    set scan_area [expr {$scan_area + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
  }
}
set growth [expr {1.0 + $::env(CELL_GROWTH_PERCENT) / 100.0}]
set planned_area [expr {($cell_area + $scan_area) * $growth}]

# MACRO ROWS
# Luma SRAMs stand along the north edge, chroma along the south edge. A mirrored macro (MY) has
# its pins on its east side, so each mirrored and upright pair shares one channel.
set luma {}
set chroma {}
foreach inst $macros {
  if {[regexp {u_sram_l(\d)} [$inst getName] -> index]} { lappend luma [list $index $inst] }
  if {[regexp {u_sram_c(\d)} [$inst getName] -> index]} { lappend chroma [list $index $inst] }
}
if {[llength $luma] != 5 || [llength $chroma] != 4} {
  utl::error FLW 901 "Expected 5 luma and 4 chroma SRAMs, found [llength $luma] and [llength $chroma]."
}
set luma [lmap pair [lsort -integer -index 0 $luma] { lindex $pair 1 }]
set chroma [lmap pair [lsort -integer -index 0 $chroma] { lindex $pair 1 }]
set macro_master [[lindex $luma 0] getMaster]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]

# OUTLINE
set core_fill [expr {$::env(CORE_CELL_UTILIZATION) / 100.0}]
set core_area [expr {$macro_area + $planned_area / $core_fill}]
set core_width [grid_ceil [expr {sqrt($core_area)}] $site_width]
set core_height [grid_ceil [expr {$core_area / $core_width}] $row_height]

# FROZEN OUTLINE
# From RTL freeze on, the core keeps the size that the trial netlist gave. The size derived
# from this netlist is still printed, so that growth of the logic shows.
if {[info exists ::env(FROZEN_CORE)] && $::env(FROZEN_CORE) ne ""} {
  lassign $::env(FROZEN_CORE) frozen_width frozen_height
  utl::info FLW 905 [format "Derived core %.3f x %.3f um, frozen core %.3f x %.3f um (%+.1f%% in area)." \
    $core_width $core_height $frozen_width $frozen_height \
    [expr {100.0 * ($core_width * $core_height / ($frozen_width * $frozen_height) - 1.0)}]]
  set core_width $frozen_width
  set core_height $frozen_height
}
set channel $::env(CHANNEL_WIDTH)
set least_width [expr {5 * $macro_width + 3 * $channel}]
if {$core_width < $least_width} {
  utl::error FLW 902 "Core of $core_width um is narrower than the luma row needs ($least_width um)."
}
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
foreach grid [$block getTrackGrids] { odb::dbTrackGrid_destroy $grid }
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set band [expr {$core_height - 2 * $macro_height}]
utl::info FLW 903 [format "Cells %.0f um2, scan %.0f um2, planned %.0f um2; core %.2f x %.2f um, band %.2f um." \
  $cell_area $scan_area $planned_area $core_width $core_height $band]

# MACRO PLACEMENT
# The luma row leaves three equal channels: L0|L1, L2|L3 and the one west of L4. L1 and L2
# stand back to back, at least two sites apart. Their obstructions on M1 to M4 reach their
# edges, and M4 asks for 72 nm beside wide metal.
# Chroma channels keep the planned width and the rest is the south gap.
# place_macro puts pins on their tracks and may shift a macro slightly, so each position
# counts from where the previous macro really stands.
proc place_sram {inst x y orientation site_width row_height} {
  set x [grid_ceil $x $site_width]
  set y [grid_floor $y $row_height]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  return [um [[$inst getBBox] xMax]]
}
set luma_channel [grid_floor [expr {($core_width - 5 * $macro_width) / 3.0 - $site_width}] $site_width]
set luma_y [expr {$core_y1 - $macro_height}]
set x $core_x0
foreach inst $luma orientation {MY R0 MY R0 R0} gap [list $luma_channel [expr {2 * $site_width}] $luma_channel $luma_channel 0] {
  set x [expr {[place_sram $inst $x $luma_y $orientation $site_width $row_height] + $gap}]
}
set chroma_y $core_y0
lassign $chroma c0 c1 c2 c3
set x [place_sram $c0 $core_x0 $chroma_y MY $site_width $row_height]
place_sram $c1 [expr {$x + $channel}] $chroma_y R0 $site_width $row_height
set x [grid_floor [expr {$core_x1 - 2 * $macro_width - $channel - $site_width}] $site_width]
set x [place_sram $c2 $x $chroma_y MY $site_width $row_height]
place_sram $c3 [expr {$x + $channel}] $chroma_y R0 $site_width $row_height
utl::info FLW 904 [format "Luma channels %.2f um, chroma channels %.2f um, south gap %.2f um." $luma_channel $channel \
  [expr {$core_width - 4 * $macro_width - 2 * $channel}]]

source flow/pins.tcl
