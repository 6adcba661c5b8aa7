# Edits on a routed database. Each edit returns the names of the nets whose wires no
# longer match their pins, so that the router takes them again.

# BUFFER BYPASS
# The buffer's loads move to its input net, and the buffer goes.
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  if {[llength [$output getBTerms]]} {
    error "bypass_buffer: [$inst getName] drives a port"
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return [$input getName]
}

proc drop_wires {names} {
  foreach name [lsort -unique $names] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# PORT BUFFERS
# Inputs whose net reaches logic ahead of any buffer get a buffer of their own, which
# repair may then neither take into logic nor remove.
proc buffer_bare_inputs {cell} {
  set nets {}
  set buffers {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [string match clk_* $name] || $name eq "scan_en"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match {[BI][UN][FV]*} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_buffer -net_name port_buffer]
    lappend buffers [get_full_name $buffer]
    lappend nets [$net getName]
    puts "eco: port buffer [get_full_name $buffer] on $name"
  }
  if {[llength $buffers]} {
    set_dont_touch $buffers
  }
  return $nets
}

# HOLD BUFFERS
# Hold buffers that repair put in against other clock arrivals are taken out, so that
# hold is repaired again on the balanced clocks.
proc remove_hold_buffers {} {
  set buffers {}
  foreach inst [[block] getInsts] {
    if {[string match hold* [$inst getName]] && ![$inst isDoNotTouch]
        && ![llength [[[$inst findITerm Y] getNet] getBTerms]]} {
      lappend buffers $inst
    }
  }
  set nets {}
  foreach inst $buffers {
    lappend nets [bypass_buffer $inst]
  }
  puts "eco: [llength $buffers] hold buffers removed"
  return $nets
}

# PARTITION CLOCKS ON EXTRACTED WIRES
# The global routes' estimate puts the top's long clock wires up to 100 ps later than
# extraction does, so the partitions balanced on it come out of step. Each partition
# whose registers are more than TOLERANCE (ps) off the top's registers' mean loses
# delay buffers ahead of its clock pin, or gets more of CELL.
proc clock_delay_chain {pin} {
  set chain {}
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      break
    }
    set inst [get_cells -of_objects $driver]
    if {![string match block_clock_delay* [get_full_name $inst]]} {
      break
    }
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
      break
    }
    set input [get_pins [get_full_name $inst]/A]
    set delay [expr {[register_clock_arrival $driver] - [register_clock_arrival $input]}]
    lappend chain [list [get_full_name $inst] $delay]
    set net [get_nets -of_objects $input]
  }
  return $chain
}

proc trim_block_clocks {clocks cell tolerance} {
  global hard_blocks
  set bypass {}
  set inserts {}
  foreach clock $clocks {
    set registers {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "name == CLK"] {
      if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend registers $pin
      }
    }
    if {![llength $registers]} {
      continue
    }
    set sum 0.0
    foreach pin $registers {
      set sum [expr {$sum + [register_clock_arrival $pin]}]
    }
    set target [expr {$sum / [llength $registers]}]
    foreach inst [get_cells -quiet *] {
      set master [get_property $inst ref_name]
      if {$master ni $hard_blocks} {
        continue
      }
      set pin [get_pins -quiet [get_full_name $inst]/$clock]
      if {![llength $pin]} {
        continue
      }
      set offset [expr {[register_clock_arrival $pin] + [block_clock_latency $master $clock] - $target}]
      set chain [clock_delay_chain $pin]
      set step 12.0
      if {[llength $chain]} {
        set step [expr {[tcl::mathop::+ {*}[lmap link $chain {lindex $link 1}]] / [llength $chain]}]
      }
      set edits 0
      if {$offset > $tolerance} {
        set left $offset
        foreach link $chain {
          lassign $link buffer delay
          if {$left < $delay / 2} {
            break
          }
          lappend bypass [sta::sta_to_db_inst [get_cells $buffer]]
          set left [expr {$left - $delay}]
          incr edits -1
        }
      } elseif {$offset < -$tolerance} {
        set edits [expr {int(round(-$offset / $step))}]
        lappend inserts [list [get_full_name $pin] $edits]
      }
      puts [format "eco: %s %s %+.1f ps off the top's registers (%.1f ps), %+d delay buffers" \
              $clock [get_full_name $inst] $offset $target $edits]
    }
  }

  set nets {}
  foreach inst $bypass {
    lappend nets [bypass_buffer $inst]
  }
  foreach insert $inserts {
    lassign $insert name count
    lappend nets [[[sta::sta_to_db_pin [get_pins $name]] getNet] getName]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name block_clock_delay -net_name block_clock_delay
    }
  }
  return $nets
}

# LATE CAPTURES
# A register that misses setup at the slow corner by a little, with its clock early
# against the launching register's, gets a buffer of CELL ahead of its clock pin, where
# the paths it launches keep TARGET (ps) of setup beyond the buffer's delay and the paths
# into it keep HOLD_MARGIN (ps) of hold at the fast corner. At most LIMIT registers.
# Registers on port paths keep their clocks, which the port registers' window around the
# mean binds, and are left to the routed repair.
proc on_port_path {path inst} {
  if {[llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]} {
    return 1
  }
  return [expr {[llength [find_timing_paths -from $inst -to [all_outputs] -path_delay max -corner slow]] > 0}]
}

proc delay_late_captures {target hold_margin cell limit} {
  set nets {}
  set delay_guess 20.0
  set paths [find_timing_paths -path_delay max -corner slow -sort_by_slack \
               -group_path_count $limit -endpoint_path_count 1]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack >= $target} {
      break
    }
    set pin [get_property $path endpoint]
    set inst [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {![llength $clock_pin] || ![get_property $inst is_sequential]} {
      continue
    }
    if {[on_port_path $path $inst]} {
      puts [format "eco: %s misses by %.1f ps, kept (port register)" [get_full_name $inst] $slack]
      continue
    }
    set out [lindex [find_timing_paths -from $inst -path_delay max -corner slow -sort_by_slack] 0]
    set hold [lindex [find_timing_paths -to $pin -path_delay min -corner fast -sort_by_slack] 0]
    set out_slack [expr {$out eq "" ? 1e9 : [get_property $out slack]}]
    set hold_slack [expr {$hold eq "" ? 1e9 : [get_property $hold slack]}]
    if {$out_slack < $target + $delay_guess || $hold_slack < $hold_margin + $delay_guess} {
      puts [format "eco: %s misses by %.1f ps, kept (launches %.1f ps, hold %.1f ps)" \
              [get_full_name $inst] $slack $out_slack $hold_slack]
      continue
    }
    lappend nets [[[sta::sta_to_db_pin $clock_pin] getNet] getName]
    insert_buffer -buffer_cell $cell -load_pins $clock_pin -buffer_name late_capture_delay \
      -net_name late_capture_delay
    lappend nets [[[sta::sta_to_db_pin $clock_pin] getNet] getName]
    puts [format "eco: %s misses by %.1f ps, clock delayed (launches %.1f ps, hold %.1f ps)" \
            [get_full_name $inst] $slack $out_slack $hold_slack]
  }
  return $nets
}
