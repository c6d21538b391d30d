# Flow-only exceptions, on top of the flow's constraints
# scan_en is left free so that the shift paths through the scan inputs are timed and
# repaired. Its own paths are not: it is held constant in both modes and changes only
# between shift and capture, with the clocks at the shift rate.
proc flow_exceptions {} {
  set_false_path -from [get_ports scan_en]
}

# The writeback band under the middle pair of the north macro row, as {x0 y0 x1 y1} in um.
# Detailed routing of run full-pass left 1,103 of its 1,312 markers after round 10 between
# x = 100 and 140 um and y = 100 and 140 um: the band there is hemmed in by the macro rows,
# which leave it no M1 to M4 to the north or south, and the staging buses come down the
# channel east of the pair. The box spans the band's height, from the west edge of the
# pair to 5 um past its east edge.
proc writeback_relief_region {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Instance names keep the netlist's escaped brackets.
  set macro {}
  foreach {key bank word} {west 0 3 east 1 0 south 2 3} {
    set name [string map {[ \\[ ] \\]} "u_back.u_staging.g_bank\[$bank\].g_word\[$word\].u_ram.u_macro"]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 80 "Macro $name is missing." }
    dict set macro $key [$inst getBBox]
  }
  set pair [list [dict get $macro west] [dict get $macro east]]
  set south [dict get $macro south]
  set x0 [expr {[[lindex $pair 0] xMin] / double($dbu)}]
  set x1 [expr {[[lindex $pair 1] xMax] / double($dbu) + 5.0}]
  set y0 [expr {[$south yMax] / double($dbu)}]
  set y1 [expr {[[lindex $pair 0] yMin] / double($dbu)}]
  return [list $x0 $y0 $x1 $y1]
}

# Global-route reserves by layer, and more on M2 in the writeback relief region.
# Horizontal routes over the macro rows have only M6, since the register files block M1 to
# M4, and the staging data crossing the middle pair of each row overflowed M4 and M6 at a
# flat 0.25 (13,232 gcells after three rounds). The layer reserves below left 1,204 after
# three rounds and none after thirteen.
# The region's reserve on M3 took 29 gcell edges below zero, which the router then read as
# 65,535 tracks (GRT-0114, "Underflow in reduce"), so that M3 counted 3,165,802 derated
# resources against 1,676,885 before derating. Without it, M3 counts 1,275,344 and no edge
# wraps, and a fresh route of run map-pass's repaired placement read -300.2 ps (TNS -224.0 ns)
# and an overflow of 169, against -321.2 ps (TNS -306.1 ns) and 203 with it.
proc routing_adjustments {} {
  foreach {layer reserve} {M2 0.2 M3 0.2 M4 0.05 M5 0.1 M6 0.0 M7 0.1} {
    set_global_routing_layer_adjustment $layer $reserve
  }
  set_global_routing_region_adjustment [writeback_relief_region] -layer M2 -adjustment 0.35
}
