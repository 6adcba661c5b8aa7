source [file join [file dirname [info script]] .. lib stage.tcl]
file mkdir $build/abstract

# The stage that stands for the block
set stage $::env(ABSTRACT_STAGE)

# The timing views are written without set_driving_cell, which would count the clock
# port's driver into every arc.
set abstract_sdc $build/abstract/$level.sdc
set in [open $func_sdc r]
set out [open $abstract_sdc w]
while {[gets $in line] >= 0} {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $out $line
  }
}
close $in
close $out
set func_sdc $abstract_sdc

# The slew at a partition's clock pins that its latency is measured with
set block_clock_slew 25

if {![info exists ::env(CORNER)]} {
  # LEF, then each corner's view in a session of its own: with both corners loaded the
  # fast view takes the slow clock-to-output.
  read_db $build/$stage.odb
  write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
  foreach corner {slow typical fast} {
    set ::env(CORNER) $corner
    exec [info nameofexecutable] -exit -no_splash [info script] >@ stdout 2>@ stderr
  }
  unset ::env(CORNER)
} else {
  set corner $::env(CORNER)
  load_stage $stage $corner
  if {$stage ni {floorplan place}} {
    set_propagated_clock [all_clocks]
  }
  if {$stage in {route eco finish}} {
    # The view is written from the extracted wires read back as SPEF: with one corner
    # loaded, the timing model took the in-session extraction with clock arcs up to
    # 120 ps short of what the same layout's SPEF gives (fec_slice, slow corner, run 07).
    set spef $build/abstract/${level}_$corner.spef
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    file delete $spef
  } else {
    estimate_parasitics -placement
  }
  read_port_budgets
  write_timing_model -library_name ${level}_$corner $build/abstract/${level}_$corner.lib

  # The mean clock arrival at the registers inside, which the top's tree balances its
  # own registers against, with the clock pins' slew as the top's tree gives it (22 to
  # 29 ps at the slow corner in run 07) and no driver's delay, and the count of those
  # registers, which weighs the partition in the chip's mean.
  set latency [open $build/abstract/${level}_$corner.latency w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set_input_transition $block_clock_slew [get_ports $name]
    set sinks 0
    foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
      if {![string match ICG* [get_property [$pin instance] ref_name]] && ![string match fakeram* [get_property [$pin instance] ref_name]]} {
        incr sinks
      }
    }
    puts $latency [format "%s %.1f %d" $name [mean_clock_arrival $name] $sinks]
  }
  close $latency
  puts "abstract: $level $corner view from $stage"
}
