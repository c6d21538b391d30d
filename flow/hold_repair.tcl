# Hold repair at the fast and slow corners
source [file join [file dirname [info script]] setup_corners.tcl]
set ::clock_tree_built 1
load_stage clock_repair
flow_exceptions
pad_wide_cells
estimate_parasitics -placement

report_worst_slack -min -digits 1
report_tns -min -digits 1

# OpenSTA's removal of clock reconvergence pessimism makes each repair move cost seconds on
# this tree, and without it the derates alone would fail every short path by the derate on
# the tree above it. The session therefore repairs hold without derates and without that
# removal, to a margin for the derates on the branches that are not shared.
unset_timing_derate
sta::set_crpr_enabled 0

# The register files' inputs need 50 ps of hold at every corner. The kit's hold buffers
# (HB*xp67) are barred with the other xp67 cells in synthesis; repair may use them.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 20 -max_buffer_percent 30 -max_utilization 70
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
write_db $flow_build/hold_repair.odb

# The figures below are read as sign-off reads them, with the constraints' derates and
# with pessimism removal.
proc restore_derates {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {[string match "set_timing_derate *" $line]} { eval $line }
  }
}
restore_derates $project_root/constraints/daphnis_cu.flow.sdc
sta::set_crpr_enabled 1
estimate_parasitics -placement
report_design_area
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_wns -digits 1
report_checks -path_delay min -group_path_count 10 -digits 1 > $flow_build/reports/hold_repair_hold.rpt
report_checks -path_delay min -group_path_count 3 -digits 1
