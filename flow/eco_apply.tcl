# The ECO's swaps made on the routed database as detailed routing wrote it
# eco.tcl chose them on extracted parasitics. Each line of eco_swaps.txt names a cell and
# its new master, which must be the same function, size and pins at another threshold
# voltage. The wires, with the router's patches, stay as they are.
source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
set ::clock_tree_built 1

load_stage detail_route
flow_exceptions
step_done load

set db [ord::get_db]
set block [ord::get_db_block]
set slvt_before [slvt_count $block]
set swaps [open $flow_build/eco_swaps.txt]
set count 0
while {[gets $swaps line] >= 0} {
  if {[llength $line] != 2} {
    utl::error FLW 123 "Line [expr {$count + 1}] of eco_swaps.txt is not a cell and a master: $line"
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 124 "eco_swaps.txt names cell $name or master $master_name, which the routed database does not hold."
  }
  set before [footprint $inst]
  set old [$inst getMaster]
  if {[$master getWidth] != [$old getWidth] || [$master getHeight] != [$old getHeight]
      || ![$inst swapMaster $master] || [footprint $inst] ne $before} {
    utl::error FLW 125 "Swapping $name to $master_name would change its function, size, place or orientation."
  }
  incr count
}
close $swaps
utl::info FLW 126 "Made $count swaps of eco_swaps.txt."
report_slvt_share $block $slvt_before
if {![design_is_routed -verbose]} {
  utl::error FLW 95 "Nets are left unrouted after the ECO."
}
write_db $flow_build/eco.odb
step_done write

# Figures of the written database
define_process_corner -ext_model_index 0 X
extract_routed $flow_build/eco.spef
report_parasitic_annotation
report_design_area
report_routed_timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $flow_build/reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $flow_build/reports/eco_hold.rpt
report_checks -path_delay max -group_path_count 3 -digits 1
step_done final_extraction
