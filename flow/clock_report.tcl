set report [open $::env(REPORTS_DIR)/clock_$report_stage.txt w]

# SLACK AT BOTH CORNERS
foreach {corner side} {slow max fast max slow min fast min} {
  set line [format "%-5s %-3s worst %8.1f ps  total %10.1f ps" $corner $side \
    [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
  puts $line
  puts $report $line
}

# PORT REGISTERS AGAINST THE MEAN ARRIVAL
# Registers within six cells of a data port, found forward from inputs and back from outputs.
# Latencies come from the same procedure that the port delays use.
set block [ord::get_db_block]
set port_registers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(rec|side|flt)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach pin [$net getITerms] {
        if {$forward == [$pin isOutputSignal]} continue
        set inst [$pin getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
          dict set port_registers [string map {\\ ""} "[$inst getName]/CLK"] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
            if {[$other getNet] ne "NULL"} { lappend next [$other getNet] }
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
}
dict for {corner pins} [::clock_arrival::sinks clk] {
  set mean [::clock_arrival::mean $pins]
  set worst 0.0
  set worst_pin ""
  set outside 0
  set matched 0
  dict for {pin latency} $pins {
    # The timer escapes bus brackets in names and the database does not
    if {![dict exists $port_registers [string map {\\ ""} [get_full_name $pin]]]} continue
    incr matched
    set gap [expr {abs($latency - $mean)}]
    if {$gap > 30} { incr outside }
    if {$gap > $worst} {
      set worst $gap
      set worst_pin [get_full_name $pin]
    }
  }
  set latencies [dict values $pins]
  set line [format "%-5s clk mean %.1f ps, registers %.1f to %.1f ps; port registers %d of %d timed, worst %.1f ps off the mean (%s), %d over 30 ps" \
    $corner $mean [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
    $matched [dict size $port_registers] $worst $worst_pin $outside]
  puts $line
  puts $report $line
}
close $report

report_clock_skew -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
