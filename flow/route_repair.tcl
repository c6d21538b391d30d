# Setup repair on global-route parasitics at the slow corner
# The incremental route that should follow a repair after global routing stopped with
# GRT-0228 (an edge usage of 65535, the counter wrapping below zero) in run full-pass. This
# stage therefore routes, repairs on that route's parasitics and legalizes, and the
# global_route stage after it routes the repaired placement afresh.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] late_procs.tcl]
source [file join [file dirname [info script]] repair_procs.tcl]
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
global_route -congestion_iterations 30 -allow_congestion -verbose

estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1

# Slew and capacitance on the routed wire lengths. Nothing repaired them after global
# routing in run tree-pass, whose sign-off found 1,121 pins over the 320 ps slew limit
# at SS. The margins leave room for the difference between these estimates and the
# extracted parasitics.
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1

# The clock is read without derates and without pessimism removal, with a margin for
# the derate on the unshared part of the clock, as in the repair after the tree.
clock_derates_off
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_utilization 70
restore_derates
estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
write_db $flow_build/[lindex $route_repair_stages 1].odb
report_design_area
