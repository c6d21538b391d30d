# Fill, the final database, and the views that the stream and sign-off read
source [file join [file dirname [info script]] setup_corners.tcl]
set ::clock_tree_built 1
load_stage detail_route

# Decap cells placed after routing can break spacing to the wires, so the rows take plain
# fillers only.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

write_db $flow_build/final.odb
write_def $flow_build/final.def
write_verilog $flow_build/final.v
write_verilog -include_pwr_gnd $flow_build/final_pg.v
