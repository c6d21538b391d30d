# Fill, the final database, and the views that the stream and sign-off read
source [file join [file dirname [info script]] setup_corners.tcl]
set ::clock_tree_built 1
load_stage detail_route

filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

write_db $flow_build/final.odb
write_def $flow_build/final.def
write_verilog $flow_build/final.v
write_verilog -include_pwr_gnd $flow_build/final_pg.v
