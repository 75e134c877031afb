source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)/6_final.odb
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_START)/6_final.spef }
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/eco.txt w]
proc out {line} {
  puts $line
  puts $::report $line
}

# CONSTRAINTS
# The functional constraints with scan_en free, so that the shift paths are timed as well. The
# driving cells are left out, so every input is timed with an ideal edge at its pin, as the
# Liberty views present it to the chip.
set in [open constraints/func.sdc]
set lines [split [read $in] \n]
close $in
set sdc $::env(RESULTS_DIR)/eco_undriven.sdc
set out [open $sdc w]
puts $out [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell\s}] \n]
close $out
set ::env(SCAN_ENABLE_FREE) 1
set ::clock_tree_built 1
source $sdc

set hold_room $::env(ECO_HOLD_ROOM)
set setup_below $::env(ECO_SETUP_BELOW)
set hold_floor $::env(ECO_HOLD_FLOOR)
# Hold of the paths that registers launch. With both corners loaded the reference register of
# the port delays sits off the fast corner's mean, so the inputs are judged by their room below.
proc register_hold {} {
  set path [lindex [find_timing_paths -path_delay min -corner fast -from [all_registers] -group_path_count 1] 0]
  get_property $path slack
}

out "start $::env(ECO_START)/6_final.odb"
out [format "start: worst setup %.1f ps at the slow corner, worst hold from registers %.1f ps at the fast corner" \
  [worst_slack -max -corner slow] [register_hold]]

# THRESHOLD FLAVOURS
proc flavour {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavour]} { return "" }
  return $flavour
}

proc faster {master_name} {
  regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavour
  set next [dict get {R L L SL SL ""} $flavour]
  if {$next eq ""} { return "" }
  return [[ord::get_db] findMaster $stem$next]
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [flavour [$master getName]] eq ""} continue
    incr cells
    if {[flavour [$master getName]] eq "SL"} { incr slvt }
  }
  expr {100.0 * $slvt / $cells}
}

# Cells of the clock network keep their flavour, so the tree's delays stay as built.
proc on_clock_network {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  string match ICG* [[$inst getMaster] getName]
}

# HOLD AT THE INPUTS
# The room of an input is the hold budget that its paths leave at the fast corner with the port
# switching at the mean clock arrival and no driver: mean, less the hold uncertainty, less the
# capture clock's latency and hold time, plus the path's early delay. It is what port-views
# reports for the Liberty hold arcs.
set mean(clk) [mean_clock_arrival clk fast]
set mean(ring_clk) [mean_clock_arrival ring_clk fast]
set uncertainty 8.0

# {end_pin room} of the worst hold path from the port to each end
proc input_rooms {port} {
  set rooms {}
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_from $port -path_delay min -corner fast \
                   -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {[$end is_path_delay] || [$end target_clk] eq "NULL"} continue
      set points [get_property $end points]
      set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      set clock [get_name [$end target_clk]]
      set room [expr {$::mean($clock) - $::uncertainty - [$end target_clk_delay] * 1e12 - [$end margin] * 1e12 + $delay}]
      set pin [get_full_name [$end pin]]
      if {![dict exists $rooms $pin] || $room < [dict get $rooms $pin]} { dict set rooms $pin $room }
    }
  }
  return $rooms
}

proc worst_room {rooms} {
  if {![dict size $rooms]} { return "" }
  tcl::mathfunc::min {*}[dict values $rooms]
}

set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk ring_clk}} continue
  lappend inputs $name
}
set inputs [lsort -dictionary $inputs]
set before {}
foreach name $inputs {
  set room [worst_room [input_rooms [get_ports $name]]]
  if {$room ne ""} { dict set before $name $room }
}

# FREE SITES
# A new cell takes the sites of fill cells, never those of a placed cell. The nearest run of
# adjacent fill cells in one row that is wide enough is removed and the cell placed at its
# start, with the row's orientation. filler_placement fills what is left over afterwards. The
# removed fill cells are listed in the report.
set fill_masters $::env(FILL_CELLS)
set fill_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} continue
  lassign [$inst getLocation] x y
  dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] $inst]
}
dict for {y row} $fill_rows { dict set fill_rows $y [lsort -integer -index 0 $row] }
set removed_fill {}

