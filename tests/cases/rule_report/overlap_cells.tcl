# Deliberate test bug: stacks one standard cell on another in the routed database
set database $::env(FLOW_BUILD)/final.odb
read_db $database
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![string match FILLER* [[$inst getMaster] getName]]} { lappend cells $inst }
  if {[llength $cells] == 2} break
}
lassign $cells moved target
$moved setLocation {*}[$target getLocation]
puts "[$moved getName] now lies on [$target getName]"
write_db $database
