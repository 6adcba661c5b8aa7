set_thread_count $::env(THREADS)
source scripts/flat_design.tcl

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ACTIVITY
# The table gives each RTL bit's toggles and duty over the window, by its
# name under the design's scope.
set channel [open $::env(ACTIVITY)]
lassign [gets $channel] label window_start window_end
set window [expr {$window_end - $window_start}]
set bits [dict create]
while {[gets $channel line] >= 0} {
  lassign $line name toggles duty
  dict set bits $name [list $toggles $duty]
}
close $channel

# A register of the final netlist is named by its RTL bit with a suffix from
# synthesis, and the partitions' paths are joined by a slash.
proc rtl_name {instance} {
  set name [string map {/ .} [get_full_name $instance]]
  set cut [string first {$} $name]
  if {$cut >= 0} {
    set name [string range $name 0 [expr {$cut - 1}]]
  }
  return $name
}

proc annotate {pin name {inverted 0}} {
  global bits window
  if {![dict exists $bits $name]} {
    return 0
  }
  lassign [dict get $bits $name] toggles duty
  if {$inverted} {
    set duty [expr {1.0 - $duty}]
  }
  set_power_activity -pins $pin -density [expr {$toggles / $window}] -duty $duty
  return 1
}

# Input ports other than clocks
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set counts [dict create ports 0 ports_found 0 registers 0 registers_found 0 gates 0 gates_found 0 \
              macro_pins 0 macro_pins_found 0]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  dict incr counts ports
  if {[dict exists $bits $name]} {
    lassign [dict get $bits $name] toggles duty
    set_power_activity -input_ports $port -density [expr {$toggles / $window}] -duty $duty
    dict incr counts ports_found
  }
}

# Registers, clock gates and SRAM outputs
# A QN output carries the complement of the RTL bit. The clock gate cell is
# simulated inside its RTL wrapper, so its gated clock is named by the cell's
# own pin.
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} {
    dict incr counts gates
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    dict incr counts gates_found [annotate $pin "[rtl_name $cell].GCLK"]
  } elseif {[string match fakeram* $master]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      dict incr counts macro_pins
      dict incr counts macro_pins_found [annotate $pin "[rtl_name $cell].[get_property $pin lib_pin_name]"]
    }
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
    dict incr counts registers
    set found 0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set found [annotate $pin [rtl_name $cell] [string equal [get_property $pin lib_pin_name] QN]]
    }
    dict incr counts registers_found $found
  }
}

# POWER
sta::redirect_file_begin $::env(REPORT)
puts "corner: $::env(CORNER)"
report_power -digits 4
report_activity_annotation
foreach kind {ports registers gates macro_pins} {
  puts [format "activity: %s %d of %d from the RTL run" $kind [dict get $counts ${kind}_found] [dict get $counts $kind]]
}
sta::redirect_file_end
set channel [open $::env(REPORT)]
puts [read $channel]
close $channel
