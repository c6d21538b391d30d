# Setup, slew and hold repair on global-route parasitics, at the slow and fast corners
# The repairs run between -start_incremental and -end_incremental, so that the nets that
# they leave alone keep their global-route parasitics. Only the new and resized cells are
# legalised (legalize_procs.tcl), and the incremental route that ends the stage routes
# only their nets. Stage global_route then routes the repaired placement afresh with the
# router's resistance-aware layer assignment, which is what the detailed route follows.
source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] late_procs.tcl]
source [file join [file dirname [info script]] repair_procs.tcl]
source [file join [file dirname [info script]] legalize_procs.tcl]
set ::clock_tree_built 1
# Stage route_repair_2 runs this script again on this stage's database.
if {![info exists route_repair_stages]} {
  set route_repair_stages {hold_repair route_repair}
}
load_stage [lindex $route_repair_stages 0]
flow_exceptions
pad_wide_cells

clock_trunk_layers
set_wire_rc -clock -layers {M6 M7}
routing_adjustments
pin_access
# Five rounds against overflow. On the hold-repaired placement of run staging-pass, thirty
# rounds took 2 h 02 min and left overflow 741 at -797.8 ps (TNS -977.1 ns), where five
# left 3,772 at -331.5 ps: the detours that clear the overflow lengthen the paths through
# the congested places, and the repairs below cannot take them back (-492.0 ps after the
# slew repair). From the five-round route the stage ended at -259.2 ps in 1 h 16 min
# (trial r5). Stage global_route clears the overflow afresh on the repaired placement.
global_route -congestion_iterations 5 -allow_congestion -verbose

estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1

global_route -start_incremental -allow_congestion
set masters_before_repair [instance_masters]

# Slew and capacitance on the routed wire lengths. Nothing repaired them after global
# routing in run tree-pass, whose sign-off found 1,121 pins over the 320 ps slew limit
# at SS. The margins leave room for the difference between these estimates and the
# extracted parasitics.
repair_design -slew_margin 10 -cap_margin 10
report_wns -digits 1
report_tns -digits 1

# The clock is read without derates and without pessimism removal, with a margin for
# the derate on the unshared part of the clock, as in the repair after the tree.
clock_derates_off
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_utilization 70
restore_derates
report_wns -digits 1
report_tns -digits 1

# Hold on the global route at the slow and fast corners, with the constraints' derates.
# Hold repair on the placement (stage hold_repair) left -68.8 ps at SS on release 1.0's
# global route and -87.6 ps at FF in its sign-off. Here it read -51.8 ps at SS and -62.0
# ps at FF before this repair and +6.3 and +5.0 ps after it (route-layers trial). Repair
# keeps setup as it stands, and the buffers are bounded to 5% of the cells.
foreach corner {slow fast} {
  puts "hold before $corner [format %.1f [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]]"
}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -max_utilization 70
foreach corner {slow fast} {
  puts "hold after $corner [format %.1f [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]]"
}
report_wns -digits 1
report_tns -digits 1

legalize_changed $masters_before_repair
global_route -end_incremental -allow_congestion \
  -congestion_report_file $flow_build/reports/[lindex $route_repair_stages 1]_congestion.rpt
estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  puts "hold final $corner [format %.1f [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]]"
}
global_connect
check_placement -verbose
write_db $flow_build/[lindex $route_repair_stages 1].odb
report_design_area
