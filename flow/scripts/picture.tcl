# Layout picture of a database (env ODB, PICTURE), without the power grid
read_db $::env(ODB)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true

set box [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
save_image -area $area -resolution 0.4 $::env(PICTURE)
