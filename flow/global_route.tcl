# Global route of the repaired placement, resistance-aware
# The kit's lower layers are two to four times as resistive as M6 and M7 (M2 46, M4 20,
# M6 12 ohm/um in the platform's layer figures), and the router's default layer
# assignment keeps most wires low. In the route-layers trial, on the placement that stage
# route_repair left from release 1.0's hold-repaired database, a plain fresh route read
# -257.0 ps (TNS -105.0 ns) where the placement read -41.1 ps, with 170 to 210 ps of wire
# on each of the writeback engine's long nets. With -resistance_aware the router moves the
# critical nets up, and the same placement read -23.7 ps (TNS -0.6 ns) with no overflow;
# the placement of the route repair with hold repair read -16.5 ps (TNS -0.3 ns). The clock
# trunks also kept to M6 and M7 in that route. This stage therefore routes the whole design
# afresh; the incremental route that closes stage route_repair only serves the repairs.
# The route was judged on four threads, and the stage is pinned to that count (flow.mk),
# since a route repeats exactly only at a fixed thread count.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] late_procs.tcl]
source [file join [file dirname [info script]] legalize_procs.tcl]
set ::clock_tree_built 1
load_stage route_repair
flow_exceptions
pad_wide_cells
clock_trunk_layers
set_wire_rc -clock -layers {M6 M7}
routing_adjustments
pin_access
estimate_parasitics -placement
report_wns -digits 1

global_route -congestion_iterations 30 -allow_congestion -verbose -resistance_aware \
  -congestion_report_file $flow_build/reports/global_route_congestion.rpt

set block [ord::get_db_block]
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getTermCount] < 2} continue
  if {[llength [$net getGuides]] == 0} { incr unguided }
}
if {$unguided} {
  utl::error FLW 122 "$unguided nets have no route guides after global routing."
}

estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1

# Slew and capacitance on this route
# Route repair's slew and capacitance repair reads its own first route, and this route takes
# other layers and detours, so a driver that met its limit there can miss it here. The
# repair runs again with the same margins, and the incremental route takes only the nets
# that it changes.
global_route -start_incremental -allow_congestion
set masters_before_repair [instance_masters]
repair_design -slew_margin 10 -cap_margin 10
legalize_changed $masters_before_repair
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $flow_build/reports/global_route_setup.rpt
write_db $flow_build/global_route.odb

# The kit's technology file carries no antenna rules, so this check can find nothing here.
check_antennas

report_design_area
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $flow_build/reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $flow_build/reports/global_route_hold.rpt
report_checks -path_delay max -group_path_count 3 -digits 1
