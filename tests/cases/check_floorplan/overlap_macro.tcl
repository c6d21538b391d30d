# Deliberate test bug: moves one staging macro onto its neighbour in the placed database
set database $::env(FLOW_BUILD)/global_place.odb
read_db $database
set block [ord::get_db_block]
set moved [$block findInst {u_back.u_staging.g_bank\[0\].g_word\[1\].u_ram.u_macro}]
set target [$block findInst {u_back.u_staging.g_bank\[0\].g_word\[0\].u_ram.u_macro}]
$moved setPlacementStatus PLACED
$moved setLocation {*}[$target getLocation]
$moved setPlacementStatus FIRM
write_db $database
