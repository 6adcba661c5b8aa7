set mode $::env(MODE)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
source scripts/flat_design.tcl

# CONSTRAINTS
# The SDC takes the functional mode as sign-off does, with scan_en held low.
# The port budgets count from the mean arrival over every register of the
# chip, those inside the partitions included.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# SLACK
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]

# Partition of a pin: a port, the top's own cells, or a partition
proc owner {pin} {
  global partitions
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [get_full_name $pin]
  foreach partition $partitions {
    if {[string first "$partition/" $name] == 0} {
      return $partition
    }
  }
  return top
}

# WORST PATHS
# Paths are sorted into those inside one level, those from or to a port, and
# those from one level into another, which only this flat view times. Paths
# through each partition's pins are searched on their own, because the chip's
# worst few hundred can all lie inside one level.
set paths [find_timing_paths -path_delay $side -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
foreach partition [get_cells $partitions] {
  lappend paths {*}[find_timing_paths -path_delay $side -through [get_pins -of_objects $partition] \
                      -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
}
set ranked {}
foreach path $paths {
  set key "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
  if {![info exists seen($key)]} {
    set seen($key) 1
    lappend ranked [list [get_property $path slack] $path]
  }
}
set paths [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]

set worst_of {}
set lines {}
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set from [owner $start]
  set to [owner $end]
  if {$from eq $to} {
    set kind inside
  } elseif {"port" in [list $from $to]} {
    set kind port
  } else {
    set kind crossing
  }
  set line [format "%9.1f  %-8s %-20s %-20s %s -> %s" [get_property $path slack] $kind $from $to \
              [get_full_name $start] [get_full_name $end]]
  lappend lines $line
  if {![dict exists $worst_of $kind]} {
    dict set worst_of $kind [list $path $line]
  }
}

sta::redirect_file_begin $::env(REPORT)
puts "flat $mode $corner $check: worst slack [format %.1f $worst] ps, total negative slack [format %.1f $total] ps"
puts "\nmean clock arrival over the registers of every level"
foreach clock [all_clocks] {
  puts [format "  %-8s %.1f ps" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
puts "\nworst [llength $lines] endpoints (slack in ps, kind, start, end)"
puts [join $lines \n]
foreach kind {inside port crossing} {
  if {[dict exists $worst_of $kind]} {
    set path [lindex [dict get $worst_of $kind] 0]
    puts "\nworst path, $kind"
    report_checks -path_delay $side -from [get_property $path startpoint] \
      -to [get_property $path endpoint] -fields {slew capacitance fanout} -digits 1
  }
}
sta::redirect_file_end

puts [format "flat %s %s %s: WNS %.1f ps, TNS %.1f ps" $mode $corner $check $worst $total]
dict for {kind found} $worst_of {
  puts [lindex $found 1]
}
if {$worst < 0} {
  puts "flat $mode $corner: FAIL, negative $check slack"
  exit 1
}
puts "flat $mode $corner: pass"
