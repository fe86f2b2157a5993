# Maladra-RPU slice sign-off configuration
include = "signoff/rpu_slice.limits.toml"
design = "designs/rpu_slice.json"

[files]
synth = "build/slice/results/asap7/rpu_slice/base/1_2_yosys.v"
odb = "build/slice/6_final.odb"
gds = "build/slice/6_final.gds"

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

[[allow]]
what = "unread_input"
names = ["cfg_tick_size"]
reason = "the frozen repricing rule does not read the tick size, which a later rule change uses"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# SRAM power of the specification, in place of the models' zero
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeregfile_128x64 = 1.0

# Port budgets of the slice, derived in the slice budgets document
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
  "rtl/top/rpu_axi_slave.sv",
  "rtl/top/rpu_bq_bcast.sv",
  "rtl/top/rpu_column_merge.sv",
  "rtl/top/rpu_distribute.sv",
  "rtl/top/rpu_egress.sv",
  "rtl/top/rpu_ingress.sv",
  "rtl/top/rpu_regs.sv",
  "rtl/top/rpu_reset_tree.sv",
  "rtl/top/rpu_top.sv",
  "tb/rpu_ref_model.sv",
  "tb/rpu_scoreboard.sv",
  "tb/rpu_stimulus.sv",
  "tb/rpu_tb.sv",
]
plusargs = ["+test=mixes", "+test=tickguard", "+test=scanwait", "+test=ticks"]
