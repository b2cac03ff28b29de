include = "signoff/ocu_cluster.limits.toml"
design = "design.json"

[files]
synth = "build/flow/ocu_cluster/synth.v"
odb = "build/flow/ocu_cluster/final.odb"
gds = "build/flow/ocu_cluster/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "ocu_slice"
lef = "build/flow/ocu_slice/views/ocu_slice.lef"
gds = "build/flow/ocu_slice/final.gds"
lib = { slow = "build/flow/ocu_slice/views/ocu_slice_SS.lib", typical = "build/flow/ocu_slice/views/ocu_slice_TT.lib", fast = "build/flow/ocu_slice/views/ocu_slice_FF.lib" }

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

[[allow]]
what = "unread_input"
names = ["cmd_data[59]", "cmd_data[58]", "cmd_data[47]", "cmd_data[46]", "cmd_data[39]", "cmd_data[38]", "cmd_data[37]", "cmd_data[36]", "cmd_data[31]", "cmd_data[30]", "cmd_data[29]", "cmd_data[28]", "cmd_data[27]", "cmd_data[26]", "cmd_data[25]", "cmd_data[24]", "cmd_data[23]", "cmd_data[22]", "cmd_data[21]", "cmd_data[20]", "cmd_data[19]", "cmd_data[18]", "cmd_data[17]", "cmd_data[15]", "cmd_data[14]"]
reason = "command bits that no command uses; the specification has them ignored"

# The slices are abstracts at this level. The sign-off command counts each copy with the power of
# the slice's own run (build/signoff/ocu_slice), 41.9 mW at TT in the routed slice, above the 40 mW
# a slice that the specification's power-grid section sets as the least to count.
