read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} { read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef
file delete $::env(DENSITY_PNG)
read_def $::env(DENSITY_DEF)

if {![gui::enabled]} {
  utl::error FLW 955 "The density map needs openroad -gui (with QT_QPA_PLATFORM=offscreen)."
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set bin 5.0
set table [file rootname $::env(DENSITY_PNG)].csv

# DISPLAY
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_heatmap Placement GridX $bin
gui::set_heatmap Placement GridY $bin
gui::set_heatmap Placement Alpha 255
gui::set_heatmap Placement ShowLegend 1

# MAP WITHOUT THE MACROS
# The heat map counts a placed macro as a full bin, which hides the scale of the cell
# regions. The macros are unplaced while dump_heatmap builds the map, and placed again while
# the map is hidden, so that their outlines are still drawn and the built map is kept.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst [$inst getPlacementStatus]
  $inst setPlacementStatus NONE
}
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::dump_heatmap Placement $table
gui::set_display_controls "Heat Maps/Placement Density" visible false
foreach {inst status} $macros { $inst setPlacementStatus $status }
gui::set_display_controls "Heat Maps/Placement Density" visible true

# CHECK OF THE SHOWN MAP
# Read back what is drawn: no bin may hold a macro centre, and the cell regions must be there.
gui::dump_heatmap Placement $table
set channel [open $table]
gets $channel
set values {}
while {[gets $channel line] >= 0} {
  lassign [split $line ,] left bottom right top value
  foreach {inst status} $macros {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      utl::error FLW 956 [format "The density map covers %s (%.1f%%)." [$inst getName] $value]
    }
  }
  lappend values $value
}
close $channel
if {[llength $values] < 100} {
  utl::error FLW 957 "The density map holds only [llength $values] bins."
}
set values [lsort -real $values]
utl::info FLW 958 [format "Density of %d bins of %.1f um: median %.1f%%, 95th percentile %.1f%%, highest %.1f%%." \
  [llength $values] $bin [lindex $values [expr {[llength $values] / 2}]] \
  [lindex $values [expr {int(0.95 * [llength $values])}]] [lindex $values end]]

# BANK LABELS
foreach {inst status} $macros {
  if {![regexp {u_sram_([lc])(\d)} [$inst getName] -> kind index]} continue
  set box [$inst getBBox]
  add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]] \
    -anchor center -color white -size 14 "[string toupper $kind]$index"
}

# The legend is drawn in the top right corner of the image, so the image reaches past the
# east edge of the die to keep the legend off the map.
set x0 [expr {[$die xMin] / $dbu}]
set x1 [expr {[$die xMax] / $dbu}]
set y1 [expr {[$die yMax] / $dbu}]
set caption_x [expr {$x1 + 0.12 * ($x1 - $x0)}]
foreach line [list "cell area" "per [format %g $bin] um bin," "macros and" "fill cells" "left out"] offset {0 1 2 3 4} {
  add_label -position [list $caption_x [expr {0.55 * $y1 - 8 * $offset}]] -anchor center -color white -size 10 $line
}
save_image -area [list $x0 [expr {[$die yMin] / $dbu}] [expr {$x1 + 0.24 * ($x1 - $x0)}] [expr {[$die yMax] / $dbu}]] \
  -width 560 $::env(DENSITY_PNG)
if {![file exists $::env(DENSITY_PNG)]} {
  utl::error FLW 959 "No image was written to $::env(DENSITY_PNG)."
}
