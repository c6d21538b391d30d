# Global routing, then electrical repair on global-route parasitics at the slow corner
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] late_procs.tcl]
set ::clock_tree_built 1
load_stage clock_repair
flow_exceptions
pad_wide_cells

# Layers
# The reserved M7 tracks and the keep-out are obstructions in the database already.
clock_trunk_layers
set_wire_rc -clock -layers {M6 M7}
set_global_routing_layer_adjustment M2-M7 0.25

pin_access
global_route -congestion_iterations 50 \
  -congestion_report_file $flow_build/reports/global_route_congestion.rpt \
  -verbose

# Repair
estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Setup repair is left out, as at the clock tree stage.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/reports/global_route_congestion_design.rpt

# The kit's technology file carries no antenna rules, so this check can find nothing here.
check_antennas

global_connect
check_placement -verbose
write_db $flow_build/global_route.odb

estimate_parasitics -global_routing
report_design_area
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $flow_build/reports/global_route_setup.rpt
report_checks -path_delay max -group_path_count 3 -digits 1
