set level $::env(LEVEL)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set_thread_count $::env(THREADS)

# DESIGN
# A level is read from its final database, with the partitions of the top as
# their abstract views. The chip is read flat, with every partition's netlist.
if {$level eq "chip"} {
  source scripts/flat_design.tcl
  set sdc constraints/gavial_fec.$mode.sdc
} else {
  source flow/lib/kit.tcl
  read_kit_liberty $corner
  read_db $::env(BUILD_ROOT)/$level/finish.odb
  foreach block [get_cells -quiet -filter "ref_name =~ fec_s*"] {
    set name [get_property $block ref_name]
    read_liberty $::env(BUILD_ROOT)/$name/abstract/${name}_$corner.lib
  }
  read_spef $::env(SPEFS)/$level.spef
  set sdc constraints/$level.$mode.sdc
}
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# LIMITS
set port_window 30                      ;# ps from the mean arrival, at every corner
set clock_slew_limit 60                 ;# ps at the typical corner

# SINKS
# A sink is the clock pin of a rising-edge register. SRAMs, partitions and
# clock gates are left out, as in the mean arrival that the port budgets
# count from. A sink's arrival is midway between its early and late one.
proc sinks {clock} {
  global kit_macros
  set found {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set master [get_property $cell ref_name]
    if {$master in $kit_macros || [string match fec_s* $master]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    dict set found $pin [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  return $found
}

# Rising-edge registers that a data port reaches through logic alone
proc port_registers {sinks} {
  set data_inputs [get_ports -quiet {phy_* ring_in_* tref_*}]
  set data_outputs [get_ports -quiet {mac_* ring_out_*}]
  set cells {}
  if {[llength $data_inputs]} {
    foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
      lappend cells [$pin instance]
    }
  }
  if {[llength $data_outputs]} {
    foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
      if {![$pin is_top_level_port]} {
        lappend cells [$pin instance]
      }
    }
  }
  set found {}
  foreach cell [lsort -unique $cells] {
    foreach pin [get_pins -of_objects $cell] {
      if {[dict exists $sinks $pin]} {
        dict set found $pin [dict get $sinks $pin]
      }
    }
  }
  return $found
}

# INSERTION DELAY AND SKEW
set failures {}
set report [open $::env(REPORT) w]
puts $report "clocks of $level at the $corner corner, $mode mode (ps)"
puts $report [format "%-8s %7s %8s %8s %8s %8s %7s %8s" clock sinks min mean max skew ports spread]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [sinks $clock]
  if {![dict size $sinks]} {
    puts $report [format "%-8s %7d" $name 0]
    continue
  }
  set times [dict values $sinks]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

  # The window around the mean is checked on the chip alone. At a level the
  # same window is a sign-off check, and at the top alone the partitions'
  # registers, which hold most port paths, are hidden in their abstracts.
  set ports [port_registers $sinks]
  set spread 0.0
  set farthest ""
  dict for {pin time} $ports {
    if {abs($time - $mean) > $spread} {
      set spread [expr {abs($time - $mean)}]
      set farthest $pin
    }
  }
  puts $report [format "%-8s %7d %8.1f %8.1f %8.1f %8.1f %7d %8.1f" $name [dict size $sinks] $low $mean $high \
                  [expr {$high - $low}] [dict size $ports] $spread]
  if {$farthest ne ""} {
    puts $report [format "         farthest port register %s at %.1f" [get_full_name $farthest] [dict get $ports $farthest]]
  }
  if {$level eq "chip" && $spread > $port_window} {
    lappend failures [format "%s port registers up to %.1f ps from the mean of %.1f ps (window %d ps)" \
                        $name $spread $mean $port_window]
  }
}

# CLOCK PIN SLEW
set slew 0.0
set slowest ""
foreach pin [all_registers -clock_pins] {
  set value [get_property $pin slew_max]
  if {$value > $slew} {
    set slew $value
    set slowest $pin
  }
}
puts $report [format "largest clock pin slew %.1f ps at %s" $slew [get_full_name $slowest]]
if {$level eq "chip" && $corner eq "typical" && $slew > $clock_slew_limit} {
  lappend failures [format "clock pin slew %.1f ps at %s (limit %d ps)" $slew [get_full_name $slowest] $clock_slew_limit]
}
close $report

set channel [open $::env(REPORT)]
puts -nonewline [read $channel]
close $channel
foreach failure $failures {
  puts "clocks $level $mode $corner: FAIL, $failure"
}
if {[llength $failures]} {
  exit 1
}
