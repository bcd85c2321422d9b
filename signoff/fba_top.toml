include = "signoff/fba_top.limits.toml"
design = "designs/fba_top.json"

[files]
synth = "build/fba_top/1_synth.v"
def = "build/fba_top/6_detail_place.def"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/fba_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fba_top.shift.sdc"]
