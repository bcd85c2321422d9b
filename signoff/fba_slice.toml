include = "signoff/fba_slice.limits.toml"
design = "designs/fba_slice.json"

[files]
synth = "build/fba_slice/1_synth.v"
def = "build/fba_slice/9_finish.def"
gds = "build/fba_slice/9_finish.gds"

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

[[allow]]
what = "constant_output"
names = ["bo_addr[0]", "bo_addr[1]", "bo_addr[2]", "bo_addr[3]", "bo_addr[4]", "bo_addr[5]", "bo_addr[6]", "bo_addr[7]", "bo_addr[8]", "bo_addr[9]"]
reason = "a slot address is base plus tile index times 1 KiB, so its ten low bits are zero"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "nothing in the slice reads test_mode; the port is kept so that every slice has the top's test ports"
