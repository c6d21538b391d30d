# Detailed routing
source [file join [file dirname [info script]] setup_corners.tcl]
set ::clock_tree_built 1
load_stage global_route

clock_trunk_layers
detailed_route -output_drc $flow_build/reports/detail_route_drc.rpt \
  -output_maze $flow_build/reports/detail_route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas
if {![design_is_routed]} {
  utl::error FLW 60 "Nets are left unrouted after detailed routing."
}
write_db $flow_build/detail_route.odb