proc place_on_fill {inst x_target y_target} {
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {y row} $::fill_rows {
    if {abs($y - $y_target) > 20 * $::micron} continue
    set count [llength $row]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $row $first] x
      set distance [expr {abs($x - $x_target) + abs($y - $y_target)}]
      if {[llength $best] && $distance >= [lindex $best 0]} continue
      set end $x
      set last $first
      while {$last < $count} {
        lassign [lindex $row $last] x_fill fill_width
        if {$x_fill != $end} break
        set end [expr {$end + $fill_width}]
        if {$end - $x >= $width} break
        incr last
      }
      if {$end - $x >= $width} { set best [list $distance $y $first $last] }
    }
  }
  if {![llength $best]} { error "no free sites for [$inst getName] within 20 um of its target" }
  lassign $best distance y first last
  set row [dict get $::fill_rows $y]
  set first_fill [lindex $row $first 2]
  set orientation [$first_fill getOrient]
  lassign [$first_fill getLocation] x
  foreach entry [lrange $row $first $last] {
    set fill [lindex $entry 2]
    lappend ::removed_fill [$fill getName]
    odb::dbInst_destroy $fill
  }
  dict set ::fill_rows $y [lreplace $row $first $last]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Every placed cell is locked while cells are added, so that no legalizer moves one of them.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked [$inst getName]
}

set added {}
set touched_nets {}
foreach name $inputs {
  set port [get_ports $name]
  set room [worst_room [input_rooms $port]]
  if {$room eq "" || $room >= $hold_room} continue

  # The delay goes between the port and the one cell that the port drives, most often a buffer
  # or inverter that the flow put on it, so the long net from that cell into the block keeps its
  # wires and only the two short nets beside the port are routed anew. Where the port drives a
  # register directly, as a scan input may, the delay stands beside the register and the net from
  # the port is routed anew.
  set port_net [[$block findBTerm $name] getNet]
  set loads [lmap iterm [$port_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $loads] != 1} {
    error "$name drives [llength $loads] cells, where the stage expects one"
  }
  set load [lindex $loads 0]
  set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
  lassign [[$load getInst] getLocation] x_target y_target
  set count 0
  while {$room < $hold_room} {
    if {[incr count] > $::env(ECO_HOLD_CELLS_MAX)} {
      error [format "%s: %.1f ps of room after %d hold cells" $name $room [expr {$count - 1}]]
    }
    lappend touched_nets [[$load getNet] getName]
    set index [llength $added]
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [list $pin] \
      -buffer_name eco_hold_$index -net_name eco_hold_$index
    set inst ""
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
    }
    if {$inst eq "" || ![string match eco_hold_* [$inst getName]]} { error "no hold cell drives $pin" }
    place_on_fill $inst $x_target $y_target
    lappend added [$inst getName]
    lappend touched_nets [[$load getNet] getName]
    set room [worst_room [input_rooms $port]]
  }
  out [format "hold: %s, %d cells before %s, room %.1f ps" $name $count $pin $room]
}
# HOLD FROM REGISTERS
# With ECO_REGISTER_HOLD set, each end of a path from a register whose hold slack at the fast
# corner lies under ECO_HOLD_ROOM gets hold cells before its pin, on fill sites beside the end's
# cell, until it has that room. The cell drives that pin alone, so the other loads of the net keep
# their timing. On the released block these are shift paths from a flop's QN straight to the next
# flop's SI, which the clock wires' spacing rule left a few ps short after routing.
set register_ends 0
if {[info exists ::env(ECO_REGISTER_HOLD)] && $::env(ECO_REGISTER_HOLD) ne ""} {
  set ends [find_timing_paths -path_delay min -corner fast -from [all_registers] -slack_max $hold_room \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    set load [sta::sta_to_db_pin [$end pin]]
    if {[get_property [$end pin] is_port]} continue
    lassign [[$load getInst] getLocation] x_target y_target
    set slack [get_property $end slack]
    set count 0
    while {$slack < $hold_room} {
      if {[incr count] > $::env(ECO_HOLD_CELLS_MAX)} {
        error [format "%s: %.1f ps of hold after %d hold cells" $pin $slack [expr {$count - 1}]]
      }
      lappend touched_nets [[$load getNet] getName]
      set index [llength $added]
      insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [list $pin] \
        -buffer_name eco_hold_$index -net_name eco_hold_$index
      set inst ""
      foreach iterm [[$load getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
      }
      if {$inst eq "" || ![string match eco_hold_* [$inst getName]]} { error "no hold cell drives $pin" }
      place_on_fill $inst $x_target $y_target
      lappend added [$inst getName]
      lappend touched_nets [[$load getNet] getName]
      set path [lindex [find_timing_paths -path_delay min -corner fast -to [get_pins $pin] -group_path_count 1] 0]
      set slack [get_property $path slack]
    }
    out [format "hold: %d cells before %s, hold %.1f ps" $count $pin $slack]
    incr register_ends
  }
  out [format "hold: %d ends of paths from registers had under %s ps at the fast corner" $register_ends $hold_room]
}
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}

