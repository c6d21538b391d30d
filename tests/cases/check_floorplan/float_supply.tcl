# Deliberate test bug: takes one register file's VDD pin off its net in the placed database
set database $::env(FLOW_BUILD)/global_place.odb
read_db $database
set block [ord::get_db_block]
[[$block findInst {u_back.u_lane_map.g_half\[0\].u_ram.u_macro}] findITerm VDD] disconnect
write_db $database
