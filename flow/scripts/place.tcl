source [file join [file dirname [info script]] .. lib stage.tcl]
source $flow_dir/lib/spares.tcl

load_stage floorplan slow
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan_en is left to its own tree below, which repair must not take over.
set_dont_touch [list [[port_net scan_en] getName]]

# PORT BUFFERS
# Every port that switches meets a buffer before any logic. Repair is kept from taking
# them out again, or into rebuilt logic, in every stage (run 07 lost 28 of them so).
buffer_ports -inputs -outputs
keep_port_buffers

# PORT REGISTERS AND ROOT GATES
source $flow_dir/$level/clock.tcl
band_port_registers $port_band_patterns $port_band_depth $port_band_margin
hold_root_gates $root_gate_box $root_gate_skip

# FIRST PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
stitch_scan_chains $scan_chains $build/scan_chains.txt

# SPARES
if {[file exists $flow_dir/$level/eco.tcl]} {
  source $flow_dir/$level/eco.tcl
  foreach {name patterns} $spare_clusters {
    place_spare_cluster $name $patterns $spare_gates $spare_flops
  }
}
global_connect

# SECOND PLACEMENT
# The scan wires and new cells join the timing-driven spreading from where they stand.
global_placement -timing_driven -incremental -density $place_density

# SCAN ENABLE TREE
buffer_scan_enable $scan_enable_fanout $scan_enable_cells
global_connect

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -skip_buffer_removal
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_stage_timing place
report_utilization $build/reports/place.util
report_cell_counts $build/reports/place.cells

write_db $build/place.odb
write_def $build/place.def
