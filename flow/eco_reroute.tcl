# Trial stage, outside the chain: slew, setup and hold repair on the routed database, with
# incremental routing of the changes
# Its detailed routing counted 2.36 million markers after 30% of round 0 on a database routed
# for two rounds (route study), so the chain's ECO stage (eco.tcl) keeps every wire instead.
# make eco_reroute writes eco_reroute.odb and leaves the chain's databases alone.
source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] repair_procs.tcl]
set ::clock_tree_built 1

source [file join [file dirname [info script]] eco_procs.tcl]

load_stage detail_route
flow_exceptions
pad_wide_cells
clock_trunk_layers
set_wire_rc -clock -layers {M6 M7}
routing_adjustments
step_done load

# Extraction
# The platform has one set of extraction rules, for both corners.
define_process_corner -ext_model_index 0 X
extract_routed $flow_build/eco_reroute_detail_route.spef
step_done extraction

# Estimates of the changed nets
# The repairs keep the extracted parasitics of the nets that they leave alone and
# estimate the nets that they add or change from Steiner trees. Estimates from
# incremental global routes stopped with GRT-0183 (heap underflow in 3D maze routing)
# during repair_design in a trial on the global-route database. estimate_parasitics
# must not run from here on, since it would replace every extracted net.
# Note that Steiner trees read this block's nets far shorter than their routes (-49 ps
# against -321 ps on the same global-route database), so the figures in session after
# repair are optimistic. The extraction at the end gives the real ones.
est::set_parasitics_src placement
report_parasitic_annotation
report_routed_timing
step_done report

# Cells and connections before repair, to find what it changed. The LVT and SLVT cells
# of one function share their layout, so a swap between them keeps the wires.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [footprint $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}
step_done snapshot

# One incremental route takes every net that the repairs and the legalization below
# change, and routes them all after the wire removal.
global_route -start_incremental -allow_congestion
step_done router_setup

# Clock-pin slew, on the extracted clock wires, as after the tree
utl::info FLW 113 "Sized up [repair_clock_slew 75 2] clock drivers for slew."
step_done clock_slew

# Slew and capacitance
# The nets that repair leaves alone carry their extracted parasitics, so the margins
# need only cover the estimates of the nets that it adds or changes.
repair_design -slew_margin 5 -cap_margin 5 -max_utilization 70
step_done slew_repair
report_routed_timing
step_done report

# Setup, by cell sizing and pin swaps only
# Buffering would replace routed nets by new trees for the detailed router to fit in.
# The clock is read without derates and without pessimism removal, with a margin for the
# derate on the unshared part of the clock, as in the repair after the tree.
# The repair is bounded by its iterations, since the optimistic estimates above would
# keep it sizing up cells for gains that the routes do not keep.
clock_derates_off
repair_timing_on_steiner -setup -setup_margin 15 -repair_tns 100 -max_utilization 70 \
  -sequence "vt_swap sizeup swap" -max_iterations 60 -verbose
step_done setup_repair
restore_derates
report_routed_timing
step_done report

# Hold, in two passes as in the hold repair stage
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
clock_derates_off
repair_timing_on_steiner -hold -hold_margin 2 -max_buffer_percent 10 -max_utilization 70
step_done hold_repair_fast
restore_derates
report_worst_slack -min -digits 1
report_tns -min -digits 1
step_done report
repair_timing_on_steiner -hold -hold_margin 2 -max_buffer_percent 10 -max_utilization 70
step_done hold_repair_exact
report_routed_timing
step_done report

# Legalization of new and resized cells
# Every other placed cell is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] ne [footprint $inst]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
step_done legalization

# Wire removal
# Nets whose pins changed or moved lose their wires and are routed again.
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    if {[footprint $inst] eq [dict get $cells_before $name]} continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}
set destroyed 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 91 "$changed_cells cells are new, resized or moved. $destroyed of [dict size $changed_nets] nets on their pins had wires, now removed."
step_done wire_removal

# Incremental global route
global_route -end_incremental -allow_congestion \
  -congestion_report_file $flow_build/reports/eco_reroute_congestion.rpt
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getTermCount] < 2} continue
  if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} { incr unguided }
}
if {$unguided} {
  utl::error FLW 98 "$unguided nets have neither wires nor route guides."
}
step_done incremental_global_route

# Detailed routing starts from the wires that are left. It is bounded at rounds 0 to 2, since
# late rounds of the main detailed route took 25 to 30 minutes each in the writeback band
# (run full-pass). What is left is in the DRC report.
# detailed_route can stop with DRT-1231 (a pin without access point) on nets that the ECO
# did not touch. Their wires are removed too and the run starts again.
set route_log $flow_build/reports/eco_reroute_detail_route.log
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {
    tee -file $route_log [list detailed_route -droute_end_iter 2 \
      -output_drc $flow_build/reports/eco_reroute_drc.rpt \
      -output_maze $flow_build/reports/eco_reroute_maze.log \
      -verbose 1]
  } message]
  if {!$failed} break
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  set blocked [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$attempt == 3 || [llength $blocked] == 0} {
    utl::error FLW 92 "Detailed routing failed on attempt $attempt: $message"
  }
  # The router names a port's pin PIN/port.
  set nets {}
  foreach {match pin} $blocked {
    set split [string last / $pin]
    if {[string match PIN/* $pin]} {
      set bterm [$block findBTerm [string range $pin 4 end]]
      if {$bterm ne "NULL"} { lappend nets [$bterm getNet] }
      continue
    }
    if {$split < 0} continue
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  if {[llength $nets] == 0} {
    utl::error FLW 93 "Detailed routing stopped at pins that belong to no net: [lindex $blocked 1]"
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  utl::info FLW 94 "Attempt $attempt stopped at [expr {[llength $blocked] / 2}] pins without access point. Their [llength [lsort -unique $nets]] nets are routed again."
}
set channel [open $flow_build/reports/eco_reroute_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
utl::info FLW 96 "Detailed routing left $markers markers."
step_done detailed_route

# The kit's technology file carries no antenna rules, so this check can find nothing here.
check_antennas -report_file $flow_build/reports/eco_reroute_antennas.rpt
if {![design_is_routed -verbose]} {
  utl::error FLW 95 "Nets are left unrouted after the ECO's detailed routing."
}
write_db $flow_build/eco_reroute.odb
step_done write

extract_routed $flow_build/eco_reroute.spef
report_design_area
report_routed_timing
report_checks -path_delay max -group_path_count 10 -digits 1 > $flow_build/reports/eco_reroute_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $flow_build/reports/eco_reroute_hold.rpt
step_done final_extraction
