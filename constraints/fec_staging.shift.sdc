source /opt/signoff/sdc.tcl

# CLOCKS
# Both clocks are slowed to the 100 MHz shift clock of the tester.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 300 [get_clocks {clk_core clk_ring}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ring}]

# DERATES
# 5% on-chip variation each way. The SRAMs have a typical view only and get
# 10% each way instead.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_128x64}]

# MODE
set_case_analysis 1 [get_ports scan_en] ;# scan_en is held high while shifting

# PORT DRIVERS AND LOADS
set_load 10 [all_outputs]
# The timing view gives each output pin the cells' 320 ps slew limit, which the
# top judges. Without a limit of its own a port net was left unbuffered over
# 335 um (ring_out_data, run 12) and reached the pin at 692 ps.
set_max_transition 320 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# CLK_CORE INTERFACES
# Every port gets the top's 3000 ps and 1000 ps more for top wiring across
# the die.
set core [at_mean_arrival clk_core]

set core_chains {0 1 2 3 4 5 6 7 8 9 10}

set core_inputs [get_ports [concat {rst_core_n phy_valid* phy_grant* phy_data* mpcp_time*} [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

set core_outputs [get_ports [concat {stg_slot_ready* stg_next_* stg_rd_*} [lmap chain $core_chains {format {scan_out[%d]} $chain}]]]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# CLK_RING INTERFACES
set ring [at_mean_arrival clk_ring]

set ring_inputs [get_ports {rst_ring_n ring_in_* scan_in[11]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out_* scan_out[11]}]
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# CLOCK DOMAIN CROSSINGS
# The clocks stay asynchronous while shifting, and no chain crosses a domain.
# The crossings end on data pins that scan_en deselects, so they keep only a
# bound of one shift period and no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core] ;# asynchronous clocks
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_core] -to [get_clocks clk_ring] ;# deselected data pins, one shift period
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring] ;# asynchronous clocks
