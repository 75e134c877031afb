source $::env(SCRIPTS_DIR)/util.tcl

# NETLIST OF THE TREE STAGE
# The clock tree stage's netlist without fill, tap and other cells that carry no logic, for a
# workload run whose activity the clock estimate reads when no sign-off run has seen the netlist.
read_db $::env(RESULTS_DIR)/4_cts.odb
write_verilog $::env(TREE_NETLIST) -remove_cells [find_physical_only_masters]
