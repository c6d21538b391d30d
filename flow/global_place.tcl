# Global placement, port buffers and electrical repair
source [file join [file dirname [info script]] setup.tcl]
load_stage scan
check_constraints
pad_wide_cells

# Placement is timed in functional mode. With scan_en free, its unbuffered net to some
# 18,000 scan flops read as a 6.4 ns miss, and the timing-driven placer diverged after the
# coalescer's region had settled (HPWL from 0.96 to 16 m, overflow stuck at 0.27).
set_case_analysis 0 [get_ports scan_en]

global_placement -timing_driven -routability_driven -density $place_density

# Every port that switches gets its own buffer at the pin.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

global_connect
report_design_area
write_db $flow_build/global_place.odb
