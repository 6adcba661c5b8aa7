# PLAN GRID
# Dies step by 0.432 um across (eight sites, nine M5 tracks) and 2.16 um up (eight rows,
# 45 M4 tracks). A block placed on this grid keeps its pins, rows and macro pins on the
# parent's tracks.
set plan_step_x 0.432
set plan_step_y 2.16
set core_margin 2.16

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# NETLIST AREAS
# Flops that scan will swap count at their scan twin's size.
proc netlist_areas {} {
  set db [ord::get_db]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
      continue
    }
    set twin [scan_twin $inst]
    if {$twin ne ""} {
      set twin_master [$db findMaster $twin]
      set area [expr {[um [$twin_master getWidth]] * [um [$twin_master getHeight]]}]
    }
    set cells [expr {$cells + $area}]
    incr count
  }
  return [list $cells $macros $count]
}

# Core area at the level's utilization, with room for the clock tree, repair and taps
proc core_area_for {cells macros} {
  global utilization growth
  return [expr {$cells * (1.0 + $growth) / $utilization + $macros}]
}

proc make_floorplan {die_width die_height {south_margin ""}} {
  global core_margin kit_dir
  if {$south_margin eq ""} {
    set south_margin $core_margin
  }
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $south_margin \
                  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
  source $kit_dir/openRoad/make_tracks.tcl
}

proc core_box {} {
  set box [[block] getCoreArea]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc die_box {} {
  set box [[block] getDieArea]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# MACROS
proc macros_of {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Lower-left corner in microns; the macro is fixed where it lands.
proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-40s %-16s %s at %.3f %.3f" [$inst getName] \
          [[$inst getMaster] getName] $orient [um [$box xMin]] [um [$box yMin]]]
}

# Kit macros have every pin on the west edge of the master.
proc macro_pin_side {inst} {
  switch [$inst getOrient] {
    R0 - MX { return west }
    MY - R180 { return east }
  }
  error "macro [$inst getName] in [$inst getOrient] has its pins off the east and west edges"
}

# PARTITIONS AT THE TOP
# Slices stand one pitch apart with this channel between them; the staging is four pitches
# wide, so that each of its quarters lies under one slice.
set partition_channel 10.368

# Die width and pin places of a partition's floorplan, read back from its DEF
proc def_die_and_pins {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
  regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1
  set pins {}
  regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section
  set name ""
  foreach line [split $section "\n"] {
    if {[regexp {^\s*- (\S+)} $line -> pin]} {
      set name $pin
    }
    if {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> x y]} {
      dict set pins $name [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
  }
  return [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}] $pins]
}

# PORT REGISTERS
# The flops that drive an output or capture an input through buffers alone
proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|(CK)?INV)} [[$inst getMaster] getName]]
}

proc port_registers {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[$bterm getIoType] eq "OUTPUT"} {
        if {![$iterm isOutputSignal]} {
          continue
        }
        if {[is_flop $inst]} {
          lappend found $inst
        } elseif {[is_buffer $inst]} {
          lappend nets [[$inst findITerm A] getNet]
        }
      } elseif {![$iterm isOutputSignal]} {
        if {[is_flop $inst] && $pin eq "D"} {
          lappend found $inst
        } elseif {[is_buffer $inst]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return $found
}

# Port registers of the matching ports are held in a band DEPTH deep along their edge.
# Pins closer than twice MARGIN form one cluster, and each cluster's registers get a box
# of their own that spans its pins with MARGIN either side.
proc band_port_registers {patterns depth margin} {
  lassign [core_box] x0 y0 x1 y1
  lassign [die_box] dx0 dy0 dx1 dy1
  set pins {}
  set taken {}
  foreach bterm [[block] getBTerms] {
    regsub {\[\d+\]$} [$bterm getName] {} base
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set registers {}
    foreach inst [port_registers $bterm] {
      if {![dict exists $taken $inst]} {
        dict set taken $inst 1
        lappend registers $inst
      }
    }
    if {[llength $registers] == 0} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {abs($y - $dy0) < 0.1} {
      lappend pins [list south $x $registers]
    } elseif {abs($y - $dy1) < 0.1} {
      lappend pins [list north $x $registers]
    } elseif {abs($x - $dx0) < 0.1} {
      lappend pins [list west $y $registers]
    } else {
      lappend pins [list east $y $registers]
    }
  }

  set clusters {}
  foreach edge {south north west east} {
    set cluster {}
    set end -1e9
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin - place registers
      if {$place - $end > 2 * $margin && [llength $cluster] > 0} {
        lappend clusters $cluster
        set cluster {}
      }
      if {[llength $cluster] == 0} {
        set cluster [list $edge $place $place {}]
      }
      lset cluster 2 $place
      lset cluster 3 [concat [lindex $cluster 3] $registers]
      set end $place
    }
    if {[llength $cluster] > 0} {
      lappend clusters $cluster
    }
  }

  set index 0
  foreach cluster $clusters {
    lassign $cluster edge start end registers
    set low [expr {$start - $margin}]
    set high [expr {$end + $margin}]
    switch $edge {
      south { set box [list [expr {max($x0, $low)}] $y0 [expr {min($x1, $high)}] [expr {$y0 + $depth}]] }
      north { set box [list [expr {max($x0, $low)}] [expr {$y1 - $depth}] [expr {min($x1, $high)}] $y1] }
      west { set box [list $x0 [expr {max($y0, $low)}] [expr {$x0 + $depth}] [expr {min($y1, $high)}]] }
      east { set box [list [expr {$x1 - $depth}] [expr {max($y0, $low)}] $x1 [expr {min($y1, $high)}]] }
    }
    set name port_band_$index
    set region [odb::dbRegion_create [block] $name]
    $region setRegionType INCLUSIVE
    lassign $box bx0 by0 bx1 by1
    odb::dbBox_create $region [dbu $bx0] [dbu $by0] [dbu $bx1] [dbu $by1]
    set group [odb::dbGroup_create $region $name]
    foreach inst $registers {
      $group addInst $inst
    }
    puts [format "ports: %4d registers of the %s edge held in %.1f %.1f %.1f %.1f" \
            [llength $registers] $edge $bx0 $by0 $bx1 $by1]
    incr index
  }
}

