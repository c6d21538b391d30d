# Setup repair on the routed database by threshold-voltage swaps, which keep every wire
# The LVT and SLVT cells of one function share their layout and pins in this kit's LEF, so
# a swap between them leaves the routing as the detailed router wrote it and needs no
# routing of its own. An ECO that adds, resizes or moves cells must route its changes, and
# that routing is not yet sound on this block: on a database routed for two rounds it
# counted 2.36 million markers after 30% of its first round (route study, ECO trial). That
# ECO is kept as the trial stage eco_reroute, outside the chain. Slew, capacitance and hold
# misses on the routed database therefore stay as detailed routing left them, and the
# sign-off run reports them.
source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] repair_procs.tcl]
set ::clock_tree_built 1

set step_start [clock seconds]
proc step_done {step} {
  global step_start
  set now [clock seconds]
  utl::info FLW 90 [format "Step %s took %d s." $step [expr {$now - $step_start}]]
  set step_start $now
}

# Parasitics of the routed wires, read at both corners
proc extract_routed {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# As sign-off reads them, with the constraints' derates and pessimism removal on
proc report_routed_timing {} {
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  utl::info FLW 97 "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations."
}

# Each cell's function, size, place and orientation, which a swap must leave as they are
proc footprint {inst} {
  return [list [regsub {_ASAP7_75t_S?L$} [[$inst getMaster] getName] ""] [$inst getLocation] [$inst getOrient]]
}

proc slvt_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}

load_stage detail_route
flow_exceptions
step_done load

# Extraction
# The platform has one set of extraction rules, for both corners.
define_process_corner -ext_model_index 0 X
extract_routed $flow_build/eco_detail_route.spef
report_parasitic_annotation
report_routed_timing
step_done extraction

set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [footprint $inst]
}
set slvt_before [slvt_count $block]

# repair_timing switches to global-route estimates by itself while every net has wires,
# so its check for wires is bypassed while it runs. It then estimates the nets of the
# cells that it swaps from Steiner trees, which read this block's nets shorter than their
# routes, and keeps the extracted parasitics of every other net. The extraction at the
# end gives the real figures.
proc repair_timing_on_steiner {args} {
  rename ::design_is_routed ::design_is_routed_checked
  proc ::design_is_routed {args} { return 0 }
  catch {repair_timing {*}$args} result options
  rename ::design_is_routed {}
  rename ::design_is_routed_checked ::design_is_routed
  return -options $options $result
}

# Setup, by swaps to SLVT only
# The clock is read without derates and without pessimism removal, with a margin for the
# derate on the unshared part of the clock, as in the repairs before routing. The repair
# is bounded by its iterations, since the optimistic estimates of the swapped nets would
# keep it swapping for gains that the routes do not keep.
est::set_parasitics_src placement
clock_derates_off
repair_timing_on_steiner -setup -setup_margin 15 -repair_tns 100 \
  -sequence "vt_swap" -max_iterations 60 -verbose
restore_derates
step_done setup_repair

# Every cell must keep its function, size, place and orientation, and none may be added
# or removed, or the routing would no longer fit the cells.
set swapped 0
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [footprint $inst]} {
    lappend changed $name
  }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $cells_before]} {
  utl::error FLW 120 "The swaps changed the footprint of [llength $changed] cells (first: [lindex $changed 0]) or the number of cells, so the routing no longer fits them."
}
set slvt_after [slvt_count $block]
utl::info FLW 121 [format "Swapped %d cells to SLVT: %d of %d cells are SLVT (%.2f%%), against %d before." \
  [expr {$slvt_after - $slvt_before}] $slvt_after [llength [$block getInsts]] \
  [expr {100.0 * $slvt_after / [llength [$block getInsts]]}] $slvt_before]
if {![design_is_routed -verbose]} {
  utl::error FLW 95 "Nets are left unrouted after the ECO."
}
write_db $flow_build/eco.odb
step_done write

extract_routed $flow_build/eco.spef
report_design_area
report_routed_timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $flow_build/reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $flow_build/reports/eco_hold.rpt
report_checks -path_delay max -group_path_count 3 -digits 1
step_done final_extraction
