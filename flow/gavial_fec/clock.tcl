# ROOT GATES
# The clock gates at the root of each unit stand in a box at the clock pin, so that only
# the short trunk to them runs while the units idle. The MAC stages' gates stay with their
# registers at the north pins instead: their enable comes from a slice, and from the box
# its gating check missed by 18.8 ps once the slices' clocks were balanced on extracted
# wires.
set root_gate_box {16.0 16.0}
set root_gate_skip {g_mac*}
