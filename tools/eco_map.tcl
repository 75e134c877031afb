# The new logic of a change of function, mapped onto the kinds of the spare cells alone
set_thread_count 1
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
set_dont_use *
unset_dont_use $::env(ECO_CELLS)

read_rtl -top eco_cone $::env(ECO_CONE)
synthesize
report_cell_usage
write_netlist $::env(ECO_MAPPED)
