include = ["signoff/bago_rte.limits.toml", "signoff/feed_points.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/bago_rte/base/1_2_yosys.v"
odb = "build/flow/results/asap7/bago_rte/base/6_final.odb"
gds = "build/flow/results/asap7/bago_rte/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"
