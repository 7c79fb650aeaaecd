include = "signoff/vlu.limits.toml"
design = "design.json"
patience = 4

# The flow's build folder; another may be named with -D build=FOLDER
[vars]
build = "build/vlu"

[files]
synth = "$build/1_synth.v"
odb = "$build/9_final.odb"
gds = "$build/9_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vlu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlu_shift.sdc"]

# Macros: the kit's views, the project's own simulation model
[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; the RTL ties scan_out low"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_request", "u_apb.status_request"]
to = ["u_apb.u_cfg_request_sync.stage1", "u_apb.u_status_request_sync.stage1"]
reason = "Request toggles of the configuration and status handshakes, launched on pclk and taken into clk by two-stage synchronizers."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_ack", "u_apb.status_ack"]
to = ["u_apb.u_cfg_ack_sync.stage1", "u_apb.u_status_ack_sync.stage1"]
reason = "Acknowledge toggles of the two handshakes, returned on clk and taken into pclk by two-stage synchronizers."

[[crossing]]
scheme = "synchroniser"
from = ["apb_reset_n"]
to = ["u_apb_running_sync.stage1"]
reason = "Synchronized APB reset (the flop of u_apb_reset_sync.stage2, which synthesis names after its output net apb_reset_n), taken into clk by a two-stage synchronizer so that the core takes no configuration transfer while the APB domain is in reset."

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_held_dsp_en", "u_apb.cfg_held_cnt_en", "u_apb.cfg_held_loads", "u_apb.cfg_held_replay"]
reason = "Held copy of CTRL and WMARK. It is stable from before the request toggle flips until its acknowledge returns, and clk captures it only on a synchronized toggle edge."

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_loads", "u_apb.held_replay", "u_apb.held_counter", "u_apb.held_orphan"]
reason = "Status snapshot. It is stable from its capture on clk until the next request, and pclk copies it only when the synchronized acknowledge arrives."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "The core reset pin is asynchronous and drives only the first stage of its synchronizer, whose output is the synchronous reset of the clk domain."

[[crossing]]
scheme = "reset"
from = ["preset_n"]
to = ["u_apb_reset_sync.stage1"]
modes = ["func"]
reason = "The APB reset pin is asynchronous and drives only the first stage of its synchronizer, whose output is the synchronous reset of the pclk domain."

# Inputs that the register map ignores
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Registers are word aligned, and the interface ignores the byte offset of the address."

[[allow]]
what = "unread_input"
names = ["apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
         "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
         "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "No writable register has a field in bits 15:7 or 31:24, and the interface ignores writes to them."

# Power on the sustained workload's steady state
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
