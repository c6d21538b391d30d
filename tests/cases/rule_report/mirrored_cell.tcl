# Deliberate test bug: mirrors a routed flip-flop in place, so its pins leave their wires
set database $::env(FLOW_BUILD)/final.odb
read_db $database
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [$inst isFixed]} continue
  set location [$inst getLocation]
  $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
  $inst setLocation {*}$location
  puts "[$inst getName] mirrored to [$inst getOrient]"
  break
}
write_db $database
