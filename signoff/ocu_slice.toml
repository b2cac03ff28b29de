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
