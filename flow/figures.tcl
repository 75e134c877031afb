# LAYOUT WITH BOTH CORNERS
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner {slow fast} { read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef }
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

# SLACK AND PORT REGISTERS
set report_stage figures
source flow/clock_report.tcl

set failures {}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CELLS BY THRESHOLD
# Fill, decap and tap cells carry no logic and are left out of the counts.
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT \
  ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set flavours {R 0 L 0 SL 0}
set logic_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[$master getType] in $physical_types} {
    if {[$master getType] eq "CORE_WELLTAP"} { set tap_area [expr {$tap_area + $area}] }
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    lappend failures "cell [$master getName] has no threshold flavour in its name"
    continue
  }
  dict incr flavours $flavour
  set logic_area [expr {$logic_area + $area}]
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
if {$cells == 0} { error "no logic cells in the block" }
set slvt_share [expr {100.0 * [dict get $flavours SL] / $cells}]
puts [format "FIGURE cells %d: RVT %d, LVT %d, SLVT %d" $cells [dict get $flavours R] [dict get $flavours L] \
  [dict get $flavours SL]]
puts [format "FIGURE slvt_pct %.1f (at most 35)" $slvt_share]
if {$slvt_share > 35.0} { lappend failures [format "SLVT cells are %.1f%% of cells" $slvt_share] }

# SPARE CELLS
# Spares count among the cells above. They are also given apart, with the figures that they
# change, and every flop of the logic must have a spare cluster within the reach that the
# specification states (section Spare cells).
set spare_kinds {}
set spare_area 0.0
set spare_flavours {R 0 L 0 SL 0}
set spare_gates {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  dict incr spare_kinds [$master getName]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} { dict incr spare_flavours $flavour }
  if {[string match ICG* [$master getName]]} { lappend spare_gates [$inst getLocation] }
  if {[$master isSequential] && ![string match ICG* [$master getName]]} { incr spare_flops }
}
set spares [tcl::mathop::+ {*}[dict values $spare_kinds]]
puts [format "FIGURE spare_cells %d in %d clusters, %.1f um2, %.2f%% of the logic cells' area (at most 2)" \
  $spares [llength $spare_gates] $spare_area [expr {100.0 * $spare_area / $logic_area}]]
dict for {kind count} $spare_kinds { puts [format "FIGURE spare_kind %-22s %4d" $kind $count] }
puts [format "FIGURE cells_without_spares %d, SLVT %.1f%%" [expr {$cells - $spares}] \
  [expr {100.0 * ([dict get $flavours SL] - [dict get $spare_flavours SL]) / ($cells - $spares)}]]
if {$spares == 0} { lappend failures "the block has no spare cells" }
if {$spare_area > 0.02 * $logic_area} { lappend failures "spare cells take more than 2% of the logic cells' area" }

set reach [expr {$::env(SPARE_REACH) * $micron}]
set farthest 0.0
set farthest_flop ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  if {[string match spare_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set nearest ""
  foreach point $spare_gates {
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  if {$nearest ne "" && $nearest > $farthest} {
    set farthest $nearest
    set farthest_flop [$inst getName]
  }
}
puts [format "FIGURE spare_reach %.1f um from the farthest flop (%s) to a spare clock gate (at most %s)" \
  [expr {$farthest / $micron}] $farthest_flop $::env(SPARE_REACH)]
if {$farthest > $reach} { lappend failures "flop $farthest_flop has no spare cluster within $::env(SPARE_REACH) um" }

# SCAN CHAINS
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt]
set chain_lengths {}
set chain_spares {}
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> chain clock length]} {
    dict set chain_lengths $chain $length
    dict set chain_spares $chain 0
  } elseif {[string match spare_* $line]} {
    dict incr chain_spares $chain
  }
}
close $chain_file
set longest [tcl::mathfunc::max {*}[dict values $chain_lengths]]
puts [format "FIGURE scan_chains %d, longest %d flops (at most 1200), %d spare flops among them" \
  [dict size $chain_lengths] $longest [tcl::mathop::+ {*}[dict values $chain_spares]]]
if {$longest > 1200} { lappend failures "a scan chain has $longest flops" }

# UTILIZATION OUTSIDE THE MACROS
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set free_area [expr {$core_area - $macro_area}]
puts [format "FIGURE utilization_pct %.1f (logic cells %.0f um2 in %.0f um2 of core outside %d macros)" \
  [expr {100 * $logic_area / $free_area}] $logic_area $free_area [llength $macros]]
puts [format "FIGURE utilization_without_spares_pct %.1f" [expr {100 * ($logic_area - $spare_area) / $free_area}]]
puts [format "FIGURE utilization_with_taps_pct %.1f" [expr {100 * ($logic_area + $tap_area) / $free_area}]]

# FLOPS BEHIND CLOCK GATES
# The walk starts at each clock port and passes buffers and inverters. A clock gate's output
# marks everything below it as gated. Any other cell on the way ends the walk, and the flops
# beyond it are counted as not reached.
set reached {}
set stops {}
foreach clock {clk ring_clk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no clock port $clock" }
  set pending [list [list [$bterm getNet] 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net gated
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [$inst getMaster]
      set name [$master getName]
      set next ""
      if {[string match ICG* $name]} {
        if {[[$pin getMTerm] getName] eq "CLK"} { set next [$inst findITerm GCLK]; set next_gated 1 }
      } elseif {([$master isBlock] || [$master isSequential]) && [string toupper [[$pin getMTerm] getName]] eq "CLK"} {
        dict set reached [$inst getName] [list $clock $gated]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal]} { set next $other; set next_gated $gated }
        }
      } else {
        dict incr stops $name
      }
      if {$next ne "" && [$next getNet] ne "NULL"} { lappend pending [list [$next getNet] $next_gated] }
    }
  }
}

