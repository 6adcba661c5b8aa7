source [file join [file dirname [info script]] .. lib stage.tcl]

load_stage cts {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
global_route -congestion_report_file $build/reports/groute.congestion

# The routed clock wires move the mean arrival, so the partitions' clocks and the port
# registers are balanced again.
foreach clock {clk_core clk_ring} {
  balance_block_clocks $clock $port_delay_cell $port_skew_tolerance 8 -global_routing
}
balance_port_registers clk_core $port_delay_cell $port_skew_tolerance 4 -global_routing
global_route -congestion_report_file $build/reports/groute.congestion
estimate_parasitics -global_routing
read_port_budgets

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# The repaired cells are routed again from their new places.
global_route -congestion_report_file $build/reports/groute.congestion
estimate_parasitics -global_routing
read_port_budgets

# REPORTS
report_stage_timing groute
report_clock_tree groute
report_utilization $build/reports/groute.util
report_cell_counts $build/reports/groute.cells

write_db $build/groute.odb
write_def $build/groute.def
