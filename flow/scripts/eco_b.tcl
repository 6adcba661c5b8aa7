source [file join [file dirname [info script]] .. lib stage.tcl]
source $flow_dir/lib/eco.tcl
source $flow_dir/scripts/revision_b.tcl

load_stage start {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

set registers [find_registers {u_settings.captured[0] u_settings.captured[45] u_settings.refresh u_ring_node.spare[0]}]
set use_flop [dict get $registers u_settings.captured\[0\]]
set neighbour [dict get $registers u_settings.captured\[45\]]
lassign [inst_center $neighbour] x y

# CAPTURE ENABLE AND RESET
# The enable is read from the capture logic of captured[45], another bit that resets to 0.
# The hold term is the and-or gate with the refresh flop's inverted output in each of
# its products (no capture while refresh is low and the toggle has not moved), and
# its inverter gives the enable. The refresh flop loads the core reset itself, so the
# new flop's reset is an inverted copy on the way there, the one nearest the spares.
set cone [input_cone [$neighbour findITerm D] 3]
set refresh [dict get $registers u_settings.refresh]
set refresh_n [pin_net $refresh QN]
set hold NULL
foreach inst $cone {
  if {![regexp {^AO[0-9]+x} [[$inst getMaster] getName]]} {
    continue
  }
  set groups {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend groups [string index [[$iterm getMTerm] getName] 0] [$iterm getNet]
    }
  }
  set every 1
  dict for {group nets} $groups {
    if {$refresh_n ni $nets} {
      set every 0
    }
  }
  if {$every} {
    set hold [[output_iterm $inst] getNet]
  }
}
if {$hold eq "NULL"} {
  error "eco_b: no hold term of the settings capture"
}
set enable NULL
foreach iterm [$hold getITerms] {
  if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
    set enable [[output_iterm [$iterm getInst]] getNet]
  }
}
if {$enable eq "NULL"} {
  error "eco_b: no inverter of the hold term [$hold getName]"
}

set reset_n NULL
set reset NULL
set best_distance 1e9
set reset_distance 1e9
set net [pin_net $refresh D]
set polarity 1
while {1} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    break
  }
  lassign [inst_center $driver] rx ry
  set distance [expr {abs($rx - $x) + abs($ry - $y)}]
  if {!$polarity && $distance < $best_distance} {
    set reset_n $net
    set best_distance $distance
  }
  if {$polarity && $distance < $reset_distance} {
    set reset $net
    set reset_distance $distance
  }
  if {![regexp {^(INV|BUF)} [[$driver getMaster] getName] -> kind]} {
    break
  }
  if {$kind eq "INV"} {
    set polarity [expr {!$polarity}]
  }
  set net [pin_net $driver A]
}

# Where the reset reaches the refresh flop in its active-high polarity alone (the
# slice's registered reset drives it through buffers from its QN), a spare inverter
# makes the active-low copy from the chain's net nearest the spares.
set invert {}
set invert_nets {}
if {$reset_n eq "NULL"} {
  if {$reset eq "NULL"} {
    error "eco_b: no core reset ahead of [$refresh getName]/D"
  }
  lassign [take_spare ring_segment INVx1_ASAP7_75t_R $x $y] invert invert_tie
  set reset_n [odb::dbNet_create [block] eco_b_reset_n]
  connect_pins $invert [list A $reset Y $reset_n]
  set invert [list $invert]
  set invert_nets [list [$reset getName] $invert_tie]
}
puts "eco_b: hold [$hold getName], enable [$enable getName], reset [$reset_n getName]"

# CAPTURE FLOP
# Bit 0 of the spare word (settings word bit 13) is captured as the other settings are:
#   captured[13] <= reset_n & (enable ? spare[0] : captured[13])
# The AOI22 reads both flops' inverted outputs, so its output is the multiplexer's.
lassign [take_spare ring_segment SDFHx1_ASAP7_75t_R $x $y] flop flop_tie
lassign [take_spare ring_segment AOI22x1_ASAP7_75t_R $x $y] select select_tie
lassign [take_spare ring_segment AND2x2_ASAP7_75t_R $x $y] clear clear_tie

set spare_n [pin_net [dict get $registers u_ring_node.spare\[0\]] QN]
set ignore_n [odb::dbNet_create [block] eco_b_ignore_hints_n]
set capture_select [odb::dbNet_create [block] eco_b_capture_select]
set capture_d [odb::dbNet_create [block] eco_b_capture_d]
connect_pins $select [list A1 $enable A2 $spare_n B1 $hold B2 $ignore_n Y $capture_select]
connect_pins $clear [list A $reset_n B $capture_select Y $capture_d]

