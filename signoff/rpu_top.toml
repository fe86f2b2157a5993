# Maladra-RPU top sign-off configuration
include = "signoff/rpu_top.limits.toml"
design = "designs/rpu_top.json"
# Both clocks come from one source, with axi_aclk's edges on every other clk edge
related_clocks = [["axi_clk", "core_clk"]]

[files]
synth = "build/top/results/asap7/rpu_top/base/1_2_yosys.v"
odb = "build/top/6_final.odb"
gds = "build/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpu_top.shift.sdc"]

[[macro]]
name = "rpu_slice"
lef = "build/top/abstract/rpu_slice.lef"
gds = "build/slice/6_final.gds"
lib = { slow = "build/top/abstract/rpu_slice_slow.lib", typical = "build/top/abstract/rpu_slice_typical.lib", fast = "build/top/abstract/rpu_slice_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# SRAM power of the specification, in place of the models' zero
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeregfile_128x64 = 1.0


[[allow]]
what = "unread_input"
names = ["ord_data[106]", "ord_data[107]", "ord_data[108]", "ord_data[109]", "ord_data[110]", "ord_data[111]", "ord_data[112]", "ord_data[113]", "ord_data[114]", "ord_data[115]", "ord_data[116]", "ord_data[117]", "ord_data[118]", "ord_data[119]", "ord_data[120]", "ord_data[121]", "ord_data[122]", "ord_data[123]"]
reason = "the sequence and reason fields of the order word are written only in events"

[[allow]]
what = "unread_input"
names = ["bq_data[61]"]
reason = "bit 61 of the update word is reserved and ignored"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words, and the byte offset of an address is ignored"

[[allow]]
what = "unread_input"
names = ["axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]"]
reason = "no register has bits 31:24, so the top byte lane of a write is ignored"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, both with bit 0 clear"

[[allow]]
what = "constant_output"
names = ["evt_data[127]"]
reason = "the event type's top bit is zero in every type that the subsystem sends"
