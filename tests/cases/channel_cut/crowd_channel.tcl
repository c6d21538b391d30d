# Deliberate test bug: piles the return path's cells into one staging channel of the placed database
set database $::env(FLOW_BUILD)/global_place.odb
read_db $database
set block [ord::get_db_block]
set left [[$block findInst {u_back.u_staging.g_bank\[2\].g_word\[0\].u_ram.u_macro}] getBBox]
set right [[$block findInst {u_back.u_staging.g_bank\[2\].g_word\[1\].u_ram.u_macro}] getBBox]
set x [expr {([$left xMax] + [$right xMin]) / 2}]
set y [expr {([$left yMin] + [$left yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[string first u_back. [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} { $inst setLocation $x $y }
}
write_db $database
