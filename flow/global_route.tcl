# Global route of the repaired placement
# Stage route_repair ends with the whole global route, which the database carries as route
# guides, so this stage reads the timing and congestion of those guides and routes nothing.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] late_procs.tcl]
set ::clock_tree_built 1
load_stage route_repair
flow_exceptions

clock_trunk_layers
set_wire_rc -clock -layers {M6 M7}

set block [ord::get_db_block]
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getTermCount] < 2} continue
  if {[llength [$net getGuides]] == 0} { incr unguided }
}
if {$unguided} {
  utl::error FLW 122 "$unguided nets have no route guides after route repair."
}

# The kit's technology file carries no antenna rules, so this check can find nothing here.
check_antennas

write_db $flow_build/global_route.odb

estimate_parasitics -global_routing
report_design_area
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $flow_build/reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $flow_build/reports/global_route_hold.rpt
report_checks -path_delay max -group_path_count 3 -digits 1
