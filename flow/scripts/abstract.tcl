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
  if {$stage in {route finish}} {
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${level}_$corner $build/abstract/${level}_$corner.lib
  puts "abstract: $level $corner view from $stage"
}
