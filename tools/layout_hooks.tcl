# Layout hooks: procedures of the flow that the layout tool's own options serve
# better than the portable defaults in flow/lib/stage.tcl. tools.mk passes this
# file to every layout run as LAYOUT_HOOKS.

# Port buffers stay through every repair, also through rebuilds of logic, and may
# still be sized. The setting is kept in the database, so it holds for later stages.
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Extraction straight into the timer
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Rounds of repair on extracted wires, each routed and extracted again, with bad rounds
# undone.
proc repair_routed {rules setup_margin hold_margin} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] \
    -repair_args -skip_buffer_removal -setup_margin $setup_margin -hold_margin $hold_margin
}

# The router mends what markers it can and counts the rest.
proc route_faults {report} {
  return [finish_route]
}

# Opens, shorts and dangling wires in the database
proc wiring_faults {} {
  return [check_wiring]
}

# Nets named in the wiring check's full listing, one fault a line ending in
# "NET LAYER (x, y)"
proc wiring_fault_nets {} {
  tee -variable listing -quiet {check_wiring -verbose}
  set count [check_wiring]
  set nets {}
  foreach line [split $listing \n] {
    if {[regexp {(\S+) (\S+) \([-0-9.]+, [-0-9.]+\)\s*$} $line -> net layer]} {
      lappend nets $net
    }
  }
  if {$count > 0 && [llength $nets] == 0} {
    error "wiring_fault_nets: $count faults and no net read from the listing"
  }
  puts "wiring faults: $count on [llength [lsort -unique $nets]] nets"
  return [lsort -unique $nets]
}
