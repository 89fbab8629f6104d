# Layout picture of a routed database: signal wires by layer, no power, no fill
# (make routed-picture)
read_db $::env(ODB)
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V7" visible false
gui::set_display_controls "Layers/V8" visible false
set box [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
save_image -area $area -resolution 0.4 $::env(PICTURE)
