read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} { read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef
file delete $::env(PICTURE_PNG)
read_def $::env(PICTURE_DEF)

# Display controls, labels and highlights exist only in the GUI, so a plain openroad would
# silently draw the default view.
if {![gui::enabled]} {
  utl::error FLW 950 "The picture needs openroad -gui (with QT_QPA_PLATFORM=offscreen)."
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# DISPLAY
# Supply mesh, routing, fill, decap and tap cells are hidden, so that the macros and the
# placed cells of each region show.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true

# LABEL WITH OUTLINE
# A label has no background, so each one is drawn over a dark copy shifted by half a pixel
# in four directions, which keeps it readable over coloured cells.
set width 500
set pixel [expr {[$die dx] / $dbu / $width}]
proc outlined_label {x y text size color pixel} {
  foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
    add_label -position [list [expr {$x + $dx * $pixel}] [expr {$y + $dy * $pixel}]] -anchor center \
      -color black -size $size $text
  }
  add_label -position [list $x $y] -anchor center -color $color -size $size $text
}

# LINE-BUFFER BANKS
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {u_sram_([lc])(\d)} [$inst getName] -> kind index]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  outlined_label $x [expr {$y + 4}] "[string toupper $kind]$index" 14 white $pixel
  outlined_label $x [expr {$y - 6}] [expr {$kind eq "l" ? "luma" : "chroma"}] 11 white $pixel
  incr macros
}
if {$macros != 9} {
  utl::error FLW 951 "Found $macros line-buffer SRAMs instead of nine."
}

# UNITS
# Synthesis keeps the unit only in register names, so the registers stand for their unit.
# Each unit gets a highlight group of its own and is named where its registers are densest,
# on a 10 um grid smoothed over 3 x 3 bins.
set bin 10.0
set units {lbc unpack dbk sao alf pack param ring}
foreach unit $units {
  set count [select -type Inst -name "u_$unit.*DFF*" -highlight [lsearch $units $unit]]
  if {$count == 0} {
    utl::error FLW 952 "No registers of u_$unit found."
  }
  set flops($unit) {}
}
gui::clear_selections
foreach inst [$block getInsts] {
  if {![regexp {^u_([a-z]+)\..*DFF} [$inst getName] -> unit]} continue
  if {![info exists flops($unit)]} continue
  set box [$inst getBBox]
  lappend flops($unit) [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]
}
foreach unit $units {
  array unset counts
  foreach {x y} $flops($unit) {
    set key "[expr {int($x / $bin)}],[expr {int($y / $bin)}]"
    incr counts($key)
  }
  set best 0
  foreach key [array names counts] {
    lassign [split $key ,] column row
    set sum 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set near "[expr {$column + $dx}],[expr {$row + $dy}]"
        if {[info exists counts($near)]} { incr sum $counts($near) }
      }
    }
    if {$sum > $best} {
      set best $sum
      set centre [list [expr {($column + 0.5) * $bin}] [expr {($row + 0.5) * $bin}]]
    }
  }
  # Keep the whole name inside the die, at about 11 pixels a character.
  lassign $centre label_x label_y
  set half [expr {(5.5 * [string length $unit] + 3) * $pixel}]
  set label_x [expr {max($label_x, [$die xMin] / $dbu + $half)}]
  set label_x [expr {min($label_x, [$die xMax] / $dbu - $half)}]
  outlined_label $label_x $label_y $unit 12 white $pixel
}

save_image -area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] \
  [expr {[$die yMax] / $dbu}]] -width $width $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
  utl::error FLW 953 "No image was written to $::env(PICTURE_PNG)."
}
