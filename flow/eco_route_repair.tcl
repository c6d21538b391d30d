# Sizing, slew, capacitance and hold repair on the routed database, and the incremental
# global route of the changes
# The repairs read the extracted parasitics of every net that they leave alone. Detailed
# routing of the changes runs in eco_route_detail.tcl.
source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] repair_procs.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
set ::clock_tree_built 1

load_stage eco
flow_exceptions
pad_wide_cells
clock_trunk_layers
set_wire_rc -clock -layers {M6 M7}
routing_adjustments
step_done load

# Parasitics
# The swaps of stage eco kept every wire, so the SPEF of the routed database is that of
# eco.odb too. It is read, not extracted, since extraction drops the router's patches from
# the wires of the session that runs it, and this session writes a database.
foreach corner {slow fast} {
  read_spef -corner $corner $flow_build/detail_route.spef
}
report_parasitic_annotation
report_figures input
set input_worst [worst_setup]
step_done parasitics

# Clock network and snapshot
hold_clock_network
set block [ord::get_db_block]
set cells_before [dict create]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [footprint $inst]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}
step_done snapshot

# Setup by sizing
# Sizing runs before the global router's callbacks are set up, since a move made while
# incremental global routing is open costs its nets their wires, even a swap that leaves
# the pins as they are (1,969 of 5,768 removed wires in the ECO study, section 3). With no
# parasitics source, a resized cell's nets keep their extracted parasitics.
clock_derates_off
repair_timing_routed -setup -setup_margin 15 -repair_tns 100 -sequence "sizeup" \
  -max_iterations 40 -max_utilization 70
restore_derates
report_figures sizing
step_done sizing

# Side loads sized back
# A cell sized up loads the net that drives it more, which can slow the worst paths
# through that net. Such cells are sized back, in rounds, until the worst slack is no
# worse than before sizing, and all of the sizing is undone if that does not get there.
set db [ord::get_db]
set sized_back 0
for {set round 1} {$round <= 6 && [worst_setup] < $input_worst - 0.05} {incr round} {
  set side_loads [sized_side_loads $masters_before 50]
  if {![dict size $side_loads]} break
  dict for {name inst} $side_loads {
    $inst swapMaster [$db findMaster [dict get $masters_before $name]]
    incr sized_back
  }
  utl::info FLW 140 [format "Round %d: sized back %d side loads, worst setup slack %.1f ps." \
    $round [dict size $side_loads] [worst_setup]]
}
if {[worst_setup] < $input_worst - 0.05} {
  foreach inst [$block getInsts] {
    set master [dict get $masters_before [$inst getName]]
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [$db findMaster $master]
      incr sized_back
    }
  }
  utl::warn FLW 141 "Sizing left the worst setup slack worse than before and is undone."
}
utl::info FLW 142 "Sized back $sized_back cells."
report_figures sizing_checked
step_done sizing_check

# Incremental global routing opened
# From here on the global router records every net that a change touches, removes its
# wire and routes it again at the end. Setting a resized cell on its own place puts its
# nets on that record.
global_route -start_incremental -allow_congestion
set resized 0
foreach inst [$block getInsts] {
  if {[dict get $cells_before [$inst getName]] ne [footprint $inst]} {
    lassign [$inst getLocation] x y
    $inst setLocation $x $y
    incr resized
  }
}
utl::info FLW 143 "$resized resized cells handed to the incremental global route."
step_done router_setup

# Slew and capacitance, then hold
# Slew repair runs first, since after the hold repair it took fast-corner hold from -44.0
# to -71.8 ps (ECO study, section 3). The nets that these repairs add or change are
# estimated on Steiner trees.
est::set_parasitics_src placement
repair_design -slew_margin 0 -cap_margin 0 -max_utilization 70
report_figures design
step_done design_repair

# Hold
# Hold buffers are bounded to 2% of the cells and keep the setup margin, so that they stay
# off paths whose setup the Steiner estimates read too kindly.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
clock_derates_off
repair_timing_routed -hold -setup_margin 15 -hold_margin 2 -max_buffer_percent 2 -max_utilization 70
restore_derates
report_figures hold
step_done hold_repair

# Changes
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne [footprint $inst]} {
    incr resized
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
utl::info FLW 144 "$resized cells resized, $added added, $removed removed."

# Legalization of the new and resized cells, every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [footprint $inst]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
report_figures legalized
step_done legalization

# Nets to route again
# A net is changed when its pins changed, or when a cell on it is new, moved or resized.
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [footprint $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}

# Incremental global route and wire removal
global_route -end_incremental -allow_congestion \
  -congestion_report_file $flow_build/reports/eco_route_congestion.rpt

# The router routes again only the nets whose pins moved to other grid cells. A changed
# net that it left with its old wire would keep a wire that no longer fits its pins, so
# that wire is removed and the net keeps its old guides.
set unwired 0
set kept {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unwired
  } elseif {[dict exists $changed_nets [$net getName]]} {
    lappend kept $net
  }
}
foreach net $kept {
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 145 "[dict size $changed_nets] changed nets. The router removed the wires of $unwired nets, and [llength $kept] changed nets that kept theirs lost them here."
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getTermCount] < 2} continue
  if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} { incr unguided }
}
if {$unguided} {
  utl::error FLW 146 "$unguided nets have neither wires nor route guides."
}
step_done incremental_global_route

write_db $flow_build/eco_route_repair.odb
step_done write
