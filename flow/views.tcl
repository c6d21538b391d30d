# Hand-off views of the routed block at one corner: abstract, timing model and parasitics
# Each corner gets a session of its own, since with several corners loaded the fast
# model would take the slow corner's clock-to-output times.
set flow_build $::env(FLOW_BUILD)
set project_root [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set views $flow_build/views
set_thread_count $::env(FLOW_THREADS)
file mkdir $views

set process [dict get {slow SS fast FF typical TT} $corner]
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_db $flow_build/final.odb

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/daphnis_cu.$corner.spef

# Timing model of the functional mode
# The inputs are left undriven, so that the model does not count our assumed driver
# into its arcs a second time when the parent adds its own.
set ::clock_tree_built 1
read_sdc $project_root/constraints/daphnis_cu.func.sdc
set_drive 0 [all_inputs]
read_spef $views/daphnis_cu.$corner.spef
write_timing_model -library_name daphnis_cu_$corner -cell_name daphnis_cu $views/daphnis_cu.$corner.lib

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/daphnis_cu.lef
}
