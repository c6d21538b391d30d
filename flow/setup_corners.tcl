# Common setup of the stages from the clock tree on, at the slow and the fast corner
set flow_build $::env(FLOW_BUILD)
set project_root [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(FLOW_THREADS)

# Setup is closed at SS and hold at SS and FF. The macro has only its typical view.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*]
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_128x64.lib
}

source [file join [file dirname [info script]] kit_rules.tcl]
source [file join [file dirname [info script]] stage_procs.tcl]
source [file join [file dirname [info script]] late_procs.tcl]
