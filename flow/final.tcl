# Fill, the final database, and the views that the stream and sign-off read
source [file join [file dirname [info script]] setup_corners.tcl]
set ::clock_tree_built 1
load_stage eco

# Decap cells placed after routing can break spacing to the wires, so the rows take plain
# fillers only.
# Every flavour in use needs fillers of its own implant. With LVT fillers alone the placer
# stopped with DPL-0050 (no fillers for SLVTN) on the routed database of run full-pass.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Every net is routed, so the global route's guides are no longer read. They are 1.41
# million boxes, 38 MB of the 220 MB routed database of run verdict-pass, and sign-off sizes
# the memory of each of its tool runs by the database's size.
set guides 0
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
    incr guides
  }
}
utl::info FLW 127 "Removed $guides route guides."

write_db $flow_build/final.odb
write_def $flow_build/final.def
write_verilog $flow_build/final.v
write_verilog -include_pwr_gnd $flow_build/final_pg.v
