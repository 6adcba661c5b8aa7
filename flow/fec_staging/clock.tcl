# ROOT GATES
# Each group's root gate is left to the placer, which puts it beside the group's
# logic: a gate held at the clock pin, in the strip's middle, drove a trunk to the
# far groups below it, so that its enable had the period less about 450 ps of gated
# tree, and the enable's wire ran the strip's length back to it.
set root_gate_box {24.0 40.0}
set root_gate_skip {g_group*}
