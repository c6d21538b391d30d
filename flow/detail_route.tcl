# Detailed routing
source [file join [file dirname [info script]] setup_corners.tcl]
set ::clock_tree_built 1
load_stage global_route

clock_trunk_layers
# Eight rounds at most (0 to 7). In run clean-pass the rounds took 19, 17, 14, 9, 4, 4, 3
# and 3 minutes at eight threads and left 2,990 markers after round 7; the next six took
# 63 minutes more for 965 left after round 13, the late rounds growing slower. A run from
# an empty folder must reach its sign-off verdict, of about 85 minutes, within a working
# session, so the rounds after 7 are left out until the stages before routing take less
# time. What is left is in the DRC report and in sign-off's drc check.
detailed_route -droute_end_iter 8 \
  -output_drc $flow_build/reports/detail_route_drc.rpt \
  -output_maze $flow_build/reports/detail_route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas
if {![design_is_routed]} {
  utl::error FLW 60 "Nets are left unrouted after detailed routing."
}
write_db $flow_build/detail_route.odb
