include = "signoff/lpu.limits.toml"
design = "design.json"

# The clocks check traces every port path of a 98,000-cell layout, which takes longer than its default time-out
patience = 3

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
from = ["u_line_state.reset_flag", "u_line_state.idle_hold"]
reason = "status bits, the core reset flag and core idle, each straight from a register; the flag holds a core reset until its echo has come back"

[[crossing]]
scheme = "synchroniser"
from = ["u_line_state.u_ahb_slave.u_status_sync.sync_stage[3]"]
reason = "echo of STATUS bit 1 into clk, from the status synchronizer's last stage of the reset flag, which stays high until the flag clears"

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

# Header bits that the specification gives no use
[[allow]]
what = "unread_input"
names = ["hdr_data[72]", "hdr_data[73]", "hdr_data[74]", "hdr_data[75]", "hdr_data[76]", "hdr_data[77]", "hdr_data[78]", "hdr_data[79]", "hdr_data[80]", "hdr_data[81]", "hdr_data[82]", "hdr_data[83]", "hdr_data[103]", "hdr_data[137]", "hdr_data[138]", "hdr_data[139]", "hdr_data[140]", "hdr_data[141]", "hdr_data[142]", "hdr_data[143]", "hdr_data[144]", "hdr_data[145]", "hdr_data[146]", "hdr_data[147]", "hdr_data[148]", "hdr_data[149]", "hdr_data[150]", "hdr_data[151]", "hdr_data[152]", "hdr_data[153]", "hdr_data[154]", "hdr_data[155]", "hdr_data[156]", "hdr_data[157]", "hdr_data[158]", "hdr_data[159]", "hdr_data[160]", "hdr_data[161]", "hdr_data[162]", "hdr_data[163]", "hdr_data[164]", "hdr_data[165]", "hdr_data[166]", "hdr_data[167]", "hdr_data[168]", "hdr_data[169]", "hdr_data[170]", "hdr_data[171]", "hdr_data[172]", "hdr_data[173]", "hdr_data[174]", "hdr_data[175]", "hdr_data[176]", "hdr_data[177]", "hdr_data[178]", "hdr_data[179]", "hdr_data[180]", "hdr_data[181]", "hdr_data[182]", "hdr_data[183]", "hdr_data[184]", "hdr_data[185]", "hdr_data[186]", "hdr_data[187]", "hdr_data[188]", "hdr_data[189]", "hdr_data[190]", "hdr_data[191]"]
reason = "the reserved bits 191:137, the sign of 1/w and the 12 low fraction bits of 1/w, which the perspective parameter leaves out by the interface specification's rule"
