include = "signoff/fba_top.limits.toml"
design = "designs/fba_top.json"

[files]
synth = "build/fba_top/1_synth.v"
def = "build/fba_top/9_finish.def"
gds = "build/fba_top/9_finish.gds"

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

[[timing.clock]]
name = "lite_clk*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lite_rst_n"]
modes = ["func"]
reason = "each reset pin clears only the first two flops of its synchronizer on core_clk, and two plain flops follow before any synchronous reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lite_rst_n"]
modes = ["shift"]
reason = "test_mode routes both reset pins past their synchronizers for scan; the tester drives them on the shift clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement; in operation scan_en is low"

# The hardened slice, by the views of its routed database
[[macro]]
name = "fba_slice"
lef = "build/fba_slice/views/fba_slice.lef"
gds = "build/fba_slice/9_finish.gds"
lib = { slow = "build/fba_slice/views/fba_slice.slow.lib", typical = "build/fba_slice/views/fba_slice.typical.lib", fast = "build/fba_slice/views/fba_slice.fast.lib" }
