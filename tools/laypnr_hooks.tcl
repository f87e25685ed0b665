# ------------------------------------------------------------------
# laypnr_hooks.tcl    laypnr settings for the layout stages
# ------------------------------------------------------------------

# Repair behind the tree
proc hook_cts {} {
  set_effort high
  set_opt_config -area_per_period 10 -close_reachable 1
}

# Repair on global routes
proc hook_global_route {} {
  set_effort high
  set_opt_config -area_per_period 10 -close_reachable 1
}
