# Rule report of a routed database: the M7 reservation, clock trunks, padding, placement, routing and the keep-out
set project_root [file normalize [file join [file dirname [info script]] ..]]
source $project_root/flow/kit_rules.tcl

if {![info exists ::env(RULE_ODB)] || ![file exists $::env(RULE_ODB)]} {
  utl::error FLW 300 "RULE_ODB does not name a database."
}
read_db $::env(RULE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

set rows {}
set failures {}
proc verdict {item passed figure detail} {
  global rows failures
  lappend rows [list $item [expr {$passed ? "PASS" : "FAIL"}] $figure]
  puts [format "%-18s %-4s %s" $item [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} { lappend failures $item }
}

proc um {value} {
  global dbu
  return [format "%.3f" [expr {$value / $dbu}]]
}

# Names of at most a few misses, for the detail lines
proc first {misses} {
  if {![llength $misses]} { return "" }
  set shown [lrange $misses 0 2]
  if {[llength $misses] > 3} { lappend shown "and [expr {[llength $misses] - 3}] more" }
  return ", such as [join $shown {; }]"
}

# Every metal shape of a net's routed wire as layer, box and the via or segment it
# belongs to. A via gives one entry for each metal layer it lands on.
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set path_iterator [odb::dbWirePathItr]
proc wire_shapes {wire} {
  global path path_shape path_iterator
  set shapes {}
  set node 0
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      incr node
      if {![$shape isVia]} {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] segment $node]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set point [$path_shape cget -point]
      set x [$point x]
      set y [$point y]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via $node]
      }
    }
  }
  return $shapes
}

# Pin shapes of a net's instance and block terminals, as layer and box, one list per terminal
proc terminal_shapes {net} {
  set terminals {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach pair [$iterm getGeometries] {
      lassign $pair layer rect
      if {[$layer getType] ne "ROUTING"} continue
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend terminals [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $boxes]
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend terminals [list [$bterm getName] $boxes]
  }
  return $terminals
}

# Connected pieces of a net, by union of touching boxes on one layer. Returns the
# terminals that do not share a piece with the first one.
proc find {parent node} {
  upvar $parent up
  while {$up($node) ne $node} {
    set up($node) $up($up($node))
    set node $up($node)
  }
  return $node
}

proc unreached_terminals {shapes terminals} {
  array set up {}
  set items {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1 kind node
    set up(w$node) w$node
    lappend items [list $layer $x0 $y0 $x1 $y1 w$node]
  }
  set index 0
  foreach terminal $terminals {
    set up(t$index) t$index
    foreach box [lindex $terminal 1] {
      lappend items [list {*}$box t$index]
    }
    incr index
  }

  # Sweep along x on each layer, joining the boxes that touch
  set by_layer {}
  foreach item [lsort -integer -index 1 $items] {
    dict lappend by_layer [lindex $item 0] $item
  }
  dict for {layer list} $by_layer {
    set count [llength $list]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $list $i] - ax0 ay0 ax1 ay1 anode
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $list $j] - bx0 by0 bx1 by1 bnode
        if {$bx0 > $ax1} break
        if {$by0 > $ay1 || $by1 < $ay0} continue
        set a [find up $anode]
        set b [find up $bnode]
        if {$a ne $b} { set up($a) $b }
      }
    }
  }

  set unreached {}
  set root [find up t0]
  for {set index 1} {$index < [llength $terminals]} {incr index} {
    if {[find up t$index] ne $root} { lappend unreached [lindex $terminals $index 0] }
  }
  return $unreached
}

# Reserved M7 tracks, sorted, and the band that a shape must stay out of
set reserved [lsort -integer [reserved_m7_tracks]]
set half_track [expr {[[$tech findLayer M7] getWidth] / 2}]
if {![llength $reserved]} {
  utl::error FLW 301 "The database has no M7 track grid to reserve tracks from."
}
proc on_reserved_track {x0 x1} {
  global reserved half_track
  set index [lsearch -sorted -integer -bisect $reserved [expr {$x1 + $half_track - 1}]]
  if {$index < 0} { return "" }
  set track [lindex $reserved $index]
  return [expr {$track > $x0 - $half_track ? $track : ""}]
}

