# Daphnis-CU synthesis, run by the flow's Yosys step in place of its stock script
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Arrays become registers word by word before generic synthesis. Its memory passes would
# merge neighbouring words into wide ones, and the flops would then be named after the
# wide words, so that a name such as desc_offset[1][0] meant another bit than in the RTL.
yosys proc
memory_collect
memory_map
opt_clean

# Every module keeps its boundary until the cells are mapped, and the netlist is
# flattened afterwards. Each cell then carries its module's path, by which the floorplan
# finds the coalescer, the crossbar and the split unit. Module ports are registered, so
# little is lost across the boundaries.
setattr -mod -set keep_hierarchy 1 *

# Generic synthesis
synth -top $::env(DESIGN_NAME) -run :fine {*}$::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Clock gates
# Registers that share an enable get one gate. Its test enable is tied low here and
# moved to scan_en once the netlist is flat. The port registers keep their enables as
# multiplexers and take the clock straight from the tree, so that a gate's delay does
# not move them away from the mean arrival that the port budgets assume.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS) \
  * dcu_input_reg %d dcu_l1_request_port %d dcu_l1_return_port %d dcu_writeback_port %d

# Flop names
# Each flop is named after the register bit that it holds, which keeps equivalence simple.
splitnets
yosys rename -wire t:\$_*DFF*

# Flops
# The only flop with a Q output has no scan twin, and SLVT flops are kept out.
dfflibmap {*}$lib_args {*}$lib_dont_use_args -dont_use *_ASAP7_75t_SL
opt
setundef -zero

# Logic
# The store check compares every lane's pages with every micro-TLB entry and has its cycle to
# itself. Mapped with the flow's scripts and the clock period, its array came out at twice the
# area of ABC's own script without a delay target, so it is mapped that way and everything
# else for speed.
set area_args {}
foreach {option value} $abc_args {
  if {$option ni {-script -constr -D}} {
    lappend area_args $option $value
  }
}
log_cmd abc {*}$area_args dcu_store_check*
log_cmd abc {*}$abc_args * dcu_store_check* %d

# Flat netlist
setattr -mod -unset keep_hierarchy *
flatten
yosys cd $::env(DESIGN_NAME)
proc hierarchical_name {name suffix} {
  if {![string match {$flatten*} $name]} { return $suffix }
  return [string map {\\ {}} [lindex [split [string range $name 9 end] $] 0]]$suffix
}
set index 0
foreach cell [split [string trim [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL) n:*clockgate* %i]] \n] {
  set name [lindex [split $cell /] end]
  connect -port $name SE scan_en
  yosys rename $name [hierarchical_name $name clock_gate_[incr index]]
}
foreach cell [split [string trim [tee -q -s result.string select -list c:\$flatten*]] \n] {
  set name [lindex [split $cell /] end]
  yosys rename $name [hierarchical_name $name _[incr index]_]
}
yosys cd
opt_clean -purge
splitnets
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
