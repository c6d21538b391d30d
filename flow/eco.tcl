# Setup repair on the routed database by threshold-voltage swaps, which keep every wire
# The LVT and SLVT cells of one function share their layout and pins in this kit's LEF, so
# a swap between them leaves the routing as the detailed router wrote it and needs no
# routing of its own. An ECO that adds, resizes or moves cells must route its changes, and
# that routing is not yet sound on this block: on a database routed for two rounds it
# counted 2.36 million markers after 30% of its first round (route study, ECO trial). That
# ECO is kept as the trial stage eco_reroute, outside the chain. Slew, capacitance and hold
# misses on the routed database therefore stay as detailed routing left them, and the
# sign-off run reports them.
# This script chooses the swaps on extracted parasitics and writes them to eco_swaps.txt.
# Extraction drops the router's patches from the wires in session, so eco_apply.tcl makes
# the swaps on the routed database as detailed routing wrote it.
source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] repair_procs.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
set ::clock_tree_built 1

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
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [footprint $inst]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set slvt_before [slvt_count $block]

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
report_slvt_share $block $slvt_before
report_routed_timing

# The swaps, one cell and its new master a line, for eco_apply.tcl
set swaps [open $flow_build/eco_swaps.txt.tmp w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters_before [$inst getName]]} {
    puts $swaps "[$inst getName] $master"
  }
}
close $swaps
file rename -force $flow_build/eco_swaps.txt.tmp $flow_build/eco_swaps.txt
step_done write
