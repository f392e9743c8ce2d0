include = "signoff/otoro_cgra.limits.toml"
design = "designs/otoro_cgra.json"

[vars]
variant = "base"
abstract = "final"

[files]
synth = "build/otoro_cgra/$variant/synth.v"
odb = "build/otoro_cgra/$variant/final.odb"
gds = "build/otoro_cgra/$variant/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/otoro_cgra.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/otoro_cgra.shift.sdc"]

[[macro]]
name = "otoro_slice"
lef = "build/otoro_cgra/abstract/$abstract/otoro_slice.lef"
gds = "build/otoro_slice/base/final.gds"
lib = { slow = "build/otoro_cgra/abstract/$abstract/otoro_slice_slow.lib", typical = "build/otoro_cgra/abstract/$abstract/otoro_slice_typical.lib", fast = "build/otoro_cgra/abstract/$abstract/otoro_slice_fast.lib" }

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

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the pins, each released through its own two-flop synchronizer"
