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
# so its check for wires is bypassed while it runs. It then estimates the nets of the
# cells that it swaps from Steiner trees, which read this block's nets shorter than their
# routes, and keeps the extracted parasitics of every other net. The extraction after
# the repair gives the real figures.
proc repair_timing_on_steiner {args} {
  rename ::design_is_routed ::design_is_routed_checked
  proc ::design_is_routed {args} { return 0 }
  catch {repair_timing {*}$args} result options
  rename ::design_is_routed {}
  rename ::design_is_routed_checked ::design_is_routed
  return -options $options $result
}