# The flop takes the clock leaf and scan enable of captured[45] and follows it in its
# chain. Its inverted output then drives the next link's scan input.
set clock_leaf [pin_net $neighbour CLK]
set scan_enable [pin_net $neighbour SE]
set link [pin_net $neighbour QN]
set next_link {}
foreach iterm [$link getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    lappend next_link $iterm
  }
}
if {[llength $next_link] != 1} {
  error "eco_b: captured[45] has [llength $next_link] scan successors"
}
set next_link [lindex $next_link 0]
connect_pins $flop [list CLK $clock_leaf D $capture_d SE $scan_enable SI $link QN $ignore_n]
move_load $next_link $ignore_n

# The flop takes the register's name, as synthesis would give it, so that equivalence
# checking pairs it with the RTL's captured[13] at once.
set register [string map [list "captured\\\[45\\\]" "captured\\\[13\\\]"] [$neighbour getName]]
puts "eco_b: [$flop getName] becomes $register"
$flop rename $register

# Chain list: the flop goes after captured[45], and the chain's inversion changes.
set chains [split [string trimright [read [set file [open $build/scan_chains.txt]]] \n] \n]
close $file
set neighbour_line "  [$neighbour getName] flop"
set at [lsearch -exact $chains $neighbour_line]
if {$at < 0} {
  error "eco_b: [$neighbour getName] is not in the chain list"
}
set header [lsearch -regexp -start 0 [lreverse [lrange $chains 0 $at]] {^chain }]
set header [expr {$at - $header}]
lassign [lindex $chains $header] word index clock length lockups parity scan_in scan_out
set parity [expr {$parity eq "even" ? "odd" : "even"}]
lset chains $header [join [list chain $index $clock [expr {$length + 1}] $lockups $parity $scan_in $scan_out]]
set chains [linsert $chains [expr {$at + 1}] "  [$flop getName] flop"]
set file [open $build/scan_chains.txt w]
puts $file [join $chains \n]
close $file
puts "eco_b: [$flop getName] in chain $index after [$neighbour getName], now [expr {$length + 1}] flops"

# HINTS AT DISPATCH
# use_hints leaves the capture flop inverted and passes inverters on its way to
# dispatch. Inverters that also carry a scan link or feed the capture logic stay where
# they are, and each reader behind them takes the gated value of its own polarity
# instead: use_hints AND NOT ignore_hints from an AND2, or its inverse from a NAND2. An
# inverter that leads to dispatch logic alone is gated as one reader.
set use_cone [input_cone [$use_flop findITerm D] 3]

proc logic_only {net cone} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst in $cone || [[$iterm getMTerm] getName] eq "SI" || [is_flop $inst]} {
      return 0
    }
    if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]] && ![logic_only [[output_iterm $inst] getNet] $cone]} {
      return 0
    }
    incr count
  }
  return [expr {$count > 0 && ![llength [$net getBTerms]]}]
}

set use_net NULL
set readers {1 {} 0 {}}
set queue [list [pin_net $use_flop QN] 0]
while {[llength $queue]} {
  set queue [lassign $queue net polarity]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|BUF)} $master -> kind] && ![logic_only [[output_iterm $inst] getNet] $use_cone]} {
      set next_polarity [expr {$kind eq "INV" ? !$polarity : $polarity}]
      lappend queue [[output_iterm $inst] getNet] $next_polarity
      if {$next_polarity && $use_net eq "NULL"} {
        set use_net [[output_iterm $inst] getNet]
      }
    } elseif {$inst ni $use_cone && [[$iterm getMTerm] getName] ne "SI"} {
      dict lappend readers $polarity $iterm
    }
  }
}

# Where the capture flop's QN reaches dispatch through buffers alone, the readers of
# that inverted copy take QN OR ignore_hints from a spare OR2, so that use_hints passes
# one gate, and a spare inverter beside the new flop gives ignore_hints. Should such a
# flop also have active-high readers, a spare inverter beside it gives their copy.
set flag_cells [list $flop]
set or_readers 0
if {$use_net eq "NULL" && [llength [dict get $readers 0]] && ![llength [dict get $readers 1]]} {
  lassign [inst_center $flop] fx fy
  lassign [take_spare {ring_segment solver_init} INVx1_ASAP7_75t_R $fx $fy] ignore_invert ignore_invert_tie
  set ignore_net [odb::dbNet_create [block] eco_b_ignore_hints]
  connect_pins $ignore_invert [list A $ignore_n Y $ignore_net]
  lappend invert $ignore_invert
  lappend invert_nets [$ignore_net getName] $ignore_invert_tie
  lappend flag_cells $ignore_invert
  set use_net [pin_net $use_flop QN]
  set or_readers 1
  puts "eco_b: [$ignore_invert getName] gives ignore_hints beside its flop, OR2 readers of use_hints' QN"
} elseif {$use_net eq "NULL" && [llength [dict get $readers 0]]} {
  lassign [inst_center $use_flop] ux uy
  lassign [take_spare {ring_segment solver_init} INVx1_ASAP7_75t_R $ux $uy] use_invert use_invert_tie
  set use_net [odb::dbNet_create [block] eco_b_use_hints]
  connect_pins $use_invert [list A [pin_net $use_flop QN] Y $use_net]
  lappend invert $use_invert
  lappend invert_nets [[pin_net $use_flop QN] getName] $use_invert_tie
  lappend flag_cells $use_invert
  puts "eco_b: [$use_invert getName] inverts use_hints beside its flop"
}
if {$use_net eq "NULL" || ![llength [concat {*}[dict values $readers]]]} {
  error "eco_b: use_hints does not reach dispatch"
}

