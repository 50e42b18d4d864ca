source flow/load.tcl
source flow/backend_settings.tcl

# picture of the global route's congestion: the route is run again in this session from the stage's database,
# since the heat map reads the router's own grid
read_db $::env(IMAGE_DB)
set_layer_rules
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells" visible false
save_image -resolution 2.0 $::env(IMAGE_FILE)
