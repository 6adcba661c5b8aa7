# OUTLINE
# The core holds the scan netlist's cells, grown by the allowance for the clock tree,
# repair and taps, at the slice's utilization, plus its four SRAMs. Its shape follows the
# stack of units from the aligner in the south to the output stage in the north.
lassign [netlist_areas] cells macros count
set core_area [core_area_for $cells $macros]
set core_width [snap_up [expr {sqrt($core_area / $aspect)}] $plan_step_x]
set widest [snap_down [expr {$die_width_limit - 2 * $core_margin}] $plan_step_x]
if {$core_width > $widest} {
  set core_width $widest
}
set core_height [snap_up [expr {$core_area / $core_width}] $plan_step_y]

# The die never exceeds its ceiling. Should the netlist need more, rows come off the top
# and the utilization rises, which the layout check then judges.
while {($core_width + 2 * $core_margin) * ($core_height + 2 * $core_margin) > $die_area_limit} {
  set core_height [expr {$core_height - $plan_step_y}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: %d cells, %.1f um2 with scan flops, %.1f um2 of SRAM" $count $cells $macros]
puts [format "outline: (%.1f x %.2f / %.2f + %.1f) um2 gives a core of %.3f x %.3f um, die %.3f x %.3f um" \
        $cells [expr {1 + $growth}] $utilization $macros $core_width $core_height $die_width $die_height]
make_floorplan $die_width $die_height
lassign [core_box] x0 y0 x1 y1

# MACROS
set syndrome [macros_of fakeram7_64x256]
set buffers [macros_of fakeram_256x64]
set erasure [macros_of fakeram7_128x64]
if {[llength $syndrome] != 1 || [llength $buffers] != 2 || [llength $erasure] != 1} {
  error "the slice should hold one 64x256, two 256x64 and one 128x64"
}

# Partial syndromes in the south-west corner, pins east toward the aligner
lassign [macro_size $syndrome] syndrome_width syndrome_height
put_macro $syndrome $x0 $y0 MY

# Codeword buffers up the east edge from the syndrome row, pins west
lassign [macro_size [lindex $buffers 0]] buffer_width buffer_height
set y [expr {$y0 + $syndrome_height - $buffer_height / 2}]
set y [snap_down $y $plan_step_y]
foreach macro $buffers {
  put_macro $macro [expr {$x1 - $buffer_width}] $y R0
  set y [expr {$y + $buffer_height + $plan_step_y}]
}
set buffer_top $y

# Erasure lists on the west edge at mid height, pins east toward the solver's start
lassign [macro_size $erasure] erasure_width erasure_height
set y [snap_down [expr {($y0 + $y1 - $erasure_height) / 2}] $plan_step_y]
put_macro $erasure $x0 $y MY

# PINS
# The staging reads these places back to put its own pins under them.
set logic_west [expr {$x0 + $syndrome_width}]
set link [ports_of stg_*]
set pitch [snap_down [expr {min(0.48, ($x1 - $logic_west - 2.0) / [llength $link])}] 0.048]
place_pin_row $link south [expr {($logic_west + $x1) / 2}] $pitch

place_pin_groups [list [ports_of mac_*] {clk_core rst_core_n clk_ring rst_ring_n} [ports_of evt_*] \
                    [ports_of slice_id] [concat scan_en [ports_of scan_in] [ports_of scan_out]]] \
  north [expr {($x0 + $x1) / 2}] 0.384 2.0

# Ring pins face each other across the channel between neighbouring slices.
set ring_y [expr {($buffer_top + $y1) / 2}]
place_pin_row [ports_of ring_in_*] west $ring_y 0.24
place_pin_row [ports_of ring_out_*] east $ring_y 0.24
