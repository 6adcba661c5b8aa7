# ROOT GATES
# The clock gates at the root of each unit stand in a box at the clock pin, so that only
# the short trunk to them runs while the units idle.
# The staging's box runs the strip's height, since its pin lies between two banks.
set root_gate_box {24.0 40.0}

# The intake gates take their enable from the PHY pins through one AND and OR, so they
# stand beside their registers, late in the tree, where the pins' budget reaches them.
set root_gate_skip {*u_intake_gate*}
