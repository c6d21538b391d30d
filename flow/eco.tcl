# Setup repair on the routed database by threshold-voltage swaps, which keep every wire
# The LVT and SLVT cells of one function share their layout and pins in this kit's LEF, so
# a swap leaves the routing and the router's patches as detailed routing wrote them.
source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] repair_procs.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
set ::clock_tree_built 1

load_stage detail_route
flow_exceptions
step_done load

# Parasitics
# The SPEF is read for each corner. Read once without -corner, it left the fast corner
# at -158.3 ps of hold against -160.2 ps (ECO study, section 2).
foreach corner {slow fast} {
  read_spef -corner $corner $flow_build/detail_route.spef
}
report_parasitic_annotation
set markers [count_markers $flow_build/reports/detail_route_drc.rpt]
report_figures input
step_done parasitics

# Clock network and snapshot
hold_clock_network
set block [ord::get_db_block]
set cells_before [dict create]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [footprint $inst]
  dict set masters_before [$inst getName] [$inst getMaster]
}
set slvt_before [slvt_count $block]

# Setup by swaps
# No parasitics source is set, so every net keeps its extracted parasitics, and the
# figures in session equal those of the result's extraction (to 0.1 ps in the ECO study,
# section 6). The clock is read without derates and without pessimism removal, with a margin
# for the derate on the unshared part of the clock, as in the repairs before routing.
clock_derates_off
repair_timing_routed -setup -setup_margin 15 -repair_tns 100 -sequence "vt_swap" -max_iterations 200
restore_derates
report_figures swapped
step_done setup_repair

# Swaps that change a footprint
# The resizer also offers a few moves that are not threshold-voltage swaps, such as a hold
# buffer to a larger buffer. They are taken back, since the wires would not fit the cell.
set taken_back 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    utl::error FLW 134 "The swaps added cell $name."
  }
  if {[dict get $cells_before $name] ne [footprint $inst]} {
    $inst swapMaster [dict get $masters_before $name]
    incr taken_back
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  utl::error FLW 135 "The swaps changed the number of cells."
}
utl::info FLW 136 "Took back $taken_back swaps that change a footprint."

# Hold guard
# A swap speeds up its own cell, and its input capacitance changes the delay of the
# drivers of its inputs. A swapped cell with negative hold slack on its outputs or on the
# outputs that drive its inputs is swapped back, in rounds, so that no hold figure gets
# worse. The figures stay exact here, since the wires stay as they are. On run
# patch-pass's database hold TNS at SS still read 0.1 ps worse than before the swaps.
for {set round 1} {$round <= 3} {incr round} {
  set back 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getMaster] eq [dict get $masters_before $name]} continue
    set cell [sta::find_instance $name]
    if {$cell in {"" NULL}} { utl::error FLW 139 "Timing has no cell $name." }
    set pins [get_pins -quiet -of_objects $cell -filter "direction == output"]
    foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $input]
      if {$net eq ""} continue
      lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
    foreach pin $pins {
      if {[get_property $pin slack_min] < 0} {
        $inst swapMaster [dict get $masters_before $name]
        incr back
        break
      }
    }
  }
  utl::info FLW 137 "Hold guard, round $round: $back swaps taken back."
  if {$back == 0} break
}
report_slvt_share $block $slvt_before
step_done hold_guard

# Checks
foreach inst [$block getInsts] {
  if {[dict get $cells_before [$inst getName]] ne [footprint $inst]} {
    utl::error FLW 138 "Cell [$inst getName] changed its function, size, place or orientation."
  }
}
if {![design_is_routed -verbose]} {
  utl::error FLW 95 "Nets are left unrouted after the ECO."
}

# Figures and database
# Every wire is kept, so the markers are those of detailed routing.
set figures [dict merge [eco_figures] [dict create markers $markers]]
report_figures eco $figures
report_routed_timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $flow_build/reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $flow_build/reports/eco_hold.rpt
write_figures $flow_build/reports/eco_figures.txt $figures
write_db $flow_build/eco.odb
step_done write
