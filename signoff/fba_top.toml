include = ["signoff/fba_top.limits.toml", "signoff/fba_top.power.toml"]
design = "designs/fba_top.json"
patience = 3

[files]
synth = "build/fba_top/1_synth.v"
def = "build/fba_top/9_finish.def"
gds = "build/fba_top/9_finish.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"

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
reason = "the scan flops are swapped in after the floorplan and stitched after global placement, each top segment ahead of the AND that holds its slice's first scan input low outside shift; in operation scan_en is low"

# The hardened slice, by the views of its routed database
[[macro]]
name = "fba_slice"
lef = "build/fba_slice/views/fba_slice.lef"
gds = "build/fba_slice/9_finish.gds"
lib = { slow = "build/fba_slice/views/fba_slice.slow.lib", typical = "build/fba_slice/views/fba_slice.typical.lib", fast = "build/fba_slice/views/fba_slice.fast.lib" }

# Structure: ports that the protocol holds constant or leaves unread
[[allow]]
what = "constant_output"
names = ["m0_axi_awlen[5]", "m0_axi_awlen[6]", "m0_axi_awlen[7]", "m0_axi_arlen[5]", "m0_axi_arlen[6]", "m0_axi_arlen[7]", "m1_axi_awlen[5]", "m1_axi_awlen[6]", "m1_axi_awlen[7]", "m1_axi_arlen[5]", "m1_axi_arlen[6]", "m1_axi_arlen[7]"]
reason = "a burst carries one tile body of at most 32 sectors, so the length is at most 31 and its three upper bits are zero"

[[allow]]
what = "constant_output"
names = ["m0_axi_awsize[0]", "m0_axi_awsize[1]", "m0_axi_awsize[2]", "m0_axi_arsize[0]", "m0_axi_arsize[1]", "m0_axi_arsize[2]", "m0_axi_awburst[0]", "m0_axi_awburst[1]", "m0_axi_arburst[0]", "m0_axi_arburst[1]", "m1_axi_awsize[0]", "m1_axi_awsize[1]", "m1_axi_awsize[2]", "m1_axi_arsize[0]", "m1_axi_arsize[1]", "m1_axi_arsize[2]", "m1_axi_awburst[0]", "m1_axi_awburst[1]", "m1_axi_arburst[0]", "m1_axi_arburst[1]"]
reason = "every beat is a full 32-byte sector (size 5) of an incrementing burst (INCR), as the port table of the interface specification gives"

[[allow]]
what = "constant_output"
names = ["m0_axi_wstrb[0]", "m0_axi_wstrb[1]", "m0_axi_wstrb[2]", "m0_axi_wstrb[3]", "m0_axi_wstrb[4]", "m0_axi_wstrb[5]", "m0_axi_wstrb[6]", "m0_axi_wstrb[7]", "m0_axi_wstrb[8]", "m0_axi_wstrb[9]", "m0_axi_wstrb[10]", "m0_axi_wstrb[11]", "m0_axi_wstrb[12]", "m0_axi_wstrb[13]", "m0_axi_wstrb[14]", "m0_axi_wstrb[15]", "m0_axi_wstrb[16]", "m0_axi_wstrb[17]", "m0_axi_wstrb[18]", "m0_axi_wstrb[19]", "m0_axi_wstrb[20]", "m0_axi_wstrb[21]", "m0_axi_wstrb[22]", "m0_axi_wstrb[23]", "m0_axi_wstrb[24]", "m0_axi_wstrb[25]", "m0_axi_wstrb[26]", "m0_axi_wstrb[27]", "m0_axi_wstrb[28]", "m0_axi_wstrb[29]", "m0_axi_wstrb[30]", "m0_axi_wstrb[31]", "m1_axi_wstrb[0]", "m1_axi_wstrb[1]", "m1_axi_wstrb[2]", "m1_axi_wstrb[3]", "m1_axi_wstrb[4]", "m1_axi_wstrb[5]", "m1_axi_wstrb[6]", "m1_axi_wstrb[7]", "m1_axi_wstrb[8]", "m1_axi_wstrb[9]", "m1_axi_wstrb[10]", "m1_axi_wstrb[11]", "m1_axi_wstrb[12]", "m1_axi_wstrb[13]", "m1_axi_wstrb[14]", "m1_axi_wstrb[15]", "m1_axi_wstrb[16]", "m1_axi_wstrb[17]", "m1_axi_wstrb[18]", "m1_axi_wstrb[19]", "m1_axi_wstrb[20]", "m1_axi_wstrb[21]", "m1_axi_wstrb[22]", "m1_axi_wstrb[23]", "m1_axi_wstrb[24]", "m1_axi_wstrb[25]", "m1_axi_wstrb[26]", "m1_axi_wstrb[27]", "m1_axi_wstrb[28]", "m1_axi_wstrb[29]", "m1_axi_wstrb[30]", "m1_axi_wstrb[31]"]
reason = "every write beat is a whole sector, so all byte strobes are one"

