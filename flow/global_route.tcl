# Global routing, then repair on global-route parasitics at the slow corner
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] late_procs.tcl]
set ::clock_tree_built 1
load_stage hold_repair
flow_exceptions
pad_wide_cells

# Layers
# The reserved M7 tracks and the keep-out are obstructions in the database already.
clock_trunk_layers
set_wire_rc -clock -layers {M6 M7}
# Horizontal routes over the macro rows have only M6, since the register files block M1 to
# M4, and the staging data crossing the middle pair of each row overflowed M4 and M6 at a
# flat 0.25 (13,232 gcells after three rounds). These reserves left 1,204.
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.1

# A route with overflow left is kept, so that the run reaches sign-off with every figure;
# the overflow is in the log's final congestion report and in the table of runs.
pin_access
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $flow_build/reports/global_route_congestion.rpt \
  -verbose

# Repair is left out here. Setup repair on global-route parasitics took the worst slack from
# -242.8 to -174.3 ps (pessimism removal off) in 27 minutes, but the incremental route that
# followed stopped with GRT-0228 (an edge usage of 65535), and the stage gave no database.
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
