# Parasitics of the routed database, for the ECO
# Extraction rewrites the routed wires in memory without the detailed router's patches, so
# this session writes the SPEF only, and the ECO reads it in a session of its own.
source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
set ::clock_tree_built 1

load_stage detail_route
flow_exceptions
step_done load

# The platform has one set of extraction rules, for both corners.
define_process_corner -ext_model_index 0 X
extract_routed $flow_build/detail_route.spef
report_parasitic_annotation
step_done extraction

report_figures detail_route
