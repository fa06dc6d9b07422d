include = "signoff/ipg_port.limits.toml"
design = "designs/ipg_port.json"

[vars]
work = "build/ipg_port"

[files]
synth = "$work/synth.v"
odb = "$work/final.odb"
gds = "$work/final.gds"

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rx_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "xb_*"
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "occ_*"
input_ns = [0.06, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_*"
input_ns = [0.06, 0.75]
output_ns = [0.0, 0.70]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
input_ns = [0.06, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.04]
output_ns = [0.0, 4.04]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/ipg_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipg_port_shift.sdc"]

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
