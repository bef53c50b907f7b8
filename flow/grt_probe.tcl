# One global route of a placed database, to judge a placement by its overflow

source $::env(ULM_VARS)
read_db $::env(ULM_PROBE_ODB)

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ULM_LAYER_ADJUSTMENT)
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

pin_access
global_route -congestion_iterations 0 -allow_congestion -verbose \
  -congestion_report_file $::env(ULM_PROBE_REPORT)

# die and macros for the congestion picture
set block [ord::get_db_block]
set rects [open $::env(ULM_PROBE_RECTS) w]
puts $rects "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $rects "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $rects "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $rects
