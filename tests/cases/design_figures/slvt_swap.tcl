# Deliberate test bug: swaps LVT cells to their SLVT twins until 30% of the cells are SLVT
set database $::env(FLOW_BUILD)/final.odb
read_db $database
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend cells $inst }
}
set slvt [llength [lsearch -all -glob [lmap inst $cells { [$inst getMaster] getName }] *_SL]]
set wanted [expr {int(ceil(0.3 * [llength $cells]))}]
foreach inst $cells {
  if {$slvt >= $wanted} break
  if {[$inst isDoNotTouch]} continue
  set name [[$inst getMaster] getName]
  if {![string match *_L $name]} continue
  set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr slvt
}
puts "$slvt of [llength $cells] cells are SLVT"
write_db $database
