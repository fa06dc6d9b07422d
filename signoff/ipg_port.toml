include = "signoff/ipg_port.limits.toml"
design = "designs/ipg_port.json"

[files]
synth = "build/ipg_port/synth.v"
odb = "build/ipg_port/final.odb"
gds = "build/ipg_port/final.gds"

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
