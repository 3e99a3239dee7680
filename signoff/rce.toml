include = "signoff/rce.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/rce.v"
def = "build/final/rce.def"
gds = "build/final/rce.gds"

[[macro]]
name = "fakeram_256x64"
model = "tb/models/fakeram_256x64.sv"

[[macro]]
name = "fakeram7_256x34"
model = "tb/models/fakeram7_256x34.sv"

[[macro]]
name = "fakeram_256x128"
model = "tb/models/fakeram_256x128.sv"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# port budgets outside the specification's table
# the pclk scan chain keeps the APB budget in functional mode, the clk chains half the clk period
[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.471]
output_ns = [0.0, 0.471]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# the stream ports keep their functional budgets in shift mode
[[timing.port]]
name = "s_orig_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "s_recon_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "m_color_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# clocks and resets carry the same driver as the data ports
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the nine chains stitched by location after global placement"

[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
