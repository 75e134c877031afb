read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} { read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef
file delete $::env(PICTURE_PNG)
read_def $::env(PICTURE_DEF)

if {![gui::enabled]} {
  utl::error FLW 950 "The picture needs openroad -gui (with QT_QPA_PLATFORM=offscreen)."
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# DISPLAY
# Macros and cells without routing or supplies, then the spare cells in one colour and the spares
# that the change of function uses, with its new nets, in another.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true

set spares [select -type Inst -name "spare_*" -highlight 4]
if {$spares == 0} { utl::error FLW 954 "The layout has no spare cells." }

# SPARES IN USE
# A spare in use has an input on a net of the change (eco_*), or is a spare flop that a metal-only
# change renamed to a register's name, which leaves its cluster with fewer than four flops.
set used {}
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]]} continue
  foreach iterm [$net getITerms] { dict set used [[$iterm getInst] getName] 1 }
}
foreach name [dict keys $used] {
  if {![string match spare_* $name]} { dict unset used $name }
}
set gates 0
set flops 0
foreach inst [$block getInsts] {
  if {[string match spare_*_gate [$inst getName]]} { incr gates }
  if {[string match spare_*_flop_* [$inst getName]]} { incr flops }
}
if {$flops < 4 * $gates} {
  foreach name {ctu_start_q* open_passes*} {
    foreach inst [$block getInsts] {
      if {[string match $name [$inst getName]]} { dict set used [$inst getName] 1 }
    }
  }
}
set width 500
set pixel [expr {[$die dx] / $dbu / $width}]
if {[dict size $used]} {
  foreach name [dict keys $used] { select -type Inst -name $name -highlight 1 }
  select -type Net -name "eco_*" -highlight 1
}
puts "spare cells $spares, in use [dict size $used]"

# LEGEND
proc outlined_label {x y text size color pixel} {
  foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
    add_label -position [list [expr {$x + $dx * $pixel}] [expr {$y + $dy * $pixel}]] -anchor center \
      -color black -size $size $text
  }
  add_label -position [list $x $y] -anchor center -color $color -size $size $text
}
set middle_x [expr {([$die xMin] + [$die xMax]) / 2 / $dbu}]
outlined_label $middle_x [expr {[$die yMax] / $dbu - 100}] "spare clusters" 12 red $pixel
if {[dict size $used]} {
  outlined_label $middle_x [expr {[$die yMax] / $dbu - 110}] "spares and nets of the change" 12 yellow $pixel
}

save_image -area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] \
  [expr {[$die yMax] / $dbu}]] -width $width $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
  utl::error FLW 953 "No image was written to $::env(PICTURE_PNG)."
}
