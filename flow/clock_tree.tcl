# Clock tree
source [file join [file dirname [info script]] setup_corners.tcl]
load_stage scan_stitch
check_constraints
pad_wide_cells

set block [ord::get_db_block]

# Clock gates of the register files
# The tree builder would take each register file's clock gate for a sink near the root,
# and clock the register file some 300 ps ahead of its flops. These gates are taken off
# the clock here and hung on the register tree once it is built.
proc register_file_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {u_ram\.u_(read|write)_gate\.u_icg$} [$inst getName]]} { lappend gates $inst }
  }
  return $gates
}
set file_gates [register_file_gates]
if {[llength $file_gates] != 36} {
  utl::error FLW 70 "Expected 36 register-file clock gates, found [llength $file_gates]."
}
# An ICGx1 takes some 150 ps to drive a register file's clock pin, so these gates are
# taken four times as strong.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach gate $file_gates {
  [$gate findITerm CLK] disconnect
  $gate swapMaster $strong_gate
}

# Clock gate clones
# A gate with hundreds of registers gets a tree of its own below it, and the builder then
# clocks the gate that much earlier than the registers that drive its enable. In run
# full-pass the split unit's gate (2,956 registers) was clocked 230 ps at SS against 553 ps
# at the registers. Each gate with more than 24 registers is cloned so that every copy
# drives one cluster of at most 24 nearby registers directly, and sits among them.
proc split_by_location {iterms limit} {
  if {[llength $iterms] <= $limit} { return [list $iterms] }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] { lappend sorted [lindex $pair 1] }
  # The cut keeps each part a whole number of clusters.
  set clusters [expr {int(ceil([llength $sorted] / double($limit)))}]
  set cut [expr {int(ceil($clusters / 2.0)) * [llength $sorted] / $clusters}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [split_by_location [lrange $sorted $cut end] $limit]]
}

set clone_limit 24
set clone_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set cloned_gates 0
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  if {[lsearch -exact $file_gates $gate] >= 0} continue
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {[llength $sinks] <= $clone_limit} continue
  incr cloned_gates
  set index 0
  foreach cluster [split_by_location $sinks $clone_limit] {
    set x 0
    set y 0
    foreach iterm $cluster {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set x [expr {$x / [llength $cluster]}]
    set y [expr {$y / [llength $cluster]}]
    if {$index == 0} {
      set copy $gate
      $copy swapMaster $clone_master
    } else {
      set copy [odb::dbInst_create $block $clone_master "[$gate getName]_clone_$index"]
      foreach pin {CLK ENA SE} {
        set input [[$gate findITerm $pin] getNet]
        if {$input ne "NULL"} { [$copy findITerm $pin] connect $input }
      }
      set net [odb::dbNet_create $block "[$gated getName]_clone_$index"]
      [$copy findITerm GCLK] connect $net
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 73 "Cloned $cloned_gates clock gates into $clones more copies of at most $clone_limit registers each."
detailed_placement

# Trunks above the leaf buffers route on M6 and M7, so their wires are estimated there.
clock_trunk_layers
set_wire_rc -clock -layers {M6 M7}

# The tree's wires keep the default rule. With double spacing on the trunks, global routing
# spent hours taking the rule off congested trunks a few at a time and never converged.
# Leaf clusters of at most 16 registers within 40 um, without balanced levels: on the
# placement of run full-pass this tree put the bulk of the core registers between 425 and
# 525 ps at SS with 3 past 575 ps, where the balanced tree with default clusters put them
# between 500 and 575 ps with 648 past 575 ps, and late launches cost its worst paths 200 ps.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -apply_ndr none \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# Each register file's clock gate goes on the net that feeds the leaf buffer of the nearest
# ungated flop, one stage above the flops, so that the gate's own delay brings the register
# file's clock close to theirs.
proc ungated_leaf {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return [expr {[llength [$net getBTerms]] > 0}] }
    if {[string match ICG* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
}
proc leaf_feed {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[[$iterm getInst] findITerm A] getNet] }
  }
  return "NULL"
}
set feeds {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {![ungated_leaf $net]} continue
  set feed [leaf_feed $net]
  if {$feed eq "NULL" || [dict exists $feeds [$feed getName]]} continue
  dict set feeds [$feed getName] [list $feed {*}[$inst getLocation]]
}
foreach gate $file_gates {
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  set best_distance 0
  dict for {name feed} $feeds {
    lassign $feed net x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$gate findITerm CLK] connect $best
}
utl::info FLW 72 "Hung [llength $file_gates] register-file clock gates on [dict size $feeds] nets that feed ungated leaves."
detailed_placement

report_clock_skew -digits 1 > $flow_build/reports/clock_tree_skew.rpt
report_clock_latency -digits 1 > $flow_build/reports/clock_tree_latency.rpt

global_connect
write_db $flow_build/clock_tree.odb
