include = ["signoff/tilcara.limits.toml", "signoff/tilcara.sources.toml"]
design = "eco/g0/design.json"
patience = 4

[vars]
layout = "build/g0"

# G0's netlist is proved against G0's own synthesis of the patched RTL.
[files]
synth = "$layout/synth/tilcara.v"
def = "$layout/final/tilcara.def"
gds = "$layout/final/tilcara.gds"

[[mode]]
name = "func"
sdc = ["constraints/tilcara_f0_func.sdc"]
vars = { clk_period = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/tilcara_f0_shift.sdc"]

# G0 runs the packet clock at 1 GHz, as F0 does.
[[goal]]
figure = "period_ns"
max = 1.0

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after the first global placement"

# Port budgets in the modes that the specification leaves open
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["header_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["verdict_*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["meter_in*", "meter_out*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["reg_req", "reg_ack", "reg_write*", "reg_addr*", "reg_read*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Clock-domain crossings, all in the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge_level", "u_regs.request_level"]
reason = "the request and acknowledge levels of the four-phase register port cross through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_core_sync.stage1", "u_reg_reset_sync.stage1"]
modes = ["func"]
reason = "an outside pin, synchronized into both clock domains on assertion and release"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_reg_sync.stage1", "u_core_reset_sync.stage1"]
modes = ["func"]
reason = "an outside pin, synchronized into both clock domains on assertion and release"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold"]
to = ["u_regs.reg_read_data"]
reason = "held read data, loaded into reg_clk only when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_write", "u_regs.held_data", "u_regs.held_address"]
to = ["u_regs.access_write", "u_regs.access_data", "u_regs.access_address"]
reason = "held request fields, sampled into clk only when the synchronized request level rises"
