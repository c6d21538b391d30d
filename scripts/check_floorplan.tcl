# Holds the floorplan, the placed design and the flow's settings to the floorplan and scan targets
set flow_build $::env(FLOW_BUILD)
source [file join [file dirname [info script]] .. flow kit_rules.tcl]

set failures 0
proc verdict {item passed detail} {
  global failures
  puts [format "%-26s %-4s %s" $item [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} { incr failures }
}

proc open_database {stage} {
  global flow_build
  if {![file exists $flow_build/$stage.odb]} {
    error "$flow_build/$stage.odb is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $flow_build/$stage.odb
  return [[$db getChip] getBlock]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Outline at the floorplan
# The RTL freeze fixed the outline where the frozen RTL's cells and macros filled 46% of the
# core. RTL changes after the freeze keep that outline and move the utilization, so the die is
# held to the frozen figures and the utilization (taps and end caps aside) is reported.
set floorplan [open_database floorplan]
set area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan getCoreArea]
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
set floorplan_die [$floorplan getDieArea]
set dbu [[$floorplan getTech] getDbUnitsPerMicron]
set frozen_width 260.064
set frozen_height 162.540
set width [expr {[$floorplan_die dx] / double($dbu)}]
set height [expr {[$floorplan_die dy] / double($dbu)}]
verdict outline [expr {abs($width - $frozen_width) < 0.0005 && abs($height - $frozen_height) < 0.0005}] \
  [format "die %.3f x %.3f um, frozen at %.3f x %.3f um; cells and macros fill %.2f%% of the core (46%% at the freeze)" \
    $width $height $frozen_width $frozen_height [expr {100 * $utilization}]]

# The placed design
read_db $flow_build/global_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
verdict aspect [expr {abs($aspect - 1.6) <= 0.005}] [format "die %.3f x %.3f um, %.4f to 1" $die_width $die_height $aspect]

# Keep-out: one fifth of the die height on a side in the north-east corner, with a
# placement blockage and obstructions on M1 to M7, and nothing in it
set side [expr {$die_height / 5.0}]
set keepout [list [expr {[$die xMax] - round($side * 1000)}] [expr {[$die yMax] - round($side * 1000)}] [$die xMax] [$die yMax]]
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= [lindex $keepout 0] + 1 && [$box yMin] <= [lindex $keepout 1] + 1 &&
      [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3] && ![$blockage isSoft]} {
    set blocked 1
  }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [lindex $keepout 0] + 1 && [$box yMin] <= [lindex $keepout 1] + 1 &&
      [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
set missing [lmap layer {M1 M2 M3 M4 M5 M6 M7} { if {$layer in $obstructed} continue; set layer }]
verdict keepout_size [expr {$blocked && ![llength $missing]}] \
  [format "%.3f um square, placement blockage %s, routing obstructions missing on {%s}" $side [expr {$blocked ? "present" : "missing"}] $missing]
set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] {*}$keepout]} { lappend intruders [$inst getName] }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$keepout]} { lappend intruders "row [$row getName]" }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[overlaps [$bterm getBBox] {*}$keepout]} { lappend intruders "pin [$bterm getName]" }
}
verdict keepout_empty [expr {![llength $intruders]}] "[llength $intruders] objects inside, [lrange $intruders 0 2]"

# Macros: the staging rows and the lane-map column, each pair's pin edges facing its channel
set staging {}
set lane_map {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {[regexp {u_staging\.g_bank\\?\[(\d+)\\?\]\.g_word\\?\[(\d+)\\?\]} [$inst getName] -> bank word]} {
    dict set staging $bank $word $inst
  } elseif {[regexp {u_lane_map\.g_half\\?\[(\d+)\\?\]} [$inst getName] -> half]} {
    dict set lane_map $half $inst
  }
}
set problems {}
if {[dict size $staging] != 4 || [dict size $lane_map] != 2} {
  lappend problems "found [dict size $staging] staging banks and [dict size $lane_map] lane-map macros"
} else {
  set grid 48
  foreach bank {0 1 2 3} {
    foreach pair {0 1} {
      set left [dict get $staging $bank [expr {2 * $pair}]]
      set right [dict get $staging $bank [expr {2 * $pair + 1}]]
      if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
        lappend problems "bank $bank pair $pair is [$left getOrient] and [$right getOrient], not MY facing R0"
      }
      set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
      if {$channel < 14.0} {
        lappend problems [format "bank %d pair %d faces a %.2f um channel" $bank $pair $channel]
      }
      if {[[$left getBBox] yMin] != [[$right getBBox] yMin]} {
        lappend problems "bank $bank pair $pair is not in one row"
      }
    }
    set top [[[dict get $staging $bank 0] getBBox] yMax]
    if {$bank < 2 && [$core yMax] - $top >= $grid} {
      lappend problems "bank $bank is not flush with the north edge"
    }
  }
  set row1 [[[dict get $staging 0 0] getBBox] yMin]
  set row2 [[[dict get $staging 2 0] getBBox] yMax]
  if {$row2 >= $row1} {
    lappend problems "banks 2 and 3 are not below banks 0 and 1"
  }
  if {[[[dict get $staging 1 0] getBBox] xMin] <= [[[dict get $staging 0 3] getBBox] xMin]} {
    lappend problems "bank 1 is not east of bank 0"
  }
  foreach half {0 1} {
    set inst [dict get $lane_map $half]
    if {[$inst getOrient] ne "MY" || [[$inst getBBox] xMin] != [$core xMin]} {
      lappend problems "lane-map macro $half is not at the west edge facing east"
    }
  }
}
verdict macro_orientation [expr {![llength $problems]}] [expr {[llength $problems] ? [lindex $problems 0] : "18 macros as planned"}]