# ROOT CLOCK GATES
# Gates clocked straight from a clock port are held in a box of SIZE (width and height in
# um) at that port's pin, moved into the core where the pin is near a corner or the core
# is lower than the box. Gates whose names match SKIP are left to the placer.
proc hold_root_gates {size skip} {
  lassign $size width height
  lassign [core_box] x0 y0 x1 y1
  set width [expr {min($width, $x1 - $x0)}]
  set height [expr {min($height, $y1 - $y0)}]
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set gates {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set skipped 0
        foreach pattern $skip {
          if {[string match $pattern [$inst getName]]} {
            set skipped 1
          }
        }
        if {!$skipped} {
          lappend gates $inst
        }
      }
    }
    if {[llength $gates] == 0} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set bx0 [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
    set by0 [expr {min(max($y - $height / 2, $y0), $y1 - $height)}]
    set name root_gates_[$bterm getName]
    set region [odb::dbRegion_create [block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $bx0] [dbu $by0] [dbu [expr {$bx0 + $width}]] [dbu [expr {$by0 + $height}]]
    set group [odb::dbGroup_create $region $name]
    foreach inst $gates {
      $group addInst $inst
    }
    puts [format "clock: %d root gates of %s held at %.1f %.1f" [llength $gates] [$bterm getName] $bx0 $by0]
  }
}

# PORT REGISTER BALANCE
# The tree builder balances free branches against gated ones only coarsely, so the port
# registers on free branches come up to 50 ps before the registers' mean, where the port
# budgets count from. Each round puts a delay buffer in front of the clock pins of the
# port registers that are more than TOLERANCE (ps) early, grouped by their clock net.
proc register_clock_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

