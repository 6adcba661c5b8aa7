# DESIGN
# The partitions come as their own final netlists, so every register of the
# chip is timed. Only the kit's Liberty is read, so the design links without
# LEF and the partitions are not taken for macros.
source flow/lib/kit.tcl
read_kit_liberty $::env(CORNER)
foreach netlist {fec_slice fec_staging gavial_fec} {
  read_verilog $::env(NETLISTS)/$netlist.v
}
link_design gavial_fec

# PARASITICS
read_spef $::env(SPEFS)/gavial_fec.spef
set partitions {}
foreach master {fec_slice fec_staging} {
  foreach cell [get_cells -filter "ref_name == $master"] {
    set instance [get_full_name $cell]
    read_spef -path $instance $::env(SPEFS)/$master.spef
    lappend partitions $instance
  }
}
puts "flat: [llength $partitions] partitions read with their own parasitics: $partitions"
