# Read-back check of the block's abstract: reserved M7 tracks, the keep-out, signal pins and supply pins
set project_root [file normalize [file join [file dirname [info script]] ..]]
source $project_root/flow/kit_rules.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7

if {![info exists ::env(ABSTRACT_LEF)] || ![file readable $::env(ABSTRACT_LEF)]} {
  utl::error FLW 420 "ABSTRACT_LEF does not name a readable file."
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $::env(ABSTRACT_LEF)

set tech [ord::get_db_tech]
set master [[ord::get_db] findMaster daphnis_cu]
if {$master eq "NULL"} {
  utl::error FLW 421 "$::env(ABSTRACT_LEF) has no macro daphnis_cu."
}
set dbu [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]

set failures {}
proc verdict {item passed detail} {
  global failures
  puts [format "%-16s %-4s %s" $item [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} { lappend failures $item }
}

proc um {value} {
  global dbu
  return [format "%.3f" [expr {double($value) / $dbu}]]
}

proc first {misses} {
  if {![llength $misses]} { return "" }
  set shown [lrange $misses 0 2]
  if {[llength $misses] > 3} { lappend shown "and [expr {[llength $misses] - 3}] more" }
  return ", such as [join $shown {; }]"
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [corners $box]
}

# Reserved M7 tracks
# The block's track grid is rebuilt on a stand-in block of the abstract's size with the
# platform's tracks, and the kit rules pick the reserved ones. A route on a track needs
# its wire and one spacing on either side free of obstruction from edge to edge.
set chip [odb::dbChip_create [ord::get_db] $tech stand_in]
set stand_in [odb::dbBlock_create $chip stand_in]
$stand_in setDieArea [odb::new_Rect 0 0 $width $height]
source $platform_dir/openRoad/make_tracks.tcl
set tracks [reserved_m7_tracks]
set clear [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set m7_obstructions [expr {[dict exists $obstructions M7] ? [dict get $obstructions M7] : {}}]
set blocked {}
foreach x $tracks {
  set lane [list [expr {$x - $clear}] 0 [expr {$x + $clear}] $height]
  foreach box $m7_obstructions {
    if {[overlaps $lane $box]} {
      lappend blocked "x [um $x] under ([join [lmap value $box { um $value }] {, }])"
      break
    }
  }
}
verdict reserved_tracks [expr {[llength $tracks] > 0 && ![llength $blocked]}] \
  "[expr {[llength $tracks] - [llength $blocked]}] of [llength $tracks] reserved M7 tracks open for a wire of [um [$m7 getWidth]] um and [um [$m7 getSpacing]] um spacing[first $blocked]"

# Keep-out
# The north-east square, one fifth of the block's height on a side, holds no obstruction
# on any layer below M8 and no pin.
set side [expr {round($height / 5.0)}]
set keepout [list [expr {$width - $side}] [expr {$height - $side}] $width $height]
set intruders {}
foreach layer [$tech getLayers] {
  if {[$layer getNumber] >= [$m8 getNumber] || ![dict exists $obstructions [$layer getName]]} continue
  foreach box [dict get $obstructions [$layer getName]] {
    if {[overlaps $keepout $box]} { lappend intruders "[$layer getName] ([join [lmap value $box { um $value }] {, }])" }
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getNumber] < [$m8 getNumber] && [overlaps $keepout [corners $box]]} {
        lappend intruders "pin [$mterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict keepout [expr {![llength $intruders]}] \
  "[llength $intruders] obstructions or pins below M8 in the [um $side] um square at ([um [lindex $keepout 0]], [um [lindex $keepout 1]])[first $intruders]"

# Signal pins
# Each interface has its edge and layer in the plan's pin table. A pin lies on its
# planned layer, touches its edge, and no obstruction on that layer covers it.
set plan {
  l1_* {north M5}
  wb_* {south M5} lsu_* {south M5}
  tlb_* {east M4} apb_* {east M4} pclk {east M4} presetn {east M4}
  clk {west M4} rst_n {west M4} scan_* {west M4}
}
set signals 0
set misplaced {}
set covered {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  incr signals
  set name [$mterm getName]
  set planned ""
  dict for {pattern place} $plan {
    if {[string match $pattern $name]} { set planned $place; break }
  }
  if {$planned eq ""} {
    lappend misplaced "$name has no planned edge"
    continue
  }
  lassign $planned edge layer
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] { lappend boxes [list [[$box getTechLayer] getName] {*}[corners $box]] }
  }
  if {![llength $boxes]} {
    lappend misplaced "$name has no shape"
    continue
  }
  foreach box $boxes {
    lassign $box on x0 y0 x1 y1
    set touches [dict get [dict create north [expr {$y1 == $height}] south [expr {$y0 == 0}] \
      east [expr {$x1 == $width}] west [expr {$x0 == 0}]] $edge]
    if {$on ne $layer || !$touches || $x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
      lappend misplaced "$name on $on at ([um $x0], [um $y0]) for the $edge edge on $layer"
    }
    if {[dict exists $obstructions $on]} {
      foreach obstruction [dict get $obstructions $on] {
        if {[overlaps [lrange $box 1 end] $obstruction]} {
          lappend covered "$name on $on"
          break
        }
      }
    }
  }
}
verdict signal_pins [expr {$signals > 0 && ![llength $misplaced]}] \
  "[llength $misplaced] of $signals signal pins off their planned edge or layer[first $misplaced]"
verdict pin_access [expr {$signals > 0 && ![llength $covered]}] \
  "[llength $covered] pin shapes under an obstruction on their own layer[first $covered]"

# Supply pins
# VDD and VSS each have shapes, all on M9 and free of obstruction there.
set supply_faults {}
set supply_shapes {}
foreach {name type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
    lappend supply_faults "no $type pin $name"
    continue
  }
  set count 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr count
      set on [[$box getTechLayer] getName]
      if {$on ne "M9"} { lappend supply_faults "$name on $on" }
      if {[dict exists $obstructions $on]} {
        foreach obstruction [dict get $obstructions $on] {
          if {[overlaps [corners $box] $obstruction]} {
            lappend supply_faults "$name under an obstruction on $on"
            break
          }
        }
      }
    }
  }
  if {!$count} { lappend supply_faults "$name has no shape" }
  lappend supply_shapes "$count $name"
}
verdict supply_pins [expr {![llength $supply_faults]}] \
  "[join $supply_shapes { and }] shapes, [llength $supply_faults] faults[first $supply_faults]"

puts "abstract $::env(ABSTRACT_LEF)"
if {[llength $failures]} {
  puts "ABSTRACT CHECK FAIL"
  utl::error FLW 422 "Abstract check fails on [join $failures {, }]."
}
puts "ABSTRACT CHECK PASS"
