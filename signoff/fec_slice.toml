include = "signoff/fec_slice.limits.toml"
design = "designs/fec_slice.json"

[files]
synth = "build/fec_slice/synth/netlist.v"
def = "build/fec_slice/finish.def"
gds = "build/fec_slice/finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/fec_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_slice.shift.sdc"]

# PORT BUDGETS
# A link port has 229 ps of the clk_core period inside the partition, and
# 490 ps outside it for the far side's own 229 ps and 261 ps of top wiring.
[[timing.port]]
name = ["rst_core_n", "stg_slot_ready*", "stg_next_*", "stg_rd_*"]
modes = ["func"]
input_ns = [0.0, 0.49]

[[timing.port]]
name = ["mac_*", "evt_*"]
modes = ["func"]
output_ns = [0.0, 0.49]

[[timing.port]]
name = ["rst_ring_n", "ring_in_*", "scan_in[15]"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_out_*", "scan_out[15]"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.49]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.49]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after placement"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "tied at the top to the copy's number, never switches"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another, added by the flow's chain stitching"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.settings_toggle", "u_status.status_toggle"]
reason = "the toggles that announce a new settings word (clk_ring to clk_core) and a new status word (clk_core to clk_ring)"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.backlog_limit", "u_ring_node.burst_threshold", "u_ring_node.clear_gap", "u_ring_node.clear_latency", "u_ring_node.end_threshold", "u_ring_node.use_hints"]
to = ["u_settings.captured"]
reason = "the settings word is held in clk_ring and taken into clk_core only after its synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_status.status_word"]
to = ["u_ring_node.latency", "u_ring_node.slot_gap"]
reason = "the status word is held in clk_core and taken into clk_ring only after its synchronized toggle"

# BENCH RUNS BEYOND THE TWELVE
# The bench takes twelve runs at most, so the runs added once the RTL passed
# them stand here. They count for coverage and mutants.
[[extra_bench]]
top = "gavial_fec_tb"
files = ["rtl/top/*.v", "rtl/staging/*.v", "tb/gavial_fec_model_pkg.sv", "tb/gavial_fec_model_check.sv", "tb/gavial_fec_tb.sv"]
inc = ["rtl/include"]
timescale = "1ns/1ps"
plusargs = ["+test=short_grants", "+test=in_step_gap", "+test=opening_alike", "+test=backlog", "+test=other_port_hold", "+test=reused_slot", "+test=second_open", "+test=errored_leader", "+test=follow_corrected", "+test=load_in_slot", "+test=load_in_tail", "+test=load_pairs"]
