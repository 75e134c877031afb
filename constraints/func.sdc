# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CASE ANALYSIS
# The layout flow reads this file with SCAN_ENABLE_FREE=1 and leaves scan_en free, so that
# the shift paths get hold repair along with the functional ones.
set scan_free [expr {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)}]
if {!$scan_free} {
  # Functional mode: scan muxes select D and clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical view, so its own delays take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [get_ports {rec_* side_*}]
set_load 10 [get_ports {flt_* ring_in_* ring_out_* scan_*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# CLK: SAMPLES AND SIDE INFORMATION, WEST
set west_inputs [get_ports {rec_valid rec_data* rec_plane* rec_x* rec_y* side_valid side_data*}]
set west_outputs [get_ports {rec_ready side_ready}]
set_input_delay {*}$core -max 380 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 380 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# CLK: FILTERED SAMPLES, EAST
set east_inputs [get_ports flt_ready]
set east_outputs [get_ports {flt_valid flt_data* flt_plane* flt_x* flt_y*}]
set_input_delay {*}$core -max 470 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max 470 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# RING_CLK: REGISTER RING, SOUTH
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 4500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# SCAN
# The last scan_in and scan_out carry the ring domain's chain.
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
# Scan ports are timed at the core clock here too, so that no path from them is left open.
set_input_delay {*}$core -max 283 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 283 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 3000 [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$ring -min 0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring -max 3000 [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring -min 0 [get_ports "scan_out\[$ring_chain\]"]
# In the layout flow scan_en is a core input like the chains.
if {$scan_free} {
  set_input_delay {*}$core -max 283 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  # The tester gives no edge of clk for ten core periods after scan_en changes (specification,
  # Clocks, resets and modes), so its setup paths get ten periods. Hold stays at the launching
  # edge. The scan shift simulation asserts the rule.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# RESETS
# Both resets are asynchronous and reach only the two-flop synchronizers of their domains.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# A reset may arrive at any time, so its paths are bounded to one core period to keep their
# skew small, and have no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CROSSINGS BETWEEN CLK AND RING_CLK
# The clocks are asynchronous. Toggles pass two-flop synchronizers and the data they qualify
# is held for at least two cycles of the receiving clock, so each path is bounded to one core
# period and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Status and acknowledge toggles back to the ring, bounded the same way.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# scan_en reaches the ring domain's flops too, and is bounded there by the shift period.
if {$scan_free} {
  set_max_delay 9430 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
}
