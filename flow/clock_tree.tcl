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

# Trunks above the leaf buffers route on M6 and M7, so their wires are estimated there.
clock_trunk_layers
set_wire_rc -clock -layers {M6 M7}

# The tree's wires keep the default rule. With double spacing on the trunks, global routing
# spent hours taking the rule off congested trunks a few at a time and never converged.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -apply_ndr none \
  -sink_clustering_enable \
  -balance_levels \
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
