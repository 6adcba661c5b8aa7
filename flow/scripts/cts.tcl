source [file join [file dirname [info script]] .. lib stage.tcl]

load_stage place {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREES
# The tree runs on M5, whose wire values replace the kit's average for clock nets.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_tree_cells \
  -max_slew $clock_max_slew -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# PARTITIONS AND PORT REGISTERS
# At the top, the own registers are set to the partitions' registers first.
foreach clock {clk_core clk_ring} {
  balance_block_clocks $clock $port_delay_cell $port_skew_tolerance 8 -placement
}
balance_port_registers clk_core $port_delay_cell $port_skew_tolerance 4 -placement

# The port budgets count from the tree's mean arrival once it is built.
set ::clock_tree_built 1
estimate_parasitics -placement
read_port_budgets

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
read_port_budgets
report_stage_timing cts
report_clock_tree cts
report_utilization $build/reports/cts.util
report_cell_counts $build/reports/cts.cells

write_db $build/cts.odb
write_def $build/cts.def
