# Deliberate test bug: adds a VDD strap piece on a reserved M7 track in the routed database
source [file join [file dirname [info script]] .. .. .. flow kit_rules.tcl]
set database $::env(FLOW_BUILD)/final.odb
read_db $database
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set track [lindex [reserved_m7_tracks] 20]
set half_width [expr {[$layer getWidth] / 2}]
set core [$block getCoreArea]
set swire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $swire $layer [expr {$track - $half_width}] [expr {[$core yMin] + 2000}] \
  [expr {$track + $half_width}] [expr {[$core yMin] + 6000}] STRIPE
write_db $database
