include = "signoff/ipg_top.limits.toml"
design = "designs/ipg_top.json"
patience = 4

[files]
synth = "build/ipg_top/synth.v"
odb = "build/ipg_top/final.odb"
gds = "build/ipg_top/final.gds"

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "xb_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cr_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/ipg_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipg_top_shift.sdc"]

[[macro]]
name = "ipg_port"
lef = "build/ipg_port/views/ipg_port.lef"
gds = "build/ipg_port/views/ipg_port.gds"
lib = { slow = "build/ipg_port/views/ipg_port_slow.lib", fast = "build/ipg_port/views/ipg_port_fast.lib", typical = "build/ipg_port/views/ipg_port_typical.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave needs only HTRANS[1] to tell a transfer (NONSEQ or SEQ) from IDLE or BUSY, and the block answers SEQ as NONSEQ"
