# LAYOUT HOOKS
# Procedures of the layout flow that the layout tool's own options serve better;
# every layout run gets this file as LAYOUT_HOOKS (see flow/lib/stage.tcl).
LAYOUT_HOOKS = tools/layout_hooks.tcl
export LAYOUT_HOOKS
