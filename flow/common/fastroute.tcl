# Global routing capacity
# Crowding Metal2 slows detailed routing most, so it keeps the largest reserve.
# The top routes far fewer cells in a long, narrow channel between the SRAM
# rows, where that reserve left overflow, so its settings lower it.
proc adjustment {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set_global_routing_layer_adjustment Metal2 [adjustment GRT_ADJUST_METAL2 0.65]
set_global_routing_layer_adjustment Metal3 [adjustment GRT_ADJUST_METAL3 0.5]
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) [adjustment GRT_ADJUST_UPPER 0.15]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