[[allow]]
what = "constant_output"
names = ["m0_axi_awaddr[0]", "m0_axi_awaddr[1]", "m0_axi_awaddr[2]", "m0_axi_awaddr[3]", "m0_axi_awaddr[4]", "m0_axi_awaddr[5]", "m0_axi_awaddr[6]", "m0_axi_awaddr[7]", "m0_axi_awaddr[8]", "m0_axi_awaddr[9]", "m1_axi_awaddr[0]", "m1_axi_awaddr[1]", "m1_axi_awaddr[2]", "m1_axi_awaddr[3]", "m1_axi_awaddr[4]", "m1_axi_awaddr[5]", "m1_axi_awaddr[6]", "m1_axi_awaddr[7]", "m1_axi_awaddr[8]", "m1_axi_awaddr[9]"]
reason = "a write burst fills a tile's slot from its start, which lies on a 1 KiB boundary, so the ten low address bits are zero"

[[allow]]
what = "constant_output"
names = ["m0_axi_araddr[0]", "m0_axi_araddr[1]", "m0_axi_araddr[2]", "m0_axi_araddr[3]", "m0_axi_araddr[4]", "m0_axi_araddr[5]", "m0_axi_araddr[6]", "m0_axi_araddr[7]", "m0_axi_araddr[8]", "m0_axi_araddr[9]", "m1_axi_araddr[0]", "m1_axi_araddr[1]", "m1_axi_araddr[2]", "m1_axi_araddr[3]", "m1_axi_araddr[4]", "m1_axi_araddr[5]", "m1_axi_araddr[6]", "m1_axi_araddr[7]", "m1_axi_araddr[8]", "m1_axi_araddr[9]"]
reason = "a read fetches a tile body from the start of its slot, which lies on a 1 KiB boundary, so the ten low address bits are zero"

[[allow]]
what = "constant_output"
names = ["m0_axi_arid[0]", "m0_axi_arid[1]", "m0_axi_arid[2]", "m0_axi_arid[3]", "m0_axi_arid[4]", "m0_axi_arid[5]", "m0_axi_arid[6]", "m0_axi_arid[7]", "m1_axi_arid[0]", "m1_axi_arid[1]", "m1_axi_arid[2]", "m1_axi_arid[3]", "m1_axi_arid[4]", "m1_axi_arid[5]", "m1_axi_arid[6]", "m1_axi_arid[7]"]
reason = "each reader issues its reads on its own master in request order, all with ID 0, so that R data returns in order"

[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_bresp[1]", "cfg_rresp[0]", "cfg_rresp[1]"]
reason = "the configuration port answers every access with OKAY: unmapped reads return zero and unmapped writes are ignored"

[[allow]]
what = "unread_input"
names = ["m0_axi_rid[0]", "m0_axi_rid[1]", "m0_axi_rid[2]", "m0_axi_rid[3]", "m0_axi_rid[4]", "m0_axi_rid[5]", "m0_axi_rid[6]", "m0_axi_rid[7]", "m1_axi_rid[0]", "m1_axi_rid[1]", "m1_axi_rid[2]", "m1_axi_rid[3]", "m1_axi_rid[4]", "m1_axi_rid[5]", "m1_axi_rid[6]", "m1_axi_rid[7]"]
reason = "reads are issued with ID 0 and return in order on their own master, so the R ID carries nothing; the specification requires it to be 0"

[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "the configuration registers are 32-bit words, so the byte offset within a word selects nothing; the write strobes pick the bytes"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[8]", "cfg_wdata[9]"]
reason = "no register has a field at bits 9 and 8: the slot base holds address bits 31 to 10 from bit 10 up, and the other registers use bits 7 to 0"

# Faults that the bench must catch: each one takes out the fix of a design-review row
[[fault]]
patch = "tests/faults/burst_queue_full_load.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/w_register_every_other_cycle.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bready_in_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ready_on_reset_edge.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lite_ready_on_reset_edge.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/order_places_nine.patch"
fails = "bench"
