# Maladra-RPU top sign-off configuration
include = "signoff/rpu_top.limits.toml"
design = "designs/rpu_top.json"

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
