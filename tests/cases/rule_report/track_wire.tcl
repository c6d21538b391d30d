# Deliberate test bug: lays a signal wire along a reserved M7 track in the routed database
source [file join [file dirname [info script]] .. .. .. flow kit_rules.tcl]
set database $::env(FLOW_BUILD)/final.odb
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The first routed signal net that has M7 wire gets two microns more on the nearest reserved track.
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
set target ""
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  $iterator begin [$net getWire]
  while {$target eq "" && [$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M7"} {
        set target [list $net [$shape xMin] [$shape yMin]]
        break
      }
    }
  }
  if {$target ne ""} break
}
if {$target eq ""} { error "no signal net with M7 wire" }
lassign $target net x y
set track ""
foreach reserved [reserved_m7_tracks] {
  if {$track eq "" || abs($reserved - $x) < abs($track - $x)} { set track $reserved }
}

set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint $track $y
$encoder addPoint $track [expr {$y + 2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
$encoder end
puts "[$net getName] runs on the reserved track at x $track"
write_db $database
