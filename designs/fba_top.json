{
 "top": "fba_top",
 "files": [
  "rtl/fba_pkg.sv",
  "rtl/fba_clock_gate.sv",
  "rtl/fba_reset_sync.sv",
  "rtl/fba_reset_pipe.sv",
  "rtl/fba_scan_gate.sv",
  "rtl/fba_header_ram.sv",
  "rtl/fba_sector_ram.sv",
  "rtl/fba_slice_ingress.sv",
  "rtl/fba_slice_inflight.sv",
  "rtl/fba_slice_commit.sv",
  "rtl/fba_slice_read_list.sv",
  "rtl/fba_slice_lookup.sv",
  "rtl/fba_slice_header.sv",
  "rtl/fba_slice_burst.sv",
  "rtl/fba_slice.sv",
  "rtl/fba_writer_port.sv",
  "rtl/fba_write_xbar_stage.sv",
  "rtl/fba_write_xbar.sv",
  "rtl/fba_lane_scheduler.sv",
  "rtl/fba_fabric_lane_stage.sv",
  "rtl/fba_fabric_xbar.sv",
  "rtl/fba_axi_write.sv",
  "rtl/fba_axi_read.sv",
  "rtl/fba_reader_port.sv",
  "rtl/fba_read_return.sv",
  "rtl/fba_lite_slave.sv",
  "rtl/fba_config_regs.sv",
  "rtl/fba_config.sv",
  "rtl/fba_clock_ctrl.sv",
  "rtl/fba_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "lite_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "fba_tb",
  "files": [
   "tb/fba_tb_pkg.sv",
   "tb/fba_ref_model.sv",
   "tb/fba_fabric.sv",
   "tb/fba_lite_master.sv",
   "tb/fba_writer_driver.sv",
   "tb/fba_reader_driver.sv",
   "tb/fba_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +then=ready_duty",
   "+test=latency +then=lookup_behind_commits",
   "+test=ordering +then=burst_queue_full",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=random +seed=3",
   "+test=random +seed=4 +shared",
   "+test=core_reset",
   "+test=lite_reset",
   "+test=resumed_tile",
   "+test=errors",
   "+test=same_slice"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/fba_ref_model.sv",
 "macros": [
  "fakeram_256x128",
  "fakeregfile_64x64",
  "fba_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/fba_top.func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
