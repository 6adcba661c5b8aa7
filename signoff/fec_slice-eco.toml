include = "signoff/fec_slice.limits.toml"
name = "fec_slice-eco"
design = "designs/fec_slice-eco.json"

[vars]
start = "build/fec_slice"

[files]
synth = "build/fec_slice-eco_b/synth/netlist.v"
def = "build/fec_slice-eco_b/finish.def"
gds = "build/fec_slice-eco_b/finish.gds"

# FROZEN LAYOUT
# Revision B is judged against revision A's finished slice. Both ECOs only reconnect
# existing cells, spares among them, and two hold buffers change flavour, so no cell may
# move and the tree keeps its cells and places. Every cell whose pins or master changed
# is listed:
[frozen]
start = "$start/finish.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
except = [
  "spare_header_select_23",      # ECO (a): spare OR2 of the uncorrectable and late flags
  "spare_header_select_4",       # ECO (a): spare NOR2 of the same flags
  "_286759_",                    # ECO (a): header select gates, each now reading one of those spares
  "_286760_",
  "spare_ring_segment_25",       # ECO (b): spare scan flop, renamed as the register it becomes
  "u_settings.captured*13*",     # ECO (b): that flop as captured[13], a new sink of clknet_leaf_5_clk_core
  "spare_ring_segment_8",        # ECO (b): spare AOI22, the capture multiplexer of that flop
  "spare_ring_segment_21",       # ECO (b): spare AND2, its synchronous reset
  "spare_ring_segment_20",       # ECO (b): spare AND2 of use_hints and the new flag's complement
  "_188598_",                    # ECO (b): dispatch gates that read use_hints, now that AND2
  "_275614_",
  "_261197_",
  "u_status.status_word*8*",     # ECO (b): scan input from the new flop, which follows captured[45] in chain 2
  "hold42780",                   # input margin: hold buffers of stg_rd_data[60], RVT swapped to LVT in place
  "hold42781",
]
reason = "revision B: ECO (a) adds late to the header select, ECO (b) captures bit 0 of the spare settings word and gates use_hints at dispatch with it, and two hold buffers on the stg_rd_data[60] input take the faster flavour for setup margin; every listed cell is reconnected or swapped in place"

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
from = ["u_ring_node.backlog_limit", "u_ring_node.burst_threshold", "u_ring_node.clear_gap", "u_ring_node.clear_latency", "u_ring_node.end_threshold", "u_ring_node.spare", "u_ring_node.use_hints"]
to = ["u_settings.captured"]
reason = "the settings word is held in clk_ring and taken into clk_core only after its synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_status.status_word"]
to = ["u_ring_node.latency", "u_ring_node.slot_gap"]
reason = "the status word is held in clk_core and taken into clk_ring only after its synchronized toggle"

# BENCH RUNS BEYOND THE TWELVE
[[extra_bench]]
top = "gavial_fec_tb"
files = ["build/rtl-eco_b/rtl/top/*.v", "build/rtl-eco_b/rtl/staging/*.v", "build/rtl-eco_b/tb/gavial_fec_model_pkg.sv", "build/rtl-eco_b/tb/gavial_fec_model_check.sv", "build/rtl-eco_b/tb/gavial_fec_tb.sv"]
inc = ["rtl/include"]
timescale = "1ns/1ps"
plusargs = ["+test=short_grants", "+test=in_step_gap", "+test=opening_alike", "+test=backlog", "+test=other_port_hold", "+test=reused_slot", "+test=second_open", "+test=errored_leader", "+test=follow_corrected", "+test=load_in_slot", "+test=load_in_tail", "+test=load_pairs"]

# The ECOs' directed runs, in the bench tree of make eco-bench (the revision B copy
# with the bench's own patches of eco/ on top)
[[extra_bench]]
top = "gavial_fec_tb"
files = ["build/rtl-eco_b/rtl/top/*.v", "build/rtl-eco_b/rtl/staging/*.v", "build/eco_bench/eco_b/tree/tb/gavial_fec_model_pkg.sv", "build/eco_bench/eco_b/tree/tb/gavial_fec_model_check.sv", "build/eco_bench/eco_b/tree/tb/gavial_fec_tb.sv"]
inc = ["rtl/include", "build/eco_bench/eco_b/tree/tb"]
timescale = "1ns/1ps"
plusargs = ["+test=late_codewords", "+test=ignore_hints"]
