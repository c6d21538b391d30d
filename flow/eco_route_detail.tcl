# Detailed routing of the ECO's changes
# The session holds the database only, without libraries, constraints or parasitics, for
# memory: the router's whole-die rounds took 20 GB on this block (ECO study, trial B).
set flow_build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
source [file join [file dirname [info script]] kit_rules.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

read_db $flow_build/eco_route_repair.odb
clock_trunk_layers
set block [ord::get_db_block]
step_done load

# Rounds 0 to 2 route only the nets without wires, around the wires that are kept, and
# repair nothing else. The later rounds repair markers, old and new, so the ECO gets the
# rounds of the main detailed route.
# detailed_route can stop with DRT-1231 (a pin without access point) on nets that the ECO
# did not touch. Their wires are removed too and the run starts again.
set route_log $flow_build/reports/eco_route_detail_router.log
set report $flow_build/reports/eco_route_detail_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {
    tee -file $route_log [list detailed_route -droute_end_iter 8 \
      -output_drc $report \
      -output_maze $flow_build/reports/eco_route_detail_maze.log \
      -drc_report_iter_step 5 \
      -verbose 1]
  } message]
  if {!$failed} break
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  set blocked [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$attempt == 3 || [llength $blocked] == 0} {
    utl::error FLW 150 "Detailed routing failed on attempt $attempt: $message"
  }
  # The router names a port's pin PIN/port.
  set nets {}
  foreach {match pin} $blocked {
    if {[string match PIN/* $pin]} {
      set bterm [$block findBTerm [string range $pin 4 end]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
      continue
    }
    set split [string last / $pin]
    if {$split < 0} continue
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  set nets [lsort -unique $nets]
  if {[llength $nets] == 0} {
    utl::error FLW 151 "Detailed routing stopped at pins that belong to no net: [lindex $blocked 1]"
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  utl::info FLW 152 "Attempt $attempt stopped at [expr {[llength $blocked] / 2}] pins without access point. Their [llength $nets] nets are routed again."
}
utl::info FLW 153 "Detailed routing left [count_markers $report] markers."
step_done detailed_route

# Unrouted nets are left for eco_route.tcl, which then keeps eco.odb.
write_db $flow_build/eco_route_detail.odb
step_done write
