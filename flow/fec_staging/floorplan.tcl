# OUTLINE
# Four slice pitches wide, so that each group of banks and its link pins lie under its
# slice. The height holds the scan netlist's cells, grown by the allowance, at the
# staging's utilization, plus the sixteen banks, and never less than a bank and the intake
# band.
lassign [def_die_and_pins [file dirname $build]/fec_slice/floorplan.def] slice_width slice_height slice_pins
set slice_pitch [expr {$slice_width + $partition_channel}]
set die_width [expr {4 * $slice_pitch}]
set core_width [expr {$die_width - 2 * $core_margin}]

lassign [netlist_areas] cells macros count
set banks [macros_of fakeram7_128x64]
if {[llength $banks] != 16} {
  error "the staging should hold sixteen 128x64 banks, not [llength $banks]"
}
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set core_area [core_area_for $cells $macros]
# The core grows a row at a time, since a step of eight rows (6,700 um2 of die) would
# overshoot the die-area ceiling. The die keeps to the grid, so the core's north edge, and
# the banks' pins against it, stay on the M4 tracks, and the south margin takes up the
# difference.
set row_height [expr {$plan_step_y / 8}]
set core_height [snap_up [expr {max($core_area / $core_width, $bank_height + $intake_band)}] $row_height]
set die_height [snap_up [expr {$core_height + $core_margin + $south_margin}] $plan_step_y]

# The die never exceeds its ceiling. Should the netlist need more, rows come off and the
# utilization rises, which the layout check then judges.
while {$die_width * $die_height > $die_area_limit} {
  set core_height [expr {$core_height - $row_height}]
  set die_height [snap_up [expr {$core_height + $core_margin + $south_margin}] $plan_step_y]
}
set core_south [expr {$die_height - $core_margin - $core_height}]
puts [format "outline: %d cells, %.1f um2 with scan flops, %.1f um2 of SRAM" $count $cells $macros]
puts [format "outline: slice pitch %.3f um gives a core %.3f um wide; (%.1f x %.2f / %.2f + %.1f) um2 over it is %.3f um high" \
        $slice_pitch $core_width $cells [expr {1 + $growth}] $utilization $macros $core_height]
puts [format "outline: die %.3f x %.3f um, south margin %.3f um" $die_width $die_height $core_south]
make_floorplan $die_width $die_height $core_south
lassign [core_box] x0 y0 x1 y1

# MACROS
# Each group of four banks sits under its slice against the north edge. The banks pair
# off pin side to pin side around two logic gaps, and back to back between them, so every
# bank faces crossbar logic of its own group.
set backs [expr {2 * $plan_step_x}]
set gap [expr {($slice_pitch - 4 * $bank_width - $backs - 2 * $core_margin) / 2.0}]
set y [expr {$y1 - $bank_height}]
for {set group 0} {$group < 4} {incr group} {
  set x [expr {$group * $slice_pitch + $core_margin}]
  foreach position {0 1 2 3} orient {MY R0 MY R0} {
    put_macro [lindex $banks [expr {4 * $group + $position}]] [snap_down $x 0.054] $y $orient
    set x [expr {$x + $bank_width + ($position % 2 ? $backs : $gap)}]
  }
}

# PINS
# Port p's pins are centred on its 32nd of the south edge.
set port_width [expr {$die_width / 32.0}]
for {set port 0} {$port < 32} {incr port} {
  set names [concat "phy_grant\[$port\]" "phy_valid\[$port\]" [ports_of phy_data $port 32]]
  place_pin_row $names south [expr {($port + 0.5) * $port_width}] 0.192
}

# Link pins stand exactly under the slice's own, slice s one pitch further east.
for {set slice 0} {$slice < 4} {incr slice} {
  set offset [expr {$slice * $slice_pitch + $partition_channel / 2}]
  foreach bus [buses_matching stg_*] {
    set bits [bus_bits $bus]
    set width [expr {[llength $bits] / 4}]
    for {set k 0} {$k < $width} {incr k} {
      set slice_pin [expr {$width == 1 ? $bus : "$bus\[$k\]"}]
      set x [lindex [dict get $slice_pins $slice_pin] 0]
      place_edge_pin [lindex $bits [expr {$slice * $width + $k}]] north [expr {$offset + $x}]
    }
  }
}

# The clock trunk and the time bus come down the centre channel, whose middle is as far
# from every group as the groups allow.
place_pin_groups [list {clk_core rst_core_n clk_ring rst_ring_n} [ports_of mpcp_time]] \
  north [expr {$die_width / 2}] 0.192 1.0
place_pin_groups [list [ports_of ring_in_*] [ports_of ring_out_*]] west [expr {$die_height / 2}] 0.192 1.0
place_pin_row [concat scan_en [ports_of scan_in] [ports_of scan_out]] east [expr {$die_height / 2}] 0.384
