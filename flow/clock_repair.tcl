# Setup and hold repair against the built tree
source [file join [file dirname [info script]] setup_corners.tcl]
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

# scan_en stays free, so the shift paths through SI get their hold repaired as well.
repair_design
repair_timing -setup -repair_tns 100 -max_utilization 70
# The register files want 50 ps of hold on every input. The kit's hold buffers give it in far
# fewer cells than plain buffers, so repair may use them although synthesis may not.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 5 -max_utilization 70
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
write_db $flow_build/clock_repair.odb

estimate_parasitics -placement
report_design_area
report_clock_skew -digits 1
foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $flow_build/reports/clock_repair_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $flow_build/reports/clock_repair_hold.rpt
report_checks -path_delay max -group_path_count 3 -digits 1
