# Edits of the revision B ECOs on a finished slice. Logic is found from register names,
# which synthesis keeps, and every edit returns the nets whose pins changed.

# REGISTERS
# Database names carry escaped brackets and the synthesis suffix ($_DFF_P_ and the like).
proc find_registers {names} {
  set wanted {}
  foreach name $names {
    dict set wanted $name 1
  }
  set found {}
  foreach inst [[block] getInsts] {
    if {![is_flop $inst]} {
      continue
    }
    set plain [regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {}]
    if {[dict exists $wanted $plain]} {
      dict set found $plain $inst
    }
  }
  foreach name $names {
    if {![dict exists $found $name]} {
      error "revision B: no register $name"
    }
  }
  return $found
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "revision B: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Combinational cells within DEPTH levels ahead of a pin
proc input_cone {iterm depth} {
  set cells {}
  set nets [list [$iterm getNet]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $nets {
      set inst [driver_of $net]
      if {$inst eq "NULL" || [is_flop $inst] || $inst in $cells} {
        continue
      }
      lappend cells $inst
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend next [$pin getNet]
        }
      }
    }
    set nets $next
  }
  return $cells
}

# Nets that carry a flop's value through buffers and inverters, each with its polarity
# (1 where it equals the flop's value). The walk starts at the inverted output and does
# not pass the cells in STOPS.
proc value_nets {flop stops} {
  set found {}
  set queue [list [pin_net $flop QN] 0]
  while {[llength $queue]} {
    set queue [lassign $queue net polarity]
    if {[dict exists $found $net]} {
      continue
    }
    dict set found $net $polarity
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || $inst in $stops
          || ![regexp {^(INV|BUF)} [[$inst getMaster] getName] -> kind]} {
        continue
      }
      lappend queue [[output_iterm $inst] getNet] [expr {$kind eq "INV" ? !$polarity : $polarity}]
    }
  }
  return $found
}

# The net of NETS (from value_nets) with POLARITY whose driver is nearest to X Y, and
# that distance
proc nearest_net {nets polarity x y} {
  set best NULL
  set best_distance 1e9
  dict for {net value} $nets {
    if {$value != $polarity} {
      continue
    }
    lassign [inst_center [driver_of $net]] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# The input pin at which a value enters the buffers and inverters that only lead to ITERM
proc private_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL" || [load_count $net] != 1 || ![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
      return $iterm
    }
    set iterm [$driver findITerm A]
  }
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "revision B: [$inst getName] has no output"
}

# SPARES
# The free spare of MASTER in one of CLUSTERS nearest to X Y (um). A spare is free
# while its output is open. It stops being dont_touch, since its pins are connected anew.
proc take_spare {clusters master x y} {
  set best NULL
  set best_distance 1e9
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $master
        || ![regexp {^spare_(.*)_[0-9]+$} [$inst getName] -> cluster] || $cluster ni $clusters} {
      continue
    }
    if {[[output_iterm $inst] getNet] ne "NULL"} {
      continue
    }
    lassign [inst_center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "revision B: no free $master in spare clusters $clusters"
  }
  $best setDoNotTouch 0
  set tie ""
  foreach iterm [$best getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] ne "NULL"} {
      set tie [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
  puts [format "revision B: %s (%s) taken, %.1f um from %.1f %.1f" [$best getName] $master $best_distance $x $y]
  return [list $best $tie]
}

# Scan enable and clock nets are dont_touch. The mark is lifted only for the new pin.
proc attach {iterm net} {
  set old [$iterm getNet]
  foreach held [list $old $net] {
    if {$held ne "NULL" && [$held isDoNotTouch]} {
      $held setDoNotTouch 0
      lappend restore $held
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  if {[info exists restore]} {
    foreach held $restore {
      $held setDoNotTouch 1
    }
  }
}

proc connect_pins {inst pins} {
  foreach {pin net} $pins {
    attach [$inst findITerm $pin] $net
  }
}

proc move_load {iterm net} {
  puts "revision B: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [[$iterm getNet] getName] to [$net getName]"
  attach $iterm $net
}

# LEGALIZATION
# Only the cells used by the ECO may move, so that every other wire stays valid. Spares
# are legal where they stand, and stay there.
proc legalize_only {insts} {
  set status {}
  foreach inst [[block] getInsts] {
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  dict for {inst value} $status {
    $inst setPlacementStatus $value
  }
  check_placement
}

# ROUTING
# Wires of the changed nets go, and only those are routed again.
proc route_changed_nets {nets} {
  global build
  drop_wires $nets
  global_route -end_incremental
  detailed_route -output_drc $build/reports/eco.drc -verbose 0
  set faults [route_faults $build/reports/eco.drc]
  puts "revision B: $faults router markers left"
  if {$faults > 0} {
    error "revision B: $faults router markers left"
  }
}

# OUTPUTS
# The database is written ahead of extraction, which drops the router's patches.
proc write_revision {} {
  global build kit_dir
  set faults [wiring_faults]
  puts "revision B: $faults wiring faults"
  write_db $build/finish.odb
  write_def $build/finish.def
  write_verilog $build/finish.v

  extract_for_timing $kit_dir/rcx_patterns.rules
  read_port_budgets
  report_stage_timing finish
  report_clock_tree finish
  report_utilization $build/reports/finish.util
  report_cell_counts $build/reports/finish.cells
}

# INPUT PATHS
# The buffers in line from a port to the register it feeds, the port buffer first
proc port_buffers {port} {
  set buffers {}
  set net [[[block] findBTerm $port] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![is_buffer [lindex $loads 0]]} {
      return $buffers
    }
    lappend buffers [lindex $loads 0]
    set net [[output_iterm [lindex $loads 0]] getNet]
  }
}

proc port_slack {port path_delay corner} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay $path_delay -corner $corner]
  return [get_property [lindex $paths 0] slack]
}

# The hold buffers behind a port's own buffer take the next faster threshold voltage of the
# same size, one at a time from the port, until setup at the slow corner reaches SETUP_TARGET
# (ps). A swap that leaves less than HOLD_MARGIN of hold slack at the fast corner is undone.
# The cells keep their places and wires, since the flavours differ only in the implant.
proc speed_up_input {port setup_target hold_margin} {
  global kit_vts
  set swapped {}
  foreach inst [lrange [port_buffers $port] 1 end] {
    if {[port_slack $port max slow] >= $setup_target} {
      break
    }
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} [$master getName] -> base vt]
        || [set next [lsearch $kit_vts $vt]] < 0 || $next + 1 >= [llength $kit_vts]} {
      continue
    }
    set faster [[ord::get_db] findMaster $base[lindex $kit_vts $next+1]]
    $inst swapMaster $faster
    if {[port_slack $port min fast] < $hold_margin} {
      $inst swapMaster $master
      break
    }
    lappend swapped $inst
    puts "revision B: [$inst getName] on $port from [$master getName] to [$faster getName]"
  }
  puts [format "revision B: %s setup %.1f ps (slow), hold %.1f ps (fast)" $port \
          [port_slack $port max slow] [port_slack $port min fast]]
  return $swapped
}
