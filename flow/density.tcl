set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# REGIONS
set luma {}
set chroma {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  regexp {u_sram_([lc]\d)} [$inst getName] -> short
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $short]
  if {[string match l* $short]} { lappend luma $entry } else { lappend chroma $entry }
}
set luma [lsort -integer -index 0 $luma]
set chroma [lsort -integer -index 0 $chroma]
set band_y0 [tcl::mathfunc::max {*}[lmap m $chroma { lindex $m 3 }]]
set band_y1 [tcl::mathfunc::min {*}[lmap m $luma { lindex $m 1 }]]
set regions [list [list band [$core xMin] $band_y0 [$core xMax] $band_y1]]
foreach row [list $luma $chroma] {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set x0 [lindex $left 2]
    set x1 [lindex $right 0]
    if {$x1 - $x0 < $dbu} continue
    set name "channel [lindex $left 4]-[lindex $right 4]"
    if {[lindex $left 4] eq "c1" && [lindex $right 4] eq "c2"} { set name "south gap" }
    lappend regions [list $name $x0 [tcl::mathfunc::min {*}[lmap m $row { lindex $m 1 }]] $x1 [tcl::mathfunc::max {*}[lmap m $row { lindex $m 3 }]]]
  }
}

# ROW AND CELL AREA
# A cell counts in the region that holds its centre.
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set rows($name) 0.0
  set cells($name) 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$width > 0 && $height > 0} { set rows($name) [expr {$rows($name) + $width * $height / $dbu / $dbu}] }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set cells($name) [expr {$cells($name) + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
      break
    }
  }
}

# REPORT
set report [open $::env(REPORTS_DIR)/density_$density_stage.txt w]
foreach channel [list stdout $report] {
  puts $channel [format "%-16s %10s %10s %8s" region "rows um2" "cells um2" density]
  foreach region $regions {
    set name [lindex $region 0]
    set density [expr {$rows($name) > 0 ? 100.0 * $cells($name) / $rows($name) : 0}]
    puts $channel [format "%-16s %10.1f %10.1f %7.1f%%" $name $rows($name) $cells($name) $density]
  }
}
close $report
