include = "signoff/otoro_cgra.limits.toml"
design = "designs/otoro_cgra.json"
# The revision in the run's name, so that a pending row can name one revision (otoro_cgra-narrow).
name = "otoro_cgra-$variant"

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
reason = "asynchronous resets at the pins, each into its own two-flop synchronizer, which asserts at once and releases on the second edge; in the clk domain only one flop takes the synchronizer output, and every other flop takes its reset from flops behind that one, so all of them see the assertion and the release on the same edge; the axil_clk domain takes the synchronizer output as a synchronous reset, each flop reaches its reset value by the second edge after the fall, and that domain reports no event from inside its reset"

# AXI4-LITE PORT
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the registers are 32-bit words at word addresses, so address bits 1 and 0 are not decoded"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "no writable field lies above bit 23, so the top byte of a write and its strobe are not stored"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the port answers OKAY (00) or SLVERR (10) only"

[[allow]]
what = "constant_output"
names = ["s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[31]"]
reason = "no register has a field in bits 28, 29 or 31, which read as 0"
