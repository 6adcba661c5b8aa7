# OUTLINE
# The width is four slice pitches; the height follows from the area.
set utilization 0.54
set growth 0.26                  ;# clock tree, repair, taps and hold buffers over the scan netlist (0.25 routed, run 13)
set intake_band 8.64             ;# rows south of the banks for the intake registers
set south_margin 0.54            ;# at least, between the die's south edge and the core
set die_area_limit 31500         ;# um2, the specification's ceiling

# LAYERS
set signal_layers M2-M6
set clock_layers M4-M6
set supply_pin_layer M6
set top_strap_layer M6
set pin_layer_vertical M5
set pin_layer_horizontal M4

# MACROS
set macro_halo 1.08
set hard_blocks {}

# PLACEMENT
# Registers of these ports stay in a band along their edge, since the link budgets
# leave them about 230 ps inside the level.
set port_band_patterns {stg_*}
set port_band_depth 10.8
set port_band_margin 10.0
set place_density 0.64

# ROUTING
# The router's first call left 49 markers at a bank's pin edge (72.9% utilization with
# the era steps), and a second call from its wires closed them.
set route_calls 2

# SCAN
# Chains 0 to 10 on clk_core, chain 11 on clk_ring
set scan_chains {}
for {set i 0} {$i < 11} {incr i} {
  lappend scan_chains [list $i clk_core]
}
lappend scan_chains {11 clk_ring}
set scan_chain_limit 2000
set lockup_cell DLLx1_ASAP7_75t_R
set scan_end_buffer BUFx4f_ASAP7_75t_R
set scan_enable_fanout {24 8}
set scan_enable_cells {BUFx4f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# CLOCK TREE
# LVT buffers keep the insertion delay short. Skew is held to the port registers' window
# of 30 ps, and the slew to the sign-off's 60 ps at the typical corner.
set clock_root_cell BUFx16f_ASAP7_75t_L
set clock_tree_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_slew 50
set clock_max_skew 30
set port_delay_cell BUFx2_ASAP7_75t_L
set port_skew_tolerance 10

# REPAIR
# Hold is repaired at the fast corner with a margin for the flat timing at the top,
# which reads hold inside a block a few ps worse than the block alone. Sign-off read
# the staging's ports 8 ps worse in setup and 12 ps worse in hold at the slow corner
# than the router's last figures (run 07), so the staging keeps larger margins.
set setup_margin 12
set hold_margin 15
set routed_hold_margin 20

# ECO
# Inputs that repair still took into logic get a buffer again on the routed database.
set port_buffer_cell BUFx2_ASAP7_75t_SL

# FILL
# Each threshold voltage needs fillers of its own implant.
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
