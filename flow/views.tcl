# Hand-off timing views of the routed block at one corner: parasitics, timing model and port timing
# Each corner gets a session of its own, since with several corners loaded the fast
# model would take the slow corner's clock-to-output times.
set flow_build $::env(FLOW_BUILD)
set project_root [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set views $flow_build/views
set_thread_count $::env(FLOW_THREADS)
file mkdir $views $flow_build/reports

if {$corner ni {SS TT FF}} {
  utl::error FLW 400 "VIEW_CORNER is $corner, not one of SS, TT and FF."
}
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_db $flow_build/final.odb

# Parasitics
# The kit has one set of extraction rules, so the three corners share their resistance
# and capacitance and differ in the cells only.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/daphnis_cu.$corner.spef
read_spef $views/daphnis_cu.$corner.spef

# Functional constraints without input drivers
# write_timing_model counts the clock port's driving cell into every arc, and an input's
# into its own arcs, and the parent adds its own drivers on top. The SDC is therefore
# read with set_driving_cell switched off, so that every port of the model starts from
# an ideal edge.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $project_root/constraints/daphnis_cu.func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Timing model
# The model takes no port delays, loads or derates from the SDC.
write_timing_model -library_name daphnis_cu_$corner -cell_name daphnis_cu $views/daphnis_cu.$corner.lib

# Port timing of the block
# Each interface's worst bit in the terms of the model's arcs, with the SDC's derates and
# without them. An input's margin is its data delay less the capture clock's latency plus
# the check, and an output's time is its arrival under the SDC's load, both clocks rising
# at zero. Port delays are equal across an interface, so its worst slack names its worst bit.
suppress_message STA 1010
set interfaces {lsu lsu_* wb wb_* l1_req l1_req_* l1_rsp l1_rsp_* tlb tlb_* apb apb_*}
set report [open $flow_build/reports/views_ports.$corner.txt w]
puts $report "# port timing of [file normalize $flow_build/final.odb] at $corner, ps and fF"
dict for {interface pattern} $interfaces {
  puts $report "interface $interface $pattern"
}
puts $report "load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [lindex [all_outputs] 0] max]]"

proc ps {seconds} {
  return [format "%.3f" [sta::time_sta_ui $seconds]]
}

proc worst_path {args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {![$path_end is_check] && ![$path_end is_output_delay]} continue
    if {$worst eq "" || [$path_end slack] < [$worst slack]} { set worst $path_end }
  }
  return $worst
}

foreach condition {ocv nominal} {
  if {$condition eq "nominal"} { unset_timing_derate }
  dict for {interface pattern} $interfaces {
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    foreach {figure side ports} [list setup max $inputs hold min $inputs] {
      if {![llength $ports]} continue
      set path_end [worst_path -from $ports -path_delay $side]
      if {$path_end eq ""} continue
      set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
      set clock [$path_end target_clk_delay]
      set margin [expr {$side eq "max" ? $data - $clock + [$path_end margin] : $clock - $data + [$path_end margin]}]
      puts $report "$figure $interface $condition [ps $margin] [get_full_name [[$path_end path] pin]]"
    }
    foreach {figure side} {clock_to_output_max max clock_to_output_min min} {
      if {![llength $outputs]} continue
      set path_end [worst_path -to $outputs -path_delay $side]
      if {$path_end eq ""} continue
      set start [get_full_name [[[$path_end path] start_path] pin]]
      puts $report "$figure $interface $condition [ps [$path_end data_arrival_time]] $start"
    }
  }
}

# Input pin capacitance, wire and loads, the largest of each interface
dict for {interface pattern} $interfaces {
  set largest ""
  foreach port [get_ports -quiet -filter "direction == input" $pattern] {
    set capacitance [[get_nets [get_full_name $port]] capacitance [sta::cmd_scene] max]
    if {$largest eq "" || $capacitance > $largest} { set largest $capacitance }
  }
  if {$largest ne ""} {
    puts $report "capacitance $interface block [format %.4f [sta::capacitance_sta_ui $largest]]"
  }
}
close $report
utl::info FLW 401 "Wrote the $corner views and the port timing report."
