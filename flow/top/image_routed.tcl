# rpu_top routed layout picture

read_db $::env(TOP_BUILD)/6_final.odb
gui::fit

# Signal and clock wiring over the cells and slices; the grid and fill would hide them
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 1600 $::env(TOP_IMAGE)
