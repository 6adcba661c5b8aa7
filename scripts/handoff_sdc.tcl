set level $::env(LEVEL)
set build $::env(BUILD)
set mode $::env(MODE)
set delivered $::env(OUT)
set slacks $::env(SLACKS)
set_thread_count $::env(THREADS)

# DESIGN
# Every corner is loaded, so that the port budgets count from the register
# nearest the mean clock arrival at all three.
source flow/lib/kit.tcl
set corners {slow typical fast}
read_db $build/finish.odb
define_corners {*}$corners
set blocks [lsort -unique [lmap cell [get_cells -quiet -filter "ref_name =~ fec_s*"] {get_property $cell ref_name}]]
foreach corner $corners {
  read_kit_liberty $corner -corner $corner
  foreach name $blocks {
    read_liberty -corner $corner [file dirname $build]/$name/abstract/${name}_$corner.lib
  }
}
read_spef $build/finish.spef.gz

# Worst and total slack of each side, and the worst through the data ports, in ps
proc slack_lines {} {
  set lines {}
  foreach side {max min} {
    lappend lines [format "worst %s %.2f" $side [expr {[sta::worst_slack_cmd $side] * 1e12}]]
    lappend lines [format "total %s %.2f" $side [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
    foreach {name ports} [list inputs [all_inputs -no_clocks] outputs [all_outputs]] {
      set direction [dict get {inputs -from outputs -to} $name]
      set path [find_timing_paths $direction $ports -path_delay $side -group_path_count 1 -sort_by_slack]
      set slack [expr {[llength $path] ? [format %.2f [get_property [lindex $path 0] slack]] : "none"}]
      lappend lines "$name $side $slack"
    }
  }
  return $lines
}

if {$::env(STEP) eq "write"} {
  # WRITE
  # The working SDC takes the mode as sign-off does (scan_en held low in func)
  # and its port budgets from the helper that it sources.
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc constraints/$level.$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $delivered

  # The driving cell is written with the slow corner's library. Without it, a
  # session of any one corner finds the cell in its own.
  set in [open $delivered r]
  set text [read $in]
  close $in
  regsub -all -line {^set_driving_cell -library \S+} $text set_driving_cell text
  set out [open $delivered w]
  puts -nonewline $out $text
  close $out

  set out [open $slacks w]
  puts $out [join [slack_lines] \n]
  close $out
  puts "handoff: $level $mode SDC written"
  exit
}

# CHECK
# The delivered file alone, in a session where the helper was never read
set in [open $delivered r]
set text [read $in]
close $in
foreach pattern {{(?n)^\s*source\s} {env\(} {mean_clock_arrival} {at_mean_arrival}} {
  if {[regexp -- $pattern $text found]} {
    puts "handoff: FAIL $delivered holds '$found'"
    exit 1
  }
}
read_sdc $delivered
if {[info commands at_mean_arrival] ne ""} {
  puts "handoff: FAIL the helper was loaded"
  exit 1
}

set in [open $slacks r]
set expected [split [string trim [read $in]] \n]
close $in
set found [slack_lines]
set failed 0
foreach want $expected got $found {
  if {$want ne $got} {
    puts "handoff: FAIL working SDC '$want', delivered SDC '$got'"
    set failed 1
  } else {
    puts "handoff: $got"
  }
}
if {$failed} {
  exit 1
}
puts "handoff: $level $mode SDC reads back alone with the same slacks"
