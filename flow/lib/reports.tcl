# UTILIZATION
# Standard cells (logic, buffers, clock tree, taps) over the core less the macro footprints
proc utilization {} {
  set core [[block] getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set macro_area 0.0
  set cell_area 0.0
  set cells 0
  set macros 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  return [dict create core_um2 $core_area macro_um2 $macro_area cell_um2 $cell_area \
            cells $cells macros $macros \
            utilization [expr {$cell_area / ($core_area - $macro_area)}]]
}

proc report_utilization {file} {
  set figures [utilization]
  set channel [open $file w]
  dict for {name value} $figures {
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
      set value [format %.4f $value]
    }
    puts $channel [format "%-12s %s" $name $value]
    puts [format "%-12s %s" $name $value]
  }
  close $channel
}

# Cells by master, largest count first, without fillers
proc report_cell_counts {file} {
  set counts {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    dict incr counts [[$inst getMaster] getName]
  }
  set channel [open $file w]
  set total 0
  set slvt 0
  dict for {master count} $counts {
    incr total $count
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt $count
    }
  }
  puts $channel [format "%-32s %d" total $total]
  puts $channel [format "%-32s %.1f" slvt_percent [expr {100.0 * $slvt / $total}]]
  foreach {master count} [lsort -integer -decreasing -stride 2 -index 1 $counts] {
    puts $channel [format "%-32s %d" $master $count]
  }
  close $channel
}

# TIMING
proc report_stage_timing {stage} {
  global build
  set file $build/reports/$stage.timing
  sta::redirect_file_begin $file
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1
  report_checks -path_delay max -through [all_inputs] -digits 1
  report_checks -path_delay max -to [all_outputs] -digits 1
  report_checks -path_delay min -group_path_count 5 -digits 1
  sta::redirect_file_end
  puts [format "timing %s: worst slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" $stage \
          [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
          [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# CLOCK TREE
proc report_clock_tree {stage} {
  global build
  sta::redirect_file_begin $build/reports/$stage.clock
  report_clock_skew -setup
  report_clock_skew -hold
  report_clock_latency
  sta::redirect_file_end
}
