# Electrical and setup repair against the built tree, at the slow corner
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] late_procs.tcl]
set ::clock_tree_built 1
load_stage clock_tree
flow_exceptions
pad_wide_cells
estimate_parasitics -placement

report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $flow_build/reports/clock_tree_setup.rpt

# Repair
# Global routing has read 20 to 45 ps worse than the routed block on this kit, so setup
# is repaired to a small margin here and again after global routing.
repair_design
estimate_parasitics -placement

# With OpenSTA's removal of clock reconvergence pessimism on, a repair iteration took
# 2.8 s on this tree, and 0.2 s with it off. Without it setup reads worse by the derates on
# the shared part of each path's clock, so the repair errs on the safe side.
sta::set_crpr_enabled 0
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70
sta::set_crpr_enabled 1
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
write_db $flow_build/clock_repair.odb

estimate_parasitics -placement
report_design_area
report_clock_skew -digits 1
report_tns -digits 1
report_wns -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $flow_build/reports/clock_repair_setup.rpt
report_checks -path_delay max -group_path_count 3 -digits 1
