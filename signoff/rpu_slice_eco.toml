# Maladra-RPU slice sign-off configuration, one-tick-inside ECO
include = "signoff/rpu_slice.limits.toml"
design = "designs/rpu_slice_eco.json"

# The ECO's RTL is the frozen RTL with eco/*.patch applied (make eco-rtl), and its layout is the frozen
# slice's database with that change made in place
[files]
synth = "build/eco/slice/results/asap7/rpu_slice/base/1_2_yosys.v"
odb = "build/eco/slice/6_final.odb"
gds = "build/eco/slice/6_final.gds"

[frozen]
start = "build/slice/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "all eight slice instances take the ECO, so the outline and every pin must match the frozen abstract"

[[mode]]
name = "func"
sdc = ["constraints/rpu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpu_slice.shift.sdc"]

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
workload = "test=workload,rule=tick_inside"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# SRAM power of the specification, in place of the models' zero
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeregfile_128x64 = 1.0

# Port budgets of the frozen slice, derived in the slice budgets document
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Runs beyond the design file's twelve, for the bench, coverage and mutant checks, with the top that the bench drives
[[extra_bench]]
top = "rpu_tb"
files = [
  "build/eco/rtl/top/rpu_axi_slave.sv",
  "build/eco/rtl/top/rpu_bq_bcast.sv",
  "build/eco/rtl/top/rpu_column_merge.sv",
  "build/eco/rtl/top/rpu_distribute.sv",
  "build/eco/rtl/top/rpu_egress.sv",
  "build/eco/rtl/top/rpu_ingress.sv",
  "build/eco/rtl/top/rpu_regs.sv",
  "build/eco/rtl/top/rpu_reset_tree.sv",
  "build/eco/rtl/top/rpu_top.sv",
  "tb/rpu_ref_model.sv",
  "tb/rpu_scoreboard.sv",
  "tb/rpu_stimulus.sv",
  "tb/rpu_tb.sv",
]
plusargs = ["+test=mixes +rule=tick_inside", "+test=tickguard +rule=tick_inside", "+test=scanwait +rule=tick_inside", "+test=malformed +rule=tick_inside"]
