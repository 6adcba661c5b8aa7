# Layout hooks: procedures of the flow that the layout tool's own options serve
# better than the portable defaults in flow/lib/stage.tcl. tools.mk passes this
# file to every layout run as LAYOUT_HOOKS.

# Port buffers stay through every repair, also through rebuilds of logic, and may
# still be sized. The setting is kept in the database, so it holds for later stages.
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}
