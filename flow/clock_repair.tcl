# Electrical repair against the built tree, at the slow corner
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] late_procs.tcl]
set ::clock_tree_built 1
load_stage clock_tree
flow_exceptions
pad_wide_cells
estimate_parasitics -placement

report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $flow_build/reports/clock_tree_setup.rpt

# Repair
# Timing repair is left out for now. Against port delays that refer to the tree's register
# pins, setup repair took about a second and a half a move and had not ended after 30
# minutes, and hold repair made no move in 35 minutes at both corners.
repair_design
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
