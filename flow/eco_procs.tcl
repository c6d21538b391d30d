# Procedures of the ECO stages on the routed database

set step_start [clock seconds]
proc step_done {step} {
  global step_start
  set now [clock seconds]
  utl::info FLW 90 [format "Step %s took %d s." $step [expr {$now - $step_start}]]
  set step_start $now
}

# Parasitics of the routed wires, read at both corners
# extract_parasitics rewrites the routed wires without the detailed router's patches (its
# min-area and via-enclosure rectangles) and keeps its parasitics in the database, so no
# database may be written after it.
proc extract_routed {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# As sign-off reads them, with the constraints' derates and pessimism removal on
proc report_routed_timing {} {
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  utl::info FLW 97 "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations."
}

# Setup at SS, hold at SS and FF, and the slew and capacitance violations, as sign-off
# reads them, with the constraints' derates and pessimism removal on. Slacks are in ps, to
# the tenth that the comparison of two results reads.
proc eco_figures {} {
  set figures [dict create]
  foreach {corner kind check} {slow max setup slow min hold fast min hold} {
    set scene [sta::find_scene $corner]
    dict set figures ${check}_${corner}_worst \
      [format %.1f [expr {[sta::worst_slack_scene $scene $kind] * 1e12}]]
    dict set figures ${check}_${corner}_total \
      [format %.1f [expr {[sta::total_negative_slack_scene_cmd $scene $kind] * 1e12}]]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  return $figures
}

proc report_figures {label {figures {}}} {
  if {![dict size $figures]} { set figures [eco_figures] }
  foreach {corner check} {slow setup slow hold fast hold} {
    utl::info FLW 130 [format "%s: %s at %s, worst %s ps, total %s ps." $label $check $corner \
      [dict get $figures ${check}_${corner}_worst] [dict get $figures ${check}_${corner}_total]]
  }
  set counts "[dict get $figures slew] slew and [dict get $figures capacitance] capacitance violations"
  if {[dict exists $figures markers]} { append counts ", [dict get $figures markers] detailed-route markers" }
  utl::info FLW 131 "$label: $counts."
}

proc write_figures {file figures} {
  set channel [open $file.tmp w]
  puts $channel $figures
  close $channel
  file rename -force $file.tmp $file
}

proc read_figures {file} {
  set channel [open $file]
  set figures [string trim [read $channel]]
  close $channel
  return $figures
}

proc count_markers {report} {
  if {![file exists $report]} { utl::error FLW 132 "Detailed-route report $report is missing." }
  set channel [open $report]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $markers
}

# dont_touch on every clock net and its drivers, so that no repair resizes the tree or
# routes its nets again
proc hold_clock_network {} {
  set nets 0
  set drivers 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    incr nets
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]} {
        [$iterm getInst] setDoNotTouch 1
        incr drivers
      }
    }
  }
  utl::info FLW 133 "dont_touch on $nets clock nets and $drivers clock drivers."
}

# Each cell's function, size, place and orientation, which a swap must leave as they are
proc footprint {inst} {
  return [list [regsub {_ASAP7_75t_S?L$} [[$inst getMaster] getName] ""] [$inst getLocation] [$inst getOrient]]
}

proc slvt_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}

proc report_slvt_share {block before} {
  set after [slvt_count $block]
  set cells [llength [$block getInsts]]
  utl::info FLW 121 [format "Swapped %d cells to SLVT: %d of %d cells are SLVT (%.2f%%), against %d before." \
    [expr {$after - $before}] $after $cells [expr {100.0 * $after / $cells}] $before]
}

# repair_timing switches to global-route estimates by itself while every net has wires,
# so its check for wires is bypassed while it runs. With no parasitics source set, every
# net then keeps the parasitics that were read from the SPEF, which stay exact for a
# threshold-voltage swap. With est::set_parasitics_src placement, the nets that a move
# changes are estimated from Steiner trees instead, which read this block's nets shorter
# than their routes.
proc repair_timing_routed {args} {
  rename ::design_is_routed ::design_is_routed_checked
  proc ::design_is_routed {args} { return 0 }
  catch {repair_timing {*}$args} result options
  rename ::design_is_routed {}
  rename ::design_is_routed_checked ::design_is_routed
  return -options $options $result
}

proc worst_setup {} {
  return [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
}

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

# Cells sized since a snapshot of masters that load a net on one of the worst setup paths
proc sized_side_loads {masters_before path_count} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {$pin in {"" NULL}} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name [get_cells -of_objects $load]]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![dict exists $masters_before $name]} continue
        if {[[$inst getMaster] getName] ne [dict get $masters_before $name]} {
          dict set found $name $inst
        }
      }
    }
  }
  return $found
}
