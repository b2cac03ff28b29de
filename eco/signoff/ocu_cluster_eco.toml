include = "signoff/ocu_cluster.limits.toml"
name = "ocu_cluster_eco"
design = "eco/design.json"

# CI's early run points this at the placed slice's views
[vars]
slice_views = "build/flow/ocu_slice/views"

# the patched RTL's synthesis, and release 1.0's final top after the ECO stage
[files]
synth = "build/flow/ocu_cluster_eco/synth.v"
odb = "build/flow/ocu_cluster_eco/final.odb"
gds = "build/flow/ocu_cluster_eco/final.gds"

[frozen]
start = "build/flow/ocu_cluster/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# Bounds from the patch. It adds 4 registers and 13 gates, and hold repair may put a buffer on each
# of the new registers' 4 data and 4 scan inputs. It builds 17 nets and changes the pins of at most
# 22 (the CONFIG_WRITE next state, 4 address bits, the value bit, the reset, the waiting entry's valid,
# the decode register's load, the open-slot flag, 4 clock leaves, 4 scan-enable nets and 4 scan
# links), and each buffer adds a net. No cell of release 1.0 is resized, moved or removed.
[[goal]]
figure = "cells_added"
max = 25

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 47

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "ocu_slice"
lef = "$slice_views/ocu_slice.lef"
gds = "build/flow/ocu_slice/final.gds"
lib = { slow = "$slice_views/ocu_slice_SS.lib", typical = "$slice_views/ocu_slice_TT.lib", fast = "$slice_views/ocu_slice_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ocu_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ocu_cluster_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis; the RTL ties scan_out low"

# The count-carry test loads counter words into the register-file models, which the design's own
# bench may not do because it also runs on the netlists. It is built from the same file with
# COUNT_PRELOAD defined.
[[extra_bench]]
top = "ocu_tb"
files = ["build/eco/src/tb/ocu_tb.sv"]
defines = ["COUNT_PRELOAD"]
timescale = "1ns/1ps"
plusargs = ["+test=count_carry +seed=11"]

[[allow]]
what = "unread_input"
names = ["cmd_data[59]", "cmd_data[58]", "cmd_data[47]", "cmd_data[46]", "cmd_data[39]", "cmd_data[38]", "cmd_data[37]", "cmd_data[36]", "cmd_data[31]", "cmd_data[30]", "cmd_data[29]", "cmd_data[28]", "cmd_data[27]", "cmd_data[26]", "cmd_data[25]", "cmd_data[24]", "cmd_data[23]", "cmd_data[22]", "cmd_data[21]", "cmd_data[20]", "cmd_data[19]", "cmd_data[18]", "cmd_data[17]", "cmd_data[15]", "cmd_data[14]"]
reason = "command bits that no command uses; the specification has them ignored"

# Supply points of the specification's power-grid section: on M9, a pad of 16 um every 40 um for each
# rail (5 columns by 6 rows, 30 a rail), each pad five points 4 um apart along the M9 strap under it.
# VDD pads stand on the straps at x = 8.48 + 40k um, VSS pads on those at x = 26.08 + 40k um, both at
# y = 14 + 40j um.
[power]
sources.VDD = [
  ["M9", 8.48, 6.0], ["M9", 8.48, 10.0], ["M9", 8.48, 14.0], ["M9", 8.48, 18.0], ["M9", 8.48, 22.0],
  ["M9", 8.48, 46.0], ["M9", 8.48, 50.0], ["M9", 8.48, 54.0], ["M9", 8.48, 58.0], ["M9", 8.48, 62.0],
  ["M9", 8.48, 86.0], ["M9", 8.48, 90.0], ["M9", 8.48, 94.0], ["M9", 8.48, 98.0], ["M9", 8.48, 102.0],
  ["M9", 8.48, 126.0], ["M9", 8.48, 130.0], ["M9", 8.48, 134.0], ["M9", 8.48, 138.0], ["M9", 8.48, 142.0],
  ["M9", 8.48, 166.0], ["M9", 8.48, 170.0], ["M9", 8.48, 174.0], ["M9", 8.48, 178.0], ["M9", 8.48, 182.0],
  ["M9", 8.48, 206.0], ["M9", 8.48, 210.0], ["M9", 8.48, 214.0], ["M9", 8.48, 218.0], ["M9", 8.48, 222.0],
  ["M9", 48.48, 6.0], ["M9", 48.48, 10.0], ["M9", 48.48, 14.0], ["M9", 48.48, 18.0], ["M9", 48.48, 22.0],
  ["M9", 48.48, 46.0], ["M9", 48.48, 50.0], ["M9", 48.48, 54.0], ["M9", 48.48, 58.0], ["M9", 48.48, 62.0],
  ["M9", 48.48, 86.0], ["M9", 48.48, 90.0], ["M9", 48.48, 94.0], ["M9", 48.48, 98.0], ["M9", 48.48, 102.0],
  ["M9", 48.48, 126.0], ["M9", 48.48, 130.0], ["M9", 48.48, 134.0], ["M9", 48.48, 138.0], ["M9", 48.48, 142.0],
  ["M9", 48.48, 166.0], ["M9", 48.48, 170.0], ["M9", 48.48, 174.0], ["M9", 48.48, 178.0], ["M9", 48.48, 182.0],
  ["M9", 48.48, 206.0], ["M9", 48.48, 210.0], ["M9", 48.48, 214.0], ["M9", 48.48, 218.0], ["M9", 48.48, 222.0],
  ["M9", 88.48, 6.0], ["M9", 88.48, 10.0], ["M9", 88.48, 14.0], ["M9", 88.48, 18.0], ["M9", 88.48, 22.0],
  ["M9", 88.48, 46.0], ["M9", 88.48, 50.0], ["M9", 88.48, 54.0], ["M9", 88.48, 58.0], ["M9", 88.48, 62.0],
  ["M9", 88.48, 86.0], ["M9", 88.48, 90.0], ["M9", 88.48, 94.0], ["M9", 88.48, 98.0], ["M9", 88.48, 102.0],
  ["M9", 88.48, 126.0], ["M9", 88.48, 130.0], ["M9", 88.48, 134.0], ["M9", 88.48, 138.0], ["M9", 88.48, 142.0],
  ["M9", 88.48, 166.0], ["M9", 88.48, 170.0], ["M9", 88.48, 174.0], ["M9", 88.48, 178.0], ["M9", 88.48, 182.0],
  ["M9", 88.48, 206.0], ["M9", 88.48, 210.0], ["M9", 88.48, 214.0], ["M9", 88.48, 218.0], ["M9", 88.48, 222.0],
  ["M9", 128.48, 6.0], ["M9", 128.48, 10.0], ["M9", 128.48, 14.0], ["M9", 128.48, 18.0], ["M9", 128.48, 22.0],
  ["M9", 128.48, 46.0], ["M9", 128.48, 50.0], ["M9", 128.48, 54.0], ["M9", 128.48, 58.0], ["M9", 128.48, 62.0],
  ["M9", 128.48, 86.0], ["M9", 128.48, 90.0], ["M9", 128.48, 94.0], ["M9", 128.48, 98.0], ["M9", 128.48, 102.0],
  ["M9", 128.48, 126.0], ["M9", 128.48, 130.0], ["M9", 128.48, 134.0], ["M9", 128.48, 138.0], ["M9", 128.48, 142.0],
  ["M9", 128.48, 166.0], ["M9", 128.48, 170.0], ["M9", 128.48, 174.0], ["M9", 128.48, 178.0], ["M9", 128.48, 182.0],
  ["M9", 128.48, 206.0], ["M9", 128.48, 210.0], ["M9", 128.48, 214.0], ["M9", 128.48, 218.0], ["M9", 128.48, 222.0],
  ["M9", 168.48, 6.0], ["M9", 168.48, 10.0], ["M9", 168.48, 14.0], ["M9", 168.48, 18.0], ["M9", 168.48, 22.0],
  ["M9", 168.48, 46.0], ["M9", 168.48, 50.0], ["M9", 168.48, 54.0], ["M9", 168.48, 58.0], ["M9", 168.48, 62.0],
  ["M9", 168.48, 86.0], ["M9", 168.48, 90.0], ["M9", 168.48, 94.0], ["M9", 168.48, 98.0], ["M9", 168.48, 102.0],
  ["M9", 168.48, 126.0], ["M9", 168.48, 130.0], ["M9", 168.48, 134.0], ["M9", 168.48, 138.0], ["M9", 168.48, 142.0],
  ["M9", 168.48, 166.0], ["M9", 168.48, 170.0], ["M9", 168.48, 174.0], ["M9", 168.48, 178.0], ["M9", 168.48, 182.0],
  ["M9", 168.48, 206.0], ["M9", 168.48, 210.0], ["M9", 168.48, 214.0], ["M9", 168.48, 218.0], ["M9", 168.48, 222.0],
]
sources.VSS = [
  ["M9", 26.08, 6.0], ["M9", 26.08, 10.0], ["M9", 26.08, 14.0], ["M9", 26.08, 18.0], ["M9", 26.08, 22.0],
  ["M9", 26.08, 46.0], ["M9", 26.08, 50.0], ["M9", 26.08, 54.0], ["M9", 26.08, 58.0], ["M9", 26.08, 62.0],
  ["M9", 26.08, 86.0], ["M9", 26.08, 90.0], ["M9", 26.08, 94.0], ["M9", 26.08, 98.0], ["M9", 26.08, 102.0],
  ["M9", 26.08, 126.0], ["M9", 26.08, 130.0], ["M9", 26.08, 134.0], ["M9", 26.08, 138.0], ["M9", 26.08, 142.0],
  ["M9", 26.08, 166.0], ["M9", 26.08, 170.0], ["M9", 26.08, 174.0], ["M9", 26.08, 178.0], ["M9", 26.08, 182.0],
  ["M9", 26.08, 206.0], ["M9", 26.08, 210.0], ["M9", 26.08, 214.0], ["M9", 26.08, 218.0], ["M9", 26.08, 222.0],
  ["M9", 66.08, 6.0], ["M9", 66.08, 10.0], ["M9", 66.08, 14.0], ["M9", 66.08, 18.0], ["M9", 66.08, 22.0],
  ["M9", 66.08, 46.0], ["M9", 66.08, 50.0], ["M9", 66.08, 54.0], ["M9", 66.08, 58.0], ["M9", 66.08, 62.0],
  ["M9", 66.08, 86.0], ["M9", 66.08, 90.0], ["M9", 66.08, 94.0], ["M9", 66.08, 98.0], ["M9", 66.08, 102.0],
  ["M9", 66.08, 126.0], ["M9", 66.08, 130.0], ["M9", 66.08, 134.0], ["M9", 66.08, 138.0], ["M9", 66.08, 142.0],
  ["M9", 66.08, 166.0], ["M9", 66.08, 170.0], ["M9", 66.08, 174.0], ["M9", 66.08, 178.0], ["M9", 66.08, 182.0],
  ["M9", 66.08, 206.0], ["M9", 66.08, 210.0], ["M9", 66.08, 214.0], ["M9", 66.08, 218.0], ["M9", 66.08, 222.0],
  ["M9", 106.08, 6.0], ["M9", 106.08, 10.0], ["M9", 106.08, 14.0], ["M9", 106.08, 18.0], ["M9", 106.08, 22.0],
  ["M9", 106.08, 46.0], ["M9", 106.08, 50.0], ["M9", 106.08, 54.0], ["M9", 106.08, 58.0], ["M9", 106.08, 62.0],
  ["M9", 106.08, 86.0], ["M9", 106.08, 90.0], ["M9", 106.08, 94.0], ["M9", 106.08, 98.0], ["M9", 106.08, 102.0],
  ["M9", 106.08, 126.0], ["M9", 106.08, 130.0], ["M9", 106.08, 134.0], ["M9", 106.08, 138.0], ["M9", 106.08, 142.0],
  ["M9", 106.08, 166.0], ["M9", 106.08, 170.0], ["M9", 106.08, 174.0], ["M9", 106.08, 178.0], ["M9", 106.08, 182.0],
  ["M9", 106.08, 206.0], ["M9", 106.08, 210.0], ["M9", 106.08, 214.0], ["M9", 106.08, 218.0], ["M9", 106.08, 222.0],
  ["M9", 146.08, 6.0], ["M9", 146.08, 10.0], ["M9", 146.08, 14.0], ["M9", 146.08, 18.0], ["M9", 146.08, 22.0],
  ["M9", 146.08, 46.0], ["M9", 146.08, 50.0], ["M9", 146.08, 54.0], ["M9", 146.08, 58.0], ["M9", 146.08, 62.0],
  ["M9", 146.08, 86.0], ["M9", 146.08, 90.0], ["M9", 146.08, 94.0], ["M9", 146.08, 98.0], ["M9", 146.08, 102.0],
  ["M9", 146.08, 126.0], ["M9", 146.08, 130.0], ["M9", 146.08, 134.0], ["M9", 146.08, 138.0], ["M9", 146.08, 142.0],
  ["M9", 146.08, 166.0], ["M9", 146.08, 170.0], ["M9", 146.08, 174.0], ["M9", 146.08, 178.0], ["M9", 146.08, 182.0],
  ["M9", 146.08, 206.0], ["M9", 146.08, 210.0], ["M9", 146.08, 214.0], ["M9", 146.08, 218.0], ["M9", 146.08, 222.0],
  ["M9", 186.08, 6.0], ["M9", 186.08, 10.0], ["M9", 186.08, 14.0], ["M9", 186.08, 18.0], ["M9", 186.08, 22.0],
  ["M9", 186.08, 46.0], ["M9", 186.08, 50.0], ["M9", 186.08, 54.0], ["M9", 186.08, 58.0], ["M9", 186.08, 62.0],
  ["M9", 186.08, 86.0], ["M9", 186.08, 90.0], ["M9", 186.08, 94.0], ["M9", 186.08, 98.0], ["M9", 186.08, 102.0],
  ["M9", 186.08, 126.0], ["M9", 186.08, 130.0], ["M9", 186.08, 134.0], ["M9", 186.08, 138.0], ["M9", 186.08, 142.0],
  ["M9", 186.08, 166.0], ["M9", 186.08, 170.0], ["M9", 186.08, 174.0], ["M9", 186.08, 178.0], ["M9", 186.08, 182.0],
  ["M9", 186.08, 206.0], ["M9", 186.08, 210.0], ["M9", 186.08, 214.0], ["M9", 186.08, 218.0], ["M9", 186.08, 222.0],
]

# The slices are abstracts at this level. The sign-off command counts each copy with the power of
# the slice's own run (build/signoff/ocu_slice), 41.9 mW at TT in the routed slice, above the 40 mW
# a slice that the specification's power-grid section sets as the least to count.
