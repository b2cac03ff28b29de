include = "signoff/ocu_cluster.limits.toml"
name = "ocu_cluster_eco_bench_1_0"

# The release 1.0 bench, unchanged, on the patched RTL of release 1.1. Only its design and bench
# checks are run; the changed top is signed off by ocu_cluster_eco.
design = "eco/design_bench_1_0.json"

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
