# Detailed routing
source [file join [file dirname [info script]] setup_corners.tcl]
set ::clock_tree_built 1
load_stage global_route

clock_trunk_layers
# Rounds 0 to 16 only, so that the stage ends within a working session. In run full-pass
# the rounds took 5 h 4 min at eight threads and left 675 violations, the rounds from 12
# on taking 25 to 30 minutes each in the writeback band. What is left is in the DRC report.
detailed_route -droute_end_iter 16 \
  -output_drc $flow_build/reports/detail_route_drc.rpt \
  -output_maze $flow_build/reports/detail_route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas
if {![design_is_routed]} {
  utl::error FLW 60 "Nets are left unrouted after detailed routing."
}
write_db $flow_build/detail_route.odb
