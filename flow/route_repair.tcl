# Setup repair on global-route parasitics at the slow corner
# The repairs' changes are routed incrementally and the stage ends with the whole global
# route of the repaired placement. A fresh route of that placement gave back much of the
# repair (run clean-pass: -201.6 ps after repair, -405.1 ps on the fresh route), while the
# incremental route of the same repairs kept it (route study: -200.9 ps after repair,
# -205.6 ps once the incremental route ended, on the hold-repaired database of run
# verdict-pass). The incremental route also takes minutes where a fresh one took 35.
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

global_route -start_incremental -allow_congestion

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

detailed_placement
optimize_mirroring
global_route -end_incremental -allow_congestion \
  -congestion_report_file $flow_build/reports/[lindex $route_repair_stages 1]_congestion.rpt
estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
global_connect
check_placement -verbose
write_db $flow_build/[lindex $route_repair_stages 1].odb
report_design_area
