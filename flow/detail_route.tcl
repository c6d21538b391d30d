# Detailed routing
source [file join [file dirname [info script]] setup_corners.tcl]
set ::clock_tree_built 1
load_stage global_route

clock_trunk_layers
# The rounds are bounded so that the stage ends within the session. Run full-pass took
# 2 h 20 min for rounds 0 to 12 at eight threads (76,018 violations after round 0, 938 after
# round 12), and its later rounds took 15 minutes each in the writeback band. What is left
# after the last round is in the DRC report, for the ECO stage and sign-off's drc.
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
