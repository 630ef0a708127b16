# Router commands behind the back-end hooks

# Give the tree builder its bounds
proc mctf_tree_args {} {
  return $::env(BACKEND_CTS_ARGS)
}

# Hold nets to a range of routing layers
proc mctf_route_layers {nets layers} {
  if {[llength $nets] == 0} return
  set_net_routing -layers $layers [lmap net $nets {$net getName}]
}
