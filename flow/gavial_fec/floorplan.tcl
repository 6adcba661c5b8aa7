# OUTLINE
# The staging spans the die above the PHY pins, the slices stand one channel above it, and
# the die is made twice as wide as high. What is left north of the slices holds the MAC
# stages, the MPCP time counter, the counters and the ring node.
# The PHY inputs' port buffers need rows between the south edge and the staging: without
# them they stood north of the staging, and each PHY input took 75 ps to reach the
# staging's pin 2.2 um from its port.
set phy_band [expr {2 * $plan_step_y}]
set staging [macros_of fec_staging]
set slices [macros_of fec_slice]
if {[llength $staging] != 1 || [llength $slices] != 4} {
  error "the top should hold one staging and four slices"
}
lassign [macro_size $staging] staging_width staging_height
lassign [macro_size [lindex $slices 0]] slice_width slice_height
set slice_pitch [expr {$slice_width + $partition_channel}]
set die_width [expr {$staging_width + 2 * $core_margin}]
set die_height [snap_up [expr {$die_width * $aspect}] $plan_step_y]
set band_bottom [expr {$core_margin + $phy_band + $staging_height + $partition_channel + $slice_height}]
set band_height [expr {$die_height - $core_margin - $band_bottom}]

lassign [netlist_areas] cells macros count
set counter_ram [macros_of fakeram7_128x64]
if {[llength $counter_ram] != 1} {
  error "the top should hold one 128x64 for the counters"
}
lassign [macro_size [lindex $counter_ram 0]] ram_width ram_height
set room [expr {($die_width - 2 * $core_margin) * $band_height - $ram_width * $ram_height}]
set needed [expr {$cells * (1.0 + $growth) / $utilization}]
puts [format "outline: %d cells, %.1f um2 with scan flops" $count $cells]
puts [format "outline: staging %.3f x %.3f, slices %.3f x %.3f at a pitch of %.3f um" \
        $staging_width $staging_height $slice_width $slice_height $slice_pitch]
puts [format "outline: die %.3f x %.3f um, north band %.3f um high with %.0f um2 of room for %.0f um2" \
        $die_width $die_height $band_height $room $needed]
if {$band_height < $ram_height + 4 * $plan_step_y || $room < $needed} {
  error "the north band is too small for the top's own logic"
}
make_floorplan $die_width $die_height
lassign [core_box] x0 y0 x1 y1

# PARTITIONS
put_macro $staging $x0 [expr {$y0 + $phy_band}] R0
set slice_y [expr {$y0 + $phy_band + $staging_height + $partition_channel}]
set index 0
foreach slice $slices {
  put_macro $slice [expr {$x0 + $index * $slice_pitch + $partition_channel / 2}] $slice_y R0
  incr index
}

# Counters against the north edge right of the middle, pins west toward the ring node
put_macro [lindex $counter_ram 0] [expr {($x0 + $x1) / 2 + 8 * $plan_step_x}] [expr {$y1 - $ram_height}] R0

# PINS
# A block's pin place, in the top's coordinates
proc block_pin_x {inst pin} {
  set mterm [[$inst getMaster] findMTerm $pin]
  if {$mterm eq "NULL"} {
    error "[[$inst getMaster] getName] has no pin $pin"
  }
  set box [$mterm getBBox]
  return [um [expr {[[$inst getBBox] xMin] + ([$box xMin] + [$box xMax]) / 2}]]
}

# Each PHY pin straight under the staging's own
foreach bus [buses_matching phy_*] {
  foreach name [bus_bits $bus] {
    place_edge_pin $name south [block_pin_x $staging $name]
  }
}

# Each stream's MAC pins straight over its slice's own
set index 0
foreach slice $slices {
  foreach bus [buses_matching mac_*] {
    set bits [bus_bits $bus]
    set width [expr {[llength $bits] / 4}]
    for {set k 0} {$k < $width} {incr k} {
      set slice_pin [expr {$width == 1 ? $bus : "$bus\[$k\]"}]
      place_edge_pin [lindex $bits [expr {$index * $width + $k}]] north [block_pin_x $slice $slice_pin]
    }
  }
  incr index
}

# The clock trunk starts at the middle of the north edge, the ring beside it.
place_pin_groups [list [ports_of ring_in_*] {clk_core rst_core_n clk_ring rst_ring_n} [ports_of ring_out_*]] \
  north [expr {$die_width / 2}] 0.192 1.0
place_pin_row [concat clk_ref rst_ref_n tref_load [ports_of tref_time]] west \
  [expr {$die_height - $core_margin - $band_height / 2}] 0.384
place_pin_row [concat scan_en [ports_of scan_in] [ports_of scan_out]] east [expr {$die_height / 2}] 0.384
