# Deliberate test bug: widens the die of the floorplan database by one placement site
set database $::env(FLOW_BUILD)/floorplan.odb
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 54}] [$die yMax]]
write_db $database
