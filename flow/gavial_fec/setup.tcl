# OUTLINE
# The die is twice as wide as high; the top's own logic fills the band north of the slices.
set utilization 0.50
set growth 0.10                  ;# clock tree, repair and taps over the scan netlist
set aspect 0.5                   ;# height over width

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layer M7
set top_strap_layer M7
set pin_layer_vertical M5
set pin_layer_horizontal M4

# MACROS
set macro_halo 1.08
set hard_blocks {fec_slice fec_staging}

# PLACEMENT
# Registers of these ports stay in a band along their edge, since the link budgets
# leave them about 230 ps inside the level.
set port_band_patterns {mac_*}
set port_band_depth 10.8
set port_band_margin 10.0
set place_density 0.60

# SCAN
# The partitions' chains pass through their own ports; the top stitches 76 to 79.
set scan_chains {{76 clk_core} {77 clk_core} {78 clk_ring} {79 clk_ref}}
set scan_chain_limit 2000
set lockup_cell DLLx1_ASAP7_75t_R
set scan_end_buffer BUFx4f_ASAP7_75t_R
set scan_enable_fanout {24 8}
set scan_enable_cells {BUFx4f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set scan_enable_span {60 200}    ;# tiles of the top's sparse registers and partition pins, in um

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
# which reads hold inside a block a few ps worse than the block alone. After routing
# the margin is 35 ps: the flat timing's mean arrival, taken over every register of
# the chip, lies 17 ps later at the fast corner than the top's own registers' mean
# (325.0 against 308.1 ps in run 23), and read the MAC output ports' hold 32 ps below
# the top's flow (mac_data[184] at -3.4 ps with a margin of 27 ps). The MAC ports keep
# 130 ps of setup or more there.
set setup_margin 5
set hold_margin 10
set routed_hold_margin 35

# ECO
# Inputs that repair still took into logic get a buffer again on the routed database.
set port_buffer_cell BUFx2_ASAP7_75t_SL

# FILL
# Each threshold voltage needs fillers of its own implant.
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
