source [file join [file dirname [info script]] .. lib stage.tcl]
source $flow_dir/lib/eco.tcl
source $flow_dir/scripts/revision_b.tcl

load_stage start {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# HEADER SELECT
# Both header flops read the inverted uncorrectable flag, directly or through an
# inverter of their own. Those readers take the AND of the inverted uncorrectable
# and late flags instead.
set output u_backend.u_output
set registers [find_registers [list $output.group_uncorrectable $output.group_late \
                                 "$output.mac_header\[0\]" "$output.mac_header\[1\]"]]
set uncorrectable_n [pin_net [dict get $registers $output.group_uncorrectable] QN]
set late_n [pin_net [dict get $registers $output.group_late] QN]

set cone {}
set header_pins {}
foreach bit {0 1} {
  set flop [dict get $registers "$output.mac_header\[$bit\]"]
  lappend header_pins [$flop findITerm D]
  lappend cone {*}[input_cone [$flop findITerm D] 3]
}
set readers [readers_in $uncorrectable_n $cone $header_pins]
if {![llength $readers]} {
  error "eco_a: the header select does not read [$uncorrectable_n getName]"
}

lassign [inst_center [dict get $registers "$output.mac_header\[0\]"]] x y
lassign [take_spare header_select AND2x2_ASAP7_75t_R $x $y] gate tie
set header_clear [odb::dbNet_create [block] eco_a_header_clear]
connect_pins $gate [list A $uncorrectable_n B $late_n Y $header_clear]
foreach iterm $readers {
  move_load $iterm $header_clear
}

# ROUTE
legalize_only [list $gate]
route_changed_nets [list [$uncorrectable_n getName] [$late_n getName] [$header_clear getName] $tie]
write_revision
