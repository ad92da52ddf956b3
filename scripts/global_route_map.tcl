# run by make through $(PNR) for doc/images/periphery_congestion.png, with LEVEL and STAGE (a database of build/LEVEL) in the environment;
# writes the crowded gcells and the route guides beside it, for scripts/congestion_image.py
source flow/setup.tcl
set stage $::env(STAGE)
read_db $build/$stage.odb
load_wire_rc
set_wire_rc -signal -layers $signal_wire_layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global routes on the detailed router's tracks (tools/tools.mk)
source $::env(TRACK_ROUTE)
write_guides $build/${stage}.guide
