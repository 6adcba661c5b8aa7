source [file join [file dirname [info script]] .. lib stage.tcl]
source $flow_dir/lib/eco.tcl

load_stage route {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# EXTRACTED WIRES
extract_for_timing $kit_dir/rcx_patterns.rules
read_port_budgets
set placed {}
foreach inst [[block] getInsts] {
  dict set placed [$inst getName] [$inst getPlacementStatus]
}

# EDITS
global_route -start_incremental
set nets [buffer_bare_inputs $port_buffer_cell]
if {[llength $hard_blocks]} {
  lappend nets {*}[trim_block_clocks {clk_core clk_ring} $port_delay_cell $port_skew_tolerance]
  lappend nets {*}[remove_hold_buffers]
}

# LATE CAPTURES
# The slice's feed registers of the transcoder missed setup by up to 0.7 ps after
# routing, with their clocks 40 ps earlier than the aligner's, which launches them.
lappend nets {*}[delay_late_captures $setup_margin $routed_hold_margin $port_delay_cell 20]

# WIRING FAULTS
# Repair's incremental routes can leave a loop or a dead end on a net, which
# the finish stage refuses, so such a net is routed again from its guides.
lappend nets {*}[wiring_fault_nets]

# With no edit, the routed database stands where it keeps the margins. Otherwise the
# routed repair below runs, with or without edits.
set routed_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set routed_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
if {[llength $nets] == 0 && $routed_setup >= $setup_margin && $routed_hold >= $routed_hold_margin} {
  global_route -end_incremental
  foreach file {route.odb route.def reports/route.timing reports/route.clock reports/route.util reports/route.cells} {
    file copy -force $build/$file $build/[string map {route eco} $file]
  }
  puts "eco: nothing to do, the routed database stands"
  exit
}

# Only new cells move in legalization, so that other wires stay valid.
drop_wires $nets
foreach inst [[block] getInsts] {
  if {[dict exists $placed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    $inst setPlacementStatus [dict get $placed $name]
  }
}
check_placement

# ROUTE AND REPAIR
global_route -end_incremental
detailed_route -output_drc $build/reports/eco.drc -verbose 0
extract_for_timing $kit_dir/rcx_patterns.rules
read_port_budgets
repair_routed $kit_dir/rcx_patterns.rules $setup_margin $routed_hold_margin

# The repair's own routes can leave a loop as well, which finish would refuse.
for {set round 0} {$round < 3} {incr round} {
  set fault_nets [wiring_fault_nets]
  if {![llength $fault_nets]} {
    break
  }
  global_route -start_incremental
  drop_wires $fault_nets
  global_route -end_incremental
  detailed_route -output_drc $build/reports/eco.drc -verbose 0
}
set routed_faults [route_faults $build/reports/eco.drc]
puts "eco: $routed_faults router markers left"
if {$routed_faults > 0} {
  error "eco: $routed_faults router markers left"
}

write_db $build/eco.odb
write_def $build/eco.def

# REPORTS
extract_for_timing $kit_dir/rcx_patterns.rules
read_port_budgets
report_stage_timing eco
report_clock_tree eco
report_utilization $build/reports/eco.util
report_cell_counts $build/reports/eco.cells
