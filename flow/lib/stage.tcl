# Every stage runs from the repository root with LEVEL, BUILD and THREADS set.

set level $::env(LEVEL)
set build $::env(BUILD)
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set_thread_count $::env(THREADS)
file mkdir $build/reports

source $flow_dir/lib/kit.tcl
source $flow_dir/lib/plan.tcl
source $flow_dir/lib/pins.tcl
source $flow_dir/lib/grid.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/$level/setup.tcl

# Procedures that a layout tool may serve better with options of its own, which
# LAYOUT_HOOKS then defines again.
# Port buffers stay through repair: with no better means, they are kept as they are.
proc keep_port_buffers {} {
  set cells {}
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend cells [[$iterm getInst] getName]
      }
    }
  }
  set_dont_touch $cells
}
# The timer takes an extraction through a SPEF file.
proc extract_for_timing {rules} {
  global build
  extract_parasitics -ext_model_file $rules
  set spef $build/extracted.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
}

# Setup and hold repair on extracted wires, then the repaired cells are routed again.
proc repair_routed {rules setup_margin hold_margin} {
  extract_for_timing $rules
  read_port_budgets
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route
}

# Markers that the router's last report lists
proc route_faults {report} {
  set count 0
  if {[file exists $report]} {
    set in [open $report r]
    while {[gets $in line] >= 0} {
      if {[string match "*violation type*" $line]} {
        incr count
      }
    }
    close $in
  }
  return $count
}

proc wiring_faults {} {
  error "wiring_faults: no check of opens and shorts in the database without the layout tool's own"
}

proc wiring_fault_nets {} {
  error "wiring_fault_nets: no check of opens and shorts in the database without the layout tool's own"
}

if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# FUNC_SDC may name other constraints, for runs ahead of the real ones.
set func_sdc constraints/$level.func.sdc
if {[info exists ::env(FUNC_SDC)]} {
  set func_sdc $::env(FUNC_SDC)
}

proc block {} {
  return [ord::get_db_block]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Reading a saved stage
# With several corners, each gets its own views: the slow one for setup, the fast one for
# hold.
proc load_stage {name corners} {
  global build func_sdc
  read_db $build/$name.odb
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      read_kit_liberty $corner -corner $corner
      read_block_liberty $corner -corner $corner
    }
  } else {
    read_kit_liberty $corners
    read_block_liberty $corners
  }
  # Behind a clock tree the port budgets count from its mean arrival.
  if {$name ni {floorplan place}} {
    set ::clock_tree_built 1
  }
  read_sdc $func_sdc
  set_kit_parasitics
  set_kit_dont_use
}

# The port budgets count from the mean clock arrival, which moves with every new
# reading of the wires, so the constraints are read again after each.
proc read_port_budgets {} {
  global func_sdc
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
}

# Partitions at the top come as abstracts, each with its own timing view.
proc block_view_dir {name} {
  global build
  return [file dirname $build]/$name/abstract
}

proc read_block_lef {} {
  global hard_blocks
  foreach name $hard_blocks {
    read_lef [block_view_dir $name]/$name.lef
  }
}

proc read_block_liberty {corner args} {
  global hard_blocks
  foreach name $hard_blocks {
    read_liberty {*}$args [block_view_dir $name]/${name}_$corner.lib
  }
}
