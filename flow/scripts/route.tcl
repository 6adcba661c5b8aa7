source [file join [file dirname [info script]] .. lib stage.tcl]

load_stage groute {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
global_route -congestion_report_file $build/reports/route.congestion
detailed_route -output_drc $build/reports/route.drc -verbose 0
# A level may go on routing from the first call's wires while markers are left.
if {[info exists route_calls]} {
  for {set call 1} {$call < $route_calls && [route_faults $build/reports/route.drc] > 0} {incr call} {
    detailed_route -output_drc $build/reports/route.drc -verbose 0
  }
}

# REPAIR ON EXTRACTED WIRES
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
read_port_budgets
repair_routed $kit_dir/rcx_patterns.rules $setup_margin $routed_hold_margin
set routed_faults [route_faults $build/reports/route.drc]
puts "route: $routed_faults router markers left"
if {$routed_faults > 0} {
  error "route: $routed_faults router markers left"
}

# Extraction drops the router's patches, so the database is written first.
write_db $build/route.odb
write_def $build/route.def

# REPORTS
extract_for_timing $kit_dir/rcx_patterns.rules
read_port_budgets
report_stage_timing route
report_clock_tree route
report_utilization $build/reports/route.util
report_cell_counts $build/reports/route.cells
