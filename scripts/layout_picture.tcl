# crg layout pictures

source $::env(PROJECT_DIR)/flow/load.tcl
set ::clock_tree_built 1
load_stage $::env(STAGE)

# Show cells and signal wires without the supply grid
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true

# Route again globally for the congestion map
# The routed database keeps no congestion data, so the map comes from a global route with the
# flow's layers.
if {[info exists ::env(CONGESTION)]} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -allow_congestion
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
}

set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 450 $::env(OUT)
exit
