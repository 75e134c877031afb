# Spare cells for metal-only changes. A cluster stands at every point of a square grid over the
# core, moved off the macros into the nearest standard-cell area, so that every register of the
# block has one within about a grid pitch. Its logic inputs hang on a tie cell of its own, its flops
# are scan flops behind a spare clock gate, and outputs are left open. The gate opens only while
# the core is in reset, so the flops load their tied input then and hold a known value.

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { utl::error FLW 960 "Spare cell $name is not in the libraries." }
  return $master
}

proc spare_cell {block master name x y} {
  set inst [odb::dbInst_create $block [spare_master $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Macro outlines with their halo, in database units
proc spare_keepouts {block halo} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

# A point inside a macro moves straight to the nearest of its edges that opens onto the core.
proc spare_free_point {x y keepouts core} {
  for {set step 0} {$step < 4} {incr step} {
    set inside ""
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set inside $box }
    }
    if {$inside eq ""} { return [list $x $y] }
    lassign $inside x0 y0 x1 y1
    set moves {}
    if {$x0 > [$core xMin]} { lappend moves [list [expr {$x - $x0}] $x0 $y] }
    if {$x1 < [$core xMax]} { lappend moves [list [expr {$x1 - $x}] $x1 $y] }
    if {$y0 > [$core yMin]} { lappend moves [list [expr {$y - $y0}] $x $y0] }
    if {$y1 < [$core yMax]} { lappend moves [list [expr {$y1 - $y}] $x $y1] }
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return ""
}

proc place_spare_clusters {pitch cells flops gate tie} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set step [expr {int($pitch * $dbu)}]
  set keepouts [spare_keepouts $block [expr {int(2 * $dbu)}]]

  # Clock that the spare gates take: the core clock, behind the root gate
  set root ""
  foreach inst [$block getInsts] {
    if {[string match *u_root_gate* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      set root $inst
    }
  }
  if {$root eq ""} { utl::error FLW 961 "No root clock gate for the spare gates." }
  set core_clock [[$root findITerm GCLK] getNet]
  set scan_enable [[$block findBTerm scan_en] getNet]
  if {$scan_enable eq "NULL"} { utl::error FLW 962 "scan_en has no net." }

  # Reset of the core, high while it is asserted: the inverted output of the root's reset register
  set reset_register [lindex [lmap inst [$block getInsts] {
    if {![string match rst_n_root* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set inst
  }] 0]
  if {$reset_register eq ""} { utl::error FLW 965 "No reset register rst_n_root for the spare gates." }
  set reset_active [[$reset_register findITerm QN] getNet]

  # GRID POINTS
  set points {}
  set columns [expr {int(ceil(double([$core dx]) / $step))}]
  set rows [expr {int(ceil(double([$core dy]) / $step))}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
      set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
      set point [spare_free_point [expr {int($x)}] [expr {int($y)}] $keepouts $core]
      if {$point eq ""} continue
      # Two points that the macros push together make one cluster.
      set near 0
      foreach other $points {
        if {hypot([lindex $other 0] - [lindex $point 0], [lindex $other 1] - [lindex $point 1]) < $step / 2} {
          set near 1
        }
      }
      if {!$near} { lappend points $point }
    }
  }

  # CLUSTERS
  # Cells go down at the point and detailed placement spreads them onto legal sites.
  set index 0
  set total 0
  foreach point $points {
    lassign $point x y
    set prefix [format "spare_%02d" $index]
    set low [odb::dbNet_create $block ${prefix}_low]
    [[spare_cell $block $tie ${prefix}_tie $x $y] findITerm L] connect $low

    foreach {master count} $cells {
      set kind [string tolower [lindex [split $master _] 0]]
      for {set n 0} {$n < $count} {incr n} {
        set inst [spare_cell $block $master ${prefix}_${kind}_$n $x $y]
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal]} { $pin connect $low }
        }
        incr total
      }
    }

    set clock_gate [spare_cell $block $gate ${prefix}_gate $x $y]
    [$clock_gate findITerm CLK] connect $core_clock
    [$clock_gate findITerm ENA] connect $reset_active
    [$clock_gate findITerm SE] connect $scan_enable
    set gated [odb::dbNet_create $block ${prefix}_clock]
    $gated setSigType CLOCK
    [$clock_gate findITerm GCLK] connect $gated

    # SI stays open until the chains are stitched.
    for {set n 0} {$n < [lindex $flops 1]} {incr n} {
      set flop [spare_cell $block [lindex $flops 0] ${prefix}_flop_$n $x $y]
      [$flop findITerm CLK] connect $gated
      [$flop findITerm D] connect $low
      [$flop findITerm SE] connect $scan_enable
    }
    incr total [expr {[lindex $flops 1] + 2}]
    incr index
  }
  utl::info FLW 963 "Placed $index spare clusters of [expr {$total / max($index, 1)}] cells, $total cells in all."
}

# Spares keep their master, place and connections until an ECO uses them. The flops and their
# gate are released for the tree builder, which rewires their clock pins, and taken back after it.
proc protect_spares {state {kinds all}} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {$kinds eq "clocked" && !([string match SDF* $master] || [string match ICG* $master])} continue
    $inst setDoNotTouch $state
    incr count
  }
  utl::info FLW 964 "[expr {$state ? "Protected" : "Released"}] $count spare cells."
}
