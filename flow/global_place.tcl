# Global placement, port buffers and electrical repair
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] late_procs.tcl]
load_stage scan
check_constraints
pad_wide_cells

# Placement is timed in functional mode. With scan_en free, its unbuffered net to some
# 18,000 scan flops read as a 6.4 ns miss, and the timing-driven placer diverged after the
# coalescer's region had settled (HPWL from 0.96 to 16 m, overflow stuck at 0.27).
set_case_analysis 0 [get_ports scan_en]

# A partial blockage keeps 60% of the sites in the writeback relief region free of cells
# during global placement. The detailed placer treats any blockage as full and would empty
# the region, so the blockage is taken away again before legalization.
set relief [create_blockage -region [writeback_relief_region] -max_density 40]
utl::info FLW 82 "Placement density held to 40% in [writeback_relief_region] um."
global_placement -timing_driven -routability_driven -density $place_density
odb::dbBlockage_destroy $relief

# Every port that switches gets its own buffer at the pin.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Cells out of the keep-out
# The placer counts the keep-out's blockage only as density, and with the store check the
# block is dense enough that timing-driven placement left seven of its buffers inside it. Each
# cell that overlaps a full blockage moves to the nearer of the blockage's west and south
# edges, and detailed placement legalises it there.
set moved 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax] || [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
    set west [expr {[$cell xMax] - [$box xMin]}]
    set south [expr {[$cell yMax] - [$box yMin]}]
    if {$west <= $south} {
      $inst setLocation [expr {[$box xMin] - [$cell getDX]}] [$cell yMin]
    } else {
      $inst setLocation [$cell xMin] [expr {[$box yMin] - [$cell getDY]}]
    }
    incr moved
  }
}
utl::info FLW 83 "Moved $moved cells out of full placement blockages."

global_connect
report_design_area
write_db $flow_build/global_place.odb
