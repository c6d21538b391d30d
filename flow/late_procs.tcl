# Flow-only exceptions, on top of the flow's constraints
# scan_en is left free so that the shift paths through the scan inputs are timed and
# repaired. Its own paths are not: it is held constant in both modes and changes only
# between shift and capture, with the clocks at the shift rate.
proc flow_exceptions {} {
  set_false_path -from [get_ports scan_en]
}
