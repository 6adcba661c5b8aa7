include = "signoff/fec_staging.limits.toml"
design = "designs/fec_staging.json"
# The constraint audit of the staging with its slot flags (106,000 cells) ran past
# the default time-out of an hour (run 21).
patience = 3

[files]
synth = "build/fec_staging/synth/netlist.v"
def = "build/fec_staging/finish.def"
gds = "build/fec_staging/finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/fec_staging.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_staging.shift.sdc"]

# PORT BUDGETS
# The PHY pins get the top's 300 ps and 60 ps of top port buffer and wire.
# A link port has 229 ps of the clk_core period inside the partition, and
# 490 ps outside it for the far side's own 229 ps and 261 ps of top wiring.
# The reset and the time bus come from registers of the top over top wiring
# only, and get 380 ps (constraints, clk_core interfaces).
[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["rst_core_n", "mpcp_time*"]
modes = ["func"]
input_ns = [0.0, 0.38]

[[timing.port]]
name = ["stg_slot_ready*", "stg_next_*", "stg_rd_*"]
modes = ["func"]
output_ns = [0.0, 0.49]

[[timing.port]]
name = ["rst_ring_n", "ring_in_*", "scan_in[11]"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_out_*", "scan_out[11]"]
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


[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another, added by the flow's chain stitching"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.mask_ack", "u_ring.mask_toggle", "u_ring.overflow_ack", "u_ring.overflow_toggle"]
reason = "the toggles and acknowledges that carry the port enable mask (clk_ring to clk_core) and the overflow flags (clk_core to clk_ring)"

[[crossing]]
scheme = "qualified"
from = ["u_ring.mask_held"]
to = ["u_ring.port_enable"]
reason = "the enable mask is held in clk_ring and taken into clk_core only after its synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.overflow_held"]
to = ["u_ring.overflow_flags"]
reason = "the overflow flags are held in clk_core and taken into clk_ring only after their synchronized toggle"

# BENCH RUNS BEYOND THE TWELVE
# The bench takes twelve runs at most, so the runs added once the RTL passed
# them stand here. They count for coverage and mutants.
[[extra_bench]]
top = "gavial_fec_tb"
files = ["rtl/top/*.v", "rtl/slice/*.v", "tb/gavial_fec_model_pkg.sv", "tb/gavial_fec_model_check.sv", "tb/gavial_fec_tb.sv"]
inc = ["rtl/include"]
timescale = "1ns/1ps"
plusargs = ["+test=short_grants", "+test=in_step_gap", "+test=opening_alike", "+test=backlog", "+test=other_port_hold", "+test=reused_slot", "+test=second_open", "+test=errored_leader", "+test=follow_corrected", "+test=load_in_slot", "+test=load_in_tail", "+test=load_pairs"]
