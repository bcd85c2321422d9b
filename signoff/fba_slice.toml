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

# Slice port budgets: 60% of the cycle outside the slice, from the budget sheet in the plan
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
input_pct = [0, 60]
output_pct = [0, 60]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement; in operation scan_en is low"
