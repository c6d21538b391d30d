include = "signoff/daphnis_cu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/daphnis_cu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/daphnis_cu.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

# Shift mode keeps the functional port budgets, since the SDC of that mode still times the ports.
[[timing.port]]
name = "lsu_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "wb_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "l1_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "tlb_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# The specification gives scan no budget, so the SDC gives each scan port half of its
# clock's period: 470 ps for the core chains in the functional mode and 5 ns in the shift
# mode and for the APB chain. The APB chain's 5 ns is no easier than the 470 ps below.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.470]
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 4.0

# Clock and reset ports carry no interface prefix, so they get their driver here.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_L"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apb_request", "u_csr.core_ack"]
reason = "the four-phase request and acknowledge, each through a two-flop synchroniser in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1_q"]
reason = "the core reset pin, synchronised by its own two flops and used synchronously"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1_q"]
reason = "the APB reset pin, synchronised by its own two flops and used synchronously"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2_q"]
reason = "the core's internal reset, synchronised into the APB domain so that an access during a core reset ends with an error"

[[crossing]]
scheme = "qualified"
from = ["u_apb.apb_address", "u_apb.apb_write", "u_apb.apb_write_data"]
reason = "held in the APB domain from the rise of the request until the acknowledge falls; the core reads them only while its synchronised request is high and its acknowledge low"

[[crossing]]
scheme = "qualified"
from = ["u_csr.core_read_data", "u_csr.core_error"]
reason = "held in the core domain while the acknowledge is high; the APB side takes them only when it sees the synchronised acknowledge"

# Inputs and outputs that the function leaves unused or fixed
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned and the interface ignores address bits [1:0]"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave starts its handshake on select and always inserts wait states, so ready never rises before the access phase"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "only CONTROL.FLUSH (bit 0) is written with data; a write of any value clears a counter"

[[allow]]
what = "constant_output"
names = ["l1_req_addr[0]"]
reason = "channel 0 always carries the chunk's even sector, so its sector address bit 0 (PA bit 5) is 0, and an empty store request has address zero"

# Power from the sustained stream of the workload run, without the reset and the warm-up
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The macro's Liberty gives it 2.30 to 2.47 mW as a staging macro in the workload (run
# tree-pass). The specification assumes 4 mW a staging macro, so the remainder to 4 mW of
# the least loaded one is added to every instance, and no staging macro is below 4 mW.
[power.macro_mw]
fakeregfile_128x64 = 1.70

# Planted faults of the project's own checks
[[fault]]
name = "unreset_warp_valid"
patch = "tests/cases/reset_check/unreset_warp_valid.patch"
command = "scripts/reset_check/run"
says = "RESET CHECK FAIL: lsu_req_ready is unknown"
