include = "signoff/fba_slice.limits.toml"
design = "designs/fba_slice.json"

[files]
synth = "build/fba_slice/1_synth.v"
def = "build/fba_slice/6_detail_place.def"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/fba_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fba_slice.shift.sdc"]