set counts {}
set unreached {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set kind [expr {[$master isBlock] ? "macro" : "flop"}]
  if {![dict exists $reached [$inst getName]]} {
    lappend unreached [$inst getName]
    dict incr counts "$kind none"
    continue
  }
  lassign [dict get $reached [$inst getName]] clock gated
  dict incr counts "$kind $clock $gated"
}
proc count {counts key} { expr {[dict exists $counts $key] ? [dict get $counts $key] : 0} }
set flops 0
foreach key [dict keys $counts] { if {[lindex $key 0] eq "flop"} { incr flops [dict get $counts $key] } }
if {$flops == 0} { error "no flops found" }
set gated [count $counts "flop clk 1"]
foreach clock {clk ring_clk} {
  puts [format "FIGURE flops_%s %d, %d behind clock gates" $clock \
    [expr {[count $counts "flop $clock 0"] + [count $counts "flop $clock 1"]}] [count $counts "flop $clock 1"]]
}
puts [format "FIGURE macros_clk %d, %d behind clock gates" \
  [expr {[count $counts "macro clk 0"] + [count $counts "macro clk 1"]}] [count $counts "macro clk 1"]]
puts [format "FIGURE gated_flops_pct %.1f (%d of %d flops of both domains, gated from clk; at least 90)" \
  [expr {100.0 * $gated / $flops}] $gated $flops]
puts [format "FIGURE gated_flops_without_spares_pct %.1f (%d of %d)" \
  [expr {100.0 * ($gated - $spare_flops) / ($flops - $spare_flops)}] [expr {$gated - $spare_flops}] \
  [expr {$flops - $spare_flops}]]
if {[dict size $stops]} { lappend failures "clock walk stopped at cells it does not pass: $stops" }
if {[llength $unreached]} {
  lappend failures "[llength $unreached] sequential cells reached from no clock port, first [lindex $unreached 0]"
}
if {100.0 * $gated / $flops < 90.0} {
  lappend failures [format "flops behind clock gates are %.1f%%" [expr {100.0 * $gated / $flops}]]
}

# SKEW AND INSERTION OF CLK
# Latencies are the midway arrivals that the port register check uses, in ps. The SRAMs' clock
# pins are left out of the figures, but port registers are judged against the check's own mean,
# which includes them. Names are compared without escapes, because the timer escapes the
# brackets of bus bits and the database does not.
set port_pins {}
foreach name [dict keys $port_registers] { dict set port_pins [string map {\\ {}} $name] 1 }
set macro_pins {}
foreach inst $macros { dict set macro_pins "[string map {\\ {}} [$inst getName]]/clk" 1 }
dict for {corner pins} [::clock_arrival::sinks clk] {
  set mean [::clock_arrival::mean $pins]
  set latencies {}
  set port_latencies {}
  foreach {pin latency} $pins {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[dict exists $macro_pins $name]} continue
    lappend latencies $latency
    if {[dict exists $port_pins $name]} { lappend port_latencies $latency }
  }
  set register_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  if {![llength $port_latencies]} { error "no port registers among the sinks of clk at $corner" }
  set port_low [tcl::mathfunc::min {*}$port_latencies]
  set port_high [tcl::mathfunc::max {*}$port_latencies]
  set port_off [tcl::mathfunc::max [expr {$port_high - $mean}] [expr {$mean - $port_low}]]
  puts [format "FIGURE clk_%s insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps over %d registers" \
    $corner $low $register_mean $high [expr {$high - $low}] [llength $latencies]]
  puts [format "FIGURE clk_%s port registers %d of %d, skew %.1f ps, worst %.1f ps from the mean" \
    $corner [llength $port_latencies] [dict size $port_pins] [expr {$port_high - $port_low}] $port_off]
}

# PORT CELLS OUTSIDE THE MEAN
# The clock report counts every sequential cell within six cells of a data port and times those
# that are sinks of the tree. The others must be clock gates, whose enables the ports reach. A
# register among them would escape the check against the mean arrival, so it fails.
set sinks {}
dict for {corner pins} [::clock_arrival::sinks clk] {
  foreach {pin latency} $pins { dict set sinks [string map {\\ {}} [get_full_name $pin]] 1 }
}
set gates {}
foreach name [lsort -dictionary [dict keys $port_pins]] {
  if {[dict exists $sinks $name]} continue
  set inst [$block findInst [string range $name 0 [string last / $name]-1]]
  if {$inst eq "NULL"} {
    lappend failures "port cell $name is not in the database"
    continue
  }
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master]} {
    lappend failures "port register $name ($master) is not timed against the mean arrival"
    continue
  }
  lappend gates "[$inst getName] ($master)"
}
puts [format "FIGURE port_gates %d, clock gates that no check against the mean needs: %s" [llength $gates] \
  [join $gates ", "]]

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "PASS cell figures"
