# Scan twin of a plain flop, or "" for a cell that is no flop.
proc scan_twin {master} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    return SDFHx${drive}_ASAP7_75t_$flavor
  }
  return ""
}

# Clock port that drives a clock pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# SWAP
# Every flop becomes its scan twin of the same drive and threshold, with SE on scan_en. SI is
# left open until the chains are stitched after global placement.
proc replace_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [port_net $block scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { lappend nets [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach pin {CLK D QN} net $nets {
      if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  # Clock gates that synthesis inferred have their test enable tied low, which would stop the
  # clock of their registers during shift. Every gate's test enable goes on scan_en.
  set gates 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
    set test_enable [$inst findITerm SE]
    set old [$test_enable getNet]
    if {$old eq $scan_enable} continue
    $test_enable disconnect
    if {$old ne "NULL"} { remove_dangling $old }
    $test_enable connect $scan_enable
    incr gates
  }
  utl::info FLW 938 "Put the test enable of $gates clock gates on scan_en."

  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      utl::error FLW 930 "[$inst getName] ([[$inst getMaster] getName]) has no scan twin."
    }
  }
  utl::info FLW 931 "Replaced $swapped flops by scan flops."
}

# Removes a driver whose output no longer reaches anything, and what fed only it.
proc remove_dangling {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] } else { incr loads }
    }
    if {$loads || $driver eq ""} return
    set input "NULL"
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} { set input [$pin getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc new_cell {block master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Serpentine order of placed instances (or pins) along horizontal strips.
proc serpentine {entries strip} {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y
    set row [expr {$y / $strip}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [lindex $entry 2]]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# STITCH
# Flops are ordered along a serpentine of horizontal strips and cut into balanced chains, so
# each chain covers one compact stretch of the block. A synchronizer's first stage is always
# followed by its own second stage, so it feeds nothing else and no chain ends on it.
# The last scan port pair carries the ring domain's chain, the others the core's.
proc stitch_scan_chains {max_length strip_height chain_file} {
  set block [ord::get_db_block]
  set strip [expr {int($strip_height * [$block getDbUnitsPerMicron])}]
  set core_chains 0
  while {[$block findBTerm "scan_in\[[expr {$core_chains + 1}]\]"] ne "NULL"} { incr core_chains }
  if {$core_chains < 1 || [$block findBTerm "scan_out\[$core_chains\]"] eq "NULL"} {
    utl::error FLW 932 "The scan ports give no core chain besides the ring's."
  }

  set flops(clk) {}
  set flops(ring_clk) {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {![info exists flops($clock)]} {
      utl::error FLW 933 "[$inst getName] is clocked from '$clock', neither clk nor ring_clk."
    }
    lappend flops($clock) [concat [$inst getLocation] $inst]
    set by_name([$inst getName]) $inst
  }

  set chains {}
  foreach clock {clk ring_clk} count [list $core_chains 1] {
    set order [serpentine $flops($clock) $strip]
    set paired {}
    array unset second
    foreach inst $order {
      if {[regsub {stage1(\$|\[)} [$inst getName] {stage2\1} partner] && [info exists by_name($partner)]} {
        set second($by_name($partner)) 1
      }
    }
    foreach inst $order {
      if {[info exists second($inst)]} continue
      lappend paired $inst
      if {[regsub {stage1(\$|\[)} [$inst getName] {stage2\1} partner] && [info exists by_name($partner)]} {
        lappend paired $by_name($partner)
      }
    }

    set total [llength $paired]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
      set end [expr {($chain + 1) * $total / $count}]
      while {$end < $total && [regexp {stage1(\$|\[)} [[lindex $paired [expr {$end - 1}]] getName]]} { incr end }
      set members [lrange $paired $start [expr {$end - 1}]]
      # No chain begins or ends on a spare flop. Its gate hangs on a leaf of the tree, so its clock
      # comes later than the port registers' mean, against which the ports are budgeted. The
      # nearest flop that is neither a spare nor a synchronizer stage takes the end instead.
      set movable [lmap inst $members { expr {![regexp {^spare_|stage[12](\$|\[)} [$inst getName]]} }]
      if {[string match spare_* [[lindex $members 0] getName]]} {
        set index [lsearch -exact $movable 1]
        set members [linsert [lreplace $members $index $index] 0 [lindex $members $index]]
        set movable [linsert [lreplace $movable $index $index] 0 1]
      }
      if {[string match spare_* [[lindex $members end] getName]]} {
        set index [expr {[llength $movable] - 1 - [lsearch -exact [lreverse $movable] 1]}]
        lappend members [lindex $members $index]
        set members [lreplace $members $index $index]
      }
      # A long chain is stitched all the same, so that placement goes on; the floorplan check
      # fails on it.
      if {[llength $members] > $max_length} {
        utl::warn FLW 934 "A chain of $clock has [llength $members] flops, over $max_length."
      }
      lappend chains [list $clock $members]
      set start $end
    }
  }

  set file [open $chain_file w]
  set index 0
  foreach chain $chains {
    lassign $chain clock members
    set source [port_net $block "scan_in\[$index\]"]
    set inverted 0
    puts $file "chain $index $clock [llength $members]"
    foreach inst $members {
      [$inst findITerm SI] connect $source
      puts $file "[$inst getName] [expr {$inverted ? "inverted" : "true"}]"
      set source [[$inst findITerm QN] getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $source
      }
      set inverted [expr {!$inverted}]
    }

    # The kit's scan flops have only QN, so a chain inverts at every stage. A chain of odd
    # length ends in an inverter, so that every chain passes data unchanged from scan_in to
    # scan_out, and the chain file gives the polarity of each flop.
    set out [$block findBTerm "scan_out\[$index\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
      $out disconnect
      # The RTL ties scan_out low, and synthesis may share that tie with other constant pins
      # under the port's name. A net left with loads is renamed, so that the netlist does
      # not read as a second driver on the port.
      if {[$old getName] eq [$out getName] && [llength [$old getITerms]] > 1} {
        $old rename "scan_out_tie_$index"
      }
      remove_dangling $old
    }
    if {$inverted} {
      lassign [[lindex $members end] getLocation] x y
      set inverter [new_cell $block INVx2_ASAP7_75t_R "scan_out_inverter_$index" $x $y]
      [$inverter findITerm A] connect $source
      set source [odb::dbNet_create $block "scan_out_inverted_$index"]
      [$inverter findITerm Y] connect $source
    } else {
      # A chain of even length ends in a buffer at its port, kept from repair, because repair
      # took the port buffer off one such chain and left its last flop driving scan_out. The
      # buffer stands at the pin, so that the long wire is on the flop's side, where repair
      # can still buffer it.
      set pin_box [lindex [[lindex [$out getBPins] 0] getBoxes] 0]
      set buffer [new_cell $block BUFx2_ASAP7_75t_R "scan_out_buffer_$index" [$pin_box xMin] [$pin_box yMin]]
      [$buffer findITerm A] connect $source
      set source [odb::dbNet_create $block "scan_out_buffered_$index"]
      [$buffer findITerm Y] connect $source
      $buffer setDoNotTouch 1
    }
    $out connect $source
    utl::info FLW 935 "Chain $index on $clock: [llength $members] flops[expr {$inverted ? ", inverter before scan_out" : ""}]."
    incr index
  }
  close $file
}

# SCAN ENABLE TREE
# scan_en reaches every flop and clock gate, so it gets a two-level buffer tree in place of one
# net: leaves by location, branches over the leaves, and a root behind the port's own buffer.
proc build_scan_enable_tree {leaf_fanout branch_fanout strip_height} {
  set block [ord::get_db_block]
  set strip [expr {int($strip_height * [$block getDbUnitsPerMicron])}]
  set port [$block findBTerm scan_en]
  set net [$port getNet]
  while {[llength [$net getITerms]] == 1} {
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    set net [[$buffer findITerm Y] getNet]
  }
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set root_x [$box xMin]
  set root_y [$box yMin]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { lassign [[$pin getInst] getLocation] root_x root_y }
  }

  # Buffers and inverter pairs that placement's repair put on the net are taken out first.
  # Repair also uses the clock inverters (CKINVDC) there.
  set loads {}
  set pending [list $net 0]
  set old_cells {}
  while {[llength $pending]} {
    set pending [lassign $pending current inverted]
    foreach pin [$current getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      set inverter [regexp {^(CK)?INV} $master]
      if {[string match BUF* $master] || $inverter} {
        lappend pending [[$inst findITerm Y] getNet] [expr {$inverted ^ $inverter}]
        lappend old_cells $inst
      } elseif {$inverted} {
        utl::error FLW 937 "[$inst getName]/[[$pin getMTerm] getName] reads scan_en inverted."
      } else {
        lappend loads [concat [$inst getLocation] $pin]
      }
    }
  }
  foreach inst $old_cells {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set loads [serpentine $loads $strip]

  foreach {kind fanout master} [list leaf $leaf_fanout BUFx4_ASAP7_75t_R branch $branch_fanout BUFx8_ASAP7_75t_R] {
    set drivers {}
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
      set group [lrange $loads $first [expr {$first + $fanout - 1}]]
      set sum_x 0
      set sum_y 0
      foreach pin $group {
        lassign [[$pin getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set name "scan_en_${kind}_[llength $drivers]"
      set buffer [new_cell $block $master $name [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      set output [odb::dbNet_create $block ${name}_out]
      [$buffer findITerm Y] connect $output
      foreach pin $group {
        $pin disconnect
        $pin connect $output
      }
      lappend drivers [$buffer findITerm A]
    }
    set loads [serpentine [lmap pin $drivers { concat [[$pin getInst] getLocation] $pin }] $strip]
  }

  set root [new_cell $block BUFx12f_ASAP7_75t_R scan_en_root $root_x $root_y]
  [$root findITerm A] connect $net
  set trunk [odb::dbNet_create $block scan_en_trunk]
  [$root findITerm Y] connect $trunk
  foreach pin $loads {
    $pin disconnect
    $pin connect $trunk
  }
  utl::info FLW 936 "scan_en tree: [llength $loads] branches over leaves of $leaf_fanout loads."
}

# CHAIN ENDS NEAR THE MEAN CLOCK ARRIVAL
# Sign-off budgets the ports from the mean clock arrival at the registers and holds every
# register on a port path within 5% of the period of it. The head of a chain takes scan_in and
# its tail drives scan_out, so they are port registers too, but the stitcher picks them by
# location, before the tree exists. Once the tree stands, each core chain's head becomes the
# flop nearest the chain's start whose clock arrives within `skew` ps of the mean, and its
# tail the nearest such flop to the chain's end; the flops between keep their order. Spare
# flops and synchronizer stages stay where they are. The chains are read from the database, so
# a rerun of the stage gives the same order, and the chain file is written anew from them.

# Loads of a net, past buffers (a port's own scan_out buffer is a load)
proc loads_past_buffers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach pin [$current getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![string match scan_out_buffer_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } else {
        lappend found $pin
      }
    }
  }
  return $found
}

# The flops of chain `index` in shift order, traced from scan_in through each SI pin
proc traced_chain {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  while {1} {
    set next ""
    foreach pin [loads_past_buffers $net] {
      if {[[$pin getMTerm] getName] ne "SI"} continue
      if {$next ne ""} { utl::error FLW 970 "Chain $index forks at [$net getName]." }
      set next [$pin getInst]
    }
    if {$next eq ""} break
    if {[llength $members] > 100000} { utl::error FLW 971 "Chain $index does not end." }
    lappend members $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {![llength $members]} { utl::error FLW 972 "scan_in\[$index\] reaches no flop." }
  return $members
}

# Removes the buffers that drive `net` and nothing else, back to the first cell that is no buffer
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] } else { incr loads }
    }
    if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Latest arrival of the rising clock edge at a flop's clock pin, in ps
proc clock_arrival {inst} {
  get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_max_rise
}

proc center_chain_ends {skew chain_file} {
  set block [ord::get_db_block]
  set chains 0
  while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }

  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[clock_source [$inst findITerm CLK]] ne "clk"} continue
    set sum [expr {$sum + [clock_arrival $inst]}]
    incr count
  }
  if {!$count} { utl::error FLW 975 "No scan flop on clk." }
  set mean [expr {$sum / $count}]

  set file [open $chain_file w]
  set moved 0
  set worst_before 0.0
  set worst_after 0.0
  set farthest_step 0
  for {set index 0} {$index < $chains} {incr index} {
    set members [traced_chain $block $index]
    set clock [clock_source [[lindex $members 0] findITerm CLK]]
    if {$clock eq "clk" && [llength $members] > 2} {
      set old_head [lindex $members 0]
      set old_tail [lindex $members end]
      set worst_before [expr {max($worst_before, abs([clock_arrival $old_head] - $mean), abs([clock_arrival $old_tail] - $mean))}]
      foreach end {head tail} {
        set order [expr {$end eq "head" ? [lsearch -all $members *] : [lreverse [lsearch -all $members *]]}]
        set best ""
        set best_distance 0.0
        foreach position $order {
          set inst [lindex $members $position]
          if {$end eq "tail" && $position == 0} continue
          if {[regexp {^spare_|stage[12](\$|\[)} [$inst getName]]} continue
          set distance [expr {abs([clock_arrival $inst] - $mean)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $position
            set best_distance $distance
          }
          if {$distance <= $skew} break
        }
        if {$best eq ""} { utl::error FLW 976 "Chain $index has no flop for its $end." }
        set inst [lindex $members $best]
        set members [lreplace $members $best $best]
        if {$end eq "head"} {
          set members [linsert $members 0 $inst]
        } else {
          lappend members $inst
        }
        set steps [expr {$end eq "head" ? $best : [llength $members] - 1 - $best}]
        set farthest_step [expr {max($farthest_step, $steps)}]
      }
      set worst_after [expr {max($worst_after, abs([clock_arrival [lindex $members 0]] - $mean), abs([clock_arrival [lindex $members end]] - $mean))}]

      # Stitched again in the new order: the head takes the net that fed the old head (scan_in
      # or its port buffer), and the scan_out driver the new tail's QN. Every pin is taken off
      # first and put on its new net after, so that no net is left without loads on the way;
      # only buffers that then feed nothing are removed.
      set sources [list [[$old_head findITerm SI] getNet]]
      foreach inst $members {
        set source [[$inst findITerm QN] getNet]
        if {$source eq "NULL"} {
          set source [odb::dbNet_create $block "[$inst getName]_scan"]
          [$inst findITerm QN] connect $source
        }
        lappend sources $source
      }
      set driver [$block findInst "scan_out_inverter_$index"]
      if {$driver eq "NULL"} { set driver [$block findInst "scan_out_buffer_$index"] }
      if {$driver eq "NULL"} { utl::error FLW 973 "Chain $index has no scan_out driver." }
      # The port's buffer is kept from repair, and the kept mark must be off while its input moves.
      set kept [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      set pins [lmap inst $members { $inst findITerm SI }]
      lappend pins [$driver findITerm A]
      set old_nets {}
      foreach pin $pins source $sources {
        if {[$pin getNet] eq $source} continue
        lappend old_nets [$pin getNet]
        $pin disconnect
        $pin connect $source
        incr moved
      }
      foreach net $old_nets { remove_unloaded_buffers $net }
      $driver setDoNotTouch $kept
      if {[string match scan_out_inverter_* [$driver getName]]} {
        lassign [[lindex $members end] getLocation] x y
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
      }
    }
    puts $file "chain $index $clock [llength $members]"
    set inverted 0
    foreach inst $members {
      puts $file "[$inst getName] [expr {$inverted ? "inverted" : "true"}]"
      set inverted [expr {!$inverted}]
    }
  }
  close $file
  utl::info FLW 974 [format "Chain ends within %.0f ps of the mean clock arrival where a chain has one: %d scan pins moved, ends up to %d flops from the old ones; farthest end %.1f ps from the mean, %.1f ps before." \
    $skew $moved $farthest_step $worst_after $worst_before]
}
