# Deliberate test bug: gives a clock trunk net a five-micron M4 wire in the routed database
set database $::env(FLOW_BUILD)/final.odb
read_db $database
set block [ord::get_db_block]

# The root net of the core clock runs from the port to the first buffer, so it is a trunk.
set port [$block findBTerm clk]
set net [$port getNet]
set box [$port getBBox]
set dbu [$block getDbUnitsPerMicron]
set x [expr {([$box xMin] + [$box xMax]) / 2 + 20 * $dbu}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[ord::get_db_tech] findLayer M4] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 5 * $dbu}] $y
$encoder end
write_db $database
