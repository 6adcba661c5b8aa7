source [file join [file dirname [info script]] .. lib stage.tcl]
source $flow_dir/lib/eco.tcl
source $flow_dir/scripts/revision_b.tcl

load_stage start {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# HEADER SELECT
# Each header flop's gate reads the uncorrectable flag, directly or through buffers and
# inverters of its own. Those readers take the flag ORed with the late flag instead, or
# its inverse where they read the inverted flag.
set output u_backend.u_output
set registers [find_registers [list $output.group_uncorrectable $output.group_late \
                                 "$output.mac_header\[0\]" "$output.mac_header\[1\]"]]
set uncorrectable [dict get $registers $output.group_uncorrectable]
set late [dict get $registers $output.group_late]
set uncorrectable_nets [value_nets $uncorrectable {}]

set readers {1 {} 0 {}}
foreach bit {0 1} {
  set flop [dict get $registers "$output.mac_header\[$bit\]"]
  set gate [driver_of [[private_source [$flop findITerm D]] getNet]]
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set source [private_source $iterm]
    set net [$source getNet]
    if {[dict exists $uncorrectable_nets $net]} {
      dict lappend readers [dict get $uncorrectable_nets $net] $source
    }
  }
}
if {![llength [concat {*}[dict values $readers]]]} {
  error "eco_a: the header select does not read the uncorrectable flag"
}

# Both flags are taken where they come nearest the header flops, from nets ahead of the
# readers, in whichever polarity the cheaper gate needs.
set reader_cells [lmap iterm [concat {*}[dict values $readers]] {$iterm getInst}]
set uncorrectable_nets [value_nets $uncorrectable $reader_cells]
set late_nets [value_nets $late $reader_cells]
lassign [inst_center [dict get $registers "$output.mac_header\[0\]"]] x y
set gate_choices {
  1 {OR2x2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 0}
  0 {AND2x2_ASAP7_75t_R 0 NOR2x1_ASAP7_75t_R 1}
}
set gates {}
set nets {}
foreach polarity {1 0} {
  set loads [dict get $readers $polarity]
  if {![llength $loads]} {
    continue
  }
  set best_distance 1e9
  foreach {master input_polarity} [dict get $gate_choices $polarity] {
    lassign [nearest_net $uncorrectable_nets $input_polarity $x $y] flag_net flag_distance
    lassign [nearest_net $late_nets $input_polarity $x $y] late_net late_distance
    if {$flag_net ne "NULL" && $late_net ne "NULL" && $flag_distance + $late_distance < $best_distance} {
      set best_distance [expr {$flag_distance + $late_distance}]
      set choice [list $master $flag_net $late_net]
    }
  }
  lassign $choice master flag_net late_net
  lassign [take_spare header_select $master $x $y] gate tie
  set header_clear [odb::dbNet_create [block] [expr {$polarity ? "eco_a_header_clear" : "eco_a_header_clear_n"}]]
  connect_pins $gate [list A $flag_net B $late_net Y $header_clear]
  puts "eco_a: [$gate getName] of [$flag_net getName] and [$late_net getName]"
  lappend nets [$flag_net getName] [$late_net getName] [$header_clear getName] $tie
  foreach iterm $loads {
    lappend nets [[$iterm getNet] getName]
    move_load $iterm $header_clear
  }
  lappend gates $gate
}

# ROUTE
legalize_only $gates
route_changed_nets $nets
write_revision