# Keep-out: the north-east square, one fifth of the die height on a side
set side [expr {round([$die dy] / 5.0)}]
set keepout [list [expr {[$die xMax] - $side}] [expr {[$die yMax] - $side}] [$die xMax] [$die yMax]]
proc in_keepout {x0 y0 x1 y1} {
  global keepout
  lassign $keepout kx0 ky0 kx1 ky1
  return [expr {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0}]
}

# Clock nets
# The trees are traced from the clock ports of every mode's constraints, through
# repeaters and clock gates. A net is a leaf when it drives a register, a clock gate
# or a macro pin directly, and a trunk otherwise.
set clock_ports {}
foreach sdc [glob $project_root/constraints/*.sdc] {
  set channel [open $sdc]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*create_clock\s.*\[get_ports\s+\{?([^\]\}\s]+)\}?\]} $line -> port] && $port ni $clock_ports} {
      lappend clock_ports $port
    }
  }
  close $channel
}
if {![llength $clock_ports]} {
  utl::error FLW 302 "No clock port found in the constraints."
}

proc signal_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $direction} { lappend pins $mterm }
  }
  return $pins
}

set clock_kind {}
set leaf_sinks 0
set other_sinks {}
set pending {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 303 "Clock port $port is missing or drives no net."
  }
  lappend pending [$bterm getNet]
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $clock_kind [$net getName]]} continue
  set kind trunk
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set outputs [signal_pins $master OUTPUT]
    if {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      # Register, macro or clock gate, whose gated output starts a tree of its own
      set kind leaf
      incr leaf_sinks
      if {[string match ICG* [$master getName]]} {
        foreach mterm $outputs {
          set next [[[$iterm getInst] findITerm [$mterm getName]] getNet]
          if {$next ne "NULL"} { lappend pending $next }
        }
      }
    } elseif {[llength [signal_pins $master INPUT]] == 1 && [llength $outputs] == 1} {
      # Repeater, or a dummy load with its output open
      set next [[[$iterm getInst] findITerm [[lindex $outputs 0] getName]] getNet]
      if {$next ne "NULL"} { lappend pending $next }
    } else {
      lappend other_sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  dict set clock_kind [$net getName] $kind
}

# A net that the database marks as a clock but the trace did not reach means the trace
# does not know some cell of the tree, so the clock items cannot be judged.
set untraced {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $clock_kind [$net getName]]} { lappend untraced [$net getName] }
}

# Routed shapes
# One pass over every signal and clock net collects what the items below judge.
set stub 1.0
set stub_dbu [expr {round($stub * $dbu)}]
set lower_layers {M1 M2 M3 M4 M5}
set routed_nets 0
set unrouted {}
set opens {}
set m7_shapes 0
set on_track {}
set in_keepout_routes {}
set trunk_stubs {}
set length {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set terminals [terminal_shapes $net]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength $terminals] > 1} { lappend unrouted [$net getName] }
    continue
  }
  incr routed_nets
  set shapes [wire_shapes $wire]
  set name [$net getName]
  set kind [expr {[dict exists $clock_kind $name] ? [dict get $clock_kind $name] : "signal"}]

  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1 type
    if {$layer eq "M7"} {
      incr m7_shapes
      set track [on_reserved_track $x0 $x1]
      if {$track ne ""} { lappend on_track "$name at x [um $track], y [um $y0]" }
    }
    if {$layer ni {M8 M9} && [in_keepout $x0 $y0 $x1 $y1]} {
      lappend in_keepout_routes "$name on $layer at ([um $x0], [um $y0])"
    }
    if {$kind eq "signal"} continue
    if {$type eq "segment"} {
      dict incr length $kind,$layer [expr {max($x1 - $x0, $y1 - $y0) - min($x1 - $x0, $y1 - $y0)}]
    }
    if {$kind ne "trunk" || $layer ni $lower_layers} continue

    # A trunk's shape below M6 must be a short stub at one of the net's own pins.
    set span [expr {max($x1 - $x0, $y1 - $y0) - min($x1 - $x0, $y1 - $y0)}]
    set near 0
    foreach terminal $terminals {
      foreach box [lindex $terminal 1] {
        lassign $box - px0 py0 px1 py1
        if {$x0 <= $px1 + $stub_dbu && $x1 >= $px0 - $stub_dbu && $y0 <= $py1 + $stub_dbu && $y1 >= $py0 - $stub_dbu} {
          set near 1
          break
        }
      }
      if {$near} break
    }
    if {$span > $stub_dbu || !$near} {
      lappend trunk_stubs [format "%s %s %s of %s um at (%s, %s)%s" $name $layer $type [um $span] [um $x0] [um $y0] \
        [expr {$near ? "" : " away from its pins"}]]
    }
  }

  if {[llength $terminals] > 1} {
    set unreached [unreached_terminals $shapes $terminals]
    if {[llength $unreached]} { lappend opens "$name misses [join [lrange $unreached 0 1] {, }]" }
  }
}

# Supply shapes
# The grid's M7 straps and the stacks that land on them run midway between reserved
# tracks, so the grid is held to the reservation like any other net. Its M8 and M9
# straps cross the reserved tracks above M7, which the reservation does not cover.
set supply_m7 0
set supply_on_track {}
set supply_in_keepout {}
foreach {layer x0 y0 x1 y1} [supply_shapes] {
  if {$layer eq "M7"} {
    incr supply_m7
    set track [on_reserved_track $x0 $x1]
    if {$track ne ""} { lappend supply_on_track "$layer at x [um $track], y [um $y0]" }
  }
  if {$layer ni {M8 M9} && [in_keepout $x0 $y0 $x1 $y1]} {
    lappend supply_in_keepout "$layer at ([um $x0], [um $y0])"
  }
}

# Reserved M7 tracks
verdict reserved_tracks [expr {$routed_nets > 0 && ![llength $on_track]}] \
  [expr {$routed_nets ? "[llength $on_track] of $m7_shapes" : "not routed"}] \
  [expr {$routed_nets ? "[llength $on_track] of $m7_shapes routed M7 shapes on the [llength $reserved] reserved tracks[first $on_track]" \
    : "no routed wire to judge"}]
verdict reserved_supply [expr {$supply_m7 > 0 && ![llength $supply_on_track]}] "[llength $supply_on_track] of $supply_m7" \
  "[llength $supply_on_track] of $supply_m7 supply M7 shapes on reserved tracks[first $supply_on_track]"

# Clock trunks
set trunks [llength [lsearch -all [dict values $clock_kind] trunk]]
set leaves [llength [lsearch -all [dict values $clock_kind] leaf]]
set clock_detail "$trunks trunk and $leaves leaf nets from [join $clock_ports {, }], $leaf_sinks leaf pins"
if {[llength $other_sinks]} {
  append clock_detail ", [llength $other_sinks] clock pins into logic[first $other_sinks]"
}
puts "clock nets         $clock_detail"
set trunk_routed [expr {[dict exists $length trunk,M6] || [dict exists $length trunk,M7]}]
verdict clock_trace [expr {$trunks > 0 && ![llength $untraced]}] "$trunks trunks" \
  [expr {[llength $untraced] ? "[llength $untraced] clock nets not on a traced tree[first $untraced]" \
    : ($trunks ? "every clock net is on a traced tree" : "no clock tree: the clock ports drive registers directly")}]
verdict clock_trunks [expr {$trunks > 0 && $trunk_routed && ![llength $trunk_stubs]}] \
  [expr {$trunk_routed ? "[llength $trunk_stubs] shapes" : "not routed"}] \
  [expr {$trunk_routed ? "[llength $trunk_stubs] trunk shapes below M6 beyond a $stub um pin stub[first $trunk_stubs]" \
    : "no trunk wire on M6 or M7 to judge"}]

# Padding
# Fill, decap and taps do not count as neighbours. A cell with no neighbour on one
# side ends its row there, at the core's edge or a macro's halo.
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set padded {}
foreach name [wide_cell_masters] { dict set padded $name 1 }
set by_row {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set wide [dict exists $padded [$master getName]]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend by_row $y [list [$box xMin] [$box xMax] $wide [$inst getName]]
  }
}
set checked 0
set crowded {}
dict for {y cells} $by_row {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  set reach -1
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] x0 x1 wide name
    if {$wide} {
      incr checked
      if {$index > 0 && $x0 - $reach < $site} {
        lappend crowded "$name left gap [um [expr {$x0 - $reach}]] um"
      }
      if {$index < $count - 1 && [lindex $cells $index+1 0] - $x1 < $site} {
        lappend crowded "$name right gap [um [expr {[lindex $cells $index+1 0] - $x1}]] um"
      }
    }
    set reach [expr {max($reach, $x1)}]
  }
}
verdict padding [expr {$checked > 0 && ![llength $crowded]}] "[llength $crowded] of $checked" \
  "[llength $crowded] sides under one site ([um $site] um) at $checked cells of [dict size $padded] padded masters[first $crowded]"

# Placement
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
}
utl::redirectStringBegin
set illegal [catch {check_placement -verbose} message]
set text [utl::redirectStringEnd]
puts -nonewline $text
set findings [lmap {line finding} [regexp -all -inline -line {\[WARNING DPL-[0-9]+\] (.*)$} $text] { set finding }]
if {$illegal && ![llength $findings]} { set findings [list $message] }
verdict placement [expr {!$illegal && ![llength $unplaced]}] [expr {$illegal ? "illegal" : "legal"}] \
  "[expr {$illegal ? "check_placement fails[first $findings]" : "check_placement is clean"}], [llength $unplaced] instances unplaced[first $unplaced]"

# Routing
set opens_total [expr {[llength $unrouted] + [llength $opens]}]
verdict routing [expr {$routed_nets > 0 && !$opens_total}] [expr {$routed_nets ? "$opens_total opens" : "not routed"}] \
  [expr {$routed_nets ? "$routed_nets nets routed, [llength $unrouted] unrouted[first $unrouted], [llength $opens] with pins off their wire[first $opens]" \
    : "no net has a routed wire"}]

# Keep-out
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { lappend intruders [$inst getName] }
}
verdict keepout_cells [expr {![llength $intruders]}] "[llength $intruders] cells" \
  "[llength $intruders] instances in the [um $side] um square[first $intruders]"
set keepout_routes [concat $in_keepout_routes $supply_in_keepout]
verdict keepout_routes [expr {$routed_nets > 0 && ![llength $keepout_routes]}] \
  [expr {$routed_nets ? "[llength $keepout_routes] shapes" : "not routed"}] \
  [expr {$routed_nets ? "[llength $keepout_routes] shapes on M1 to M7 in the square[first $keepout_routes]" \
    : "no routed wire to judge"}]

# Clock wire by layer, in um
puts ""
puts [format "%-10s %6s%s" clock nets [join [lmap layer {M1 M2 M3 M4 M5 M6 M7} { format "%9s" $layer }] ""]]
foreach kind {trunk leaf} {
  set line [format "%-10s %6d" $kind [expr {$kind eq "trunk" ? $trunks : $leaves}]]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append line [format "%9.1f" [expr {[dict exists $length $kind,$layer] ? [dict get $length $kind,$layer] / $dbu : 0.0}]]
  }
  puts $line
}

# Summary
puts ""
puts [format "%-18s %-7s %s" item verdict figure]
foreach row $rows {
  puts [format "%-18s %-7s %s" {*}$row]
}
puts "database $::env(RULE_ODB)"
if {[llength $failures]} {
  puts "RULE REPORT FAIL"
  utl::error FLW 304 "Rule report fails on [join $failures {, }]."
}
puts "RULE REPORT PASS"
