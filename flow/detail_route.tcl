# Detailed routing
source [file join [file dirname [info script]] setup_corners.tcl]
set ::clock_tree_built 1
load_stage global_route

clock_trunk_layers
# Rounds 0 to 8 at most (-droute_end_iter 8 runs nine). In run verdict-pass they took 67
# minutes on 14 threads and left 2,387 markers, nearly all at the coalescer region's west
# edge. In run clean-pass rounds 9 to 13 took 59 minutes more on eight threads for 965
# left after round 13, the late rounds growing slower. A run from an empty folder must
# reach its sign-off verdict, of about 85 minutes, within a working session, so later
# rounds wait until the stages before routing take less time.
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
