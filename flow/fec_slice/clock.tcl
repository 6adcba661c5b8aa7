# ROOT GATES
# The clock gates at the root of each unit stand in a box at the clock pin, so that only
# the short trunk to them runs while the units idle.
set root_gate_box {12.0 12.0}
set root_gate_skip {}
