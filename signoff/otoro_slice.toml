include = "signoff/otoro_slice.limits.toml"
design = "designs/otoro_slice.json"

[files]
synth = "build/otoro_slice/base/synth.v"
odb = "build/otoro_slice/base/final.odb"
gds = "build/otoro_slice/base/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/otoro_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/otoro_slice.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"
