# Run from the repository root through make placement-top (PLACEMENT_DB names a database,
# or a DEF, which is read with the kit's LEF and the partitions' abstracts in BLOCK_LEFS)
source flow/lib/kit.tcl
if {[string match *.def $::env(DB)]} {
  read_kit_lef
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
  read_def $::env(DB)
} else {
  read_db $::env(DB)
}
set block [ord::get_db_block]
set failures {}

# PLACED INSTANCES
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
puts "placement: [llength [$block getInsts]] instances, [llength $unplaced] not placed"
foreach name [lrange $unplaced 0 9] {
  puts "  not placed: $name"
}
if {[llength $unplaced] > 0} {
  lappend failures "[llength $unplaced] instances not placed"
}

# LEGALITY
# Overlaps, cells off their rows or sites, and cells outside the core.
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
} else {
  puts "placement: check_placement clean"
}

# TAP DISTANCE
# ASAP7 rows alternate N and FS, so each well is shared by the two rows that face
# it: an unflipped cell has its N-well at the top, joined to the row above, and its
# P-well at the bottom, joined to the row below. A tap contacts both wells of its
# row, and so serves the row above along one and the row below along the other.
# A well ends where its cells stop (at a macro or a channel), so cells are grouped
# by well and merged into runs, and only a tap in the same run counts.
set tap_limit_um 30.0
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set limit [expr {round($tap_limit_um * $units)}]
set no_tap 1e18
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_base [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]

set cell_count 0
set tap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set offset [expr {[$box yMin] - $row_base}]
  if {$offset % $row_height != 0 || [$master getHeight] != $row_height} {
    lappend failures "[$inst getName] is not one row high on a row"
    continue
  }
  set row [expr {$offset / $row_height}]
  set flipped [expr {[$inst getOrient] in {MX R180}}]
  set tap [expr {[$master getType] eq "CORE_WELLTAP"}]
  incr cell_count
  incr tap_count $tap
  lappend wells(N,[expr {$row + !$flipped}]) [list [$box xMin] [$box xMax] $tap $inst]
  lappend wells(P,[expr {$row + $flipped}]) [list [$box xMin] [$box xMax] $tap $inst]
}

proc well_distance {cell_low cell_high tap} {
  lassign $tap tap_low tap_high
  return [expr {max(0, $tap_low - $cell_low, $cell_high - $tap_high)}]
}

set worst(N) {-1}
set worst(P) {-1}
set far {}
foreach key [array names wells] {
  set kind [lindex [split $key ,] 0]
  set spans [lsort -integer -index 0 $wells($key)]
  unset wells($key)

  # Runs of abutting cells, each with its taps
  set run_end -1
  set run 0
  set runs {}
  array unset run_taps
  foreach span $spans {
    lassign $span low high tap
    if {$low > $run_end} {
      incr run
    }
    set run_end [expr {max($run_end, $high)}]
    lappend runs $run
    if {$tap} {
      lappend run_taps($run) [list $low $high]
    }
  }

  # Nearest tap on either side within the run
  set taps_here {}
  set last_run -1
  foreach span $spans run $runs {
    lassign $span low high tap inst
    if {$run != $last_run} {
      set taps_here {}
      if {[info exists run_taps($run)]} {
        set taps_here $run_taps($run)
      }
      set last_run $run
    }
    if {$tap} {
      continue
    }
    set distance $no_tap
    set place [lsearch -integer -index 0 -sorted -bisect $taps_here $low]
    foreach candidate [list $place [expr {$place + 1}]] {
      if {$candidate >= 0 && $candidate < [llength $taps_here]} {
        set distance [expr {min($distance, [well_distance $low $high [lindex $taps_here $candidate]])}]
      }
    }
    if {$distance > [lindex $worst($kind) 0]} {
      set worst($kind) [list $distance $inst]
    }
    if {$distance > $limit} {
      lappend far [list $kind $distance [[$inst getMaster] getType] $inst]
    }
  }
}

proc describe {kind distance inst} {
  global no_tap units
  set box [$inst getBBox]
  set shown [expr {$distance >= $no_tap ? "no tap" : [format "%.3f um" [expr {double($distance) / $units}]]}]
  return [format "%s-well %s at %s (%s) at (%.3f, %.3f)" $kind $shown [$inst getName] [[$inst getMaster] getName] \
            [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
}

puts "placement: $cell_count standard cells with $tap_count taps, at most $tap_limit_um um from a tap along each well"
foreach kind {N P} {
  lassign $worst($kind) distance inst
  if {$inst eq ""} {
    lappend failures "no cell read on a $kind-well"
    continue
  }
  puts "placement: worst [describe $kind $distance $inst]"
}
# The worst cells other than fillers are shown first, since fillers crowd the list.
set far_fillers [lsearch -all -inline -index 2 $far CORE_SPACER]
set far_cells [lsearch -all -inline -not -index 2 $far CORE_SPACER]
foreach item [lrange [concat [lsort -real -decreasing -index 1 $far_cells] [lsort -real -decreasing -index 1 $far_fillers]] 0 9] {
  lassign $item kind distance type inst
  puts "  far from a tap: [describe $kind $distance $inst]"
}
if {[llength $far] > 0} {
  lappend failures "[llength $far] cell wells further than $tap_limit_um um from a tap, [llength $far_cells] of them outside fillers"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL  $failure"
  }
  error "placement of $::env(DB) fails"
}
puts "placement: every instance of $::env(DB) placed, legal and within $tap_limit_um um of a tap"
