# Global routing of the placement repaired on global-route parasitics
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] late_procs.tcl]
set ::clock_tree_built 1
load_stage route_repair
flow_exceptions
pad_wide_cells

# Layers
# The reserved M7 tracks and the keep-out are obstructions in the database already.
clock_trunk_layers
set_wire_rc -clock -layers {M6 M7}
routing_adjustments

# A route with overflow left is kept, so that the run reaches sign-off with every figure;
# the overflow is in the log's final congestion report and in the table of runs.
pin_access
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $flow_build/reports/global_route_congestion.rpt \
  -verbose

# Setup was repaired on the parasitics of the route before this one (stage route_repair).
# This route is not repaired again, so the database it writes carries the routes that
# detailed routing follows.
estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1

# The kit's technology file carries no antenna rules, so this check can find nothing here.
check_antennas

global_connect
check_placement -verbose
write_db $flow_build/global_route.odb

estimate_parasitics -global_routing
report_design_area
report_tns -digits 1
report_wns -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $flow_build/reports/global_route_setup.rpt
report_checks -path_delay max -group_path_count 3 -digits 1