proc balance_port_registers {clock cell tolerance rounds wires} {
  global hard_blocks
  set ports {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {![string match scan_* $name] && ![string match clk_* $name]} {
      lappend ports $bterm
    }
  }
  set registers {}
  foreach bterm $ports {
    foreach inst [port_registers $bterm] {
      dict set registers [$inst getName] 1
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics $wires
    set sum 0.0
    set count 0
    set clocked {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "name == CLK"] {
      set sum [expr {$sum + [register_clock_arrival $pin]}]
      incr count
      dict set clocked [get_full_name $pin] $pin
    }
    # At a top the mean is the chip's, which the clock report holds the port registers
    # to: each partition's registers count at their pin's arrival plus their latency.
    foreach inst [get_cells -quiet *] {
      set master [get_property $inst ref_name]
      set pin [get_pins -quiet [get_full_name $inst]/$clock]
      if {$master in $hard_blocks && [llength $pin]} {
        set inside [block_clock_registers $master $clock]
        set sum [expr {$sum + $inside * ([register_clock_arrival $pin] + [block_clock_latency $master $clock])}]
        incr count $inside
      }
    }
    set mean [expr {$sum / $count}]
    set early {}
    set worst 0.0
    foreach name [dict keys $registers] {
      if {![dict exists $clocked $name/CLK]} {
        continue
      }
      set pin [dict get $clocked $name/CLK]
      set lag [expr {$mean - [register_clock_arrival $pin]}]
      set worst [expr {max($worst, $lag)}]
      if {$lag > $tolerance} {
        set net [[[[block] findInst $name] findITerm CLK] getNet]
        dict lappend early [$net getName] $pin
      }
    }
    puts [format "clock: round %d, mean %.1f ps, port registers up to %.1f ps early, %d clock nets delayed" \
            $round $mean $worst [dict size $early]]
    if {[dict size $early] == 0} {
      break
    }
    dict for {net pins} $early {
      insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name port_clock_delay -net_name port_clock_delay
    }
  }
  detailed_placement
}

# PARTITION CLOCKS
# The tree builder balances a partition's clock pin by the insertion delay in its view,
# which need not match the mean arrival at the partition's registers. Each partition's
# abstract step writes that mean (at the slow and the fast corner). A partition's
# registers then arrive at the pin's arrival plus that mean, and the top's own
# registers are set to the same time: each round puts a delay buffer ahead of the leaf
# drivers of the top's registers, or ahead of a partition's clock pin, whichever is
# more than TOLERANCE (ps) early against the latest of them.
proc block_clock_latency {name clock} {
  set sum 0.0
  foreach corner {slow fast} {
    set file [block_view_dir $name]/${name}_$corner.latency
    set found ""
    set in [open $file r]
    while {[gets $in line] >= 0} {
      if {[lindex $line 0] eq $clock} {
        set found [lindex $line 1]
      }
    }
    close $in
    if {$found eq ""} {
      error "block_clock_latency: $file has no latency for $clock"
    }
    set sum [expr {$sum + $found}]
  }
  return [expr {$sum / 2}]
}

proc block_clock_registers {name clock} {
  set file [block_view_dir $name]/${name}_slow.latency
  set in [open $file r]
  set found ""
  while {[gets $in line] >= 0} {
    if {[lindex $line 0] eq $clock} {
      set found [lindex $line 2]
    }
  }
  close $in
  if {$found eq ""} {
    error "block_clock_registers: $file has no register count for $clock"
  }
  return $found
}

proc leaf_clock_input {driver} {
  foreach name {A CLK} {
    set pin [get_pins -quiet [get_full_name $driver]/$name]
    if {[llength $pin]} {
      return $pin
    }
  }
  error "leaf_clock_input: no clock input on [get_full_name $driver]"
}

proc balance_block_clocks {clock cell tolerance rounds wires} {
  global hard_blocks
  set blocks {}
  foreach inst [get_cells -quiet *] {
    set master [get_property $inst ref_name]
    if {$master in $hard_blocks} {
      set pin [get_pins -quiet [get_full_name $inst]/$clock]
      if {[llength $pin]} {
        dict set blocks [get_full_name $inst] [list $pin [block_clock_latency $master $clock]]
      }
    }
  }
  if {![dict size $blocks]} {
    return
  }
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics $wires
    # Registers only: clock gates are no sinks of the tree
    set registers {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "name == CLK"] {
      if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend registers $pin
      }
    }
    if {![llength $registers]} {
      return
    }
    set sum 0.0
    foreach pin $registers {
      set sum [expr {$sum + [register_clock_arrival $pin]}]
    }
    set top [expr {$sum / [llength $registers]}]
    set arrivals {}
    dict for {name entry} $blocks {
      lassign $entry pin latency
      dict set arrivals $name [expr {[register_clock_arrival $pin] + $latency}]
    }

    # The target is the latest arrival before any delay, so that steps past it do not
    # lift it round by round.
    if {$round == 0} {
      set target [tcl::mathfunc::max $top {*}[dict values $arrivals]]
    }
    set late {}
    dict for {name arrival} $arrivals {
      lappend late [format "%s %.1f" $name $arrival]
    }
    puts [format "clock: %s round %d, top registers' mean %.1f ps, partitions' registers %s" \
            $clock $round $top [join $late ", "]]
    set delayed 0
    if {$top < $target - $tolerance} {
      # Ahead of each leaf driver of the top's registers, so that a buffer drives one pin
      set drivers {}
      foreach pin $registers {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set inst [get_cells -of_objects $driver]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set mixed 0
        foreach load $loads {
          if {[get_property [get_cells -of_objects $load] ref_name] in $hard_blocks} {
            set mixed 1
          }
        }
        if {$mixed} {
          dict lappend drivers [get_full_name $net] $pin
        } else {
          dict set drivers [get_full_name $inst] [leaf_clock_input $inst]
        }
      }
      dict for {key pins} $drivers {
        insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name block_clock_delay -net_name block_clock_delay
        incr delayed
      }
    }
    dict for {name arrival} $arrivals {
      if {$arrival < $target - $tolerance} {
        insert_buffer -buffer_cell $cell -load_pins [lindex [dict get $blocks $name] 0] \
          -buffer_name block_clock_delay -net_name block_clock_delay
        incr delayed
      }
    }
    puts "clock: $clock round $round, $delayed delay buffers"
    if {$delayed == 0} {
      break
    }
  }
  detailed_placement
}
