include = "signoff/ipg_top.limits.toml"
design = "designs/ipg_top.json"
patience = 4

[files]
synth = "build/ipg_top/synth.v"
odb = "build/ipg_top/final.odb"
gds = "build/ipg_top/final.gds"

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
