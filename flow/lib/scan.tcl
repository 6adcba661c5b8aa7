# SCAN SWAP
# Each DFFHQN takes the SDFH of its size and Vt. Synchronizer flops keep their cells and
# stay out of the chains.
proc scan_twin {inst} {
  if {[string match *sync_stage* [$inst getName]]} {
    return ""
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} {
    return SDFHx${size}_ASAP7_75t_$vt
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc swap_scan_flops {} {
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set swapped 0
  set kept 0
  foreach inst [[block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} {
      continue
    }
    set twin [scan_twin $inst]
    if {$twin eq ""} {
      incr kept
      puts "scan: kept [$inst getName] ($master_name)"
      continue
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create [block] [$db findMaster $twin] "${name}__scan"]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops, $kept kept"
}

# CLOCK SOURCES
# Walks from a clock pin back through buffers and clock gates to the port. Returns the
# port and the gates met, the one nearest the port last.
proc clock_source {iterm} {
  global clock_source_cache
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return [list "" {}]
  }
  set start [$net getName]
  if {[info exists clock_source_cache($start)]} {
    return $clock_source_cache($start)
  }
  set gates {}
  set port ""
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|(CK)?INV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set clock_source_cache($start) [list $port $gates]
  return $clock_source_cache($start)
}

# STITCHING
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Centre of the scan pins of the given chains
proc scan_pin_centre {indexes} {
  set sx 0.0
  set sy 0.0
  set n 0
  foreach index $indexes {
    foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
      set box [[lindex [[[block] findBTerm $port] getBPins] 0] getBBox]
      set sx [expr {$sx + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      set sy [expr {$sy + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
      incr n
    }
  }
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $iterm connect $net
  }
  return $net
}

# Takes the constant driver off a scan output that the RTL tied low.
proc free_scan_output {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match TIE* $master_name]} {
      $iterm disconnect
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      set source [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$source ne "NULL" && [llength [$source getITerms]] == 1} {
        set tie [[lindex [$source getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
    } else {
      error "$name is driven by [$inst getName] ($master_name), not by a constant"
    }
  }
  return $net
}

proc new_cell {master_name name x y} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# CHAINS: list of {index clock}; the domain's flops are shared evenly among its chains.
# A lockup latch goes where a chain passes from one root clock gate's branch to another's.
proc stitch_scan_chains {chains map_file} {
  global lockup_cell scan_end_buffer
  array unset ::clock_source_cache

  set domains {}
  foreach chain $chains {
    dict lappend domains [lindex $chain 1] [lindex $chain 0]
  }

  set flops {}
  foreach inst [[block] getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    lassign [clock_source [$inst findITerm CLK]] port gates
    if {![dict exists $domains $port]} {
      error "scan flop [$inst getName] is clocked from '$port', which has no chain"
    }
    set branch [expr {[llength $gates] ? [lindex $gates end] : "root"}]
    lassign [inst_center $inst] x y
    dict lappend flops $port [list $branch $x $y $inst]
  }

  set map [open $map_file w]
  puts $map "# chain clock length lockups inverting scan_in scan_out, then the cells from scan_in"
  dict for {clock indexes} $domains {
    if {![dict exists $flops $clock]} {
      error "clock $clock has chains but no scan flops"
    }
    set members [dict get $flops $clock]

    # Each chain is a loop from its ports. The domain's flops are taken branch by branch,
    # so that a chain changes root gate at most once or twice, and within a branch by their
    # angle seen from the scan pins. Each chain then runs out along one half of its sector
    # and back along the other, so that no hop, first and last included, crosses the level.
    lassign [scan_pin_centre $indexes] px py
    lassign [core_box] x0 y0 x1 y1
    set facing [expr {atan2(($y0 + $y1) / 2 - $py, ($x0 + $x1) / 2 - $px)}]
    set branch_angles {}
    set polar {}
    foreach member $members {
      lassign $member branch x y inst
      set angle [expr {atan2($y - $py, $x - $px) - $facing}]
      set angle [expr {atan2(sin($angle), cos($angle))}]
      lappend polar [list $angle [expr {hypot($x - $px, $y - $py)}] $member]
      dict lappend branch_angles $branch $angle
    }
    set rank {}
    dict for {branch angles} $branch_angles {
      lappend rank [list [expr {[tcl::mathop::+ {*}$angles] / [llength $angles]}] $branch]
    }
    set order {}
    foreach entry [lsort -real -index 0 $rank] {
      dict set order [lindex $entry 1] [dict size $order]
    }
    set keyed {}
    foreach entry $polar {
      lappend keyed [list [dict get $order [lindex $entry 2 0]] {*}$entry]
    }
    set polar {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend polar [lrange $entry 1 end]
    }
    set total [llength $polar]
    set count [llength $indexes]
    for {set k 0} {$k < $count} {incr k} {
      set index [lindex $indexes $k]
      set first [expr {($total * $k) / $count}]
      set last [expr {($total * ($k + 1)) / $count - 1}]
      set runs {}
      foreach entry [lrange $polar $first $last] {
        dict lappend runs [lindex $entry 2 0] $entry
      }
      set cells {}
      dict for {branch run} $runs {
        set half [expr {[llength $run] / 2}]
        foreach entry [lsort -real -increasing -index 1 [lrange $run 0 [expr {$half - 1}]]] {
          lappend cells [lindex $entry 2]
        }
        foreach entry [lsort -real -decreasing -index 1 [lrange $run $half end]] {
          lappend cells [lindex $entry 2]
        }
      }
      connect_chain $index $clock $cells $map
    }
  }
  close $map
}

proc connect_chain {index clock cells map} {
  global lockup_cell scan_end_buffer
  set previous [port_net "scan_in\[$index\]"]
  set previous_branch ""
  set previous_flop ""
  set lockups 0
  set lines {}
  foreach cell $cells {
    lassign $cell branch x y inst
    if {$previous_flop ne "" && $branch ne $previous_branch} {
      lassign [inst_center $previous_flop] px py
      set latch [new_cell $lockup_cell "scan_lockup_${index}_$lockups" \
                   [expr {($px + $x) / 2}] [expr {($py + $y) / 2}]]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous [odb::dbNet_create [block] "scan_lockup_${index}_${lockups}_q"]
      [$latch findITerm Q] connect $previous
      lappend lines "  [$latch getName] lockup"
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN] "[$inst getName]__qn"]
    set previous_branch $branch
    set previous_flop $inst
    lappend lines "  [$inst getName] flop"
  }

  # A buffer at the pin keeps the port load off the last flop's functional net, which
  # repair then buffers to the pin like any other.
  set port [free_scan_output "scan_out\[$index\]"]
  set pin_box [[lindex [[[block] findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
  lassign [core_box] x0 y0 x1 y1
  set x [expr {min(max([um [$pin_box xMin]], $x0), $x1 - 1.0)}]
  set y [expr {min(max([um [$pin_box yMin]], $y0), $y1 - 0.27)}]
  set buffer [new_cell $scan_end_buffer "scan_out_buffer_$index" $x $y]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port
  lappend lines "  [$buffer getName] buffer"
  set_dont_touch [list [$buffer getName]]

  set length [llength $cells]
  if {$length > $::scan_chain_limit} {
    puts "scan: chain $index holds $length flops, over the limit of $::scan_chain_limit"
  }
  set inverting [expr {$length % 2 ? "odd" : "even"}]
  puts $map "chain $index $clock $length $lockups $inverting scan_in\[$index\] scan_out\[$index\]"
  puts $map [join $lines "\n"]
  puts [format "scan: chain %2d on %-8s %5d flops, %d lockup latches" $index $clock $length $lockups]
}

# SCAN ENABLE TREE
# Loads are cut into tiles, each driven by a buffer at its centre, and the buffers are
# tiled again, one level for each entry of FANOUTS and CELLS. The trunk from the port to
# the last level is left to repair, which buffers it for slew along the way.
proc buffer_scan_enable {fanouts cells} {
  set net [port_net scan_en]
  unset_dont_touch [list [$net getName]]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      # A partition's pin counts where it stands on the partition's edge.
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        lassign [inst_center [$iterm getInst]] x y
      }
      lappend loads [list $x $y $iterm]
    }
  }
  set ::scan_enable_tree {}
  set level 0
  foreach fanout $fanouts cell $cells {
    if {[llength $loads] <= $fanout} {
      break
    }
    set loads [scan_enable_level $net $loads $fanout $cell $level]
    incr level
  }
  if {[llength $::scan_enable_tree] > 0} {
    set_dont_touch $::scan_enable_tree
  }
  puts "scan: scan_en tree of $level levels, [llength $loads] loads on the trunk"
}

# A tile wider or higher than SPAN (um) is halved across its longer side, so that a
# partition's pin far from the registers around it gets a buffer of its own.
proc split_scan_tile {loads span} {
  if {$span eq "" || [llength $loads] < 2} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $span} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_scan_tile [lrange $sorted 0 [expr {$half - 1}]] $span] \
            [split_scan_tile [lrange $sorted $half end] $span]]
}

proc scan_enable_level {net loads fanout cell level} {
  set span ""
  if {[info exists ::scan_enable_span]} {
    set span [lindex $::scan_enable_span $level]
  }
  set tiles [expr {int(ceil(double([llength $loads]) / $fanout))}]
  set columns [expr {max(1, int(ceil(sqrt($tiles))))}]
  set per_column [expr {int(ceil(double([llength $loads]) / $columns))}]
  set drivers {}
  set tile 0
  set by_x [lsort -real -index 0 $loads]
  for {set c 0} {$c < $columns} {incr c} {
    set column [lsort -real -index 1 [lrange $by_x [expr {$c * $per_column}] [expr {($c + 1) * $per_column - 1}]]]
    set groups {}
    for {set start 0} {$start < [llength $column]} {incr start $fanout} {
      lappend groups {*}[split_scan_tile [lrange $column $start [expr {$start + $fanout - 1}]] $span]
    }
    foreach group $groups {
      set sx 0.0
      set sy 0.0
      foreach load $group {
        set sx [expr {$sx + [lindex $load 0]}]
        set sy [expr {$sy + [lindex $load 1]}]
      }
      set x [expr {$sx / [llength $group]}]
      set y [expr {$sy / [llength $group]}]
      set buffer [new_cell $cell "scan_en_buffer_${level}_$tile" $x $y]
      set branch [odb::dbNet_create [block] "scan_en_${level}_$tile"]
      lappend ::scan_enable_tree [$buffer getName] [$branch getName]
      [$buffer findITerm Y] connect $branch
      [$buffer findITerm A] connect $net
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $branch
      }
      lappend drivers [list $x $y [$buffer findITerm A]]
      incr tile
    }
  }
  return $drivers
}
