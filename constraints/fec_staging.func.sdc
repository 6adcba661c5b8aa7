source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 740.7 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 22 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# DERATES
# 5% on-chip variation each way. The SRAMs have a typical view only and get
# 10% each way instead.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_128x64}]

# MODE
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Sign-off holds scan_en low in this mode. The flow leaves it free so
    # that the scan paths also get hold repair.
    set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
set_load 10 [all_outputs]
# The timing view gives each output pin the cells' 320 ps slew limit, which the
# top judges. Without a limit of its own a port net was left unbuffered over
# 335 um (ring_out_data, run 12) and reached the pin at 692 ps.
set_max_transition 320 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# CLK_CORE INTERFACES
# Each link port is registered on both sides. Of the period less setup
# uncertainty, 229 ps are left inside the staging and 490 ps outside it
# (the far partition's own 229 ps and 261 ps of top wiring).
set core [at_mean_arrival clk_core]

# The reset and the time bus come from single registers of the top, over top
# wiring only. The chip of run 17 read at most 278 ps from the mean clock
# arrival to these pins (the reset, 36 ps of it the register's late clock), so
# they get 380 ps, and the staging's capture registers the rest.
set link_inputs [get_ports {rst_core_n mpcp_time*}]
set_input_delay {*}$core -max 380 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs

set link_outputs [get_ports {stg_slot_ready* stg_next_* stg_rd_*}]
set_output_delay {*}$core -max 490 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# The PHY pins reach the intake registers through top wiring only. The top's
# 300 ps budget grows by 60 ps for its port buffer and wire to the staging.
set phy_ports [get_ports {phy_valid* phy_grant* phy_data*}]
set_input_delay {*}$core -max 360 $phy_ports
set_input_delay {*}$core -min 0 $phy_ports

# Scan ports carry no data in this mode. They reach the top's pins through
# top wiring, so they get the budget of a link port.
set core_chains {0 1 2 3 4 5 6 7 8 9 10}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set_input_delay {*}$core -max 490 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in

set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_output_delay {*}$core -max 490 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# In this mode scan_en is held at 0, so a scan input reaches no register's
# state (the equivalence proof holds scan_en at 0 and leaves scan_in free),
# and scan_out has no listener. The chains end up to 400 um from their pins
# along the strip, so only setup is cut here. Hold stays checked.
set_false_path -setup -from $core_scan_in
set_false_path -setup -to $core_scan_out

# CLK_RING INTERFACES
# The ring keeps the top's split of half a period on each side.
set ring [at_mean_arrival clk_ring]

set ring_inputs [get_ports {rst_ring_n ring_in_*}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out_*}]
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

set_input_delay {*}$ring -max 5000 [get_ports {scan_in[11]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[11]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[11]}]

# CLOCK DOMAIN CROSSINGS
# clk_ring and clk_core are asynchronous. The port enable mask and the
# overflow flags cross as held words behind a synchronized toggle. Setup is
# bounded by one clk_core period so that a held word settles before its
# toggle is seen, and hold is not checked.
set_max_delay -ignore_clock_latency 740.7 -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core] ;# asynchronous clocks
set_max_delay -ignore_clock_latency 740.7 -from [get_clocks clk_core] -to [get_clocks clk_ring] ;# held word or toggle, one clk_core period
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring] ;# asynchronous clocks
