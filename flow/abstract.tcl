# Abstract of the routed block for the SM's floorplan and router
# The abstract writer covers the whole outline on every layer in use. The SM needs the
# monitor's keep-out free of obstructions up to M7, the reserved M7 tracks open across
# the block and every pin clear on its own layer, so the obstructions are drawn again
# from the database's own keep-out and track blockages.
set flow_build $::env(FLOW_BUILD)
source [file join [file dirname [info script]] kit_rules.tcl]
set views $flow_build/views
file mkdir $views
read_db $flow_build/final.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [$tech findLayer M7]

# Keep-out
# The floorplan draws it as a placement blockage with a routing obstruction of the same
# box on each of M1 to M7.
set placement_blockages [lmap blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set blockage
}]
if {[llength $placement_blockages] != 1} {
  utl::error FLW 410 "Expected one placement blockage for the keep-out, found [llength $placement_blockages]."
}
set box [[lindex $placement_blockages 0] getBBox]
set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set keepout_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
    lappend keepout_layers [[$box getTechLayer] getName]
  }
}
if {[lsort $keepout_layers] ne {M1 M2 M3 M4 M5 M6 M7}} {
  utl::error FLW 411 "The keep-out is obstructed on [lsort $keepout_layers], not on M1 to M7."
}

# Reserved M7 tracks
# Each is an obstruction of one wire's width across the die. The abstract leaves the
# wire and one spacing on either side open, so that a route on the track is legal next
# to the block's own wires on the neighbouring tracks. The router keeps that spacing to
# the track's obstruction, and on run patch-pass no M7 shape of the block came closer.
set tracks {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7 || [$box getDX] != [$m7 getWidth]} continue
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
  lappend tracks [expr {([$box xMin] + [$box xMax]) / 2}]
}
set tracks [lsort -integer $tracks]
if {![llength $tracks] || $tracks ne [lsort -integer [reserved_m7_tracks]]} {
  utl::error FLW 412 "The M7 track blockages ([llength $tracks]) differ from the reserved tracks of the kit rules."
}
set open_half [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set track_cuts [lmap x $tracks { list [expr {$x - $open_half}] [$die yMin] [expr {$x + $open_half}] [$die yMax] }]

# Pin clearance
# Every pin, supplies included, keeps the spacing that a wire of its width needs along
# its length, so that the SM's router reaches it without meeting an obstruction.
set pin_cuts {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing [expr {min([$box getDX], [$box getDY])}] [expr {max([$box getDX], [$box getDY])}]]
      dict lappend pin_cuts [$layer getName] [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
        [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
    }
  }
}

# Rectangles that cover a box less the cut boxes, in slabs between the cuts' y edges.
# A span that repeats in the slab above grows into it.
proc cover {box cuts} {
  lassign $box bx0 by0 bx1 by1
  set edges [list $by0 $by1]
  set clipped {}
  foreach cut $cuts {
    lassign $cut x0 y0 x1 y1
    set x0 [expr {max($x0, $bx0)}]
    set y0 [expr {max($y0, $by0)}]
    set x1 [expr {min($x1, $bx1)}]
    set y1 [expr {min($y1, $by1)}]
    if {$x0 >= $x1 || $y0 >= $y1} continue
    lappend clipped [list $x0 $y0 $x1 $y1]
    lappend edges $y0 $y1
  }
  set edges [lsort -integer -unique $edges]
  set clipped [lsort -integer -index 0 $clipped]
  set rects {}
  set open {}
  foreach ya [lrange $edges 0 end-1] yb [lrange $edges 1 end] {
    set spans {}
    set x $bx0
    foreach cut $clipped {
      lassign $cut x0 y0 x1 y1
      if {$y0 > $ya || $y1 < $yb} continue
      if {$x0 > $x} { lappend spans [list $x $x0] }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $bx1} { lappend spans [list $x $bx1] }
    set next {}
    foreach span $spans {
      dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $ya}]
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} { lappend rects [list [lindex $span 0] $start [lindex $span 1] $ya] }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rects [list [lindex $span 0] $start [lindex $span 1] $by1]
  }
  return $rects
}

# Abstract
# The writer gives the outline, the pins and the layers in use. Its obstructions are
# replaced by the outline less the keep-out on every layer up to M7, less the reserved
# tracks on M7 and less each pin's clearance on the pin's layer.
set written $flow_build/abstract_writer.lef
write_abstract_lef -bloat_occupied_layers $written
set channel [open $written]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set start [lsearch -exact $lines "  OBS"]
set end [lsearch -exact $lines "END [$block getName]"]
if {$start < 0 || $end < $start} {
  utl::error FLW 413 "No obstruction section in the abstract writer's $written."
}
set layers [lmap line [lrange $lines $start $end] {
  if {![regexp {^\s*LAYER (\S+) ;} $line -> name]} continue
  set name
}]

set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set decimals [expr {[string length $dbu] - 1}]
set obstructions [list "  OBS"]
set counts {}
foreach name $layers {
  set layer [$tech findLayer $name]
  set cuts {}
  if {[$layer getRoutingLevel] <= [$m7 getRoutingLevel]} { lappend cuts $keepout }
  if {$layer eq $m7} { lappend cuts {*}$track_cuts }
  if {[dict exists $pin_cuts $name]} { lappend cuts {*}[dict get $pin_cuts $name] }
  set rects [cover $outline $cuts]
  lappend counts "$name [llength $rects]"
  if {![llength $rects]} continue
  lappend obstructions "    LAYER $name ;"
  foreach rect $rects {
    lappend obstructions "     RECT  [join [lmap value $rect { format %.${decimals}f [expr {double($value) / $dbu}] }]] ;"
  }
}
lappend obstructions "  END"

set abstract $views/[$block getName].lef
set channel [open $abstract w]
puts $channel [join [concat [lrange $lines 0 $start-1] $obstructions [lrange $lines $end end]] \n]
close $channel
utl::info FLW 414 [format "Wrote %s: keep-out %.3f um square, %d reserved M7 tracks open, obstruction rectangles by layer %s." \
  $abstract [expr {([lindex $keepout 2] - [lindex $keepout 0]) / double($dbu)}] [llength $tracks] [join $counts {, }]]