# Macro legality: inside the core, on the manufacturing grid, clear of each other and of
# the keep-out
set illegal {}
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { lappend illegal "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name leaves the core"
  }
  if {[overlaps $box {*}$keepout]} { lappend illegal "$name is in the keep-out" }
  foreach other $placed {
    if {[overlaps $box [[$other getBBox] xMin] [[$other getBBox] yMin] [[$other getBBox] xMax] [[$other getBBox] yMax]]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
  lappend placed $inst
}
verdict macro_legality [expr {![llength $illegal]}] [expr {[llength $illegal] ? [lindex $illegal 0] : "[llength $placed] macros legal"}]

# Supply pins: every one on its net
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { lappend floating [$inst getName]/[[$iterm getMTerm] getName] }
  }
}
verdict supply_pins [expr {![llength $floating]}] "[llength $floating] supply pins off their nets [lrange $floating 0 1]"

# Rows: none shorter than 14 um
set short 0
foreach row [$block getRows] {
  if {[um [[$row getBBox] dx]] < 14.0} { incr short }
}
verdict row_length [expr {!$short}] "$short rows shorter than 14 um"

# Pin sides by interface
set edge_of {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set side unplaced
  if {[$box yMax] == [$die yMax]} { set side north }
  if {[$box yMin] == [$die yMin]} { set side south }
  if {[$box xMax] == [$die xMax]} { set side east }
  if {[$box xMin] == [$die xMin]} { set side west }
  dict set edge_of $name $side
}
set wrong {}
set request_x0 [expr {[lindex $keepout 0] - 45000}]
set staging_x0 [expr {[dict size $staging] == 4 ? [[[dict get $staging 0 0] getBBox] xMin] : 0}]
set staging_x1 [expr {[dict size $staging] == 4 ? [[[dict get $staging 1 3] getBBox] xMax] : 0}]
set writeback_east 0
set lsu_west [$die xMax]
dict for {name side} $edge_of {
  set box [[$block findBTerm $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  switch -glob $name {
    l1_req_* { set expected north
      if {$side eq "north" && ($x < $request_x0 || $x > [lindex $keepout 0])} { lappend wrong "$name outside the last 45 um before the keep-out" } }
    l1_rsp_* { set expected north
      if {$side eq "north" && ($x < $staging_x0 || $x > min($staging_x1, $request_x0))} { lappend wrong "$name not over the staging buffer" } }
    lsu_* { set expected south; set lsu_west [expr {min($lsu_west, $x)}] }
    wb_* { set expected south; set writeback_east [expr {max($writeback_east, $x)}] }
    tlb_* - apb_* - pclk - presetn { set expected east }
    clk - rst_n - scan_* { set expected west }
    default { set expected unknown }
  }
  if {$side ne $expected} { lappend wrong "$name on $side, not $expected" }
}
if {$writeback_east > $lsu_west} { lappend wrong "writeback pins are not at the west end of the south edge" }
verdict pin_sides [expr {![llength $wrong]}] [expr {[llength $wrong] ? "[llength $wrong] misplaced, such as [lindex $wrong 0]" : "[dict size $edge_of] pins on their edges"}]

# Layers: signal pins and the flow's routing layers within M1 to M7, supply pins on M9
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M9"} { lappend high "[$bterm getName] on $layer" }
      } elseif {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
        lappend high "[$bterm getName] on $layer"
      }
    }
  }
}
foreach layer [routing_layers] {
  if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} { lappend high "flow routes on $layer" }
}
verdict routing_layers [expr {![llength $high]}] [expr {[llength $high] ? [lindex $high 0] : "signals on [lindex [routing_layers] 0] to [lindex [routing_layers] end], supplies on M9"}]

# M7 reservation: a blockage across the die on every fourth track
set reserved [reserved_m7_tracks]
set covered 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$centre in $reserved} { incr covered }
  }
}
verdict m7_reservation [expr {$covered == [llength $reserved] && $covered > 0}] "$covered of [llength $reserved] reserved tracks blocked"

# Scan: every flop of the synthesized netlist is a scan flop with its enable on scan_en
set synthesized [open_database synth]
set flops 0
foreach inst [$synthesized getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { incr flops }
}
# The port that drives a net, through the buffers that repair put in
proc source_port {net} {
  for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set scan 0
set plain 0
set enable_wrong 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} { incr plain }
  if {[string match SDFH* $master]} {
    incr scan
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} { incr enable_wrong }
  }
}
verdict scan_flops [expr {$flops > 0 && $scan == $flops && !$plain && !$enable_wrong}] \
  "$scan scan flops for $flops synthesized flops, $plain plain flops, $enable_wrong enables off scan_en"

# Regions (coalescer loop, micro-TLB, staging buffer): every member of each inside it after
# global placement
set regions 0
foreach group [$block getGroups] {
  if {[$group getRegion] eq "NULL"} continue
  incr regions
  set outside 0
  set members 0
  set boxes [[$group getRegion] getBoundaries]
  foreach inst [$group getInsts] {
    incr members
    set location [$inst getLocation]
    set inside 0
    foreach box $boxes {
      if {[lindex $location 0] >= [$box xMin] && [lindex $location 0] <= [$box xMax] &&
          [lindex $location 1] >= [$box yMin] && [lindex $location 1] <= [$box yMax]} { set inside 1 }
    }
    if {!$inside} { incr outside }
  }
  verdict region_[$group getName] [expr {$members > 0 && !$outside}] "$members members, $outside outside the region"
}
verdict regions [expr {$regions == 3}] "$regions regions with members, 3 planned"

if {$failures} {
  puts "check_floorplan: FAIL ($failures items)"
  exit 1
}
puts "check_floorplan: PASS"
