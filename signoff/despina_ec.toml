include = ["signoff/despina_ec.limits.toml", "signoff/despina_ec.power.toml"]
design = "design.json"

# power window of the workload run
# "-D window=search" selects the search phase of the same run for the second IR
# analysis.
[vars]
window = "workload"

[files]
synth = "build/despina_ec/synth.v"
odb = "build/despina_ec/final.odb"
gds = "build/despina_ec/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/despina_ec.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/despina_ec.sdc"]
vars = { SDC_MODE = "shift" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[power]
workload = "case=workload,workload"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin is released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*request_level", "*ack_level", "*irq_level"]
reason = "register-port request and acknowledge levels and the interrupt level, each into a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["*hold_addr", "*hold_we", "*hold_wdata", "*read_hold"]
reason = "request fields and read data are held while the synchronized request or acknowledge that selects them is up"

[[allow]]
what = "unread_input"
names = ["s_tok_tdata[30]", "s_tok_tdata[31]", "s_tok_tdata[32]", "s_tok_tdata[33]", "s_tok_tdata[34]", "s_tok_tdata[35]", "s_tok_tdata[36]", "s_tok_tdata[37]", "s_tok_tdata[38]", "s_tok_tdata[39]", "s_tok_tdata[40]", "s_tok_tdata[41]", "s_tok_tdata[42]", "s_tok_tdata[43]", "s_tok_tdata[44]", "s_tok_tdata[45]", "s_tok_tdata[46]", "s_tok_tdata[47]", "s_tok_tdata[48]", "s_tok_tdata[49]", "s_tok_tdata[50]", "s_tok_tdata[51]", "s_tok_tdata[52]", "s_tok_tdata[53]", "s_tok_tdata[54]", "s_tok_tdata[55]", "s_tok_tdata[56]", "s_tok_tdata[57]", "s_tok_tdata[58]", "s_tok_tdata[59]", "s_tok_tdata[60]", "s_tok_tdata[61]", "s_tok_tdata[62]", "s_tok_tdata[63]"]
reason = "a token beat uses bits 29 to 0 of s_tok_tdata; bits 63 to 30 are ignored"

[[allow]]
what = "constant_output"
names = ["m_bs_tkeep[0]"]
reason = "every bitstream word, the last included, holds at least its first byte"

# hand-off views of the final block, written by make handoff
[[rebuilt]]
committed = "views/despina_ec.lef"
built = "build/despina_ec/handoff/despina_ec.lef"

[[rebuilt]]
committed = "views/despina_ec_SS.lib"
built = "build/despina_ec/handoff/despina_ec_SS.lib"

[[rebuilt]]
committed = "views/despina_ec_FF.lib"
built = "build/despina_ec/handoff/despina_ec_FF.lib"
