include = "signoff/rce-tall.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/rce.v"
def = "build/tall/final/rce.def"
gds = "build/tall/final/rce.gds"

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
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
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

# ports that the interface specification defines as unused
[[allow]]
what = "constant_output"
names = ["m_color_tdata[24]", "m_color_tdata[25]", "m_color_tdata[26]", "m_color_tdata[27]", "m_color_tdata[28]", "m_color_tdata[29]", "m_color_tdata[30]", "m_color_tdata[31]"]
reason = "the color beat carries 24 bits of color, and its top byte is zero by the interface specification"

[[allow]]
what = "unread_input"
names = ["s_orig_tdata[57]", "s_orig_tdata[58]", "s_orig_tdata[59]", "s_orig_tdata[60]", "s_orig_tdata[61]", "s_orig_tdata[62]", "s_orig_tdata[63]"]
reason = "an original takes 57 bits of its 64-bit beat; the rest are ignored by the interface specification"

[[allow]]
what = "unread_input"
names = ["s_recon_tdata[33]", "s_recon_tdata[34]", "s_recon_tdata[35]", "s_recon_tdata[36]", "s_recon_tdata[37]", "s_recon_tdata[38]", "s_recon_tdata[39]", "s_recon_tdata[40]", "s_recon_tdata[41]", "s_recon_tdata[42]", "s_recon_tdata[43]", "s_recon_tdata[44]", "s_recon_tdata[45]", "s_recon_tdata[46]", "s_recon_tdata[47]", "s_recon_tdata[48]", "s_recon_tdata[49]", "s_recon_tdata[50]", "s_recon_tdata[51]", "s_recon_tdata[52]", "s_recon_tdata[53]", "s_recon_tdata[54]", "s_recon_tdata[55]", "s_recon_tdata[56]", "s_recon_tdata[57]", "s_recon_tdata[58]", "s_recon_tdata[59]", "s_recon_tdata[60]", "s_recon_tdata[61]", "s_recon_tdata[62]", "s_recon_tdata[63]"]
reason = "a reconstructed point takes 33 bits of its 64-bit beat; the rest are ignored by the interface specification"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the only writable fields, CTRL.enable and COMMAND.clear_counters, are bit 0; the other bits are reserved"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave decodes a transfer from psel, since every transfer opens with its setup phase, and completes it with pready in the access phase, so penable adds nothing"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.enable", "u_apb.req", "u_core_regs.ack"]
reason = "CTRL.enable crosses as a level and core accesses as a four-phase request and acknowledge, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_in_reset_sync.stage1", "u_rst_sync.stage1"]
reason = "the core reset is an outside pin, synchronized into clk for the core and into pclk for the APB side's view"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_rst_sync.stage1", "u_rst_p_sync.stage1"]
reason = "the APB reset is an outside pin, synchronized into pclk for the APB side and into clk for the core half of the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_wdata", "u_apb.req_addr"]
reason = "the request payload is held still while req is high, and the core reads it only once the synchronized req is high"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.ack_rdata"]
reason = "the read data is held still while ack is high, and the APB side takes it only once the synchronized ack is high"

# the freeze check, seen to fail on a min-tree stage that ignores the stall
[[fault]]
patch = "tests/faults/freeze_min_tree_payload.patch"
command = "tests/freeze/run.sh"
says = "FREEZE FAIL"

# the proof of the counters, seen to fail on an RTL patch that leaves ERRORS wrapping as in 1.1
[[fault]]
patch = "tests/faults/errors_wrap.patch"
command = "make counters-proof"
says = "FORMAL FAIL"

# the retire read of the slot ring, seen to fail the bench when it reads the wiped slot
[[fault]]
patch = "tests/faults/retire_wiped_slot.patch"
command = "make bench"
says = "BENCH FAIL"

# the search array's tree depth, seen to fail the bench under the old rule with the lane stage
[[fault]]
patch = "tests/faults/tree_depth_old.patch"
command = "make bench"
says = "BENCH FAIL"

[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
