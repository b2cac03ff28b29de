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
