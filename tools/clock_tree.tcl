# LEAF GATES
# The tree builder stops at the gates that the clock tree script found able to drive their banks
# alone (::clock_leaf_gates), so no buffer is put between them and their registers.
set_cts_config -leaf_gates $::clock_leaf_gates

# LEAF SLEW AIM
# The tree builder's leaves aim at CTS_LEAF_SLEW ps at the registers in place of the 37.5 ps that
# it takes from the libraries (-max_slew, an option of laypnr's own). With the libraries' aim the
# placement with spare cells gave faster trees below the busiest gates, and the builder spent the
# time that they left on one more level of buffers on the core clock (run record of release 1.4).
# The build's other arguments are the flow's defaults.
set ::env(CTS_ARGS) "-sink_clustering_enable -repair_clock_nets -buf_list {$::env(CTS_BUF_LIST)} -max_slew $::env(CTS_LEAF_SLEW)"
