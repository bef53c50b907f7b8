# Routing layers and global-route layer adjustments of the route stage,
# shared by global routing (flow/global_route.tcl) and the ECO's
# incremental global route (flow/eco.tcl)

proc ulm_route_layers {} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ULM_LAYER_ADJUSTMENT)
  # per-layer adjustments, pairs of layer and fraction, after the common one
  set adjust [regexp -all -inline {\S+} $::env(ULM_LAYER_ADJUSTMENTS)]
  if {[llength $adjust] % 2 != 0} {
    error "ULM_LAYER_ADJUSTMENTS needs pairs of layer and fraction: $adjust"
  }
  foreach {layer fraction} $adjust {
    set_global_routing_layer_adjustment $layer $fraction
  }
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
