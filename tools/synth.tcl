set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)

# LIBRARIES
# RVT comes first, so it sets the units and is preferred, then LVT and SLVT. The SRAM comes last.
set_thread_count $::env(THREADS)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# DONT_USE_CELLS of the layout flow, the flop without a scan twin, the scan flops that scan
# insertion places itself, and the flop with an asynchronous reset.
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
# Sign-off pairs registers with the RTL by name, so none may be joined, inverted or dropped as
# constant.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
set_clock_gating -cells ICGx1_ASAP7_75t_R
# SYNTH_GATE_MIN_BITS=1 gates every enable, also of one register, so that a gate-level run shows
# each enable's share of cycles (clock gating record of release 1.3). The layout's netlist never
# sets it.
if {[info exists ::env(SYNTH_GATE_MIN_BITS)]} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $::env(SYNTH_GATE_MIN_BITS)
}

# A count by unit keeps the units' borders. The layout's netlist is built flat.
if {[info exists ::env(SYNTH_KEEP_UNITS)]} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP_UNITS)
}

read_rtl -top $top -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay, also those whose enable is constant.
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v
write_hints $out/hints
