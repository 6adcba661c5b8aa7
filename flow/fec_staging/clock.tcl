# ROOT GATES
# The clock gates at the root of each unit stand in a box at the clock pin, so that only
# the short trunk to them runs while the units idle.
# The staging's box runs the strip's height, since its pin lies between two banks.
set root_gate_box {24.0 40.0}
set root_gate_skip {}
