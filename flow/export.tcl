source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXPORT_STAGE).odb $::env(EXPORT_STAGE).sdc
write_def $::env(EXPORT_DEF)
write_verilog -remove_cells {TAPCELL*} $::env(EXPORT_NETLIST)
