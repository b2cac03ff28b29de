include = "signoff/ocu_slice.limits.toml"
design = "designs/ocu_slice.json"

[files]
synth = "build/flow/ocu_slice/synth.v"
odb = "build/flow/ocu_slice/final.odb"
gds = "build/flow/ocu_slice/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/ocu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ocu_slice_shift.sdc"]

# slice budgets, derived in the specification's floorplan and clocking sections
[[timing.port]]
name = ["dr_*"]
modes = ["func"]
input_ns = [-0.020, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.020, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.020, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The count-carry test loads counter words into the register-file models, which the design's own
# bench may not do because it also runs on the netlists. It is built from the same file with
# COUNT_PRELOAD defined.
[[extra_bench]]
top = "ocu_tb"
files = [
  "rtl/ocu_reset_pipe.sv",
  "rtl/ocu_cmd_decode.sv",
  "rtl/ocu_config.sv",
  "rtl/ocu_cull_fanout.sv",
  "rtl/ocu_cull_merge.sv",
  "rtl/ocu_retire.sv",
  "rtl/ocu_bv_state.sv",
  "rtl/ocu_spec_table.sv",
  "rtl/ocu_fe_out.sv",
  "rtl/ocu_predicate.sv",
  "rtl/ocu_dr_port.sv",
  "rtl/ocu_cluster.sv",
  "tb/ocu_tb.sv",
]
defines = ["COUNT_PRELOAD"]
timescale = "1ns/1ps"
plusargs = ["+test=count_carry +seed=11"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis; the RTL ties scan_out low"
