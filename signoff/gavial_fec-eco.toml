# Revision B's top: revision A's top layout with the slice after both ECOs in it.
# Everything but the lines below is revision A's configuration (gavial_fec.toml):
# the patched RTL and bench, the slice's views and GDS of revision B, the top streamed
# out again around it, each partition's own whole run named for the levels check,
# and the ECOs' directed runs in the bench.
include = ["signoff/gavial_fec.limits.toml", "signoff/gavial_fec.sources.toml"]
name = "gavial_fec-eco"
design = "designs/gavial_fec-eco.json"

[files]
synth = "build/gavial_fec/synth/netlist.v"
def = "build/gavial_fec/finish.def"
gds = "build/handoff_layouts/B/gavial_fec/finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/gavial_fec.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gavial_fec.shift.sdc"]

# PORT BUDGETS
# The scan ports carry no data in the functional mode. A small outside
# delay keeps every scan path bounded.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fec_slice"
lef = "build/handoff_layouts/B/fec_slice/abstract/fec_slice.lef"
gds = "build/fec_slice-eco_b/finish.gds"
lib = { slow = "build/handoff_layouts/B/fec_slice/abstract/fec_slice_slow.lib", typical = "build/handoff_layouts/B/fec_slice/abstract/fec_slice_typical.lib", fast = "build/handoff_layouts/B/fec_slice/abstract/fec_slice_fast.lib" }
report = "build/signoff/fec_slice-eco/report.json"

[[macro]]
name = "fec_staging"
lef = "build/fec_staging/abstract/fec_staging.lef"
gds = "build/fec_staging/finish.gds"
lib = { slow = "build/fec_staging/abstract/fec_staging_slow.lib", typical = "build/fec_staging/abstract/fec_staging_typical.lib", fast = "build/fec_staging/abstract/fec_staging_fast.lib" }
report = "build/signoff/fec_staging/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after placement"

# Each reset passes its own synchronizer at the top. In shift mode the scan
# muxes hold the chains, so the entry covers the functional mode only.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n", "rst_ref_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n", "rst_ref_n"]
modes = ["shift"]
reason = "asynchronous reset pins, each released through its own reset synchronizer, which the shift mode does not exercise"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another, added by the flow's chain stitching"

[[crossing]]
scheme = "synchroniser"
from = ["u_counters.clear_done", "u_counters.reply_toggle", "u_ring.counters_valid", "u_ring.request_toggle", "u_time_base.time_toggle"]
reason = "the toggles of the counter requests and replies between clk_ring and clk_core, and of the MPCP time word from clk_ref to clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_time_base.time_held"]
to = ["u_time_base.core_count", "u_time_base.core_fraction"]
reason = "the MPCP time is held in clk_ref and taken into clk_core only after its synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_counters.reply_data"]
to = ["u_ring.node_out_data", "u_ring.snapshot"]
reason = "a counter reply is held in clk_core and taken into clk_ring only after its synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_kind", "u_ring.request_address"]
to = ["u_counters.memory_enable", "u_counters.reply_data", "u_counters.reply_toggle", "u_counters.stage_clear", "u_counters.stage_valid", "u_counters.stage_write", "u_counters.memory_address", "u_counters.stage_address"]
reason = "a counter request is held in clk_ring and taken into clk_core only after its synchronized toggle"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan data reaches only the scan inputs of the chains, which scan_en, held at 0 in this mode, does not select"

# BENCH RUNS BEYOND THE TWELVE
# The bench takes twelve runs at most, so the runs added once the RTL passed
# them stand here. They count for coverage and mutants.
[[extra_bench]]
top = "gavial_fec_tb"
files = ["build/rtl-eco_b/tb/gavial_fec_model_pkg.sv", "build/rtl-eco_b/tb/gavial_fec_model_check.sv", "build/rtl-eco_b/tb/gavial_fec_tb.sv"]
inc = ["rtl/include"]
timescale = "1ns/1ps"
plusargs = ["+test=short_grants", "+test=in_step_gap", "+test=opening_alike", "+test=backlog", "+test=other_port_hold", "+test=reused_slot", "+test=second_open", "+test=errored_leader", "+test=follow_corrected", "+test=load_in_slot", "+test=load_in_tail", "+test=load_pairs"]

# The ECOs' directed runs, in the bench tree of make eco-bench (the revision B copy
# with the bench's own patches of eco/ on top)
[[extra_bench]]
top = "gavial_fec_tb"
files = ["build/eco_bench/eco_b/tree/tb/gavial_fec_model_pkg.sv", "build/eco_bench/eco_b/tree/tb/gavial_fec_model_check.sv", "build/eco_bench/eco_b/tree/tb/gavial_fec_tb.sv"]
inc = ["rtl/include", "build/eco_bench/eco_b/tree/tb"]
timescale = "1ns/1ps"
plusargs = ["+test=late_codewords", "+test=ignore_hints"]
