include = "signoff/lpu.limits.toml"
design = "design.json"

# The layout's folder, which a trial run can point elsewhere with -D layout=...
[vars]
layout = "build/pnr"

[files]
synth = "build/synth/lpu.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# Scan inserted by the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flip-flop but the reset synchronizer's for a scan flop and stitches the chains, which scan_en holds off in functional mode"

# Clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, released through the two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_line_state.u_ahb_slave.readback_req"]
reason = "readback request, held high until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_line_state.u_readback.ack"]
reason = "readback acknowledge, held high until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_tree.branch_stage", "u_line_state.idle_hold"]
reason = "status bits, core in reset and core idle, each straight from a register"

[[crossing]]
scheme = "qualified"
from = ["u_line_state.u_ahb_slave.request_entry", "u_line_state.u_ahb_slave.request_half"]
reason = "readback address, held from the request until the acknowledge and read only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_line_state.u_readback.data_hold"]
reason = "readback data, held from its capture until the next readback and read only after the synchronized acknowledge"

# Kit macros
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Inputs that the AHB-Lite slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the slave takes a transfer on htrans[1] alone and has no use for the burst, protection or lock attributes"
