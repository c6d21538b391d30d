# Deliberate test bug: moves one member of the staging region to the core's south-west corner
# in the placed database
set database $::env(FLOW_BUILD)/global_place.odb
read_db $database
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[$group getName] eq "staging"} { set member [lindex [$group getInsts] 0] }
}
set core [$block getCoreArea]
$member setLocation [expr {[$core xMin] + 2000}] [expr {[$core yMin] + 2000}]
write_db $database
