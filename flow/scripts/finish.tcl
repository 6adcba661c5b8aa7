source [file join [file dirname [info script]] .. lib stage.tcl]

load_stage eco {slow fast}
set_propagated_clock [all_clocks]

# FILL
# Fillers carry no metal above the rails, so they go in after routing.
filler_placement $filler_cells
global_connect
check_placement

# CHECKS
set wiring_faults [wiring_faults]
puts "finish: $wiring_faults wiring faults"
if {$wiring_faults != 0} {
  error "finish: $wiring_faults wiring faults"
}

# Extraction drops the router's patches, so the database is written first.
write_db $build/finish.odb
write_def $build/finish.def
write_verilog $build/finish.v

# REPORTS
extract_for_timing $kit_dir/rcx_patterns.rules
read_port_budgets
report_stage_timing finish
report_clock_tree finish
report_utilization $build/reports/finish.util
report_cell_counts $build/reports/finish.cells
