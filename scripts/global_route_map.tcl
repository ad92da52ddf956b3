# laypnr -exit scripts/global_route_map.tcl, with LEVEL and STAGE (a database of build/LEVEL) in the environment;
# writes the crowded gcells and the route guides beside it, for scripts/congestion_image.py
source flow/setup.tcl
set stage $::env(STAGE)
read_db $build/$stage.odb
source $platform/setRC.tcl
set_wire_rc -signal -layers $signal_wire_layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Upper layers stay on their tracks, so that the overflow counts against the
# tracks the detailed router has, not the closer ones of the last resort.
global_route -allow_congestion -keep_to_tracks -critical_nets_percentage 0 -verbose \
  -congestion_report_file $build/${stage}_congestion.rpt
write_guides $build/${stage}.guide