set gated {}
set gates {}
set reader_nets {}
set gate_kinds {1 AND2x2_ASAP7_75t_R eco_b_hints_used 0 NAND2x1_ASAP7_75t_R eco_b_hints_used_n}
if {$or_readers} {
  set gate_kinds {0 OR2x2_ASAP7_75t_R eco_b_hints_used_n}
}
foreach {polarity master name} $gate_kinds {
  set loads [dict get $readers $polarity]
  if {![llength $loads]} {
    continue
  }
  set rx 0.0
  set ry 0.0
  foreach iterm $loads {
    lassign [inst_center [$iterm getInst]] lx ly
    set rx [expr {$rx + $lx / [llength $loads]}]
    set ry [expr {$ry + $ly / [llength $loads]}]
  }
  lassign [take_spare {ring_segment solver_init} $master $rx $ry] gate gate_tie
  set net [odb::dbNet_create [block] $name]
  if {$or_readers} {
    connect_pins $gate [list A $use_net B $ignore_net Y $net]
  } else {
    connect_pins $gate [list A $use_net B $ignore_n Y $net]
  }
  foreach iterm $loads {
    lappend reader_nets [[$iterm getNet] getName]
    move_load $iterm $net
  }
  lappend gated $net $gate_tie
  lappend gates $gate
}

# ROUTE
legalize_only [concat [list $flop $select $clear] $invert $gates]
set nets [list $hold $enable $reset_n $spare_n $ignore_n $capture_select $capture_d $clock_leaf $scan_enable \
            $link $use_net]
foreach {net tie} $gated {
  lappend nets $net
  lappend ties $tie
}
route_changed_nets [concat [lmap net $nets {$net getName}] $flop_tie $select_tie $clear_tie $ties $reader_nets $invert_nets]

# INPUT MARGIN
# The sign-off reads the link inputs' paths about 2 ps lower than the flow does. The link
# input with the least setup slack at the slow corner, where the flow reads it under
# 10 ps, has its hold buffers swapped to faster cells in place until the flow reads 10 ps,
# with hold held to the routed margin.
extract_for_timing $kit_dir/rcx_patterns.rules
read_port_budgets

# NEW FLAG'S PATHS
# The spares are RVT, and both flags reach the dispatch's read logic through them.
# Where that misses the setup margin, the new cells take SLVT in place, unless hold at
# the fast corner then falls below its routed margin.
proc flag_slack {flops} {
  set worst 1e9
  foreach flop $flops {
    set path [find_timing_paths -from [get_cells [$flop getName]] -path_delay max -corner slow -sort_by_slack]
    set worst [expr {min($worst, [get_property [lindex $path 0] slack])}]
  }
  return $worst
}
set flag_flops [list $flop $use_flop]
if {[flag_slack $flag_flops] < $setup_margin} {
  set swaps {}
  foreach inst [concat $flag_cells $gates] {
    set master [$inst getMaster]
    regexp {^(.*_ASAP7_75t_)[A-Z]+$} [$master getName] -> base
    $inst swapMaster [[ord::get_db] findMaster ${base}SL]
    lappend swaps $inst $master
  }
  set hold [get_property [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0] slack]
  if {$hold < $routed_hold_margin} {
    foreach {inst master} $swaps {
      $inst swapMaster $master
    }
  }
  foreach {inst master} $swaps {
    puts "eco_b: [$inst getName] [$master getName] to [[$inst getMaster] getName]"
  }
}
puts [format "eco_b: the flags' worst setup through the new gates %.1f ps (slow)" [flag_slack $flag_flops]]

set weakest_input {}
set weakest_slack 1e9
foreach bterm [[block] getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [string match stg_rd_* [$bterm getName]]} {
    set slack [port_slack [$bterm getName] max slow]
    if {$slack < $weakest_slack} {
      set weakest_input [$bterm getName]
      set weakest_slack $slack
    }
  }
}
puts [format "eco_b: weakest link input %s, setup %.1f ps (slow)" $weakest_input $weakest_slack]
if {$weakest_slack < 10} {
  speed_up_input $weakest_input 10 $routed_hold_margin
}
write_revision
