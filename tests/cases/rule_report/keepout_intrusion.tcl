# Deliberate test bug: puts a cell and a signal wire into the monitor's keep-out in the routed database
set database $::env(FLOW_BUILD)/final.odb
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set x [expr {[$die xMax] - 10 * $dbu}]
set y [expr {[$die yMax] - 10 * $dbu}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![$inst isFixed]} {
    $inst setLocation $x $y
    puts "[$inst getName] moved into the keep-out"
    break
  }
}

foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED
  $encoder addPoint $x $y
  $encoder addPoint $x [expr {$y + 2 * $dbu}]
  $encoder end
  puts "[$net getName] has a wire in the keep-out"
  break
}
write_db $database
