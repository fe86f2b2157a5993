# rpu_slice global-route congestion picture

read_db $::env(BUILD_DIR)/5_1_global_route.odb
gui::fit

# Congestion of all layers over the cells and macros; the wiring would hide it
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing Alpha 200
gui::set_heatmap Routing DisplayMin 5
gui::set_heatmap Routing ShowMin 0

set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 900 $::env(IMAGE)