out ""
out [format "%-20s %10s %10s" input "room routed" "room ECO"]
foreach name $inputs {
  if {![dict exists $before $name]} continue
  set room [worst_room [input_rooms [get_ports $name]]]
  if {[dict get $before $name] < 2 * $hold_room || $room < 2 * $hold_room} {
    out [format "%-20s %10.1f %10.1f" $name [dict get $before $name] $room]
  }
}
out "inputs with more than [expr {2 * $hold_room}] ps of room before and after are not listed"
set touched_nets [lsort -unique $touched_nets]
out [format "hold: %d cells added, %d nets to route, %d fill cells removed" [llength $added] \
  [llength $touched_nets] [llength $removed_fill]]
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $report [format "added %s %s at %.3f %.3f" $name [[$inst getMaster] getName] \
    [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}
foreach name $touched_nets { puts $report "routed $name" }
foreach name $removed_fill { puts $report "fill removed $name" }

# ROUTING
# The router keeps the sound wires of the database and routes only the nets that have none.
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# SETUP CONES
# Every cell on the worst path to each end under the setup limit moves one flavour faster (RVT
# to LVT, LVT to SLVT), at most once a round. Footprint, pins and wires stay as they are, so the
# extracted parasitics still hold. Launching registers are swapped too, and checked for hold
# below.
set original {}
out "setup: cones of the ends under $setup_below ps at the slow corner, functional mode"
set_case_analysis 0 [get_ports scan_en]
for {set round 1} {$round <= 8} {incr round} {
  set ends [find_timing_paths -path_delay max -corner slow -slack_max $setup_below \
    -group_path_count 100000 -endpoint_path_count 1]
  set swaps {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[dict exists $swaps [$inst getName]] || [[$inst getMaster] isBlock] || [on_clock_network $inst]} continue
      set master [faster [[$inst getMaster] getName]]
      if {$master eq ""} continue
      dict set swaps [$inst getName] [list $inst $master]
    }
  }
  if {![dict size $swaps]} break
  dict for {name swap} $swaps {
    lassign $swap inst master
    if {![dict exists $original $name]} { dict set original $name [[$inst getMaster] getName] }
    $inst swapMaster $master
  }
  out [format "setup round %d: %d ends under %s ps, %d cells swapped, worst setup %.1f ps" $round \
    [llength $ends] $setup_below [dict size $swaps] [worst_slack -max -corner slow]]
}
unset_case_analysis [get_ports scan_en]

# HOLD AFTER THE SWAPS
# A faster launching register or cell shortens its short paths too, the scan paths above all.
# Where a hold path at the fast corner falls under the floor, the swapped cells on it go back
# to their first flavour.
for {set round 1} {$round <= 8} {incr round} {
  set ends [find_timing_paths -path_delay min -corner fast -from [all_registers] -slack_max $hold_floor \
    -group_path_count 100000 -endpoint_path_count 1]
  set restored 0
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set name [$inst getName]
      if {![dict exists $original $name]} continue
      $inst swapMaster [[ord::get_db] findMaster [dict get $original $name]]
      dict unset original $name
      incr restored
    }
  }
  out [format "hold round %d: %d ends under %s ps at the fast corner, %d cells restored" $round \
    [llength $ends] $hold_floor $restored]
  if {!$restored} break
}
set swapped_flops 0
dict for {name master_name} $original {
  if {[[[$block findInst $name] getMaster] isSequential]} { incr swapped_flops }
}
out [format "setup: %d cells faster (%d registers), worst setup %.1f ps, worst hold from registers %.1f ps, SLVT %.2f%% of cells" \
  [dict size $original] $swapped_flops [worst_slack -max -corner slow] [register_hold] [slvt_share]]
foreach name [lsort [dict keys $original]] {
  puts $report "swapped $name [dict get $original $name] -> [[[$block findInst $name] getMaster] getName]"
}

# FILL
# New fill cells take names of their own, so that no name of the start stands for a cell moved.
filler_placement -prefix ECO_FILLER_ $fill_masters
global_connect
check_placement

out [format "end: worst setup %.1f ps at the slow corner, worst hold from registers %.1f ps at the fast corner, before extraction" \
  [worst_slack -max -corner slow] [register_hold]]
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
