source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)/6_final.odb
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_START)/6_final.spef }
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/metal_eco.txt w]
proc out {line} {
  puts $line
  puts $::report $line
}

set ::env(SCAN_ENABLE_FREE) 1
set ::clock_tree_built 1
source constraints/func.sdc
out "start $::env(ECO_START)/6_final.odb"
out [format "start: worst setup %.1f ps at the slow corner, worst hold %.1f ps at the fast corner" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# CELL COUNT OF THE BASE
# The stage adds, removes, moves and resizes nothing. The count, masters and places of every
# cell are compared at the end.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# EDITS
# scripts/eco/spare_plan.py lists the mapped cells of the change, the new registers and their
# gate, and the registers whose next state moves to a new net.
set edits {}
set file [open $::env(ECO_EDITS)]
while {[gets $file line] >= 0} {
  if {[string trim $line] ne ""} { lappend edits $line }
}
close $file

proc location {inst} {
  lassign [$inst getLocation] x y
  list [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]
}

set ::spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { dict lappend ::spares [[$inst getMaster] getName] $inst }
}

proc free_spares {master} {
  if {![dict exists $::spares $master]} { return {} }
  lmap inst [dict get $::spares $master] {
    if {[dict exists $::used [$inst getName]]} continue
    set inst
  }
}

