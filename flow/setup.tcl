# Common setup of our own stages
set flow_build $::env(FLOW_BUILD)
set project_root [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(FLOW_THREADS)

# Slow corner in both flavours, and the macro's only view
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib

source [file join [file dirname [info script]] kit_rules.tcl]

# Target density of global placement, by which the floorplan also sizes its bands
set place_density 0.6

source [file join [file dirname [info script]] stage_procs.tcl]
