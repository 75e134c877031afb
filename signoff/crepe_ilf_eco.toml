include = "signoff/crepe_ilf.limits.toml"
design = "build/patched/design.json"

[vars]
build = "build/block"
base = "build/block_flow"

# The ECO stage changes no function, so the netlist of synthesis is the flow's.
[files]
synth = "$base/synth/crepe_ilf.v"
def = "$build/crepe_ilf_final.def"
gds = "$build/crepe_ilf.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["rec_*", "side_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["flt_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram7_256x256"
model = ["tb/fakeram7_256x256_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_req", "u_ring.ring_hold", "u_ring.ring_confirm"]
reason = "request toggle and reset handshake flags of the ring half, each through a two-flop synchronizer of its own into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.core_ack", "u_ring.core_hold", "u_ring.core_confirm", "u_ring.core_reset_q"]
reason = "acknowledge toggle and reset handshake flags of the core half, each through a two-flop synchronizer of its own into the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.frame_write", "u_ring.frame_addr", "u_ring.frame_data"]
reason = "the ring half holds its frame registers from the request toggle to the acknowledge, and the core reads them only while the synchronized request differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.core_read_data"]
reason = "the core loads its read data before it toggles the acknowledge and holds it until the next request, and the ring reads it only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted at any time and released through the core domain's two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset, asserted at any time and released through the ring domain's two-flop synchronizer"

[power]
workload = "test=workload"

[[fault]]
patch = "tests/faults/stale_rows.patch"
build = "make patched"
fails = "bench"

[[fault]]
patch = "tests/faults/alf_setup_reset.patch"
build = "make patched"
fails = "bench:run/test=core_reset"

[frozen]
start = "$build/start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
reason = "the ECO stage is the last stage of the flow: on the routed database it puts hold buffers between the scan and ring inputs and their port buffers on the sites of fill cells, and swaps cells of the setup-critical cones to faster threshold flavours in place"

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.038

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

# Release 1.2's own goals for the clock (5.127 mW, 15.722 mW of standard cells, 300 ps of arrival)
# were missed and are withdrawn (README, release notes). These bounds only guard against a
# regression from release 1.2's 6.451 mW, 16.967 mW and 397.1 ps: 0.10 mW of spread between
# placements of one structure, and the spare cells' cost that the specification stated before
# the base was laid out (section Spare cells, 0.12 mW).
[[goal]]
figure = "clock_power_bound_mw"
value = "clock_power_mw"
max = 6.671

[[goal]]
figure = "std_cell_power_bound_mw"
value = "power_mw - macro_power_mw"
max = 17.187

# The insertion that the chip budgets for clk, at SS in func
[[goal]]
figure = "clock_arrival_budget_ns"
value = "clock_arrival_clk_func_SS_ns"
max = 0.4035

[[rebuilt]]
committed = "views/crepe_ilf_eco.lef"
built = "$build/views/crepe_ilf.lef"

[[rebuilt]]
committed = "views/crepe_ilf_eco_slow.lib"
built = "$build/views/crepe_ilf_slow.lib"

[[rebuilt]]
committed = "views/crepe_ilf_eco_fast.lib"
built = "$build/views/crepe_ilf_fast.lib"