proc nearest {candidates point} {
  set best ""
  set best_distance ""
  foreach inst $candidates {
    lassign [location $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Registers of the netlist by their names, with the database's escapes of bus brackets
proc find_register {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { set inst [$::block findInst $name] }
  if {$inst eq "NULL"} { error "no register $name in the base" }
  return $inst
}

proc centroid {points} {
  if {![llength $points]} { return "" }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# Where a base net lies: its driver
set ::used {}
proc net_point {reference} {
  lassign [split $reference /] kind name
  if {$kind eq "base"} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "the base has no net $name" }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return [location [$iterm getInst]] }
    }
    return ""
  }
  return ""
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# GROUPS
# The cells of one group, the new registers and their gate or the cone of one changed register,
# stay together on the spare clusters nearest to the nets that the group joins. A base net counts
# by its arrival at SS plus ECO_STAGE_DELAY ps for each new cell between it and the group's end,
# and those within 150 ps of the group's most critical count, so that the base signal with the
# least time left takes the shortest new wire. A changed register counts too.
proc net_arrival {reference} {
  set net [$::block findNet [lindex [split $reference /] 1]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  }
  return 0.0
}

set cells {}
set readers {}
foreach line $edits {
  if {[lindex $line 0] ne "cell"} continue
  lassign $line kind id master pins group
  dict set cells $id [list $master $pins $group]
  foreach {pin reference} $pins {
    if {$pin ne "Y"} { dict lappend readers $reference $id }
  }
}
# New cells from a net to the end of the change, the net's own reader included
proc levels_after {reference} {
  if {[dict exists $::levels $reference]} { return [dict get $::levels $reference] }
  set most 0
  if {[dict exists $::readers $reference]} {
    foreach id [dict get $::readers $reference] {
      set output [dict get [lindex [dict get $::cells $id] 1] Y]
      set most [expr {max($most, 1 + [levels_after $output])}]
    }
  }
  dict set ::levels $reference $most
  return $most
}
set ::levels {}

set_case_analysis 0 [get_ports scan_en]
set group_nets {}
dict for {id cell} $cells {
  lassign $cell master pins group
  foreach {pin reference} $pins {
    if {[string match base/* $reference] && [net_point $reference] ne ""} {
      set arrival [net_arrival $reference]
      set cells_after [levels_after $reference]
      dict set group_nets $group $reference [list [net_point $reference] $arrival $cells_after \
        [expr {$arrival + $cells_after * $::env(ECO_STAGE_DELAY)}]]
    }
  }
}
unset_case_analysis [get_ports scan_en]
# Ends of a group: the changed registers that it feeds
set group_ends {}
foreach line $edits {
  if {[lindex $line 0] ne "target"} continue
  set register [lindex $line 1]
  foreach {id cell} $cells {
    if {[lsearch -exact [lindex $cell 1] [lindex $line 3]] >= 0} {
      dict lappend group_ends [lindex $cell 2] [location [find_register $register]]
      break
    }
  }
}
# A group's point is the place of a spare cluster where the latest of its base nets, counted with
# ECO_STAGE_DELAY ps for each new cell after it and ECO_WIRE_DELAY ps for each um from its driver
# to the point and from the point to the farthest changed register of the group, arrives first.
set cluster_points [lmap inst [free_spares $::env(SPARE_GATE)] { location $inst }]
set group_points {}
dict for {group nets} $group_nets {
  set best ""
  set best_point ""
  foreach candidate $cluster_points {
    set latest 0.0
    dict for {reference entry} $nets {
      lassign $entry point arrival cells_after critical
      set latest [expr {max($latest, $critical + $::env(ECO_WIRE_DELAY) * [distance $point $candidate] / double($::micron))}]
    }
    if {[dict exists $group_ends $group]} {
      set reach_end [tcl::mathfunc::max {*}[lmap end [dict get $group_ends $group] { distance $candidate $end }]]
      set latest [expr {$latest + $::env(ECO_WIRE_DELAY) * $reach_end / double($::micron)}]
    }
    if {$best eq "" || $latest < $best} {
      set best $latest
      set best_point $candidate
    }
  }
  dict set group_points $group [list $best_point]
  dict for {reference entry} $nets {
    lassign $entry point arrival cells_after critical
    out [format "group %s reads %s, arriving at %.1f ps, %d new cells to the end, %.1f um from the group's point" \
      $group $reference $arrival $cells_after [expr {[distance $point $best_point] / double($::micron)}]]
  }
  out [format "group %s at (%.1f, %.1f) um, latest estimated arrival %.1f ps" $group \
    [expr {[lindex $best_point 0] / double($::micron)}] [expr {[lindex $best_point 1] / double($::micron)}] $best]
}
set middle [centroid [concat {*}[dict values $group_points]]]

proc cluster_of {inst} {
  regexp {^(spare_\d+)_} [$inst getName] -> prefix
  return $prefix
}

# Spare clusters by their gate's place
set clusters {}
foreach inst [free_spares $::env(SPARE_GATE)] { dict set clusters [cluster_of $inst] [location $inst] }

proc clusters_by_distance {point} {
  set ranked {}
  dict for {prefix place} $::clusters {
    lappend ranked [list [expr {abs([lindex $place 0] - [lindex $point 0]) + abs([lindex $place 1] - [lindex $point 1])}] $prefix]
  }
  lmap entry [lsort -integer -index 0 $ranked] { lindex $entry 1 }
}

# NEW REGISTERS
# The registers behind one new gate take the flops of one cluster, whose gate becomes theirs.
# Registers that load in every cycle share a cluster whose gate is held open by the cluster's
# own tie-high cell. A group's cluster is the nearest with the flops free: to the base nets that
# feed the registers directly, else to those of the new registers' cones (group 0). The flops
# take the registers' names, so that the netlist matches the patched RTL.
set groups {}
set direct_points {}
foreach line $edits {
  if {[lindex $line 0] ne "flop"} continue
  lassign $line kind register gate pin reference
  dict lappend groups $gate $register
  if {[string match base/* $reference] && [net_point $reference] ne ""} {
    dict lappend direct_points $gate [net_point $reference]
  }
}
set flop_master [lindex $::env(SPARE_FLOPS) 0]
set gate_of {}
set flop_of {}
set high_of {}
set spare_names {}
# The group with the most registers chooses first.
set group_order [lsort -integer -decreasing -index 1 [lmap {gate registers} $groups { list $gate [llength $registers] }]]
foreach entry $group_order {
  set gate [lindex $entry 0]
  set registers [dict get $groups $gate]
  if {[dict exists $direct_points $gate]} {
    set point [centroid [dict get $direct_points $gate]]
  } elseif {[dict exists $group_points 0]} {
    set point [centroid [dict get $group_points 0]]
  } else {
    set point $middle
  }
  set spare_gate ""
  foreach prefix [clusters_by_distance $point] {
    set gate_inst [$block findInst ${prefix}_gate]
    if {$gate_inst eq "NULL" || [dict exists $::used [$gate_inst getName]]} continue
    set flops [lsort [lmap flop [free_spares $flop_master] {
      if {![string match ${prefix}_* [$flop getName]]} continue
      $flop getName
    }]]
    if {[llength $flops] >= [llength $registers]} {
      set spare_gate $gate_inst
      break
    }
  }
  if {$spare_gate eq ""} { error "no spare cluster has [llength $registers] free flops" }
  dict set gate_of $gate $spare_gate
  dict set ::used [$spare_gate getName] $spare_gate
  if {$gate eq "-"} {
    set high [lindex [lmap inst [free_spares TIEHIx1_ASAP7_75t_R] {
      if {![string match ${prefix}_* [$inst getName]]} continue
      set inst
    }] 0]
    if {$high eq ""} { error "cluster $prefix has no free tie-high cell" }
    dict set ::used [$high getName] $high
    dict set high_of $gate $high
  }
  foreach register $registers flop [lrange $flops 0 [expr {[llength $registers] - 1}]] {
    set inst [$block findInst $flop]
    dict set ::used $flop $inst
    out "flop $flop becomes $register, clocked by [$spare_gate getName]"
    dict set spare_names $register $flop
    $inst rename [string map {[ \\[ ] \\]} $register]
    dict set flop_of $register $inst
  }
}

# The scan chain order names the flops by their new names.
set renames {}
dict for {register inst} $flop_of { dict set renames [dict get $spare_names $register] $register }
set file [open $::env(RESULTS_DIR)/scan_chains.txt]
set chain_lines [split [string trimright [read $file] \n] \n]
close $file
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach line $chain_lines {
  set name [lindex $line 0]
  if {[dict exists $renames $name]} {
    set line "[string map {[ \\[ ] \\]} [dict get $renames $name]] [lindex $line 1]"
  }
  puts $file $line
}
close $file

# LOGIC
# The cells go on spares in the order of their inputs, so that each cell's new inputs are placed
# before it. A cell takes the free spare of its kind whose cluster lies nearest to its group's
# point and to the spares that drive its new inputs, both counted, so that a chain of cells that
# overflows one cluster goes on in the next rather than back and forth between them.
set spare_of {}
set order {}
set placed_nets {}
set left [dict keys $cells]
while {[llength $left]} {
  set next {}
  set ready {}
  foreach id $left {
    set waiting 0
    foreach {pin reference} [lindex [dict get $cells $id] 1] {
      if {$pin ne "Y" && [string match new/* $reference] && ![dict exists $placed_nets $reference]} { set waiting 1 }
    }
    if {$waiting} { lappend next $id } else { lappend ready $id }
  }
  if {![llength $ready]} { error "the change's cells form a loop" }
  foreach id $ready {
    lappend order $id
    dict set placed_nets [dict get [lindex [dict get $cells $id] 1] Y] 1
  }
  set left $next
}
set driver_of {}
foreach id $order {
  lassign [dict get $cells $id] master pins group
  set point [expr {[dict exists $group_points $group] ? [centroid [dict get $group_points $group]] : $middle}]
  set inputs {}
  foreach {pin reference} $pins {
    if {$pin ne "Y" && [dict exists $driver_of $reference]} { lappend inputs [location [dict get $driver_of $reference]] }
    if {[string match qn/* $reference] && [dict exists $flop_of [string range $reference 3 end]]} {
      lappend inputs [location [dict get $flop_of [string range $reference 3 end]]]
    }
  }
  set spare ""
  set best ""
  foreach inst [free_spares $master] {
    set place [location $inst]
    set cost [expr {abs([lindex $place 0] - [lindex $point 0]) + abs([lindex $place 1] - [lindex $point 1])}]
    foreach input $inputs {
      set cost [expr {$cost + abs([lindex $place 0] - [lindex $input 0]) + abs([lindex $place 1] - [lindex $input 1])}]
    }
    if {$best eq "" || $cost < $best} {
      set best $cost
      set spare $inst
    }
  }
  if {$spare eq ""} { error "no free spare $master for $id" }
  dict set ::used [$spare getName] $spare
  dict set spare_of $id $spare
  dict set driver_of [dict get $pins Y] $spare
}

# CONNECTIONS
# A spare's pins leave its cluster's tie; the tie cells stay. Nets of the change take the
# prefix eco_.
set touched {}
proc plan_net {reference} {
  lassign [split $reference /] kind name
  switch $kind {
    base {
      set net [$::block findNet $name]
    }
    new {
      set net [$::block findNet eco_$name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $::block eco_$name] }
    }
    qn {
      set net [[[dict get $::flop_of $name] findITerm QN] getNet]
    }
    default {
      error "constant $reference: the plan has no tie for it"
    }
  }
  dict set ::touched [$net getName] 1
  return $net
}

set ::eco_pins {}
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  if {[$iterm isInputSignal]} { lappend ::eco_pins $iterm }
}

dict for {id spare} $spare_of {
  $spare setDoNotTouch 0
  lassign [dict get $cells $id] master pins
  foreach {pin reference} $pins {
    reconnect [$spare findITerm $pin] [plan_net $reference]
  }
  out "cell $id ($master) on [$spare getName]"
}
foreach line $edits {
  switch [lindex $line 0] {
    flop {
      set inst [dict get $flop_of [lindex $line 1]]
      $inst setDoNotTouch 0
      reconnect [$inst findITerm D] [plan_net [lindex $line 4]]
    }
    gate {
      set inst [dict get $gate_of [lindex $line 1]]
      $inst setDoNotTouch 0
      reconnect [$inst findITerm ENA] [plan_net [lindex $line 3]]
    }
    target {
      set inst [find_register [lindex $line 1]]
      reconnect [$inst findITerm D] [plan_net [lindex $line 3]]
      out "[lindex $line 1]: next state from [lindex $line 3]"
    }
  }
}
dict for {gate high} $high_of {
  set spare_gate [dict get $gate_of $gate]
  $high setDoNotTouch 0
  $spare_gate setDoNotTouch 0
  set net [odb::dbNet_create $block eco_[$spare_gate getName]_open]
  [$high findITerm H] connect $net
  reconnect [$spare_gate findITerm ENA] $net
  dict set touched [$net getName] 1
  out "[$spare_gate getName] held open by [$high getName]"
}

# LONG NETS
# The logic spares are of the smallest size, and many drivers of the base are too: neither drives
# a new wire across several clusters within the slew limit, and a base driver slows its own paths
# under the new load. Where pins of the change lie more than ECO_BUFFER_REACH um from their net's
# driver, a spare buffer of the cluster nearest to the driver, the strongest kind first, takes
# those pins on a net of its own. The driver then sees one buffer input a short way off.
set reach [expr {$::env(ECO_BUFFER_REACH) * $micron}]
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
set ::eco_buffers {}
# Puts the pins of a net behind a spare buffer beside its driver: the strong buffer if one stands
# within half the reach of the driver, else the nearest buffer of either kind if it stands within
# half the way to the farthest pin. Returns the buffer, or nothing where none stands so near.
proc drive_pins {net pins} {
  set point [location [net_driver $net]]
  set far [tcl::mathfunc::max {*}[lmap pin $pins { distance $point [location [$pin getInst]] }]]
  set buffer ""
  set candidate [nearest [free_spares BUFx4f_ASAP7_75t_R] $point]
  if {$candidate ne "" && [distance [location $candidate] $point] <= $::reach / 2} { set buffer $candidate }
  if {$buffer eq ""} {
    set candidate [nearest [concat [free_spares BUFx4f_ASAP7_75t_R] [free_spares BUFx2_ASAP7_75t_R]] $point]
    if {$candidate ne "" && [distance [location $candidate] $point] <= max($far / 2, $::reach / 2)} {
      set buffer $candidate
    }
  }
  if {$buffer eq ""} { return "" }
  dict set ::used [$buffer getName] $buffer
  $buffer setDoNotTouch 0
  reconnect [$buffer findITerm A] $net
  set driven [odb::dbNet_create $::block eco_drive_[dict size $::eco_buffers]]
  reconnect [$buffer findITerm Y] $driven
  dict set ::touched [$driven getName] 1
  dict set ::eco_buffers [$buffer getName] $buffer
  foreach pin $pins {
    set inst [$pin getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    reconnect $pin $driven
    $inst setDoNotTouch $kept
  }
  return $buffer
}
# Puts the pins of a net that a buffer of the stage drives behind a repeater: the free spare
# buffer nearest to the middle of the way from that buffer to the pins, the strong kind if it
# stands within 15 um more, when it stands within a quarter of that way from the middle.
proc repeat_pins {net pins} {
  set start [location [net_driver $net]]
  set goal [centroid [lmap pin $pins { location [$pin getInst] }]]
  set middle [list [expr {([lindex $start 0] + [lindex $goal 0]) / 2}] [expr {([lindex $start 1] + [lindex $goal 1]) / 2}]]
  set strong [nearest [free_spares BUFx4f_ASAP7_75t_R] $middle]
  set weak [nearest [free_spares BUFx2_ASAP7_75t_R] $middle]
  set buffer $strong
  if {$strong eq "" || ($weak ne "" && [distance [location $strong] $middle] > [distance [location $weak] $middle] + 15 * $::micron)} {
    set buffer $weak
  }
  if {$buffer eq "" || [distance [location $buffer] $middle] > [distance $start $goal] / 4} { return "" }
  dict set ::used [$buffer getName] $buffer
  $buffer setDoNotTouch 0
  reconnect [$buffer findITerm A] $net
  set driven [odb::dbNet_create $::block eco_drive_[dict size $::eco_buffers]]
  reconnect [$buffer findITerm Y] $driven
  dict set ::touched [$driven getName] 1
  dict set ::eco_buffers [$buffer getName] $buffer
  foreach pin $pins {
    set inst [$pin getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    reconnect $pin $driven
    $inst setDoNotTouch $kept
  }
  return $buffer
}
# Pins of the change on a net: those that the stage connected and that are still on it
proc change_pins {net} {
  set pins {}
  foreach iterm [lsort -unique $::eco_pins] {
    if {[$iterm getNet] eq $net} { lappend pins $iterm }
  }
  return $pins
}
proc bufferable {net} {
  if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} { return 0 }
  set driver [net_driver $net]
  expr {$driver ne "" && ![string match TIE* [[$driver getMaster] getName]]}
}

set far_pins {}
foreach iterm [lsort -unique $::eco_pins] {
  set net [$iterm getNet]
  if {![bufferable $net]} continue
  if {[distance [location [net_driver $net]] [location [$iterm getInst]]] > $reach} {
    dict lappend far_pins [$net getName] $iterm
  }
}
dict for {name pins} $far_pins {
  set net [$block findNet $name]
  set driver [net_driver $net]
  set far [tcl::mathfunc::max {*}[lmap pin $pins { distance [location $driver] [location [$pin getInst]] }]]
  set buffer [drive_pins $net $pins]
  if {$buffer eq ""} {
    out [format "long net %s from %s: %d pins up to %.1f um off, no spare buffer near enough, left" \
      $name [$driver getName] [llength $pins] [expr {$far / double($micron)}]]
    continue
  }
  out [format "long net %s from %s: %d pins up to %.1f um off through %s, %.1f um from the driver" \
    $name [$driver getName] [llength $pins] [expr {$far / double($micron)}] [$buffer getName] \
    [expr {[distance [location $buffer] [location $driver]] / double($micron)}]]
}
out "long nets: [dict size $::eco_buffers] spare buffers"

# SLEW OF THE NEW NETS
# Estimated from placement at SS, a net whose pins of the change see more than ECO_SLEW_TARGET ps
# puts them behind a spare buffer beside its driver, or, where a buffer of the stage drives it
# already, behind a repeater halfway to them, in up to three rounds.
estimate_parasitics -placement
set slew_left {}
for {set round 1} {$round <= 3} {incr round} {
  set changed 0
  set slew_left {}
  foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {![bufferable $net]} continue
    set pins [change_pins $net]
    if {![llength $pins]} continue
    set worst [tcl::mathfunc::max {*}[lmap pin $pins { get_property [sta::db_to_sta_pin $pin] slew_max }]]
    if {$worst <= $::env(ECO_SLEW_TARGET)} continue
    set driver [net_driver $net]
    if {[dict exists $::eco_buffers [$driver getName]]} {
      set buffer [repeat_pins $net $pins]
      set how "a repeater"
    } else {
      set buffer [drive_pins $net $pins]
      set how "a buffer"
    }
    if {$buffer eq ""} {
      dict set slew_left $name [list [$driver getName] $worst]
      continue
    }
    out [format "slew: %s from %s read %.1f ps at %d pins, now through %s %s" $name [$driver getName] $worst \
      [llength $pins] $how [$buffer getName]]
    set changed 1
  }
  if {!$changed} break
  estimate_parasitics -placement
}
dict for {name entry} $slew_left {
  out [format "slew: %s from %s reads %.1f ps, no spare buffer near enough, left" $name {*}$entry]
}
out "buffers of the stage: [dict size $::eco_buffers]"

foreach inst [dict values $::used] { $inst setDoNotTouch 1 }
out [format "edits: %d spare cells, %d flops, %d gates, %d nets touched" [dict size $spare_of] \
  [dict size $flop_of] [dict size $gate_of] [dict size $touched]]
foreach name [lsort [dict keys $touched]] { puts $report "touched $name" }

# HOLD OF THE NEW PATHS
# The new nets have no wires yet, so every net is estimated from placement for this check. Every
# end that the change feeds must keep the hold floor at the fast corner. An end under it gets a
# spare delay cell, or else a spare buffer, of the nearest cluster in front of its pin, at most
# three in a row.
estimate_parasitics -placement
set ends {}
foreach line $edits {
  switch [lindex $line 0] {
    flop { lappend ends [[dict get $flop_of [lindex $line 1]] findITerm D] }
    target { lappend ends [[find_register [lindex $line 1]] findITerm D] }
    gate { lappend ends [[dict get $gate_of [lindex $line 1]] findITerm ENA] }
  }
}

proc end_slack {iterm kind corner} {
  set path [lindex [find_timing_paths -path_delay $kind -corner $corner -to [sta::db_to_sta_pin $iterm]] 0]
  if {$path eq ""} { return "" }
  get_property $path slack
}

set_case_analysis 0 [get_ports scan_en]
set hold_cells 0
foreach end $ends {
  for {set added 0} {$added < 3} {incr added} {
    set hold [end_slack $end min fast]
    if {$hold eq "" || $hold >= $::env(ECO_HOLD_FLOOR)} break
    set point [location [$end getInst]]
    set delay [nearest [free_spares HB1xp67_ASAP7_75t_R] $point]
    if {$delay eq ""} { set delay [nearest [free_spares BUFx2_ASAP7_75t_R] $point] }
    if {$delay eq ""} { error "no spare delay cell or buffer is left for the hold of [$end getInst]" }
    dict set ::used [$delay getName] $delay
    $delay setDoNotTouch 0
    set net [$end getNet]
    reconnect [$delay findITerm A] $net
    set delayed [odb::dbNet_create $block eco_hold_$hold_cells]
    reconnect [$delay findITerm Y] $delayed
    reconnect $end $delayed
    dict set touched [$delayed getName] 1
    $delay setDoNotTouch 1
    incr hold_cells
    estimate_parasitics -placement
    out [format "hold: %s had %.1f ps, %s put before it" [[$end getInst] getName] $hold [$delay getName]]
  }
}
set worst_hold ""
foreach end $ends {
  set hold [end_slack $end min fast]
  set setup [end_slack $end max slow]
  if {$hold eq ""} {
    out "new path to [[$end getInst] getName]/[[$end getMTerm] getName]: none, the pin is tied"
    continue
  }
  out [format "new path to %s/%s: hold %.1f ps at FF, setup %.1f ps at SS, estimated before routing" \
    [[$end getInst] getName] [[$end getMTerm] getName] $hold $setup]
  if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
}
unset_case_analysis [get_ports scan_en]
out "hold: $hold_cells spare cells put before ends of new paths"
if {$worst_hold ne "" && $worst_hold < $::env(ECO_HOLD_FLOOR)} {
  error [format "a new path has %.1f ps of hold at FF, under the floor of %s ps" $worst_hold $::env(ECO_HOLD_FLOOR)]
}

# WIRES OF THE TOUCHED NETS
# The nets whose pins the change moved lose their wires. The other wires are held while these
# nets are routed in a scratch session (flow/route_held.tcl), so the edited design is written as
# DEF with the list of touched nets.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set file [open $::env(ECO_TOUCHED) w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

# CELLS UNCHANGED
# Renamed flops aside, every cell of the start keeps its master, place and orientation, and no
# cell is added.
set renamed {}
dict for {register inst} $flop_of { dict set renamed [$inst getName] 1 }
set end_cells 0
foreach inst [$block getInsts] {
  incr end_cells
  set name [$inst getName]
  if {[dict exists $renamed $name]} continue
  if {![dict exists $start_cells $name]} { error "cell $name was added" }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "cell $name changed its master, place or orientation"
  }
}
if {$end_cells != [dict size $start_cells]} { error "the cell count went from [dict size $start_cells] to $end_cells" }
out "cells: $end_cells, none added, removed, moved or resized"
close $report
write_def $::env(ECO_EDITED)
