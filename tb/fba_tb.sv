// Allocator top-level testbench
`timescale 1ns / 1ps

module fba_tb;
  import fba_tb_pkg::*;
  import fba_ref_model_pkg::*;

  // Clocks, resets and test pins
  logic core_clk;
  logic core_rst_n;
  logic lite_rst_n;
  logic lite_clk_out;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Writer ports
  logic         wr_valid[2];
  logic [255:0] wr_data[2];
  logic [12:0]  wr_tile[2];
  logic [1:0]   wr_surface[2];
  logic [4:0]   wr_sector[2];
  logic         wr_solid[2];
  logic [23:0]  wr_color[2];
  logic         wr_last[2];
  logic         wr_ready[2];

  // Reader ports
  logic         rd_req_valid[2];
  logic [12:0]  rd_req_tile[2];
  logic [1:0]   rd_req_surface[2];
  logic         rd_req_ready[2];
  logic         rd_hdr_valid[2];
  logic [31:0]  rd_hdr[2];
  logic         rd_hdr_error[2];
  logic         rd_hdr_ready[2];
  logic         rd_sec_valid[2];
  logic [255:0] rd_sec_data[2];
  logic         rd_sec_last[2];
  logic         rd_sec_error[2];
  logic         rd_sec_ready[2];

  // AXI4 masters
  logic         awvalid[2];
  logic [39:0]  awaddr[2];
  logic [7:0]   awlen[2];
  logic [2:0]   awsize[2];
  logic [1:0]   awburst[2];
  logic [7:0]   awid[2];
  logic         awready[2];
  logic         wvalid[2];
  logic [255:0] wdata[2];
  logic [31:0]  wstrb[2];
  logic         wlast[2];
  logic         wready[2];
  logic         bvalid[2];
  logic [7:0]   bid[2];
  logic [1:0]   bresp[2];
  logic         bready[2];
  logic         arvalid[2];
  logic [39:0]  araddr[2];
  logic [7:0]   arlen[2];
  logic [2:0]   arsize[2];
  logic [1:0]   arburst[2];
  logic [7:0]   arid[2];
  logic         arready[2];
  logic         rvalid[2];
  logic [255:0] rdata[2];
  logic [1:0]   rresp[2];
  logic         rlast[2];
  logic [7:0]   rid[2];
  logic         rready[2];

  // AXI4-Lite port
  logic        cfg_awvalid;
  logic [11:0] cfg_awaddr;
  logic        cfg_awready;
  logic        cfg_wvalid;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  logic        cfg_wready;
  logic        cfg_bvalid;
  logic [1:0]  cfg_bresp;
  logic        cfg_bready;
  logic        cfg_arvalid;
  logic [11:0] cfg_araddr;
  logic        cfg_arready;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_rready;

  fba_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lite_rst_n      (lite_rst_n),
    .lite_clk_out    (lite_clk_out),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .wr0_valid       (wr_valid[0]),
    .wr0_data        (wr_data[0]),
    .wr0_tile        (wr_tile[0]),
    .wr0_surface     (wr_surface[0]),
    .wr0_sector      (wr_sector[0]),
    .wr0_solid       (wr_solid[0]),
    .wr0_color       (wr_color[0]),
    .wr0_last        (wr_last[0]),
    .wr0_ready       (wr_ready[0]),
    .wr1_valid       (wr_valid[1]),
    .wr1_data        (wr_data[1]),
    .wr1_tile        (wr_tile[1]),
    .wr1_surface     (wr_surface[1]),
    .wr1_sector      (wr_sector[1]),
    .wr1_solid       (wr_solid[1]),
    .wr1_color       (wr_color[1]),
    .wr1_last        (wr_last[1]),
    .wr1_ready       (wr_ready[1]),
    .rd0_req_valid   (rd_req_valid[0]),
    .rd0_req_tile    (rd_req_tile[0]),
    .rd0_req_surface (rd_req_surface[0]),
    .rd0_req_ready   (rd_req_ready[0]),
    .rd0_hdr_valid   (rd_hdr_valid[0]),
    .rd0_hdr         (rd_hdr[0]),
    .rd0_hdr_error   (rd_hdr_error[0]),
    .rd0_hdr_ready   (rd_hdr_ready[0]),
    .rd0_sec_valid   (rd_sec_valid[0]),
    .rd0_sec_data    (rd_sec_data[0]),
    .rd0_sec_last    (rd_sec_last[0]),
    .rd0_sec_error   (rd_sec_error[0]),
    .rd0_sec_ready   (rd_sec_ready[0]),
    .rd1_req_valid   (rd_req_valid[1]),
    .rd1_req_tile    (rd_req_tile[1]),
    .rd1_req_surface (rd_req_surface[1]),
    .rd1_req_ready   (rd_req_ready[1]),
    .rd1_hdr_valid   (rd_hdr_valid[1]),
    .rd1_hdr         (rd_hdr[1]),
    .rd1_hdr_error   (rd_hdr_error[1]),
    .rd1_hdr_ready   (rd_hdr_ready[1]),
    .rd1_sec_valid   (rd_sec_valid[1]),
    .rd1_sec_data    (rd_sec_data[1]),
    .rd1_sec_last    (rd_sec_last[1]),
    .rd1_sec_error   (rd_sec_error[1]),
    .rd1_sec_ready   (rd_sec_ready[1]),
    .m0_axi_awvalid  (awvalid[0]),
    .m0_axi_awaddr   (awaddr[0]),
    .m0_axi_awlen    (awlen[0]),
    .m0_axi_awsize   (awsize[0]),
    .m0_axi_awburst  (awburst[0]),
    .m0_axi_awid     (awid[0]),
    .m0_axi_awready  (awready[0]),
    .m0_axi_wvalid   (wvalid[0]),
    .m0_axi_wdata    (wdata[0]),
    .m0_axi_wstrb    (wstrb[0]),
    .m0_axi_wlast    (wlast[0]),
    .m0_axi_wready   (wready[0]),
    .m0_axi_bvalid   (bvalid[0]),
    .m0_axi_bid      (bid[0]),
    .m0_axi_bresp    (bresp[0]),
    .m0_axi_bready   (bready[0]),
    .m0_axi_arvalid  (arvalid[0]),
    .m0_axi_araddr   (araddr[0]),
    .m0_axi_arlen    (arlen[0]),
    .m0_axi_arsize   (arsize[0]),
    .m0_axi_arburst  (arburst[0]),
    .m0_axi_arid     (arid[0]),
    .m0_axi_arready  (arready[0]),
    .m0_axi_rvalid   (rvalid[0]),
    .m0_axi_rdata    (rdata[0]),
    .m0_axi_rresp    (rresp[0]),
    .m0_axi_rlast    (rlast[0]),
    .m0_axi_rid      (rid[0]),
    .m0_axi_rready   (rready[0]),
    .m1_axi_awvalid  (awvalid[1]),
    .m1_axi_awaddr   (awaddr[1]),
    .m1_axi_awlen    (awlen[1]),
    .m1_axi_awsize   (awsize[1]),
    .m1_axi_awburst  (awburst[1]),
    .m1_axi_awid     (awid[1]),
    .m1_axi_awready  (awready[1]),
    .m1_axi_wvalid   (wvalid[1]),
    .m1_axi_wdata    (wdata[1]),
    .m1_axi_wstrb    (wstrb[1]),
    .m1_axi_wlast    (wlast[1]),
    .m1_axi_wready   (wready[1]),
    .m1_axi_bvalid   (bvalid[1]),
    .m1_axi_bid      (bid[1]),
    .m1_axi_bresp    (bresp[1]),
    .m1_axi_bready   (bready[1]),
    .m1_axi_arvalid  (arvalid[1]),
    .m1_axi_araddr   (araddr[1]),
    .m1_axi_arlen    (arlen[1]),
    .m1_axi_arsize   (arsize[1]),
    .m1_axi_arburst  (arburst[1]),
    .m1_axi_arid     (arid[1]),
    .m1_axi_arready  (arready[1]),
    .m1_axi_rvalid   (rvalid[1]),
    .m1_axi_rdata    (rdata[1]),
    .m1_axi_rresp    (rresp[1]),
    .m1_axi_rlast    (rlast[1]),
    .m1_axi_rid      (rid[1]),
    .m1_axi_rready   (rready[1]),
    .cfg_awvalid     (cfg_awvalid),
    .cfg_awaddr      (cfg_awaddr),
    .cfg_awready     (cfg_awready),
    .cfg_wvalid      (cfg_wvalid),
    .cfg_wdata       (cfg_wdata),
    .cfg_wstrb       (cfg_wstrb),
    .cfg_wready      (cfg_wready),
    .cfg_bvalid      (cfg_bvalid),
    .cfg_bresp       (cfg_bresp),
    .cfg_bready      (cfg_bready),
    .cfg_arvalid     (cfg_arvalid),
    .cfg_araddr      (cfg_araddr),
    .cfg_arready     (cfg_arready),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .cfg_rresp       (cfg_rresp),
    .cfg_rready      (cfg_rready)
  );

  // Slices at 16 in-flight entries for the entries_16 run. The top instantiates the slice
  // without an override, so only a defparam reaches it. Verilator rejects a defparam path of
  // more than one level, so this build runs only in the simulator.
`ifdef FBA_ENTRIES_16
  defparam dut.u_slice_0.INFLIGHT_ENTRIES = 16;
  defparam dut.u_slice_1.INFLIGHT_ENTRIES = 16;
  defparam dut.u_slice_2.INFLIGHT_ENTRIES = 16;
  defparam dut.u_slice_3.INFLIGHT_ENTRIES = 16;
  defparam dut.u_slice_4.INFLIGHT_ENTRIES = 16;
  defparam dut.u_slice_5.INFLIGHT_ENTRIES = 16;
  defparam dut.u_slice_6.INFLIGHT_ENTRIES = 16;
  defparam dut.u_slice_7.INFLIGHT_ENTRIES = 16;
`endif

  // Drivers and fabric models
  for (genvar n = 0; n < 2; n++) begin : port
    fba_writer_driver writer (
      .clk     (core_clk),
      .rst_n   (core_rst_n),
      .writer  (n),
      .valid   (wr_valid[n]),
      .data    (wr_data[n]),
      .tile    (wr_tile[n]),
      .surface (wr_surface[n]),
      .sector  (wr_sector[n]),
      .solid   (wr_solid[n]),
      .color   (wr_color[n]),
      .last    (wr_last[n]),
      .ready   (wr_ready[n])
    );

    fba_reader_driver reader (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .reader      (n),
      .req_valid   (rd_req_valid[n]),
      .req_tile    (rd_req_tile[n]),
      .req_surface (rd_req_surface[n]),
      .req_ready   (rd_req_ready[n]),
      .hdr_valid   (rd_hdr_valid[n]),
      .hdr         (rd_hdr[n]),
      .hdr_error   (rd_hdr_error[n]),
      .hdr_ready   (rd_hdr_ready[n]),
      .sec_valid   (rd_sec_valid[n]),
      .sec_data    (rd_sec_data[n]),
      .sec_last    (rd_sec_last[n]),
      .sec_error   (rd_sec_error[n]),
      .sec_ready   (rd_sec_ready[n])
    );

    fba_fabric fabric (
      .clk     (core_clk),
      .rst_n   (core_rst_n),
      .master  (n),
      .awvalid (awvalid[n]),
      .awaddr  (awaddr[n]),
      .awlen   (awlen[n]),
      .awsize  (awsize[n]),
      .awburst (awburst[n]),
      .awid    (awid[n]),
      .awready (awready[n]),
      .wvalid  (wvalid[n]),
      .wdata   (wdata[n]),
      .wstrb   (wstrb[n]),
      .wlast   (wlast[n]),
      .wready  (wready[n]),
      .bvalid  (bvalid[n]),
      .bid     (bid[n]),
      .bresp   (bresp[n]),
      .bready  (bready[n]),
      .arvalid (arvalid[n]),
      .araddr  (araddr[n]),
      .arlen   (arlen[n]),
      .arsize  (arsize[n]),
      .arburst (arburst[n]),
      .arid    (arid[n]),
      .arready (arready[n]),
      .rvalid  (rvalid[n]),
      .rdata   (rdata[n]),
      .rresp   (rresp[n]),
      .rlast   (rlast[n]),
      .rid     (rid[n]),
      .rready  (rready[n])
    );
  end

  fba_lite_master lite (
    .clk     (lite_clk_out),
    .rst_n   (lite_rst_n),
    .awvalid (cfg_awvalid),
    .awaddr  (cfg_awaddr),
    .awready (cfg_awready),
    .wvalid  (cfg_wvalid),
    .wdata   (cfg_wdata),
    .wstrb   (cfg_wstrb),
    .wready  (cfg_wready),
    .bvalid  (cfg_bvalid),
    .bresp   (cfg_bresp),
    .bready  (cfg_bready),
    .arvalid (cfg_arvalid),
    .araddr  (cfg_araddr),
    .arready (cfg_arready),
    .rvalid  (cfg_rvalid),
    .rdata   (cfg_rdata),
    .rresp   (cfg_rresp),
    .rready  (cfg_rready)
  );

  // Core clock from +period_ns
  real period_ns = 0.909;
  longint cycle_limit = 400000;
  longint cycle_base = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Count cycles between rising edges, so every process sees one number per edge
  always @(negedge core_clk) begin
    cycle++;
  end

  // Watchdog
  always @(posedge core_clk) begin
    if (cycle > cycle_base + cycle_limit && cycle_limit > 0) begin
      fail("watchdog", $sformatf("run did not finish within %0d cycles", cycle_limit));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // Reset bookkeeping
  bit both_in_reset = 1'b1;
  longint both_change_cycle = 0;

  // Resets asserted from time 0 are the power-up reset, judged when it ends
  always @(negedge core_rst_n) begin
    core_in_reset = 1'b1;
    if ($time > 0) begin
      core_reset_fall = cycle;
      lite_edges_after_core_fall = 0;
    end
    model.core_reset();
    for (int i = 0; i < 256; i++) begin
      aw_id_busy[i] = 1'b0;
    end
  end

  always @(posedge core_rst_n) begin
    core_in_reset = 1'b0;
    core_reset_rise = cycle;
  end

  longint lite_rise_edge = 0;

  always @(negedge lite_rst_n) begin
    lite_in_reset = 1'b1;
    if ($time > 0) begin
      lite_reset_fall = cycle;
      lite_edges_after_lite_fall = 0;
    end
  end

  always @(posedge lite_rst_n) begin
    lite_in_reset = 1'b0;
    lite_reset_rise = cycle;
    lite_rise_edge = lite_edges;
    lite_first_address_after_rise = -1;
  end

  // Forwarded AXI4-Lite clock: half the core rate unless both resets are asserted
  int core_edges_since_lite = 0;

  always @(negedge core_clk) begin
    if (both_in_reset != (core_in_reset && lite_in_reset)) begin
      both_in_reset = core_in_reset && lite_in_reset;
      both_change_cycle = cycle;
    end
    core_edges_since_lite++;
    if (cycle > both_change_cycle + 12 && core_edges_since_lite > 2) begin
      fail("lite_clock_stopped", $sformatf("lite_clk_out has not risen for %0d core cycles", core_edges_since_lite));
      core_edges_since_lite = 0;
    end
  end

  always @(posedge lite_clk_out) begin
    if (cycle > both_change_cycle + 12 && !both_in_reset && core_edges_since_lite != 2) begin
      fail("lite_clock_rate", $sformatf("lite_clk_out rose %0d core cycles after its previous edge", core_edges_since_lite));
    end
    core_edges_since_lite = 0;
  end

  // Cycles in which both masters hand over a write response
  longint paired_b_cycles = 0;

  always @(posedge core_clk) begin
    if (bvalid[0] === 1'b1 && bready[0] === 1'b1 && bvalid[1] === 1'b1 && bready[1] === 1'b1) begin
      paired_b_cycles++;
    end
  end

  // Error and last flags of the sectors taken at each reader port while a case records them
  bit record_sectors = 1'b0;
  bit sector_errors[2][$];
  bit sector_lasts[2][$];

  always @(posedge core_clk) begin
    for (int n = 0; n < 2; n++) begin
      if (record_sectors && rd_sec_valid[n] === 1'b1 && rd_sec_ready[n] === 1'b1) begin
        sector_errors[n].push_back(rd_sec_error[n]);
        sector_lasts[n].push_back(rd_sec_last[n]);
      end
    end
  end

  // First cycle after a reset in which each ready is high, and the cycle of the first transfer:
  // writers 0 and 1, reader requests 0 and 1, then AXI4-Lite AW, W and AR
  localparam int PORT_WRITER = 0;
  localparam int PORT_READER = 2;
  localparam int PORT_LITE_AW = 4;
  localparam int PORT_LITE_W = 5;
  localparam int PORT_LITE_AR = 6;
  string port_names[7] = '{"wr0", "wr1", "rd0_req", "rd1_req", "cfg_aw", "cfg_w", "cfg_ar"};
  longint ready_rise[7] = '{default: -1};
  longint first_taken[7] = '{default: -1};

  function automatic void note_ready(int port, bit in_reset, logic ready, logic valid);
    if (in_reset) begin
      ready_rise[port] = -1;
      first_taken[port] = -1;
      return;
    end
    if (ready_rise[port] < 0 && ready === 1'b1) begin
      ready_rise[port] = cycle;
    end
    if (first_taken[port] < 0 && ready === 1'b1 && valid === 1'b1) begin
      first_taken[port] = cycle;
    end
  endfunction

  always @(posedge core_clk) begin
    for (int n = 0; n < 2; n++) begin
      note_ready(PORT_WRITER + n, core_in_reset, wr_ready[n], wr_valid[n]);
      note_ready(PORT_READER + n, core_in_reset, rd_req_ready[n], rd_req_valid[n]);
    end
  end

  always @(posedge lite_clk_out) begin
    note_ready(PORT_LITE_AW, core_in_reset || lite_in_reset, cfg_awready, cfg_awvalid);
    note_ready(PORT_LITE_W, core_in_reset || lite_in_reset, cfg_wready, cfg_wvalid);
    note_ready(PORT_LITE_AR, core_in_reset || lite_in_reset, cfg_arready, cfg_arvalid);
  end

  // An access waiting from the first cycle after a reset is taken in the first cycle its ready is high
  task automatic expect_taken_at_ready(int port, string where);
    if (ready_rise[port] < 0 || first_taken[port] < 0) begin
      fail("reset_access", $sformatf("%s: %s took no transfer after the reset (ready first high in cycle %0d)", where, port_names[port], ready_rise[port]));
      return;
    end
    if (first_taken[port] != ready_rise[port]) begin
      fail("reset_access", $sformatf("%s: %s ready first high in cycle %0d, but the waiting access was taken in cycle %0d",
                                     where, port_names[port], ready_rise[port], first_taken[port]));
      return;
    end
    note($sformatf("%s: %s took the waiting access in cycle %0d, the first with its ready high", where, port_names[port], first_taken[port]));
  endtask

  // Wait for core clock edges
  task automatic wait_cycles(int count);
    repeat (count) begin
      @(posedge core_clk);
    end
  endtask

  // One AXI4-Lite access through the master
  task automatic lite_access(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strobe, output logic [31:0] read_data, output bit aborted);
    lite_request_t request;
    lite_response_t response;
    longint start;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.strobe = strobe;
    lite_requests.push_back(request);
    start = cycle;
    while (lite_responses.size() == 0) begin
      @(posedge core_clk);
      if (cycle > start + 2000) begin
        fail("lite_timeout", $sformatf("AXI4-Lite %s of 0x%03h not answered in 2000 cycles", write ? "write" : "read", addr));
        read_data = '0;
        aborted = 1'b1;
        return;
      end
    end
    response = lite_responses.pop_front();
    read_data = response.data;
    aborted = response.aborted;
    if (!response.aborted && response.resp != 2'b00) begin
      fail("lite_response", $sformatf("AXI4-Lite %s of 0x%03h answered with response %0d", write ? "write" : "read", addr, response.resp));
    end
  endtask

  // Register value as the model holds it
  function automatic logic [31:0] model_register(logic [11:0] byte_addr);
    logic [11:0] addr;
    int s;
    addr = {byte_addr[11:2], 2'b00};
    s = int'((addr - 12'h100) >> 4);
    if (addr == REG_ID) begin
      return ID_VALUE;
    end
    if (addr == REG_ERROR) begin
      return {26'd0, model.expected_error};
    end
    if (addr < 12'h100 || addr >= 12'h140) begin
      return 32'd0;
    end
    case (addr[3:0])
      4'h0: return {model.base[s][31:10], 10'd0};
      4'h4: return {24'd0, model.base[s][39:32]};
      4'h8: return {31'd0, model.enable[s]};
      default: return 32'd0;
    endcase
  endfunction

  // Register write with byte enables, mirrored in the model once answered
  task automatic lite_write(logic [11:0] byte_addr, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [11:0] addr;
    logic [31:0] unused;
    logic [31:0] merged;
    bit aborted;
    addr = {byte_addr[11:2], 2'b00};
    lite_access(1'b1, byte_addr, data, strobe, unused, aborted);
    if (aborted) begin
      return;
    end
    merged = model_register(addr);
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        merged[8*b +: 8] = data[8*b +: 8];
      end
    end
    if (addr >= 12'h100 && addr < 12'h140) begin
      int s;
      s = int'((addr - 12'h100) >> 4);
      case (addr[3:0])
        4'h0: model.set_base(s, {model.base[s][39:32], merged[31:10], 10'd0});
        4'h4: model.set_base(s, {merged[7:0], model.base[s][31:0]});
        4'h8: model.set_enable(s, merged[0]);
        default: ;
      endcase
    end
    if (addr == REG_ERROR && strobe[0]) begin
      model.expected_error = model.expected_error & ~data[5:0];
    end
  endtask

  task automatic lite_read(logic [11:0] addr, output logic [31:0] data);
    bit aborted;
    lite_access(1'b0, addr, '0, 4'h0, data, aborted);
  endtask

  // Read one register and compare it
  task automatic expect_register(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    lite_read(addr, value);
    if (value !== expected) begin
      fail("register_value", $sformatf("%s at 0x%03h reads 0x%08h, expected 0x%08h", what, addr, value, expected));
    end
  endtask

  // Read back every register against the model
  task automatic check_registers(string where, bit drained);
    expect_register(REG_ID, ID_VALUE, {where, ": ID"});
    expect_register(REG_STATUS, drained ? 32'h7 : 32'h1, {where, ": STATUS"});
    expect_register(REG_ERROR, {26'd0, model.expected_error}, {where, ": ERROR"});
    for (int s = 0; s < 4; s++) begin
      logic [11:0] offset;
      offset = 12'h100 + 12'(16 * s);
      expect_register(offset, {model.base[s][31:10], 10'd0}, $sformatf("%s: SURFACE_BASE_LO(%0d)", where, s));
      expect_register(offset + 12'h4, {24'd0, model.base[s][39:32]}, $sformatf("%s: SURFACE_BASE_HI(%0d)", where, s));
      expect_register(offset + 12'h8, {31'd0, model.enable[s]}, $sformatf("%s: SURFACE_ENABLE(%0d)", where, s));
      expect_register(offset + 12'hC, 32'd0, $sformatf("%s: unmapped 0x%03h", where, offset + 12'hC));
    end
    expect_register(12'h00C, 32'd0, {where, ": unmapped 0x00C"});
    expect_register(12'h140, 32'd0, {where, ": unmapped 0x140"});
    expect_register(12'hFFC, 32'd0, {where, ": unmapped 0xFFC"});
  endtask

  // Surface bases and enables
  logic [39:0] run_base[4];

  task automatic configure(bit [3:0] enables);
    for (int s = 0; s < 4; s++) begin
      lite_write(12'h100 + 12'(16 * s), run_base[s][31:0]);
      lite_write(12'h104 + 12'(16 * s), {24'd0, run_base[s][39:32]});
      lite_write(12'h108 + 12'(16 * s), {31'd0, enables[s]});
    end
  endtask

  task automatic set_enable(int surface, bit value);
    lite_write(12'h108 + 12'(16 * surface), {31'd0, value});
  endtask

  // Wait for the clear that follows a reset
  task automatic wait_clear_done();
    logic [31:0] status;
    longint start;
    start = cycle;
    status = '0;
    while (status[0] !== 1'b1) begin
      lite_read(REG_STATUS, status);
      if (cycle > start + 4000) begin
        fail("clear_done", "STATUS clear done not set 4000 cycles after reset");
        return;
      end
    end
    if (cycle < core_reset_rise + CLEAR_CYCLES) begin
      fail("clear_done", $sformatf("STATUS clear done read %0d cycles after the reset ended, before a %0d-cycle clear", cycle - core_reset_rise, CLEAR_CYCLES));
    end
  endtask

  // Reset pulses
  task automatic pulse_core_reset(int length);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    wait_cycles(length);
    core_rst_n <= 1'b1;
  endtask

  task automatic pulse_lite_reset(int length);
    @(posedge core_clk);
    lite_rst_n <= 1'b0;
    wait_cycles(length);
    lite_rst_n <= 1'b1;
  endtask

  // Surface of a tile index: software gives each surface a quarter of the index range
  function automatic int surface_of(int tile);
    return (tile >> 10) & 3;
  endfunction

  // Queue work for the drivers, on the tile's own surface unless one is given
  function automatic int plan_write(int writer, int tile, int count, bit solid, int gap = 0, int surface = -1);
    write_t w;
    w = make_write(writer, tile, (surface < 0) ? surface_of(tile) : surface, count, solid);
    w.gap_before = gap;
    write_plan[writer].push_back(w);
    return w.serial;
  endfunction

  function automatic int plan_lookup(int reader, int tile, int gap = 0, int surface = -1);
    lookup_t l;
    l = make_lookup(reader, tile, (surface < 0) ? surface_of(tile) : surface);
    l.gap_before = gap;
    lookup_plan[reader].push_back(l);
    return l.id;
  endfunction

  // Wait until every port and the fabric have been idle for a while
  task automatic wait_quiet(string where, int limit = 40000);
    longint start;
    start = cycle;
    forever begin
      @(posedge core_clk);
      if (write_plan[0].size() == 0 && write_plan[1].size() == 0 && lookup_plan[0].size() == 0 && lookup_plan[1].size() == 0
          && !writer_active[0] && !writer_active[1] && !reader_active[0] && !reader_active[1]
          && reader_outstanding[0] == 0 && reader_outstanding[1] == 0 && cycle > progress_cycle + quiet_cycles) begin
        break;
      end
      if (cycle > start + limit || cycle > progress_cycle + 4000) begin
        fail("quiet_timeout", $sformatf("%s: traffic still open after %0d cycles, %0d of them without a transfer (writer plans %0d/%0d, reader plans %0d/%0d, headers owed %0d/%0d)",
                                        where, cycle - start, cycle - progress_cycle, write_plan[0].size(), write_plan[1].size(), lookup_plan[0].size(), lookup_plan[1].size(),
                                        reader_outstanding[0], reader_outstanding[1]));
        break;
      end
    end
    model.check_idle(where);
  endtask

  // Result of a lookup: serial of the version it returned, 0 for the reset value
  function automatic int result_of(int id);
    if (!model.lookups.exists(id)) begin
      return -1;
    end
    return model.lookups[id].serial;
  endfunction

  task automatic expect_result(int id, int serial, string what);
    if (result_of(id) != serial) begin
      fail("lookup_expected", $sformatf("%s: lookup %0d returned write %0d, expected write %0d", what, id, result_of(id), serial));
    end
  endtask

  // Look up tiles once all is quiet and expect their newest versions
  task automatic check_tiles(int tiles[$], string where);
    int ids[$];
    foreach (tiles[i]) begin
      ids.push_back(plan_lookup(i % 2, tiles[i]));
    end
    wait_quiet(where);
    foreach (tiles[i]) begin
      if (model.contended[tiles[i]]) begin
        expect_either(ids[i], tiles[i], $sformatf("%s tile %0d", where, tiles[i]));
      end else begin
        expect_result(ids[i], model.newest_serial(tiles[i]), $sformatf("%s tile %0d", where, tiles[i]));
      end
    end
  endtask

  // A tile of both writers ends with the last write of one of them
  task automatic expect_either(int id, int tile, string what);
    logic [31:0] allowed[2];
    logic [31:0] header;
    for (int w = 0; w < 2; w++) begin
      allowed[w] = 32'd0;
      for (int k = 0; k < model.versions[tile].size(); k++) begin
        if (model.writes[model.versions[tile][k]].writer == w) begin
          allowed[w] = model.writes[model.versions[tile][k]].header;
        end
      end
    end
    header = 32'hFFFF_FFFF;
    if (model.lookups.exists(id)) begin
      header = model.lookups[id].header;
    end
    if (header !== allowed[0] && header !== allowed[1]) begin
      fail("lookup_expected", $sformatf("%s: lookup %0d returned header 0x%08h, expected the last write of writer 0 (0x%08h) or of writer 1 (0x%08h)",
                                        what, id, header, allowed[0], allowed[1]));
    end
  endtask

  // Default port and fabric behaviour
  task automatic default_pacing();
    for (int n = 0; n < 2; n++) begin
      writer_valid_pct[n] = 100;
      writer_hold_in_reset[n] = 0;
      writer_pause[n] = 1'b0;
      reader_valid_pct[n] = 100;
      reader_hdr_ready_pct[n] = 100;
      reader_sec_ready_pct[n] = 100;
      reader_hold_in_reset[n] = 0;
      aw_ready_pct[n] = 100;
      w_ready_pct[n] = 100;
      ar_ready_pct[n] = 100;
      r_gap_pct[n] = 0;
      b_latency_min[n] = 20;
      b_latency_max[n] = 40;
      r_latency_min[n] = 20;
      r_latency_max[n] = 40;
    end
    b_error_pct = 0;
    r_error_pct = 0;
  endtask

  // Every valid and ready output is low, and known, once a reset has acted
  task automatic check_outputs_in_reset(string where);
    logic [31:0] outputs;
    outputs = {wr_ready[0], wr_ready[1], rd_req_ready[0], rd_req_ready[1], rd_hdr_valid[0], rd_hdr_valid[1], rd_sec_valid[0], rd_sec_valid[1],
               awvalid[0], awvalid[1], wvalid[0], wvalid[1], bready[0], bready[1], arvalid[0], arvalid[1], rready[0], rready[1],
               cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, 9'd0};
    if (outputs !== 32'd0) begin
      fail("outputs_in_reset", $sformatf("%s: valid and ready outputs 0x%08h, expected all low", where, outputs));
    end
  endtask

  // Start from both resets, configure, and wait for the clear
  task automatic start_up(bit [3:0] enables);
    default_pacing();
    for (int s = 0; s < 4; s++) begin
      run_base[s] = {8'(8'h11 * (s + 1)), 22'($urandom), 10'd0};
    end
    wait_cycles(16);
    check_outputs_in_reset("power-up reset");
    core_rst_n <= 1'b1;
    lite_rst_n <= 1'b1;
    wait_clear_done();
    expect_register(REG_ID, ID_VALUE, "after reset: ID");
    configure(enables);
    note($sformatf("configured, bases 0x%010h 0x%010h 0x%010h 0x%010h, enables %b", run_base[0], run_base[1], run_base[2], run_base[3], enables));
  endtask

  // Ports and fabric statistics of one measured phase
  task automatic clear_statistics();
    for (int n = 0; n < 2; n++) begin
      writer_beats[n] = 0;
      writer_tiles[n] = 0;
      writer_first_accept[n] = 0;
      writer_last_accept[n] = 0;
      reader_lookups[n] = 0;
      reader_first_accept[n] = 0;
      reader_last_accept[n] = 0;
    end
  endtask

  function automatic int rate_pct(longint count, longint first, longint last);
    if (count == 0) begin
      return 0;
    end
    return int'((100 * count) / (last - first + 1));
  endfunction

  // Wait until both writers have handed over every beat
  task automatic wait_writers(string where, int limit = 100000);
    longint start;
    start = cycle;
    while (write_plan[0].size() > 0 || write_plan[1].size() > 0 || writer_active[0] || writer_active[1]) begin
      @(posedge core_clk);
      if (cycle > start + limit) begin
        fail("writer_stalled", $sformatf("%s: writers not done after %0d cycles", where, limit));
        return;
      end
    end
  endtask

  task automatic wait_readers(string where, int limit = 100000);
    longint start;
    start = cycle;
    while (lookup_plan[0].size() > 0 || lookup_plan[1].size() > 0 || reader_active[0] || reader_active[1]) begin
      @(posedge core_clk);
      if (cycle > start + limit) begin
        fail("reader_stalled", $sformatf("%s: readers not done after %0d cycles", where, limit));
        return;
      end
    end
  endtask

  // Write rate of both writers over the phase just ended
  function automatic int phase_write_rate(string phase);
    int low;
    low = 100;
    for (int n = 0; n < 2; n++) begin
      int pct;
      pct = rate_pct(writer_beats[n], writer_first_accept[n], writer_last_accept[n]);
      note($sformatf("%s: writer %0d took %0d beats of %0d tiles in %0d cycles (%0d%%)", phase, n, writer_beats[n], writer_tiles[n],
                     writer_last_accept[n] - writer_first_accept[n] + 1, pct));
      if (pct < low) begin
        low = pct;
      end
    end
    return low;
  endfunction

  function automatic int phase_lookup_rate(string phase);
    int low;
    low = 100;
    for (int n = 0; n < 2; n++) begin
      int pct;
      pct = rate_pct(reader_lookups[n], reader_first_accept[n], reader_last_accept[n]);
      note($sformatf("%s: reader %0d took %0d lookups in %0d cycles (%0d%%)", phase, n, reader_lookups[n],
                     reader_last_accept[n] - reader_first_accept[n] + 1, pct));
      if (pct < low) begin
        low = pct;
      end
    end
    return low;
  endfunction

  // Fabric latencies for every master
  task automatic set_latencies(int b_min, int b_max, int r_min, int r_max);
    for (int n = 0; n < 2; n++) begin
      b_latency_min[n] = b_min;
      b_latency_max[n] = b_max;
      r_latency_min[n] = r_min;
      r_latency_max[n] = r_max;
    end
  endtask

  // Cycles from the writer port to the slice's ingress without back-pressure
  function automatic int ingress_cycles(int slice);
    int column;
    column = slice % 4;
    if (column == 1 || column == 2) begin
      return INGRESS_INNER_CYCLES;
    end
    return INGRESS_OUTER_CYCLES;
  endfunction

  // Worst entry loop and lane wait over the measured phases
  int entry_loop_worst = 0;
  int lane_wait_worst = 0;

  // Entry loop and lane wait per slice of the phase measured last
  int slice_bursts[8];
  int slice_entry_max[8];
  real slice_entry_mean[8];
  int slice_lane_max[8];
  real slice_lane_mean[8];

  // Entry loop and lane wait of every burst of one phase, per slice. The entry loop runs from the
  // first beat taken at the writer port to the header's hand-over to the commit queue (write
  // response at the port plus the fixed return), and the lane wait from the body's arrival in its
  // slice (last beat taken at the port plus the ingress cycles) to its first W beat at a master.
  function automatic void report_loops(string phase, int serials[$]);
    int bursts[8];
    longint entry_sum[8];
    int entry_max[8];
    int single_max[8];
    longint lane_sum[8];
    int lane_max[8];
    int lane_min[8];
    int phase_entry;
    int phase_lane;
    int phase_bursts;
    longint phase_entry_sum;
    longint phase_lane_sum;
    for (int s = 0; s < 8; s++) begin
      bursts[s] = 0;
      entry_sum[s] = 0;
      entry_max[s] = 0;
      single_max[s] = 0;
      lane_sum[s] = 0;
      lane_max[s] = 0;
      lane_min[s] = 0;
    end

    // Collect per slice
    foreach (serials[i]) begin
      write_t w;
      int slice;
      int entry_loop;
      int lane_wait;
      if (!model.writes.exists(serials[i])) begin
        fail("loop_measure", $sformatf("%s: write %0d never had its first beat taken", phase, serials[i]));
        continue;
      end
      w = model.writes[serials[i]];
      if (w.solid || w.dropped) begin
        continue;
      end
      if (!w.burst_seen || !w.b_seen || w.w_cycle < 0) begin
        fail("loop_measure", $sformatf("%s: write %0d of tile %0d has no burst or no write response", phase, w.serial, w.tile));
        continue;
      end
      slice = w.tile % 8;
      entry_loop = int'(w.b_cycle + RESPONSE_TO_COMMIT_CYCLES - w.first_cycle);
      lane_wait = int'(w.w_cycle - w.last_cycle - ingress_cycles(slice));
      if (bursts[slice] == 0 || lane_wait < lane_min[slice]) begin
        lane_min[slice] = lane_wait;
      end
      bursts[slice]++;
      entry_sum[slice] += entry_loop;
      lane_sum[slice] += lane_wait;
      if (entry_loop > entry_max[slice]) begin
        entry_max[slice] = entry_loop;
      end
      if (w.count == 1 && entry_loop > single_max[slice]) begin
        single_max[slice] = entry_loop;
      end
      if (lane_wait > lane_max[slice]) begin
        lane_max[slice] = lane_wait;
      end
    end

    // Print per slice and for the phase
    phase_entry = 0;
    phase_lane = 0;
    phase_bursts = 0;
    phase_entry_sum = 0;
    phase_lane_sum = 0;
    for (int s = 0; s < 8; s++) begin
      slice_bursts[s] = bursts[s];
      slice_entry_max[s] = entry_max[s];
      slice_entry_mean[s] = 0.0;
      slice_lane_max[s] = lane_max[s];
      slice_lane_mean[s] = 0.0;
      if (bursts[s] == 0) begin
        continue;
      end
      slice_entry_mean[s] = real'(entry_sum[s]) / real'(bursts[s]);
      slice_lane_mean[s] = real'(lane_sum[s]) / real'(bursts[s]);
      phase_bursts += bursts[s];
      phase_entry_sum += entry_sum[s];
      phase_lane_sum += lane_sum[s];
      note($sformatf("%s: slice %0d, %0d bursts: entry loop worst %0d mean %0.1f cycles (one-sector worst %0d), lane wait worst %0d mean %0.1f least %0d cycles",
                     phase, s, bursts[s], entry_max[s], real'(entry_sum[s]) / real'(bursts[s]), single_max[s],
                     lane_max[s], real'(lane_sum[s]) / real'(bursts[s]), lane_min[s]));
      phase_entry = (entry_max[s] > phase_entry) ? entry_max[s] : phase_entry;
      phase_lane = (lane_max[s] > phase_lane) ? lane_max[s] : phase_lane;
    end
    if (phase_bursts == 0) begin
      fail("loop_measure", $sformatf("%s: no burst to measure", phase));
      return;
    end
    note($sformatf("%s: %0d bursts: entry loop worst %0d mean %0.1f cycles, lane wait worst %0d mean %0.1f cycles", phase, phase_bursts,
                   phase_entry, real'(phase_entry_sum) / real'(phase_bursts), phase_lane, real'(phase_lane_sum) / real'(phase_bursts)));
    entry_loop_worst = (phase_entry > entry_loop_worst) ? phase_entry : entry_loop_worst;
    lane_wait_worst = (phase_lane > lane_wait_worst) ? phase_lane : lane_wait_worst;
  endfunction

  // Phase A: one-sector and solid tiles in raster order, writers four slices apart
  task automatic phase_one_sector(int b_latency, ref int serials[$], output int write_rate);
    note($sformatf("phase A: one-sector and solid tiles, %0d-cycle write responses", b_latency));
    clear_statistics();
    for (int i = 0; i < 1024; i++) begin
      serials.push_back(plan_write(0, i, 1, (i % 3) == 0));
      serials.push_back(plan_write(1, 4100 + i, 1, (i % 3) == 0));
    end
    wait_writers("phase A");
    write_rate = phase_write_rate("phase A");
  endtask

  // Phase C: mixed sizes with 32-sector tiles among one-sector ones, lookups going on
  task automatic phase_mixed(ref int serials[$], output int write_rate, output int lookup_rate);
    int sizes[$];
    note("phase C: mixed tile sizes with raster lookups");
    clear_statistics();
    for (int i = 0; i < 300; i++) begin
      int draw;
      draw = $urandom_range(99);
      sizes.push_back(draw < 50 ? 1 : (draw < 70 ? 32 : $urandom_range(31, 2)));
    end
    for (int i = 0; i < 300; i++) begin
      serials.push_back(plan_write(0, 3072 + i, sizes[i], 1'b0));
      serials.push_back(plan_write(1, 7172 + i, sizes[i], 1'b0));
    end
    for (int i = 0; i < 1536; i++) begin
      void'(plan_lookup(0, i));
      void'(plan_lookup(1, 4100 + i));
    end
    wait_writers("phase C");
    wait_readers("phase C");
    write_rate = phase_write_rate("phase C");
    lookup_rate = phase_lookup_rate("phase C");
  endtask

  // Read back a sample of the mixed tiles
  task automatic check_mixed_sample(string where);
    int tiles[$];
    for (int i = 0; i < 48; i++) begin
      tiles.push_back(3072 + i);
      tiles.push_back(7172 + i);
    end
    check_tiles(tiles, where);
  endtask

  // Sustained writes and lookups at the full rate
  task automatic test_workload();
    int write_rate;
    int lookup_rate;
    int rate;
    int lookups;
    int serials_a[$];
    int serials_b[$];
    int serials_c[$];
    cycle_limit = 60000;
    start_up(4'b1111);
    set_latencies(80, 80, 80, 80);
    phase_one_sector(80, serials_a, write_rate);
    lookup_rate = 100;

    // Phase B: one-sector tiles while both readers look up clear, solid and one-sector tiles
    note("phase B: one-sector tiles with raster lookups on both readers, 80-cycle reads");
    clear_statistics();
    latency_max = 0;
    latency_count = 0;
    measure_latency = 1'b1;
    for (int i = 0; i < 1536; i++) begin
      serials_b.push_back(plan_write(0, 2048 + i, 1, 1'b0));
      serials_b.push_back(plan_write(1, 6148 + i, 1, 1'b0));
      void'(plan_lookup(0, i));
      void'(plan_lookup(1, 4100 + i));
    end
    wait_writers("phase B");
    wait_readers("phase B");
    write_rate = min_int(write_rate, phase_write_rate("phase B"));
    lookup_rate = min_int(lookup_rate, phase_lookup_rate("phase B"));
    measure_latency = 1'b0;
    note($sformatf("phase B: longest lookup latency %0d cycles over %0d lookups with writes committing", latency_max, latency_count));
    if (latency_max > 10) begin
      fail("lookup_latency", $sformatf("phase B: lookup latency %0d cycles with writes committing, limit 10", latency_max));
    end

    phase_mixed(serials_c, rate, lookups);
    write_rate = min_int(write_rate, rate);
    lookup_rate = min_int(lookup_rate, lookups);
    wait_quiet("workload end");
    check_mixed_sample("workload read-back");
    check_registers("workload end", 1'b1);

    // Entry loop and lane wait per slice
    report_loops("phase A", serials_a);
    report_loops("phase B", serials_b);
    report_loops("phase C", serials_c);
    $display("FIGURE write_rate_pct %0d", write_rate);
    $display("FIGURE lookup_rate_pct %0d", lookup_rate);
    $display("FIGURE entry_loop_cycles %0d", entry_loop_worst);
    $display("FIGURE lane_wait_cycles %0d", lane_wait_worst);
  endtask

  // Entries built into every slice of this run
`ifdef FBA_ENTRIES_16
  localparam int RATE_RUN_ENTRIES = 16;
`else
  localparam int RATE_RUN_ENTRIES = 32;
`endif

  // Count the entries of slice 2 from the bursts that it issues while its write responses are held
  task automatic count_entries();
    int held[$];
    int seen;
    for (int k = 0; k < RATE_RUN_ENTRIES + 8; k++) begin
      b_hold_tile[7680 + 8 * k + 2] = 1'b1;
      held.push_back(plan_write(0, 7680 + 8 * k + 2, 1, 1'b0));
    end
    wait_bursts_settled(held, 200, seen);
    note($sformatf("slice 2 issued %0d bursts with their write responses held", seen));
    $display("FIGURE inflight_entries %0d", seen);
    if (seen != RATE_RUN_ENTRIES) begin
      fail("inflight_entries", $sformatf("slice 2 held %0d writes in flight, the run is built for %0d", seen, RATE_RUN_ENTRIES));
    end
    for (int k = 0; k < RATE_RUN_ENTRIES + 8; k++) begin
      b_hold_tile[7680 + 8 * k + 2] = 1'b0;
    end
    wait_quiet("entry count");
  endtask

  // Write rate of each writer over the phase just ended
  function automatic void writer_rates(output int rate[2]);
    for (int n = 0; n < 2; n++) begin
      rate[n] = rate_pct(writer_beats[n], writer_first_accept[n], writer_last_accept[n]);
    end
  endfunction

  // Tiles of one writer in one mixed case: the listed sizes, then one-sector tiles
  function automatic void plan_case_writer(int writer, int first_tile, int sizes[$], int tiles, int start, ref int serials[$]);
    for (int i = 0; i < tiles; i++) begin
      int count;
      count = (i < sizes.size()) ? sizes[i] : 1;
      serials.push_back(plan_write(writer, first_tile + i, count, 1'b0, (i == 0) ? start : 0));
    end
  endfunction

  // Write rate of a writer from the first beat of one of its tiles to the last beat of its last tile
  function automatic int tail_rate(int serials[$], int from);
    longint beats;
    longint first;
    longint last;
    beats = 0;
    for (int i = from; i < serials.size(); i++) begin
      beats += model.writes[serials[i]].count;
    end
    first = model.writes[serials[from]].first_cycle;
    last = model.writes[serials[serials.size() - 1]].last_cycle;
    return rate_pct(beats, first, last);
  endfunction

  // Cycles that a writer lost, listed by tile: before its first beat and between its beats
  function automatic string lost_cycles(int serials[$]);
    string text;
    int listed;
    int lost;
    text = "";
    listed = 0;
    lost = 0;
    foreach (serials[i]) begin
      write_t w;
      longint waited;
      longint held;
      w = model.writes[serials[i]];
      waited = (i == 0) ? 0 : w.first_cycle - model.writes[serials[i - 1]].last_cycle - 1;
      held = w.last_cycle - w.first_cycle + 1 - w.count;
      lost += int'(waited + held);
      if ((waited > 0 || held > 0) && listed < 8) begin
        text = {text, $sformatf(" tile %0d (size %0d, cycle %0d): %0d before, %0d held;", w.tile, w.count, w.first_cycle, waited, held)};
        listed++;
      end
    end
    return (listed == 0) ? " none" : $sformatf("%s %0d cycles in all", text, lost);
  endfunction

  // Tile sizes as text
  function automatic string size_list(int sizes[$]);
    string text;
    text = "";
    foreach (sizes[i]) begin
      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", sizes[i])};
    end
    return text;
  endfunction

  // One mixed case: both writers from their first tiles, writer 1 starting a given number of cycles later
  task automatic run_mixed_case(string label, int first_tile[2], int sizes_0[$], int sizes_1[$], int start_1, int tiles,
                                output int rate[2]);
    int serials_0[$];
    int serials_1[$];
    int all[$];
    int sample[$];
    longint offset;
    note($sformatf("%s: writer 0 sizes %s from tile %0d, writer 1 sizes %s from tile %0d %0d cycles later, then one-sector tiles, %0d tiles each",
                   label, size_list(sizes_0), first_tile[0], size_list(sizes_1), first_tile[1], start_1, tiles));
    clear_statistics();
    for (int s = 0; s < 8; s++) begin
      slice_bursts[s] = 0;
    end
    plan_case_writer(0, first_tile[0], sizes_0, tiles, 0, serials_0);
    plan_case_writer(1, first_tile[1], sizes_1, tiles, start_1, serials_1);
    wait_writers(label);
    if (!model.writes.exists(serials_0[tiles - 1]) || !model.writes.exists(serials_1[tiles - 1])) begin
      fail("case_incomplete", $sformatf("%s: the writers did not hand over every tile", label));
      rate = '{0, 0};
      return;
    end

    // Check that the writers started as the case has them
    offset = model.writes[serials_1[0]].first_cycle - model.writes[serials_0[0]].first_cycle;
    note($sformatf("%s: writer 1 started %0d cycles after writer 0", label, offset));
    if (offset != start_1) begin
      fail("case_start", $sformatf("%s: writer 1 started %0d cycles after writer 0, the case needs %0d", label, offset, start_1));
    end

    // Measure each writer over the whole case and over its second half
    writer_rates(rate);
    for (int n = 0; n < 2; n++) begin
      int tail;
      tail = (n == 0) ? tail_rate(serials_0, tiles / 2) : tail_rate(serials_1, tiles / 2);
      note($sformatf("%s: writer %0d took %0d beats of %0d tiles in %0d cycles (%0d%%), second half of its tiles at %0d%%",
                     label, n, writer_beats[n], writer_tiles[n], writer_last_accept[n] - writer_first_accept[n] + 1, rate[n], tail));
    end
    note($sformatf("%s: writer 0 lost cycles at%s", label, lost_cycles(serials_0)));
    note($sformatf("%s: writer 1 lost cycles at%s", label, lost_cycles(serials_1)));

    // Read back the listed sizes and a spread of the one-sector tiles
    wait_quiet({label, " end"});
    for (int i = 0; i < tiles; i++) begin
      if (i < 16 || i % 64 == 0 || i == tiles - 1) begin
        sample.push_back(first_tile[0] + i);
        sample.push_back(first_tile[1] + i);
      end
    end
    check_tiles(sample, {label, " read-back"});

    // Entry loop and lane wait per slice
    all = serials_0;
    foreach (serials_1[i]) begin
      all.push_back(serials_1[i]);
    end
    report_loops(label, all);
  endtask

  // Figures of one sequence: write rate per writer, then entry loop and lane wait per slice and per column.
  // Slice s stands in column s % 4, in the north row for s < 4.
  function automatic void print_rate_figures(string key, int rate[2]);
    $display("FIGURE write_rate_%s_writer_0_pct %0d", key, rate[0]);
    $display("FIGURE write_rate_%s_writer_1_pct %0d", key, rate[1]);
    $display("FIGURE write_rate_%s_pct %0d", key, min_int(rate[0], rate[1]));
    for (int s = 0; s < 8; s++) begin
      if (slice_bursts[s] == 0) begin
        fail("loop_measure", $sformatf("%s: slice %0d issued no burst to measure", key, s));
        continue;
      end
      $display("FIGURE entry_loop_%s_slice_%0d_max_cycles %0d", key, s, slice_entry_max[s]);
      $display("FIGURE entry_loop_%s_slice_%0d_mean_cycles %0.1f", key, s, slice_entry_mean[s]);
      $display("FIGURE lane_wait_%s_slice_%0d_max_cycles %0d", key, s, slice_lane_max[s]);
      $display("FIGURE lane_wait_%s_slice_%0d_mean_cycles %0.1f", key, s, slice_lane_mean[s]);
    end
    for (int c = 0; c < 4; c++) begin
      int bursts;
      int entry_max;
      int lane_max;
      real entry_mean;
      real lane_mean;
      bursts = slice_bursts[c] + slice_bursts[c + 4];
      if (bursts == 0) begin
        continue;
      end
      entry_max = (slice_entry_max[c] > slice_entry_max[c + 4]) ? slice_entry_max[c] : slice_entry_max[c + 4];
      lane_max = (slice_lane_max[c] > slice_lane_max[c + 4]) ? slice_lane_max[c] : slice_lane_max[c + 4];
      entry_mean = (slice_entry_mean[c] * slice_bursts[c] + slice_entry_mean[c + 4] * slice_bursts[c + 4]) / bursts;
      lane_mean = (slice_lane_mean[c] * slice_bursts[c] + slice_lane_mean[c + 4] * slice_bursts[c + 4]) / bursts;
      note($sformatf("%s: column %0d (slices %0d and %0d), %0d bursts: entry loop worst %0d mean %0.1f cycles, lane wait worst %0d mean %0.1f cycles",
                     key, c, c, c + 4, bursts, entry_max, entry_mean, lane_max, lane_mean));
      $display("FIGURE entry_loop_%s_column_%0d_max_cycles %0d", key, c, entry_max);
      $display("FIGURE entry_loop_%s_column_%0d_mean_cycles %0.1f", key, c, entry_mean);
      $display("FIGURE lane_wait_%s_column_%0d_max_cycles %0d", key, c, lane_max);
      $display("FIGURE lane_wait_%s_column_%0d_mean_cycles %0.1f", key, c, lane_mean);
    end
  endfunction

  // A writer below one sector a cycle is a miss of requirement 6
  function automatic void judge_rate(string label, int rate[2], int b_latency);
    if (rate[0] < 100 || rate[1] < 100) begin
      fail("write_rate", $sformatf("%s at %0d entries with %0d-cycle write responses: writer rates %0d%% and %0d%%; requirement 6 asks for one sector a cycle per writer (100%%)",
                                   label, RATE_RUN_ENTRIES, b_latency, rate[0], rate[1]));
    end
  endfunction

  // Every sequence of the write rate: one-sector and random mixed phases of the workload, then the
  // C6 sequence and cases A and B. In the last three, writer 1 takes the listed tile numbers plus
  // 4096, which keeps their slices and gives it tiles of its own, so that no first beat waits for
  // the other writer's write of the same tile.
  task automatic run_rate_sequences(int b_latency, ref int low);
    int first_tile[2];
    int rate[2];
    int lookups;
    int sizes_0[$];
    int sizes_1[$];
    int serials_a[$];
    int serials_c[$];

    // Run phase A of the workload: one-sector and solid tiles
    phase_one_sector(b_latency, serials_a, rate[0]);
    writer_rates(rate);
    wait_quiet("one-sector end");
    report_loops("one-sector", serials_a);
    print_rate_figures("one_sector", rate);
    judge_rate("one-sector tiles", rate, b_latency);
    low = min_int(low, min_int(rate[0], rate[1]));

    // Run phase C of the workload: random mixed sizes with lookups
    phase_mixed(serials_c, rate[0], lookups);
    writer_rates(rate);
    wait_quiet("mixed end");
    check_mixed_sample("mixed read-back");
    report_loops("mixed", serials_c);
    print_rate_figures("mixed", rate);
    judge_rate("random mixed sizes", rate, b_latency);
    low = min_int(low, min_int(rate[0], rate[1]));

    // Run the C6 sequence: both lanes start a 32-beat burst in one cycle, slices 1 and 5, then one-sector tiles
    first_tile = '{2048 + 1, 6144 + 5};
    sizes_0 = {32};
    sizes_1 = {32};
    run_mixed_case("C6", first_tile, sizes_0, sizes_1, 0, 800, rate);
    print_rate_figures("c6", rate);
    judge_rate("C6", rate, b_latency);
    low = min_int(low, min_int(rate[0], rate[1]));

    // Run case A
    first_tile = '{0, 4096 + 7};
    sizes_0 = {32, 32};
    sizes_1 = {32, 32};
    run_mixed_case("case A", first_tile, sizes_0, sizes_1, 6, 800, rate);
    print_rate_figures("case_a", rate);
    judge_rate("case A", rate, b_latency);
    low = min_int(low, min_int(rate[0], rate[1]));

    // Run case B
    first_tile = '{1024, 5120 + 7};
    sizes_0 = {32, 32, 1, 1, 1, 1, 1, 32};
    sizes_1 = {32, 32, 1, 16};
    run_mixed_case("case B", first_tile, sizes_0, sizes_1, 20, 800, rate);
    print_rate_figures("case_b", rate);
    judge_rate("case B", rate, b_latency);
    low = min_int(low, min_int(rate[0], rate[1]));
  endtask

  // Short case of the write rate: 16 entries, built with FBA_ENTRIES_16, and 50-cycle write responses
  task automatic test_entries_16();
    int low;
    cycle_limit = 80000;
    start_up(4'b1111);
    set_latencies(50, 50, 80, 80);
    $display("FIGURE write_response_cycles 50");
    count_entries();
    low = 100;
    run_rate_sequences(50, low);
    check_registers("entries_16 end", 1'b1);
    note($sformatf("16 entries, 50-cycle write responses: lowest write rate %0d%% of one sector a cycle per writer", low));
    $display("FIGURE write_rate_entries_16_pct %0d", low);
  endtask

  // Write rate with the built entries and 80-cycle write responses
  task automatic test_mixed_cases();
    int low;
    cycle_limit = 80000;
    start_up(4'b1111);
    set_latencies(80, 80, 80, 80);
    $display("FIGURE write_response_cycles 80");
    count_entries();
    low = 100;
    run_rate_sequences(80, low);
    check_registers("mixed cases end", 1'b1);
    note($sformatf("%0d entries, 80-cycle write responses: lowest write rate %0d%% of one sector a cycle per writer", RATE_RUN_ENTRIES, low));
  endtask

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // Lookups behind commits in one slice
  localparam int COMMIT_SLICE = 2;
  localparam int RASTER_TILES = 512;
  localparam int PROBE_TILE = 1024 + 8 * 5 + COMMIT_SLICE;
  localparam int COMMIT_TILE_BASE = 2048 + COMMIT_SLICE;
  localparam int OCCUPIER_TILE = 3072 + 6;
  localparam int LATENCY_BEHIND_COMMITS = 13;
  localparam int LATENCY_WITHOUT_CONTENTION = 10;
  localparam int ORDER_PLACES = 16;

  // Raster-order lookups kept queued on a reader while its flag is set
  bit raster_on[2] = '{1'b0, 1'b0};
  int raster_next[2] = '{0, 0};
  int raster_ids[2][$];

  always @(negedge core_clk) begin
    for (int r = 0; r < 2; r++) begin
      if (raster_on[r] && lookup_plan[r].size() < 4) begin
        raster_ids[r].push_back(plan_lookup(r, raster_next[r] % RASTER_TILES));
        raster_next[r]++;
      end
    end
  end

  // Write responses of the commit slice, by master and cycle
  bit commit_trace = 1'b0;
  longint commit_b_cycles[2][$];

  always @(posedge core_clk) begin
    if (commit_trace) begin
      for (int m = 0; m < 2; m++) begin
        if (bvalid[m] === 1'b1 && bready[m] === 1'b1 && bid[m][7:5] == 3'(COMMIT_SLICE)) begin
          commit_b_cycles[m].push_back(cycle);
        end
      end
    end
  end

  // Cycles from acceptance at the request port to the header at the header port
  function automatic int lookup_latency(int id);
    if (!model.lookups.exists(id) || model.lookups[id].valid_cycle < 0) begin
      return -1;
    end
    return int'(model.lookups[id].valid_cycle - model.lookups[id].accept_cycle);
  endfunction

  function automatic int worst_latency(int ids[$]);
    int worst;
    worst = 0;
    foreach (ids[i]) begin
      if (lookup_latency(ids[i]) > worst) begin
        worst = lookup_latency(ids[i]);
      end
    end
    return worst;
  endfunction

  // Order places held at once, as the ports show them. A place is held from the issue in the cycle
  // after acceptance to the in-order select in the cycle before the header. While the reader port
  // stalls a request, this also counts the request register and its spare.
  function automatic int order_places_held(int ids[$]);
    int change[longint];
    int held;
    int most;
    foreach (ids[i]) begin
      longint first;
      longint after;
      if (lookup_latency(ids[i]) < 0) begin
        continue;
      end
      first = model.lookups[ids[i]].accept_cycle + 1;
      after = model.lookups[ids[i]].valid_cycle;
      change[first] = change.exists(first) ? change[first] + 1 : 1;
      change[after] = change.exists(after) ? change[after] - 1 : -1;
    end
    held = 0;
    most = 0;
    foreach (change[t]) begin
      held += change[t];
      if (held > most) begin
        most = held;
      end
    end
    return most;
  endfunction

  function automatic int larger(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // Every raster lookup returned the newest header of its settled tile
  task automatic expect_raster_results(string where);
    for (int r = 0; r < 2; r++) begin
      foreach (raster_ids[r][i]) begin
        int id;
        id = raster_ids[r][i];
        if (!model.lookups.exists(id) || model.lookups[id].header_cycle < 0) begin
          fail("lookup_lost", $sformatf("%s: reader %0d raster lookup %0d never got its header", where, r, id));
          continue;
        end
        expect_result(id, model.newest_serial(model.lookups[id].tile), $sformatf("%s reader %0d tile %0d", where, r, model.lookups[id].tile));
      end
    end
  endtask

  // Start raster order on the readers from the given tiles
  task automatic raster_start(int first_0, int first_1, bit both);
    raster_ids[0].delete();
    raster_ids[1].delete();
    raster_next = '{first_0, first_1};
    raster_on = '{1'b1, both};
  endtask

  // Stop the raster readers and wait for every header
  task automatic raster_stop(string where);
    raster_on = '{1'b0, 1'b0};
    wait_readers(where);
    wait_quiet(where);
  endtask

  // Four one-sector writes in the commit slice with their responses held, two bursts on each master.
  // The first two take master 0's free lane while a 32-sector body of slice 6 comes in. That body
  // then holds master 0's lane, so that the other two take master 1.
  task automatic hold_four_commits(string where, output int serials[4], output bit ready);
    int per_master[2];
    int occupier;
    logic [39:0] occupier_slot;
    longint start;
    ready = 1'b0;
    for (int k = 0; k < 4; k++) begin
      b_hold_tile[COMMIT_TILE_BASE + 8 * k] = 1'b1;
    end

    // Plan the first pair and the long body
    for (int k = 0; k < 2; k++) begin
      serials[k] = plan_write(0, COMMIT_TILE_BASE + 8 * k, 1, 1'b0);
    end
    occupier = plan_write(1, OCCUPIER_TILE, 32, 1'b0);
    occupier_slot = model.slot_address(surface_of(OCCUPIER_TILE), OCCUPIER_TILE);

    // Plan the second pair once the long body holds its lane
    start = cycle;
    while (!(awvalid[0] === 1'b1 && awaddr[0] === occupier_slot) && !(awvalid[1] === 1'b1 && awaddr[1] === occupier_slot)) begin
      @(posedge core_clk);
      if (cycle > start + 500) begin
        fail("commit_setup", $sformatf("%s: no AW for the 32-sector body of tile %0d", where, OCCUPIER_TILE));
        return;
      end
    end
    for (int k = 2; k < 4; k++) begin
      serials[k] = plan_write(0, COMMIT_TILE_BASE + 8 * k, 1, 1'b0);
    end
    for (int k = 0; k < 4; k++) begin
      wait_burst(serials[k], where);
    end
    wait_burst(occupier, where);

    // Check the masters of the four bursts
    per_master = '{0, 0};
    for (int k = 0; k < 4; k++) begin
      if (model.writes.exists(serials[k]) && model.writes[serials[k]].burst_seen) begin
        per_master[model.writes[serials[k]].burst_master]++;
      end
    end
    if (per_master[0] != 2 || per_master[1] != 2) begin
      fail("commit_setup", $sformatf("%s: the four bursts of slice %0d went %0d on master 0 and %0d on master 1, expected two on each",
                                     where, COMMIT_SLICE, per_master[0], per_master[1]));
      return;
    end

    // Let the long body's response pass and the held ones fall due
    start = cycle;
    while (!model.writes[occupier].b_seen) begin
      @(posedge core_clk);
      if (cycle > start + 500) begin
        fail("commit_setup", $sformatf("%s: no write response for the 32-sector body of tile %0d", where, OCCUPIER_TILE));
        return;
      end
    end
    wait_cycles(b_latency_max[0] + 4);
    ready = 1'b1;
  endtask

  // Release the four held responses together, in a cycle in which reader 0's raster stands at the given
  // phase, with a lookup of the probe tile on reader 1 taken offset cycles after the first response
  task automatic release_commits(int offset, int phase, bit probe, bit drain, output int probe_id);
    int low;
    int high;
    probe_id = -1;
    low = (offset < 0) ? offset : 0;
    high = (offset > 0) ? offset : 0;
    commit_b_cycles[0].delete();
    commit_b_cycles[1].delete();
    commit_trace = 1'b1;

    // Drain reader 0's raster first, so that its lookups meet the commits with no earlier wait behind them
    if (drain && raster_on[0]) begin
      raster_on[0] = 1'b0;
      wait_cycles(24);
      raster_on[0] = 1'b1;
      wait_cycles(12);
    end

    // Change the flags between edges, so that both fabric models see them in the same cycle
    @(negedge core_clk);
    while (raster_on[0] && (raster_next[0] % 8) != phase) begin
      @(negedge core_clk);
    end
    for (int k = low; k <= high; k++) begin
      if (k > low) begin
        @(negedge core_clk);
      end
      if (k == 0) begin
        for (int t = 0; t < 4; t++) begin
          b_hold_tile[COMMIT_TILE_BASE + 8 * t] = 1'b0;
        end
      end
      if (probe && k == offset) begin
        probe_id = plan_lookup(1, PROBE_TILE);
      end
    end
    wait_cycles(16);
    commit_trace = 1'b0;
  endtask

  // Both masters hand over a response of the commit slice in each of two consecutive cycles
  function automatic longint double_responses(string where);
    if (commit_b_cycles[0].size() != 2 || commit_b_cycles[1].size() != 2) begin
      fail("double_response", $sformatf("%s: %0d responses of slice %0d on master 0 and %0d on master 1, expected two on each",
                                        where, commit_b_cycles[0].size(), COMMIT_SLICE, commit_b_cycles[1].size()));
      return -1;
    end
    if (commit_b_cycles[0][0] != commit_b_cycles[1][0] || commit_b_cycles[0][1] != commit_b_cycles[0][0] + 1
        || commit_b_cycles[1][1] != commit_b_cycles[1][0] + 1) begin
      fail("double_response", $sformatf("%s: responses of slice %0d in cycles %0d, %0d on master 0 and %0d, %0d on master 1, expected both masters in two consecutive cycles",
                                        where, COMMIT_SLICE, commit_b_cycles[0][0], commit_b_cycles[0][1], commit_b_cycles[1][0], commit_b_cycles[1][1]));
      return -1;
    end
    return commit_b_cycles[0][0];
  endfunction

  // Four commits in one slice in two cycles ahead of lookups of other tiles in that slice
  task automatic test_lookup_behind_commits();
    int probe_serial;
    int serials[4];
    int single_ids[$];
    int probe_ids[$];
    int ids[$];
    int free_worst;
    int free_places;
    int free_rate;
    int probe_worst;
    int probe_worst_offset;
    int raster_worst;
    int behind_places;
    int rate;
    int rate_worst;
    int rate_places;
    int doubles;
    bit ready;
    cycle_limit = 40000;
    start_up(4'b1111);
    set_latencies(4, 8, 20, 40);

    // Settle the raster tiles and the probe tile: solid colours, with a compressed body in every fourth
    for (int i = 0; i < RASTER_TILES; i++) begin
      void'(plan_write(i % 2, i, 1 + (i / 4) % 3, (i % 4) != 3));
    end
    probe_serial = plan_write(1, PROBE_TILE, 1, 1'b1);
    wait_quiet("behind commits set-up");

    // Single lookups in every slice, the two readers four slices apart
    note("without contention: single lookups, then raster order on both readers");
    for (int r = 0; r < 2; r++) begin
      for (int s = 0; s < 8; s++) begin
        single_ids.push_back(plan_lookup(r, 8 * (4 + r) + (s + 4 * r) % 8, 30));
      end
    end
    wait_quiet("single lookups");

    // Raster order on both readers, on different slices, without writes
    clear_statistics();
    raster_start(0, 4, 1'b1);
    wait_cycles(600);
    raster_stop("raster without writes");
    free_rate = phase_lookup_rate("raster without writes");
    expect_raster_results("raster without writes");
    foreach (single_ids[i]) begin
      expect_result(single_ids[i], model.newest_serial(model.lookups[single_ids[i]].tile), "single lookup");
    end
    ids = single_ids;
    for (int r = 0; r < 2; r++) begin
      foreach (raster_ids[r][i]) begin
        ids.push_back(raster_ids[r][i]);
      end
    end
    free_worst = worst_latency(ids);
    free_places = larger(order_places_held(raster_ids[0]), order_places_held(raster_ids[1]));
    note($sformatf("without contention: latency worst %0d cycles over %0d lookups, %0d order places held, raster rate %0d%%",
                   free_worst, ids.size(), free_places, free_rate));
    if (free_worst > LATENCY_WITHOUT_CONTENTION) begin
      fail("lookup_latency_free", $sformatf("lookup latency %0d cycles without contention, limit %0d", free_worst, LATENCY_WITHOUT_CONTENTION));
    end
    if (free_rate < 100) begin
      fail("lookup_rate_free", $sformatf("raster readers on different slices got %0d%% of one lookup a cycle without writes", free_rate));
    end

    // Sweep the probe on reader 1 and the phase of reader 0's raster across the four commits
    note($sformatf("behind commits: four commits in slice %0d in two cycles, probe tile %0d on reader 1, raster order on reader 0", COMMIT_SLICE, PROBE_TILE));
    raster_start(0, 0, 1'b0);
    probe_worst = -1;
    probe_worst_offset = 0;
    doubles = 0;
    for (int offset = -2; offset <= 10; offset++) begin
      string latencies;
      latencies = "";
      for (int phase = 0; phase < 8; phase++) begin
        int probe_id;
        longint first_b;
        int latency;
        int raster_mark;
        int round_ids[$];
        string where;
        where = $sformatf("offset %0d phase %0d", offset, phase);
        hold_four_commits(where, serials, ready);
        if (!ready) begin
          break;
        end
        raster_mark = raster_ids[0].size();
        release_commits(offset, phase, 1'b1, 1'b1, probe_id);
        first_b = double_responses(where);
        doubles += (first_b >= 0) ? 1 : 0;
        while (lookup_latency(probe_id) < 0 && cycle < first_b + 200) begin
          @(posedge core_clk);
        end
        latency = lookup_latency(probe_id);
        probe_ids.push_back(probe_id);
        wait_cycles(LATENCY_BEHIND_COMMITS);
        round_ids = raster_ids[0][raster_mark:$];
        latencies = {latencies, $sformatf(" %0d/%0d", latency, worst_latency(round_ids))};
        if (latency < 0) begin
          fail("lookup_lost", $sformatf("%s: probe lookup %0d got no header", where, probe_id));
          continue;
        end
        if (model.lookups[probe_id].accept_cycle - first_b != offset) begin
          fail("probe_offset", $sformatf("%s: probe taken %0d cycles after the first response", where, model.lookups[probe_id].accept_cycle - first_b));
        end
        if (latency > probe_worst) begin
          probe_worst = latency;
          probe_worst_offset = offset;
        end
      end
      note($sformatf("offset %0d: probe/raster latency over the 8 raster phases:%s cycles", offset, latencies));
      if (!ready) begin
        break;
      end
    end
    raster_stop("behind commits");
    foreach (probe_ids[i]) begin
      expect_result(probe_ids[i], probe_serial, "probe lookup behind commits");
    end
    expect_raster_results("raster behind commits");
    raster_worst = worst_latency(raster_ids[0]);
    behind_places = order_places_held(raster_ids[0]);
    note($sformatf("behind commits: %0d releases with both masters in two consecutive cycles, probe latency worst %0d cycles (offset %0d), raster latency worst %0d cycles over %0d lookups, %0d order places held",
                   doubles, probe_worst, probe_worst_offset, raster_worst, raster_ids[0].size(), behind_places));
    if (larger(probe_worst, raster_worst) <= free_worst) begin
      fail("behind_vacuous", $sformatf("no lookup waited for the commits: worst %0d cycles, %0d without contention", larger(probe_worst, raster_worst), free_worst));
    end
    if (larger(probe_worst, raster_worst) > LATENCY_BEHIND_COMMITS) begin
      fail("lookup_latency_behind", $sformatf("lookup latency %0d cycles (probe) and %0d (raster) behind four commits, limit %0d",
                                              probe_worst, raster_worst, LATENCY_BEHIND_COMMITS));
    end

    // Raster order on both readers at the full rate, one slice apart, while the four commits land
    note("lookup rate: raster order on both readers, one slice apart, while four commits land in two cycles");
    clear_statistics();
    raster_start(0, 1, 1'b1);
    for (int round = 0; round < 16; round++) begin
      int unused;
      string where;
      where = $sformatf("rate round %0d", round);
      hold_four_commits(where, serials, ready);
      if (!ready) begin
        break;
      end
      release_commits(0, round % 8, 1'b0, 1'b0, unused);
      void'(double_responses(where));
    end
    raster_stop("lookup rate behind commits");
    rate = phase_lookup_rate("lookup rate behind commits");
    expect_raster_results("lookup rate behind commits");
    rate_worst = larger(worst_latency(raster_ids[0]), worst_latency(raster_ids[1]));
    rate_places = larger(order_places_held(raster_ids[0]), order_places_held(raster_ids[1]));
    note($sformatf("lookup rate: %0d%%, latency worst %0d cycles, %0d order places held", rate, rate_worst, rate_places));
    if (rate < 100) begin
      fail("lookup_rate_behind", $sformatf("raster readers on different slices got %0d%% of one lookup a cycle while commits landed", rate));
    end
    if (rate_worst > LATENCY_BEHIND_COMMITS) begin
      fail("lookup_latency_behind", $sformatf("raster lookup latency %0d cycles while commits landed, limit %0d", rate_worst, LATENCY_BEHIND_COMMITS));
    end
    if (larger(behind_places, rate_places) > ORDER_PLACES) begin
      fail("order_places", $sformatf("%0d order places held at once, the reader port has %0d", larger(behind_places, rate_places), ORDER_PLACES));
    end

    // Read back the commit tiles
    ids.delete();
    for (int k = 0; k < 4; k++) begin
      ids.push_back(COMMIT_TILE_BASE + 8 * k);
    end
    check_tiles(ids, "commit tiles read-back");
    $display("FIGURE lookup_latency_free_cycles %0d", free_worst);
    $display("FIGURE lookup_latency_behind_commits_cycles %0d", larger(larger(probe_worst, raster_worst), rate_worst));
    $display("FIGURE order_places_max %0d", larger(behind_places, rate_places));
    $display("FIGURE lookup_rate_behind_commits_pct %0d", rate);
  endtask

  // Lookups that a reader port takes while its header port is held, at most
  localparam int HELD_HEADER_LOOKUPS = 20;

  // Lookups of tiles 0 to 63 on surface 2, one a cycle, while the header port is held and every sector is taken
  task automatic case_header_held(int reader, output int taken);
    int ids[$];
    int bodies;
    bodies = model.body_count[reader];
    reader_hdr_ready_pct[reader] = 0;
    for (int t = 0; t < 64; t++) begin
      ids.push_back(plan_lookup(reader, t, 0, 2));
    end
    wait_cycles(300);

    // Count the lookups taken, none of whose headers has been taken
    taken = 0;
    foreach (ids[i]) begin
      if (model.lookups.exists(ids[i])) begin
        taken++;
        if (model.lookups[ids[i]].header_cycle >= 0) begin
          fail("lookups_header_held", $sformatf("reader %0d header of lookup %0d taken while the header port was held", reader, ids[i]));
        end
      end
    end
    note($sformatf("header port of reader %0d held for 300 cycles: %0d lookups taken, %0d bodies taken, request ready %b",
                   reader, taken, model.body_count[reader] - bodies, rd_req_ready[reader]));
    if (taken > HELD_HEADER_LOOKUPS) begin
      fail("lookups_header_held", $sformatf("reader %0d took %0d lookups while its header port was held, limit %0d", reader, taken, HELD_HEADER_LOOKUPS));
    end

    // Release the header port and read every tile back
    reader_hdr_ready_pct[reader] = 100;
    wait_quiet($sformatf("header port of reader %0d released", reader));
    foreach (ids[i]) begin
      expect_result(ids[i], model.newest_serial(i), $sformatf("held header port, reader %0d tile %0d", reader, i));
    end
  endtask

  // Lookup latency without contention, then with commits in the same slices
  task automatic test_latency();
    int quiet_max;
    int busy_max;
    int held_most;
    cycle_limit = 40000;
    start_up(4'b1111);
    for (int s = 0; s < 8; s++) begin
      void'(plan_write(0, 16 + s, 2, 1'b0));
      void'(plan_write(1, 24 + s, 1, 1'b1));
    end
    wait_quiet("latency set-up");

    // One lookup at a time, each slice from each reader
    latency_max = 0;
    latency_count = 0;
    measure_latency = 1'b1;
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 16; k++) begin
        void'(plan_lookup(r, 16 + k, 40));
      end
      wait_quiet($sformatf("latency reader %0d", r));
    end
    quiet_max = latency_max;
    note($sformatf("without contention: longest lookup latency %0d cycles over %0d lookups", quiet_max, latency_count));

    // Lookups of settled tiles while both writers commit one-sector tiles in every slice
    latency_max = 0;
    latency_count = 0;
    for (int i = 0; i < 600; i++) begin
      void'(plan_write(0, 256 + i, 1, (i % 4) == 0));
      void'(plan_write(1, 1280 + i, 1, (i % 4) == 1));
    end
    for (int k = 0; k < 48; k++) begin
      void'(plan_lookup(0, 16 + (k % 16), 11));
      void'(plan_lookup(1, 16 + ((k + 4) % 16), 11));
    end
    wait_quiet("latency with commits");
    measure_latency = 1'b0;
    busy_max = latency_max;
    note($sformatf("with commits in the same slices: longest lookup latency %0d cycles over %0d lookups", busy_max, latency_count));
    if (quiet_max > 10 || busy_max > 10) begin
      fail("lookup_latency", $sformatf("lookup latency %0d cycles without contention and %0d with commits, limit 10", quiet_max, busy_max));
    end
    $display("FIGURE lookup_latency_cycles %0d", (quiet_max > busy_max) ? quiet_max : busy_max);

    // Bodies on surface 2 read while the header port is held
    note("case: header port held while lookups of bodies of one to four sectors go on, one a cycle");
    set_latencies(20, 40, 4, 4);
    for (int t = 0; t < 64; t++) begin
      void'(plan_write(t % 2, t, (t < 2) ? 4 : 1 + t % 4, 1'b0, 0, 2));
    end
    wait_quiet("held header set-up");
    held_most = 0;
    for (int r = 0; r < 2; r++) begin
      int taken;
      case_header_held(r, taken);
      held_most = larger(held_most, taken);
    end
    $display("FIGURE lookups_taken_header_held %0d", held_most);
  endtask

  // Wait until a write's burst has been seen at the fabric
  task automatic wait_burst(int serial, string where, int limit = 3000);
    longint start;
    start = cycle;
    while (!model.writes.exists(serial) || !model.writes[serial].burst_seen) begin
      @(posedge core_clk);
      if (cycle > start + limit) begin
        fail("burst_missing", $sformatf("%s: no burst for write %0d after %0d cycles", where, serial, limit));
        return;
      end
    end
  endtask

  // Write shortly before or after a lookup of the same tile, in slices of every column
  task automatic case_write_after_lookup();
    int slices[4] = '{0, 5, 3, 7};
    int k;
    int check_id;
    int check_serial;
    set_latencies(10, 20, 60, 60);
    quiet_cycles = 120;
    k = 0;
    check_id = 0;
    check_serial = 0;
    foreach (slices[j]) begin
      int column;
      column = slices[j] % 4;
      for (int solid = 0; solid < 2; solid++) begin
        string line;
        int newest_delay;
        if (solid == 1 && j != 0 && j != 3) begin
          continue;
        end
        line = "";
        newest_delay = -100;
        for (int d = -(column + 2); d <= 3; d++) begin
          int tile;
          int old_serial;
          int new_serial;
          int id;
          int result;
          tile = 512 + slices[j] + 8 * k;
          k++;

          // Old body of two sectors, so a mixed-up body shows
          old_serial = plan_write(0, tile, 2, 1'b0);
          wait_quiet("window set-up");
          if (check_id != 0) begin
            expect_result(check_id, check_serial, "lookup after a window case");
          end

          // Lookup taken in cycle L, first beat in cycle L + d
          id = plan_lookup(0, tile, (d < 0) ? -d : 0);
          new_serial = plan_write(0, tile, 1, solid == 1, (d > 0) ? d : 0);
          wait_quiet("window");
          if (model.writes[new_serial].first_cycle - model.lookups[id].accept_cycle != d) begin
            fail("window_setup", $sformatf("slice %0d: first beat taken %0d cycles after the lookup, wanted %0d",
                                           slices[j], model.writes[new_serial].first_cycle - model.lookups[id].accept_cycle, d));
          end
          result = result_of(id);
          line = {line, $sformatf(" %0d:%s", d, (result == new_serial) ? "new" : ((result == old_serial) ? "old" : "bad"))};
          if (result == new_serial && d > newest_delay) begin
            newest_delay = d;
          end

          // A lookup taken 1 + c cycles or more after the first beat sees the write
          if (d <= -(1 + column) && result == old_serial) begin
            fail("lookup_window", $sformatf("slice %0d (column %0d): lookup taken %0d cycles after the first beat of a %s write returned the old header",
                                            slices[j], column, -d, solid ? "solid" : "compressed"));
          end
          check_id = plan_lookup(1, tile);
          check_serial = new_serial;
        end
        note($sformatf("slice %0d, %s write, first beat d cycles after the lookup, header returned:%s", slices[j], (solid == 1) ? "solid" : "compressed", line));
        note($sformatf("slice %0d: lookups matched 3 cycles after acceptance put S at most %0d cycles after the first beat (target %0d)", slices[j], 3 - newest_delay, 4 + column));
      end
    end
    wait_quiet("window end");
    expect_result(check_id, check_serial, "lookup after a window case");
    quiet_cycles = 300;
  endtask

  // Lookup of the tile whose first beat waits for an in-flight entry
  task automatic case_full_table();
    int serials[$];
    int tiles[$];
    int taken;
    int last_taken;
    longint still_since;
    int head_id;
    int next_id;
    int other_ids[$];
    logic [31:0] status;
    set_latencies(10, 20, 20, 40);
    for (int k = 0; k < 48; k++) begin
      tiles.push_back(1024 + 2 + 8 * k);
      b_hold_tile[1024 + 2 + 8 * k] = 1'b1;
      serials.push_back(plan_write(0, 1024 + 2 + 8 * k, 1, 1'b0));
    end

    // Count the bursts that slice 2 issues until it runs out of entries
    last_taken = -1;
    still_since = cycle;
    forever begin
      @(posedge core_clk);
      taken = 0;
      foreach (serials[i]) begin
        if (model.writes.exists(serials[i]) && model.writes[serials[i]].burst_seen) begin
          taken++;
        end
      end
      if (taken != last_taken) begin
        last_taken = taken;
        still_since = cycle;
      end
      if (cycle > still_since + 200) begin
        break;
      end
    end
    note($sformatf("slice 2 issued %0d bursts with their write responses held", taken));
    if (taken < 16 || taken > 32 || taken >= 46) begin
      fail("inflight_entries", $sformatf("slice 2 held %0d writes in flight, outside 16 to 32", taken));
      foreach (tiles[i]) begin
        b_hold_tile[tiles[i]] = 1'b0;
      end
      wait_quiet("full table");
      return;
    end
    lite_read(REG_STATUS, status);
    if (status[1] !== 1'b0) begin
      fail("status_drained", $sformatf("STATUS 0x%08h says writer 0 drained while its tiles wait at slice 2", status));
    end

    // The head tile waits at the ingress for an entry, and other tiles of the slice do not wait for it
    head_id = plan_lookup(0, tiles[taken]);
    for (int k = 0; k < 3; k++) begin
      other_ids.push_back(plan_lookup(1, 1024 + 2 + 8 * (60 + k)));
    end
    next_id = plan_lookup(1, tiles[taken + 1]);
    wait_cycles(100);
    if (model.lookups.exists(head_id) && model.lookups[head_id].header_cycle >= 0) begin
      fail("lookup_waiting_write", $sformatf("lookup of tile %0d answered while its first beat waits at the ingress for an entry", tiles[taken]));
    end
    foreach (other_ids[i]) begin
      if (!model.lookups.exists(other_ids[i]) || model.lookups[other_ids[i]].valid_cycle < 0
          || model.lookups[other_ids[i]].valid_cycle - model.lookups[other_ids[i]].accept_cycle > 10) begin
        fail("lookup_other_tile_waits", $sformatf("reader 1 lookup of an idle tile in slice 2 not answered within 10 cycles while reader 0 waits for tile %0d", tiles[taken]));
      end
    end
    foreach (tiles[i]) begin
      b_hold_tile[tiles[i]] = 1'b0;
    end
    wait_quiet("full table");
    expect_result(head_id, serials[taken], $sformatf("lookup of tile %0d waiting at the ingress head", tiles[taken]));
    note($sformatf("lookup of tile %0d behind the ingress head returned %s", tiles[taken + 1],
                   (result_of(next_id) == 0) ? "the old header" : "the new header"));
    check_tiles(tiles, "full table read-back");
    check_registers("full table", 1'b1);
  endtask

  // Both writers on one tile
  task automatic case_same_tile();
    int tile;
    int a;
    int b;
    int ids[$];
    int last;
    set_latencies(5, 60, 20, 40);
    tile = 1536 + 5;

    // Two compressed bodies in the same cycle
    a = plan_write(0, tile, 3, 1'b0);
    b = plan_write(1, tile, 5, 1'b0);
    void'(plan_lookup(0, tile, 2));
    void'(plan_lookup(1, tile, 6));
    wait_quiet("same tile");
    last = (model.writes[a].aw_cycle > model.writes[b].aw_cycle) ? a : b;
    if (model.writes[a].aw_cycle == model.writes[b].aw_cycle) begin
      fail("same_tile_overlap", "both writes of one tile issued their bursts in the same cycle");
    end
    if ((last == a && model.writes[b].b_cycle >= model.writes[a].aw_cycle) || (last == b && model.writes[a].b_cycle >= model.writes[b].aw_cycle)) begin
      fail("same_tile_overlap", "second write of one tile issued its burst before the first had its write response");
    end
    ids.push_back(plan_lookup(0, tile));
    ids.push_back(plan_lookup(1, tile));
    wait_quiet("same tile check");
    foreach (ids[i]) begin
      expect_result(ids[i], last, "same tile from both writers, the write whose burst went last");
    end
    note($sformatf("same tile from both writers: write %0d of writer %0d committed last", last, model.writes[last].writer));

    // A solid and a compressed write in the same cycle, then the other way round
    for (int round = 0; round < 2; round++) begin
      int first;
      int second;
      ids.delete();
      first = plan_write(round, tile, 1, 1'b1);
      second = plan_write(1 - round, tile, 4, 1'b0, round);
      void'(plan_lookup(0, tile, 3));
      wait_quiet("same tile solid");
      ids.push_back(plan_lookup(0, tile));
      ids.push_back(plan_lookup(1, tile));
      wait_quiet("same tile solid check");
      if (result_of(ids[0]) != result_of(ids[1]) || (result_of(ids[0]) != first && result_of(ids[0]) != second)) begin
        fail("same_tile_result", $sformatf("tile %0d after a solid and a compressed write: lookups returned writes %0d and %0d, expected one of %0d and %0d",
                                           tile, result_of(ids[0]), result_of(ids[1]), first, second));
      end
      note($sformatf("same tile, solid from writer %0d and compressed from writer %0d: %s committed last", round, 1 - round,
                     (result_of(ids[0]) == first) ? "solid" : "compressed"));
    end

    // One writer twice on one tile, back to back
    a = plan_write(0, tile, 2, 1'b0);
    b = plan_write(0, tile, 1, 1'b1);
    last = plan_write(0, tile, 7, 1'b0);
    wait_quiet("same tile one writer");
    ids.delete();
    ids.push_back(plan_lookup(1, tile));
    wait_quiet("same tile one writer check");
    expect_result(ids[0], last, "three writes of one writer to one tile");
  endtask

  // Back-to-back commits to the four headers of one word
  task automatic case_header_word();
    int word_tiles[$];
    set_latencies(30, 30, 20, 40);
    for (int lane = 0; lane < 4; lane++) begin
      word_tiles.push_back(2048 + 96 + 1 + 8 * lane);
    end
    word_tiles.push_back(2048 + 128 + 1);

    // Solid tiles commit at once, one a cycle
    foreach (word_tiles[i]) begin
      void'(plan_write(0, word_tiles[i], 1, 1'b1));
    end
    wait_quiet("header word solid");
    check_tiles(word_tiles, "header word solid");

    // Both writers on the lanes of one word in the same cycles
    for (int i = 0; i < 4; i++) begin
      void'(plan_write(i % 2, word_tiles[i], 1, 1'b1));
    end
    wait_quiet("header word two writers");
    check_tiles(word_tiles, "header word two writers");

    // Equal response latency, so the commits of one word land on consecutive cycles
    foreach (word_tiles[i]) begin
      void'(plan_write(0, word_tiles[i], 1, 1'b0));
    end
    wait_quiet("header word compressed");
    check_tiles(word_tiles, "header word compressed");

    // Solid and compressed mixed on one word
    for (int i = 0; i < 4; i++) begin
      void'(plan_write(i % 2, word_tiles[i], 1 + i, (i % 2) == 1));
    end
    wait_quiet("header word mixed");
    check_tiles(word_tiles, "header word mixed");
  endtask

  // Two readers and two writers crossing two slices must not deadlock
  task automatic case_two_reader_deadlock();
    int x_tile;
    int a_tile;
    int y_tile;
    int b_tile;
    int a_old;
    int b_old;
    int x_new;
    int y_new;
    int a_new;
    int b_new;
    int reader0_x;
    int reader0_a;
    int reader0_b;
    int reader1_y;
    int reader1_b;
    int reader1_a;
    set_latencies(10, 20, 30, 30);
    x_tile = 2560;
    a_tile = 2568;
    y_tile = 2561;
    b_tile = 2569;
    a_old = plan_write(0, a_tile, 2, 1'b0);
    b_old = plan_write(1, b_tile, 2, 1'b0);
    void'(plan_write(0, x_tile, 1, 1'b0));
    void'(plan_write(1, y_tile, 1, 1'b0));
    wait_quiet("deadlock set-up");

    // Writes in flight to X and Y hold the first lookup of each reader
    b_hold_tile[x_tile] = 1'b1;
    b_hold_tile[y_tile] = 1'b1;
    x_new = plan_write(0, x_tile, 1, 1'b0);
    y_new = plan_write(1, y_tile, 1, 1'b0);
    wait_burst(x_new, "deadlock X");
    wait_burst(y_new, "deadlock Y");
    reader0_x = plan_lookup(0, x_tile);
    reader0_a = plan_lookup(0, a_tile);
    reader0_b = plan_lookup(0, b_tile);
    reader1_y = plan_lookup(1, y_tile);
    reader1_b = plan_lookup(1, b_tile);
    reader1_a = plan_lookup(1, a_tile);
    wait_cycles(40);
    if (model.lookups[reader0_x].header_cycle >= 0 || model.lookups[reader1_y].header_cycle >= 0) begin
      fail("lookup_waiting_write", "lookup of a tile with a write in flight answered before the write response");
    end

    // Writes to A and B now wait for the read list entries of the other reader
    a_new = plan_write(0, a_tile, 1, 1'b0);
    b_new = plan_write(1, b_tile, 1, 1'b0);
    wait_cycles(40);
    b_hold_tile[x_tile] = 1'b0;
    b_hold_tile[y_tile] = 1'b0;
    wait_quiet("two readers and two writers", 20000);
    expect_result(reader0_x, x_new, "deadlock case, reader 0 tile X");
    expect_result(reader0_a, a_old, "deadlock case, reader 0 tile A");
    expect_result(reader0_b, b_old, "deadlock case, reader 0 tile B");
    expect_result(reader1_y, y_new, "deadlock case, reader 1 tile Y");
    expect_result(reader1_b, b_old, "deadlock case, reader 1 tile B");
    expect_result(reader1_a, a_old, "deadlock case, reader 1 tile A");
    begin
      int tiles[$] = '{a_tile, b_tile, x_tile, y_tile};
      check_tiles(tiles, "deadlock case end");
    end
    if (model.newest_serial(a_tile) != a_new || model.newest_serial(b_tile) != b_new) begin
      fail("model", "deadlock case: writes to A and B not recorded");
    end
  endtask

  // Cycles from the first beat of a write to its burst while lookups of its tile go on, at most. No
  // rule bounds the wait of a first beat for body reads, so this bound is a generous fixed one. A
  // write that holds the lookups matched after its first beat starts about 350 cycles after it here.
  localparam int WRITE_BEHIND_LOOKUPS_CYCLES = 1000;

  // A 16-sector tile looked up one a cycle, with a write of it and of the next 8 tiles among the lookups
  task automatic case_write_behind_lookups();
    int tile;
    int new_serial;
    int ids[$];
    int tiles[$];
    int open_lookups;
    int later;
    int stale;
    longint first_stale;
    longint first_beat;
    longint start;
    set_latencies(10, 20, 40, 40);
    tile = 2816 + 1;
    void'(plan_write(0, tile, 16, 1'b0));
    wait_quiet("write behind lookups set-up");

    // Lookups first, then the write 100 cycles later
    for (int i = 0; i < 400; i++) begin
      ids.push_back(plan_lookup(0, tile));
    end
    wait_cycles(100);
    new_serial = plan_write(0, tile, 5, 1'b0);
    tiles.push_back(tile);
    for (int k = 1; k <= 8; k++) begin
      void'(plan_write(0, tile + k, 1, 1'b0));
      tiles.push_back(tile + k);
    end

    // Wait for the first beat, then for the burst
    start = cycle;
    while (!model.writes.exists(new_serial)) begin
      @(posedge core_clk);
      if (cycle > start + 2000) begin
        fail("write_behind_lookups", $sformatf("first beat of tile %0d not taken at wr0 in 2000 cycles", tile));
        break;
      end
    end
    first_beat = model.writes.exists(new_serial) ? model.writes[new_serial].first_cycle : cycle;
    while (model.writes.exists(new_serial) && !model.writes[new_serial].burst_seen && cycle <= first_beat + WRITE_BEHIND_LOOKUPS_CYCLES) begin
      @(posedge core_clk);
    end
    open_lookups = lookup_plan[0].size() + reader_outstanding[0];
    if (!model.writes.exists(new_serial) || !model.writes[new_serial].burst_seen) begin
      fail("write_behind_lookups", $sformatf("write of tile %0d not started %0d cycles after its first beat at wr0 while lookups of the tile went on (%0d lookups still open)",
                                             tile, cycle - first_beat, open_lookups));
    end else begin
      note($sformatf("write of tile %0d started %0d cycles after its first beat, %0d lookups of the tile still open",
                     tile, model.writes[new_serial].aw_cycle - first_beat, open_lookups));
      if (open_lookups == 0) begin
        fail("write_behind_lookups", $sformatf("lookups of tile %0d ended before its write started, so the case shows nothing", tile));
      end
    end
    wait_quiet("write behind lookups", 20000);

    // Lookups taken after the first beat return the new header
    later = 0;
    stale = 0;
    first_stale = -1;
    foreach (ids[i]) begin
      if (!model.lookups.exists(ids[i]) || model.lookups[ids[i]].accept_cycle <= first_beat) begin
        continue;
      end
      later++;
      if (model.version_index(tile, result_of(ids[i])) < model.version_index(tile, new_serial)) begin
        if (stale == 0) begin
          first_stale = model.lookups[ids[i]].accept_cycle;
        end
        stale++;
      end
    end
    note($sformatf("%0d of %0d lookups of tile %0d taken after the first beat of its write, %0d of them returned an older header",
                   later, ids.size(), tile, stale));
    if (stale > 0) begin
      fail("write_behind_lookups_stale", $sformatf("%0d lookups of tile %0d taken after the first beat of its write (cycle %0d) returned an older header, the first taken in cycle %0d",
                                                   stale, tile, first_beat, first_stale));
    end
    if (later == 0) begin
      fail("write_behind_lookups", $sformatf("no lookup of tile %0d was taken after the first beat of its write", tile));
    end
    check_tiles(tiles, "write behind lookups end");
  endtask

  // Lookup queue places in the mark cases: a lookup that waits for a write in flight, then one lookup of
  // the tile taken before the first beat, then solid tiles, then lookups of the tile taken after it
  localparam int LOOKUP_PLACES = 6;
  localparam int MARK_TILE_BASE = 7936;
  localparam int MARK_READ_LATENCY = 300;

  function automatic int mark_tile(int reader, int role, int slice);
    return MARK_TILE_BASE + 8 * (8 * reader + role) + slice;
  endfunction

  // Wait until every listed lookup has its header offered
  task automatic wait_headers(int ids[$], string where, int limit = 500);
    longint start;
    start = cycle;
    foreach (ids[i]) begin
      while (!model.lookups.exists(ids[i]) || model.lookups[ids[i]].valid_cycle < 0) begin
        @(posedge core_clk);
        if (cycle > start + limit) begin
          fail("lookup_missing", $sformatf("%s: lookup %0d has no header after %0d cycles", where, ids[i], limit));
          return;
        end
      end
    end
  endtask

  // One round per reader, with the first lookup taken after the first beat at queue index marked_index
  task automatic mark_depth_round(int slices[2], int marked_index);
    int tile[2];
    int held_tile[2];
    int held_serial[2];
    int new_serial[2];
    int read_id[2];
    int early_id[2];
    int front_ids[$];
    int late_ids[2][$];
    longint start;

    // Hold a write of another tile in flight, so its lookup stays at the queue head
    for (int r = 0; r < 2; r++) begin
      tile[r] = mark_tile(r, 0, slices[r]);
      held_tile[r] = mark_tile(r, 1, slices[r]);
      b_hold_tile[held_tile[r]] = 1'b1;
      held_serial[r] = plan_write(r, held_tile[r], 1, 1'b0);
    end
    for (int r = 0; r < 2; r++) begin
      wait_burst(held_serial[r], "mark depth hold");
    end

    // Start a body read of the tile, which the write's first beat will wait for
    for (int r = 0; r < 2; r++) begin
      read_id[r] = plan_lookup(r, tile[r]);
    end
    wait_headers('{read_id[0], read_id[1]}, "mark depth body read");

    // Queue the held lookup and one lookup of the tile before the write
    for (int r = 0; r < 2; r++) begin
      early_id[r] = -1;
      front_ids.push_back(plan_lookup(r, held_tile[r]));
      if (marked_index >= 2) begin
        early_id[r] = plan_lookup(r, tile[r]);
        front_ids.push_back(early_id[r]);
      end
    end
    wait_lookups_taken("mark depth front");

    // Send the write and let its first beat reach the slice ingress
    for (int r = 0; r < 2; r++) begin
      new_serial[r] = plan_write(r, tile[r], 3, 1'b0);
    end
    start = cycle;
    while (!model.writes.exists(new_serial[0]) || !model.writes.exists(new_serial[1])) begin
      @(posedge core_clk);
      if (cycle > start + 500) begin
        fail("mark_depth_setup", "first beats of the mark depth writes not taken in 500 cycles");
        return;
      end
    end
    wait_cycles(10);

    // Fill the places before the marked index with solid tiles, and the rest with lookups of the tile
    for (int r = 0; r < 2; r++) begin
      for (int place = 2; place < marked_index; place++) begin
        front_ids.push_back(plan_lookup(r, mark_tile(r, place, slices[r])));
      end
      for (int place = marked_index; place < LOOKUP_PLACES; place++) begin
        late_ids[r].push_back(plan_lookup(r, tile[r]));
      end
    end
    wait_lookups_taken("mark depth queue");
    wait_cycles(20);

    // Release the held writes, so the queue shifts while the first beats wait
    for (int r = 0; r < 2; r++) begin
      b_hold_tile[held_tile[r]] = 1'b0;
    end
    wait_headers(front_ids, "mark depth shift");
    for (int r = 0; r < 2; r++) begin
      if (model.writes[new_serial[r]].burst_seen) begin
        fail("mark_depth_setup", $sformatf("reader %0d slice %0d: write of tile %0d started before the lookups ahead of the marked lookups were answered, so the case shows nothing",
                                           r, slices[r], tile[r]));
      end
    end
    wait_quiet("mark depth round", 20000);

    // Check lookups taken after the first beat for the new header
    for (int r = 0; r < 2; r++) begin
      int later;
      int stale;
      string early;
      later = 0;
      stale = 0;
      foreach (late_ids[r][i]) begin
        if (model.lookups[late_ids[r][i]].accept_cycle <= model.writes[new_serial[r]].first_cycle) begin
          fail("mark_depth_setup", $sformatf("reader %0d slice %0d: lookup %0d of tile %0d taken before the first beat of its write", r, slices[r], late_ids[r][i], tile[r]));
          continue;
        end
        later++;
        if (model.version_index(tile[r], result_of(late_ids[r][i])) < model.version_index(tile[r], new_serial[r])) begin
          fail("lookup_mark_depth", $sformatf("reader %0d slice %0d: lookup %0d of tile %0d entered the lookup queue at index %0d while the first beat waited, taken %0d cycles after that beat, returned write %0d instead of write %0d or later",
                                              r, slices[r], late_ids[r][i], tile[r], marked_index + i,
                                              model.lookups[late_ids[r][i]].accept_cycle - model.writes[new_serial[r]].first_cycle,
                                              result_of(late_ids[r][i]), new_serial[r]));
          stale++;
        end
      end
      early = "none";
      if (early_id[r] >= 0) begin
        early = (model.version_index(tile[r], result_of(early_id[r])) < model.version_index(tile[r], new_serial[r])) ? "old" : "new";
      end
      note($sformatf("reader %0d slice %0d, first marked lookup at queue index %0d: %0d of %0d later lookups returned the new header, lookup queued before the beat returned %s",
                     r, slices[r], marked_index, later - stale, later, early));
    end
  endtask

  // Lookups of a tile marked behind its waiting first beat at every queue index of both readers
  task automatic case_lookup_mark_depth();
    int pairs[8][2] = '{'{1, 6}, '{6, 1}, '{0, 2}, '{2, 0}, '{3, 4}, '{4, 3}, '{5, 7}, '{7, 5}};
    set_latencies(10, 20, MARK_READ_LATENCY, MARK_READ_LATENCY);
    quiet_cycles = MARK_READ_LATENCY + 100;

    // Write old bodies of the tiles and solid tiles for the middle places
    for (int r = 0; r < 2; r++) begin
      for (int s = 0; s < 8; s++) begin
        void'(plan_write(r, mark_tile(r, 0, s), 2, 1'b0));
        for (int role = 2; role < LOOKUP_PLACES - 1; role++) begin
          void'(plan_write(r, mark_tile(r, role, s), 1, 1'b1));
        end
      end
    end
    wait_quiet("mark depth set-up");

    // Take every index in slices 1 and 6, and the deepest one in the others
    for (int p = 0; p < 8; p++) begin
      for (int marked_index = (p < 2) ? 1 : LOOKUP_PLACES - 1; marked_index < LOOKUP_PLACES; marked_index++) begin
        mark_depth_round(pairs[p], marked_index);
      end
    end
    set_latencies(10, 20, 20, 40);
    quiet_cycles = 300;
  endtask

  // Wait until every listed lookup has been taken at its reader port
  task automatic wait_lookups_taken(string where, int limit = 2000);
    longint start;
    start = cycle;
    while (lookup_plan[0].size() > 0 || lookup_plan[1].size() > 0 || reader_active[0] || reader_active[1]) begin
      @(posedge core_clk);
      if (cycle > start + limit) begin
        fail("reader_stalled", $sformatf("%s: lookups not taken after %0d cycles", where, limit));
        return;
      end
    end
  endtask

  // Wait until no new write burst has appeared for a while, and count those seen
  task automatic wait_bursts_settled(int serials[$], int still_cycles, output int seen);
    int last_seen;
    longint still_since;
    last_seen = -1;
    still_since = cycle;
    forever begin
      @(posedge core_clk);
      seen = 0;
      foreach (serials[i]) begin
        if (model.writes.exists(serials[i]) && model.writes[serials[i]].burst_seen) begin
          seen++;
        end
      end
      if (seen != last_seen) begin
        last_seen = seen;
        still_since = cycle;
      end
      if (cycle > still_since + still_cycles) begin
        break;
      end
    end
  endtask

  // Read lists of every slice filled to 16 with dropped entries among them, then writes to the tiles being read
  task automatic case_read_lists();
    int counts[int];
    int compressed[2][$];
    int dropped[2][$];
    int tiles[$];
    int ids[$];
    set_latencies(10, 20, 300, 300);
    quiet_cycles = 120;

    // Bodies of two to five sectors, and solid or clear tiles whose lookups are dropped
    for (int r = 0; r < 2; r++) begin
      for (int j = 0; j < 20; j++) begin
        for (int s = 0; s < 8; s++) begin
          int tile;
          tile = 4096 + 2048 * r + 8 * j + s;
          if (j == 2 || j == 8 || j == 9) begin
            if (s % 2 == 0) begin
              void'(plan_write(r, tile, 1, 1'b1));
            end
            dropped[r].push_back(tile);
          end else begin
            counts[tile] = 2 + (j + s) % 4;
            void'(plan_write(r, tile, counts[tile], 1'b0));
            compressed[r].push_back(tile);
          end
        end
      end
    end
    wait_quiet("read list set-up");
    quiet_cycles = 400;

    // Per slice and reader: a drop among the first bodies, two drops after seven bodies, then
    // bodies until the 17th waits for a free entry
    for (int n = 0; n < 2; n++) begin
      ar_ready_pct[n] = 50;
    end
    for (int r = 0; r < 2; r++) begin
      for (int j = 0; j < 20; j++) begin
        for (int s = 0; s < 8; s++) begin
          ids.push_back(plan_lookup(r, 4096 + 2048 * r + 8 * j + s));
        end
      end
    end
    wait_lookups_taken("read list lookups");
    wait_cycles(20);

    // Writes to the 7th and 15th bodies of reader 0 in every slice come first to their ingress heads and wait for the reads
    for (int s = 0; s < 8; s++) begin
      void'(plan_write(0, 4096 + 8 * 7 + s, 1, 1'b0));
      void'(plan_write(0, 4096 + 8 * 17 + s, 1, 1'b0));
    end
    wait_cycles(40);

    // Writes to the dropped tiles, then new bodies of one sector for the tiles being read
    for (int r = 0; r < 2; r++) begin
      foreach (dropped[r][i]) begin
        void'(plan_write(r, dropped[r][i], 1, 1'b1));
      end
      foreach (compressed[r][i]) begin
        if (r != 0 || (compressed[r][i] / 8 != 512 + 7 && compressed[r][i] / 8 != 512 + 17)) begin
          void'(plan_write(r, compressed[r][i], 1, 1'b0));
        end
      end
    end
    wait_quiet("writes behind body reads", 20000);
    for (int n = 0; n < 2; n++) begin
      ar_ready_pct[n] = 100;
    end
    set_latencies(10, 20, 20, 40);
    quiet_cycles = 120;
    note($sformatf("read lists: %0d lookups, 17 bodies and 3 drops per slice and reader, then writes to the tiles being read and to the dropped tiles",
                   ids.size()));
    for (int r = 0; r < 2; r++) begin
      foreach (compressed[r][i]) begin
        tiles.push_back(compressed[r][i]);
      end
      foreach (dropped[r][i]) begin
        tiles.push_back(dropped[r][i]);
      end
    end
    check_tiles(tiles, "tiles rewritten behind body reads");
    quiet_cycles = 300;
  endtask

  // Six lookups of one reader queued in one slice behind a lookup that waits for a write
  task automatic case_lookup_queues();
    int colours[2][8][6];
    set_latencies(10, 20, 20, 40);
    quiet_cycles = 120;

    // Solid tiles behind the waiting lookup; a tile with local index bit 2 inverted holds another header
    for (int r = 0; r < 2; r++) begin
      for (int s = 0; s < 8; s++) begin
        for (int j = 1; j < 6; j++) begin
          colours[r][s][j] = plan_write(r, 5120 + 512 * r + s + 8 * j, 1, 1'b1);
        end
      end
    end
    wait_quiet("lookup queue set-up");

    // Two rounds one cycle apart, so the parity of the time spent in each slot differs
    for (int round = 0; round < 2; round++) begin
      for (int group = 0; group < 4; group++) begin
        int slices[2][2];
        int serial[2][2];
        int ids[2][2][6];
        slices[0] = '{2 * group, 2 * group + 1};
        slices[1] = '{(2 * group + 4) % 8, (2 * group + 5) % 8};

        // Writes in flight hold the first lookup of each slice
        for (int r = 0; r < 2; r++) begin
          for (int p = 0; p < 2; p++) begin
            b_hold_tile[5120 + 512 * r + slices[r][p]] = 1'b1;
            serial[r][p] = plan_write(r, 5120 + 512 * r + slices[r][p], 1, 1'b0);
          end
        end
        for (int r = 0; r < 2; r++) begin
          for (int p = 0; p < 2; p++) begin
            wait_burst(serial[r][p], "lookup queue hold");
          end
        end
        for (int r = 0; r < 2; r++) begin
          for (int p = 0; p < 2; p++) begin
            for (int j = 0; j < 6; j++) begin
              ids[r][p][j] = plan_lookup(r, 5120 + 512 * r + slices[r][p] + 8 * j);
            end
          end
        end
        wait_lookups_taken("lookup queue fill");
        wait_cycles(24 + round);
        for (int r = 0; r < 2; r++) begin
          for (int p = 0; p < 2; p++) begin
            if (model.lookups.exists(ids[r][p][0]) && model.lookups[ids[r][p][0]].valid_cycle >= 0) begin
              fail("lookup_waiting_write", $sformatf("reader %0d lookup of tile %0d answered while its write waits for its response",
                                                     r, 5120 + 512 * r + slices[r][p]));
            end
            b_hold_tile[5120 + 512 * r + slices[r][p]] = 1'b0;
          end
        end
        wait_quiet("full lookup queues");
        for (int r = 0; r < 2; r++) begin
          for (int p = 0; p < 2; p++) begin
            expect_result(ids[r][p][0], serial[r][p], $sformatf("reader %0d slice %0d, lookup behind a write", r, slices[r][p]));
            for (int j = 1; j < 6; j++) begin
              expect_result(ids[r][p][j], colours[r][slices[r][p]][j], $sformatf("reader %0d slice %0d, lookup %0d of a full queue", r, slices[r][p], j + 1));
            end
          end
        end
      end
    end
    note("lookup queues: six lookups per reader queued in every slice, two rounds");
    quiet_cycles = 300;
  endtask

  // Every slice's in-flight table full of bodies of two to four sectors, bursts on master 0, then all responses
  // at once. Neighbouring entries and entries 16 apart hold different counts, so a count kept in the wrong
  // entry shows in a burst length or a header.
  task automatic case_full_tables();
    int serials[8][$];
    int tiles[$];
    int all_serials[$];
    int head_ids[8];
    int idle_ids[8];
    int seen;
    int per_master[2];
    set_latencies(10, 20, 20, 40);
    quiet_cycles = 120;

    // Bursts queue on master 1 while its AW is held, so the rest go on master 0
    aw_ready_pct[1] = 0;
    for (int k = 0; k < 34; k++) begin
      for (int s = 0; s < 8; s++) begin
        int tile;
        tile = 6144 + 8 * k + s;
        b_hold_tile[tile] = 1'b1;
        serials[s].push_back(plan_write(s % 2, tile, 2 + k % 3, 1'b0));
        all_serials.push_back(serials[s][k]);
        tiles.push_back(tile);
      end
    end
    wait_bursts_settled(all_serials, 200, seen);
    aw_ready_pct[1] = 100;
    wait_bursts_settled(all_serials, 100, seen);
    per_master = '{0, 0};
    for (int s = 0; s < 8; s++) begin
      int count;
      count = 0;
      foreach (serials[s][k]) begin
        if (model.writes[serials[s][k]].burst_seen) begin
          count++;
        end
      end
      if (count < 16 || count > 32) begin
        fail("inflight_entries", $sformatf("slice %0d held %0d writes in flight, outside 16 to 32", s, count));
      end
      foreach (serials[s][k]) begin
        if (model.writes[serials[s][k]].burst_seen) begin
          per_master[model.writes[serials[s][k]].burst_master]++;
        end
      end
    end
    note($sformatf("full tables: %0d bursts in flight over 8 slices, %0d of them on master 0 and %0d on master 1", seen, per_master[0], per_master[1]));

    // First beats wait for an entry and hold their lookups, other tiles are answered
    for (int s = 0; s < 8; s++) begin
      head_ids[s] = plan_lookup(0, tiles[8 * 32 + s]);
      idle_ids[s] = plan_lookup(1, 6144 + 8 * 40 + s);
    end
    wait_cycles(100);
    for (int s = 0; s < 8; s++) begin
      if (model.lookups.exists(head_ids[s]) && model.lookups[head_ids[s]].valid_cycle >= 0) begin
        fail("lookup_waiting_write", $sformatf("lookup of tile %0d answered while its first beat waits for an entry", tiles[8 * 32 + s]));
      end
      if (!model.lookups.exists(idle_ids[s]) || model.lookups[idle_ids[s]].valid_cycle < 0
          || model.lookups[idle_ids[s]].valid_cycle - model.lookups[idle_ids[s]].accept_cycle > 10) begin
        fail("lookup_other_tile_waits", $sformatf("lookup of an idle tile in slice %0d not answered within 10 cycles while its table is full", s));
      end
    end

    // Release every response at once, two a cycle where both masters hold some
    foreach (tiles[i]) begin
      b_hold_tile[tiles[i]] = 1'b0;
    end
    wait_quiet("full tables", 20000);
    for (int s = 0; s < 8; s++) begin
      expect_result(head_ids[s], serials[s][32], $sformatf("lookup of the first beat that waited for an entry in slice %0d", s));
    end
    check_tiles(tiles, "full tables read-back");
    quiet_cycles = 300;
  endtask

  // Eight one-sector writes on one slice, four on each master, their responses released together
  task automatic case_two_responses();
    int serials[$];
    int tiles[$];
    int ids[$];
    int per_master[2];
    int long_serial;
    longint paired;
    logic [39:0] long_slot;
    longint start;
    set_latencies(10, 20, 20, 40);
    quiet_cycles = 120;
    for (int k = 0; k < 8; k++) begin
      tiles.push_back(6144 + 8 * (48 + k) + 3);
      b_hold_tile[tiles[k]] = 1'b1;
    end

    // Four bursts from slice 3 while both lanes are free
    for (int k = 0; k < 4; k++) begin
      serials.push_back(plan_write(0, tiles[k], 1, 1'b0));
    end
    for (int k = 0; k < 4; k++) begin
      wait_burst(serials[k], "two responses a cycle");
    end

    // Four more while a 32-sector burst of slice 0 passes column 3 on lane 0
    long_serial = plan_write(1, 6144 + 8 * 60, 32, 1'b0);
    long_slot = model.slot_address(surface_of(6144 + 8 * 60), 6144 + 8 * 60);
    start = cycle;
    while (!(awvalid[0] === 1'b1 && awaddr[0] === long_slot) && !(awvalid[1] === 1'b1 && awaddr[1] === long_slot) && cycle < start + 500) begin
      @(posedge core_clk);
    end
    for (int k = 4; k < 8; k++) begin
      serials.push_back(plan_write(0, tiles[k], 1, 1'b0));
    end
    for (int k = 4; k < 8; k++) begin
      wait_burst(serials[k], "two responses a cycle");
    end
    per_master = '{0, 0};
    foreach (serials[k]) begin
      per_master[model.writes[serials[k]].burst_master]++;
    end
    note($sformatf("eight writes in slice 3: %0d bursts on master 0 and %0d on master 1", per_master[0], per_master[1]));

    // Lookups taken before the responses must return the new headers
    foreach (tiles[k]) begin
      ids.push_back(plan_lookup(k % 2, tiles[k]));
    end
    wait_lookups_taken("two responses a cycle");
    wait_cycles(10);
    paired = paired_b_cycles;
    foreach (tiles[k]) begin
      b_hold_tile[tiles[k]] = 1'b0;
    end
    wait_cycles(20);
    note($sformatf("responses released together: %0d cycles with a write response on both masters", paired_b_cycles - paired));
    wait_quiet("two responses a cycle");
    foreach (tiles[k]) begin
      expect_result(ids[k], serials[k], $sformatf("tile %0d with responses two a cycle", tiles[k]));
    end
    check_tiles(tiles, "two responses a cycle read-back");
    quiet_cycles = 300;
  endtask

  // Tile of a body read in the writes-behind-reads case: set 0 holds one tile per slice, set 1 holds 17
  function automatic int behind_read_tile(int reader, int set, int body, int slice);
    if (set == 0) begin
      return 3072 + 512 * reader + slice;
    end
    return 3072 + 512 * reader + 8 * (1 + body) + slice;
  endfunction

  // Read bodies of one reader in some slices, then write three-sector bodies to some of those tiles from the
  // same side. The writes start once the first 16 lookups of each slice are taken, while the reads still wait
  // for their data.
  task automatic read_then_write(int reader, int set, int slices[$], int bodies, int targets[$]);
    int listed[$];
    int serials[$];
    longint start;
    longint waited;
    string line;
    for (int j = 0; j < bodies; j++) begin
      foreach (slices[i]) begin
        int id;
        id = plan_lookup(reader, behind_read_tile(reader, set, j, slices[i]));
        if (j < 16) begin
          listed.push_back(id);
        end
      end
    end

    // Wait for the lookups that hold read list entries
    start = cycle;
    foreach (listed[i]) begin
      while (!model.lookups.exists(listed[i]) || model.lookups[listed[i]].accept_cycle < 0) begin
        @(posedge core_clk);
        if (cycle > start + 2000) begin
          fail("reader_stalled", $sformatf("reader %0d: lookups before the writes not taken after 2000 cycles", reader));
          return;
        end
      end
    end
    wait_cycles(10);
    foreach (targets[t]) begin
      foreach (slices[i]) begin
        serials.push_back(plan_write(reader, behind_read_tile(reader, set, targets[t], slices[i]), 3, 1'b0));
      end
    end

    // Wait for every body, then for the writes
    start = cycle;
    while (model.lookups_open > 0) begin
      @(posedge core_clk);
      if (cycle > start + 4000) begin
        fail("reader_stalled", $sformatf("reader %0d: %0d lookups without their bodies after 4000 cycles", reader, model.lookups_open));
        break;
      end
    end
    wait_quiet("writes behind reads", 20000);

    // Report how long the writes waited between their last beat and their bursts
    waited = 0;
    foreach (serials[i]) begin
      if (model.writes.exists(serials[i]) && model.writes[serials[i]].burst_seen
          && model.writes[serials[i]].aw_cycle - model.writes[serials[i]].last_cycle > waited) begin
        waited = model.writes[serials[i]].aw_cycle - model.writes[serials[i]].last_cycle;
      end
    end
    line = "";
    foreach (targets[t]) begin
      line = {line, $sformatf(" %0d", targets[t] + 1)};
    end
    note($sformatf("reader %0d, %0d bodies in each of slices %0d to %0d, writes to bodies%s: the longest wait for a burst was %0d cycles",
                   reader, bodies, slices[0], slices[slices.size() - 1], line, waited));
  endtask

  // Writes to tiles whose bodies are being read: one read per slice, then read lists filled to 16 with a
  // 17th lookup waiting. Reads take 300 cycles, so a write that does not wait for its read changes the body
  // before the read returns it. The reader port keeps fewer than 128 bodies in flight, so the lists are
  // filled in four slices at a time. Each round writes two bodies 8 apart in every slice, so that the second
  // write is free to go once the first read ends, long before its own read returns. The rounds cover all 16
  // entries of each list.
  task automatic case_writes_behind_reads();
    int tiles[$];
    int all_slices[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    set_latencies(10, 20, 300, 300);
    quiet_cycles = 120;
    for (int r = 0; r < 2; r++) begin
      for (int s = 0; s < 8; s++) begin
        void'(plan_write(r, behind_read_tile(r, 0, 0, s), 2, 1'b0));
        tiles.push_back(behind_read_tile(r, 0, 0, s));
      end
      for (int j = 0; j < 17; j++) begin
        for (int s = 0; s < 8; s++) begin
          void'(plan_write(r, behind_read_tile(r, 1, j, s), 2, 1'b0));
          tiles.push_back(behind_read_tile(r, 1, j, s));
        end
      end
    end
    wait_quiet("writes behind reads set-up");

    // One reader at a time, so that the other reader's list holds nothing that the writes wait for
    for (int r = 0; r < 2; r++) begin
      read_then_write(r, 0, all_slices, 1, {0});
      for (int group = 0; group < 2; group++) begin
        int slices[$];
        for (int s = 4 * group; s < 4 * group + 4; s++) begin
          slices.push_back(s);
        end
        for (int q = 0; q < 8; q++) begin
          read_then_write(r, 1, slices, 17, {q, q + 8});
        end
      end
    end
    set_latencies(10, 20, 20, 40);
    check_tiles(tiles, "tiles written behind their reads");
    quiet_cycles = 300;
  endtask

  task automatic test_ordering();
    cycle_limit = 200000;
    start_up(4'b1111);
    note("case: write 3 cycles before to 3 cycles after a lookup of the same tile");
    case_write_after_lookup();
    note("case: full in-flight table and a lookup of the waiting tile");
    case_full_table();
    note("case: same tile from both writers");
    case_same_tile();
    note("case: back-to-back commits to one header word");
    case_header_word();
    note("case: two readers and two writers across two slices");
    case_two_reader_deadlock();
    note("case: 400 lookups of a 16-sector tile, one a cycle, with a write of that tile among them");
    case_write_behind_lookups();
    note("case: lookups of a tile marked behind its waiting first beat at each lookup queue index, then shifted to the head");
    case_lookup_mark_depth();
    note("case: read lists filled to 16 with drops among them, then writes to the tiles being read");
    case_read_lists();
    note("case: six lookups queued per reader and slice behind a waiting lookup");
    case_lookup_queues();
    note("case: full in-flight tables in every slice, then every response at once");
    case_full_tables();
    note("case: eight writes on one slice with their responses released together");
    case_two_responses();
    note("case: writes to tiles whose bodies are being read, with one read per slice and with full read lists");
    case_writes_behind_reads();
    check_registers("ordering end", 1'b1);
  endtask

  // Tile pools: each writer owns its tiles, so each tile has one order of versions
  int pool[2][$];
  int spare_tiles[$];
  int disabled_tiles[$];

  // AW requests taken at either master, by the slice that the ID names
  int burst_aw_count[8] = '{default: 0};

  always @(posedge core_clk) begin
    for (int m = 0; m < 2; m++) begin
      if (awvalid[m] === 1'b1 && awready[m] === 1'b1) begin
        burst_aw_count[awid[m][7:5]]++;
      end
    end
  end

  // Fill slice 0's burst queue to 32 lengths while WREADY is low on both masters, then drain it
  task automatic test_burst_queue_full();
    int serials[$];
    int tiles[$];
    int on_master[2];
    int open[2];
    longint start;
    cycle_limit = 20000;
    start_up(4'b1111);
    set_latencies(20, 40, 20, 40);
    for (int k = 0; k < 8; k++) begin
      burst_aw_count[k] = 0;
    end

    // Hold both lanes with 32-sector bursts of slices 1 and 2, which stop once their W credits are spent
    note("WREADY low on both masters, 32-sector tiles 1 and 2 take both lanes");
    w_ready_pct[0] = 0;
    w_ready_pct[1] = 0;
    void'(plan_write(1, 1, 32, 1'b0));
    void'(plan_write(1, 2, 32, 1'b0));
    start = cycle;
    while (burst_aw_count[1] == 0 || burst_aw_count[2] == 0) begin
      @(posedge core_clk);
      if (cycle > start + 400) begin
        fail("burst_queue_fill", $sformatf("no AW of slices 1 and 2 within 400 cycles (%0d and %0d)", burst_aw_count[1], burst_aw_count[2]));
        return;
      end
    end

    // Complete 32 bodies in slice 0. Sizes 1, 2, 3 repeat (63 sectors in its 64-sector buffer), so the
    // head's length differs from the last body's.
    note("32 bodies of 1, 2 and 3 sectors to slice 0 while both lanes are held");
    for (int k = 0; k < 32; k++) begin
      serials.push_back(plan_write(0, 8 * k, 1 + k % 3, 1'b0));
    end
    wait_writers("slice 0 bodies", 2000);
    wait_cycles(40);

    // Check at the ports that every body waits with no burst started
    foreach (serials[i]) begin
      if (!model.writes.exists(serials[i]) || model.writes[serials[i]].last_cycle < 0) begin
        fail("burst_queue_fill", $sformatf("write %0d to slice 0 did not have its last beat taken", serials[i]));
      end
    end
    if (burst_aw_count[0] != 0) begin
      fail("burst_queue_fill", $sformatf("slice 0 started %0d bursts while both lanes were held", burst_aw_count[0]));
    end
    note("slice 0 holds 32 complete bodies and has started no burst, so its burst queue holds 32 lengths");

    // Keep the queue full for a while, then release WREADY. Master 1 goes first, so lane 1 starts slice 0's
    // head alone and later bursts of slice 0 spread over both masters.
    wait_cycles(32);
    note("WREADY released on master 1, and 8 cycles later on master 0");
    w_ready_pct[1] = 100;
    wait_cycles(8);
    w_ready_pct[0] = 100;
    wait_quiet("burst queue drained", 10000);

    // Check one burst per body, started in body order, and nothing left unpaired at the fabric
    if (burst_aw_count[0] != 32) begin
      fail("burst_queue_bursts", $sformatf("slice 0 sent %0d AW requests for 32 bodies", burst_aw_count[0]));
    end
    on_master = '{0, 0};
    foreach (serials[i]) begin
      write_t w;
      w = model.writes[serials[i]];
      if (!w.burst_seen) begin
        fail("burst_queue_bursts", $sformatf("write %0d (tile %0d, %0d sectors) has no whole burst", w.serial, w.tile, w.count));
        continue;
      end
      on_master[w.burst_master]++;
      if (i > 0 && model.writes[serials[i - 1]].burst_seen && w.aw_cycle <= model.writes[serials[i - 1]].aw_cycle) begin
        fail("burst_queue_order", $sformatf("write %0d AW at %0d, not after the AW of the body before it at %0d", w.serial, w.aw_cycle, model.writes[serials[i - 1]].aw_cycle));
      end
    end
    open[0] = port[0].fabric.open_writes();
    open[1] = port[1].fabric.open_writes();
    for (int m = 0; m < 2; m++) begin
      if (open[m] != 0) begin
        fail("burst_queue_bursts", $sformatf("master %0d holds %0d unpaired AW requests, W bursts or W beats", m, open[m]));
      end
    end
    note($sformatf("slice 0 bodies carried as 32 bursts, %0d on master 0 and %0d on master 1", on_master[0], on_master[1]));

    // Read every tile back
    for (int k = 0; k < 32; k++) begin
      tiles.push_back(8 * k);
    end
    tiles.push_back(1);
    tiles.push_back(2);
    check_tiles(tiles, "burst queue read-back");
    check_registers("burst queue end", 1'b1);
  endtask

  // Readies of the duty test: AW, W and AR of masters 0 and 1, header and sector of readers 0 and 1
  localparam int DUTY_PORTS = 10;
  localparam int DUTY_SETTLE_CYCLES = 40;
  localparam int DUTY_WINDOW_CYCLES = 240;
  string duty_names[DUTY_PORTS] = '{"m0_axi_awready", "m1_axi_awready", "m0_axi_wready", "m1_axi_wready", "m0_axi_arready", "m1_axi_arready",
                                    "rd0_hdr_ready", "rd1_hdr_ready", "rd0_sec_ready", "rd1_sec_ready"};
  int duty_remaining = 0;
  int duty_cycles = 0;
  int duty_ready_cycles[DUTY_PORTS];
  int duty_transfers[DUTY_PORTS];
  longint duty_lost_at[DUTY_PORTS][8];
  int duty_lost_total = 0;

  function automatic void duty_sample(int index, logic valid, logic ready);
    if (ready !== 1'b1) begin
      return;
    end
    duty_ready_cycles[index]++;
    if (valid === 1'b1) begin
      duty_transfers[index]++;
    end else if (duty_ready_cycles[index] - duty_transfers[index] <= 8) begin
      duty_lost_at[index][duty_ready_cycles[index] - duty_transfers[index] - 1] = cycle;
    end
  endfunction

  // Count ready cycles and transfers of every port over a window
  always @(posedge core_clk) begin
    if (duty_remaining > 0) begin
      duty_remaining--;
      duty_cycles++;
      for (int m = 0; m < 2; m++) begin
        duty_sample(m, awvalid[m], awready[m]);
        duty_sample(2 + m, wvalid[m], wready[m]);
        duty_sample(4 + m, arvalid[m], arready[m]);
        duty_sample(6 + m, rd_hdr_valid[m], rd_hdr_ready[m]);
        duty_sample(8 + m, rd_sec_valid[m], rd_sec_ready[m]);
      end
    end
  end

  // Drop one ready for a cycle in every N (0 keeps it high)
  function automatic void set_duty(int index, int every);
    case (index / 2)
      0: aw_ready_every[index % 2] = every;
      1: w_ready_every[index % 2] = every;
      2: ar_ready_every[index % 2] = every;
      3: reader_hdr_ready_every[index % 2] = every;
      default: reader_sec_ready_every[index % 2] = every;
    endcase
  endfunction

  task automatic duty_window();
    for (int p = 0; p < DUTY_PORTS; p++) begin
      duty_ready_cycles[p] = 0;
      duty_transfers[p] = 0;
    end
    duty_cycles = 0;
    duty_remaining = DUTY_WINDOW_CYCLES;
    while (duty_remaining > 0) begin
      @(posedge core_clk);
    end
  endtask

  // A port must move a transfer in every cycle of the window in which its ready is high
  function automatic void duty_judge(string phase, int index, int every);
    int expected_ready;
    int lost;
    real rate;
    real duty;
    string pattern;
    string where;
    expected_ready = (every == 0) ? duty_cycles : duty_cycles - duty_cycles / every;
    if (duty_ready_cycles[index] != expected_ready) begin
      fail("ready_duty_pattern", $sformatf("%s: %s high in %0d of %0d cycles, expected %0d", phase, duty_names[index], duty_ready_cycles[index], duty_cycles, expected_ready));
    end
    rate = 100.0 * real'(duty_transfers[index]) / real'(duty_cycles);
    duty = 100.0 * real'(duty_ready_cycles[index]) / real'(duty_cycles);
    lost = duty_ready_cycles[index] - duty_transfers[index];
    duty_lost_total += lost;
    pattern = (every == 0) ? "always high" : $sformatf("low 1 cycle in %0d", every);
    note($sformatf("%s: %s %s: %0d transfers in %0d cycles, rate %0.1f%%, duty %0.1f%%, %0d cycles lost",
                   phase, duty_names[index], pattern, duty_transfers[index], duty_cycles, rate, duty, lost));
    if (lost != 0) begin
      where = "";
      for (int i = 0; i < lost && i < 8; i++) begin
        where = {where, $sformatf(" %0d", duty_lost_at[index][i])};
      end
      fail("ready_duty_rate", $sformatf("%s: %s %s moved %0d transfers in %0d cycles (%0.1f%%) against a duty of %0.1f%%, valid low with ready high in cycles%s%s",
                                        phase, duty_names[index], pattern, duty_transfers[index], duty_cycles, rate, duty, where, (lost > 8) ? " ..." : ""));
    end
  endfunction

  // Every port of a phase at full rate, then each ready dropped in turn
  task automatic duty_phase(string phase, int first, int last);
    int periods[4] = '{2, 3, 5, 8};
    wait_cycles(2 * DUTY_SETTLE_CYCLES);
    duty_window();
    for (int p = first; p <= last; p++) begin
      duty_judge($sformatf("%s, every ready high", phase), p, 0);
    end
    for (int p = first; p <= last; p++) begin
      foreach (periods[i]) begin
        set_duty(p, periods[i]);
        wait_cycles(DUTY_SETTLE_CYCLES);
        duty_window();
        set_duty(p, 0);
        duty_judge(phase, p, periods[i]);
      end
    end
  endtask

  // Transfer rate of every port while one of its readies is dropped for one cycle in every N
  task automatic test_ready_duty();
    cycle_limit = 40000;
    start_up(4'b1111);
    set_latencies(24, 24, 24, 24);

    // One-sector tiles on both writers, four slices apart, give each master one AW and one W beat a cycle
    note("write phase: one-sector tiles on both writers");
    for (int i = 0; i < 5200; i++) begin
      void'(plan_write(0, i % 4096, 1, 1'b0));
      void'(plan_write(1, 4100 + i % 4088, 1, 1'b0));
    end
    duty_phase("write phase", 0, 3);
    write_plan[0].delete();
    write_plan[1].delete();
    wait_quiet("write phase end");

    // Raster lookups of one-sector tiles give each reader one AR, header and sector a cycle
    note("read phase: raster lookups of one-sector tiles on both readers");
    for (int i = 0; i < 7600; i++) begin
      void'(plan_lookup(0, i % 512));
      void'(plan_lookup(1, 4100 + i % 512));
    end
    duty_phase("read phase", 4, 9);
    lookup_plan[0].delete();
    lookup_plan[1].delete();
    wait_quiet("read phase end");
    $display("FIGURE ready_duty_lost_cycles %0d", duty_lost_total);
  endtask

  task automatic make_pools(int size = 24, bit shared = 1'b0);
    for (int w = 0; w < 2; w++) begin
      pool[w].delete();
      for (int i = 0; i < size; i++) begin
        pool[w].push_back(((i % 3) << 10) + (shared ? 0 : 512 * w) + 5 * i);
      end
    end
    spare_tiles.delete();
    disabled_tiles.delete();
    for (int i = 0; i < 8; i++) begin
      spare_tiles.push_back(((i % 3) << 10) + 1000 + i);
      disabled_tiles.push_back(3072 + 8 * i + i);
    end
  endtask

  // Random writes and lookups over the pools
  task automatic plan_random(int writes, int lookups, bit faults, int disabled_pct);
    for (int n = 0; n < writes; n++) begin
      for (int w = 0; w < 2; w++) begin
        write_t record;
        int tile;
        bit solid;
        int count;
        bit disabled;
        disabled = ($urandom_range(99) < disabled_pct);
        tile = disabled ? disabled_tiles[$urandom_range(disabled_tiles.size() - 1)] : pool[w][$urandom_range(pool[w].size() - 1)];
        solid = ($urandom_range(99) < 15);
        count = ($urandom_range(99) < 40) ? 1 : $urandom_range(32, 2);
        record = make_write(w, tile, surface_of(tile), count, solid);
        record.gap_before = ($urandom_range(99) < 20) ? $urandom_range(4, 1) : 0;
        if (faults && !disabled && $urandom_range(99) < 3) begin
          case ($urandom_range(2))
            0: record.plan = PLAN_FIRST_NOT_ZERO;
            1: begin
              if (record.count > 1) begin
                record.plan = PLAN_SECTOR_GAP;
                record.fault_beat = $urandom_range(record.count - 1, 1);
              end else begin
                record.plan = PLAN_FIRST_NOT_ZERO;
              end
            end
            default: begin
              record.plan = PLAN_TOO_LONG;
              record.solid = 1'b0;
              record.count = 33;
            end
          endcase
        end
        write_plan[w].push_back(record);
      end
    end
    for (int n = 0; n < lookups; n++) begin
      for (int r = 0; r < 2; r++) begin
        int draw;
        int tile;
        draw = $urandom_range(99);
        if (draw < disabled_pct) begin
          tile = disabled_tiles[$urandom_range(disabled_tiles.size() - 1)];
        end else if (draw < 10) begin
          tile = spare_tiles[$urandom_range(spare_tiles.size() - 1)];
        end else begin
          int w;
          w = $urandom_range(1);
          tile = pool[w][$urandom_range(pool[w].size() - 1)];
        end
        void'(plan_lookup(r, tile, ($urandom_range(99) < 25) ? $urandom_range(6, 1) : 0));
      end
    end
  endtask

  // Every pool tile once all is quiet
  task automatic check_pools(string where);
    int tiles[$];
    bit listed[int];
    for (int w = 0; w < 2; w++) begin
      for (int i = 0; i < pool[w].size(); i++) begin
        if (!listed.exists(pool[w][i])) begin
          listed[pool[w][i]] = 1'b1;
          tiles.push_back(pool[w][i]);
        end
      end
    end
    foreach (spare_tiles[i]) begin
      tiles.push_back(spare_tiles[i]);
    end
    check_tiles(tiles, where);
  endtask

  // Random traffic with backpressure on every ready and random fabric latencies
  task automatic test_random(int seed);
    bit shared;
    shared = $test$plusargs("shared");
    cycle_limit = 300000;
    start_up(4'b0111);
    for (int n = 0; n < 2; n++) begin
      writer_valid_pct[n] = $urandom_range(100, 60);
      reader_valid_pct[n] = $urandom_range(100, 50);
      reader_hdr_ready_pct[n] = $urandom_range(90, 40);
      reader_sec_ready_pct[n] = $urandom_range(90, 40);
      aw_ready_pct[n] = $urandom_range(90, 30);
      w_ready_pct[n] = $urandom_range(90, 30);
      ar_ready_pct[n] = $urandom_range(90, 30);
      r_gap_pct[n] = $urandom_range(30);
      b_latency_min[n] = 1;
      b_latency_max[n] = $urandom_range(150, 40);
      r_latency_min[n] = 1;
      r_latency_max[n] = $urandom_range(120, 20);
    end
    b_error_pct = 2;
    r_error_pct = 2;
    note($sformatf("seed %0d: writer valid %0d/%0d%%, header ready %0d/%0d%%, sector ready %0d/%0d%%, AW ready %0d/%0d%%, W ready %0d/%0d%%, B latency up to %0d/%0d",
                   seed, writer_valid_pct[0], writer_valid_pct[1], reader_hdr_ready_pct[0], reader_hdr_ready_pct[1],
                   reader_sec_ready_pct[0], reader_sec_ready_pct[1], aw_ready_pct[0], aw_ready_pct[1], w_ready_pct[0], w_ready_pct[1],
                   b_latency_max[0], b_latency_max[1]));
    // Shared pools put both writers on the same tiles, where only consistency is checked
    make_pools(24, shared);
    if (shared) begin
      note("both writers share one pool of tiles");
      model.sticky_contention = 1'b1;
    end
    plan_random(260, 420, 1'b1, 3);
    wait_quiet("random traffic", 200000);
    note($sformatf("random traffic done: %0d and %0d tiles written, %0d and %0d lookups", writer_tiles[0], writer_tiles[1], reader_lookups[0], reader_lookups[1]));
    b_error_pct = 0;
    r_error_pct = 0;
    check_pools("random read-back");
    check_registers("random end", 1'b1);
    lite_write(REG_ERROR, 32'h3F);
    expect_register(REG_ERROR, 32'd0, "ERROR after clearing every bit");
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    int in_flight[$];
    bit seen[int];
    int fresh_write[2];
    int fresh_lookup[2];
    lite_response_t response;
    longint start;
    cycle_limit = 200000;
    start_up(4'b1111);
    set_latencies(100, 200, 40, 80);
    make_pools(96);
    stray_in_clear = 1'b1;

    // Slice 7 holds 24 entries when the reset comes, and the same entries are taken again afterwards
    for (int k = 0; k < 24; k++) begin
      b_hold_tile[5600 + 8 * k + 7] = 1'b1;
      void'(plan_write(k % 2, 5600 + 8 * k + 7, 2, 1'b0));
    end
    plan_random(150, 200, 1'b0, 0);
    wait_cycles(600);

    // Tiles with writes in flight when the reset comes
    foreach (model.writes[s]) begin
      write_t w;
      w = model.writes[s];
      if (w.epoch == epoch && w.accepted && !w.dropped && !w.solid && !w.b_seen && !seen.exists(w.tile)) begin
        seen[w.tile] = 1'b1;
        in_flight.push_back(w.tile);
      end
    end
    note($sformatf("core reset with %0d tiles in flight, %0d and %0d beats taken so far", in_flight.size(), writer_beats[0], writer_beats[1]));
    if (in_flight.size() == 0) begin
      fail("reset_setup", "no write in flight when the core reset came");
    end

    // Writers, readers and the fabric reset with the core
    for (int n = 0; n < 2; n++) begin
      write_plan[n].delete();
      lookup_plan[n].delete();
    end
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    for (int k = 0; k < 24; k++) begin
      b_hold_tile[5600 + 8 * k + 7] = 1'b0;
    end
    // Present the waiting accesses only once the readies are low, since a ready may stay high until the fourth edge
    // after the fall, and a transfer taken then goes into logic under reset and is lost.
    while (!core_port_blocked()) begin
      @(posedge core_clk);
    end

    // Accesses already waiting in the first cycle after the reset ends, on both writers and both readers
    for (int n = 0; n < 2; n++) begin
      writer_hold_in_reset[n] = 1;
      reader_hold_in_reset[n] = 1;
      fresh_write[n] = plan_write(n, pool[n][n], 2, 1'b0);
      fresh_lookup[n] = plan_lookup(n, pool[1 - n][n]);
    end
    // Queue the STATUS read once the configuration readies are low as well
    while (lite_edges_after_core_fall < 3) begin
      @(posedge core_clk);
    end
    begin
      lite_request_t request;
      request.write = 1'b0;
      request.addr = REG_STATUS;
      request.data = '0;
      lite_requests.push_back(request);
    end
    wait_cycles(15);
    core_rst_n <= 1'b1;
    start = cycle;
    while (lite_responses.size() == 0 && cycle < start + 3000) begin
      @(posedge core_clk);
    end
    if (lite_responses.size() == 0) begin
      fail("lite_timeout", "STATUS read waiting through the core reset was never answered");
    end else begin
      response = lite_responses.pop_front();
      note($sformatf("STATUS read presented through the reset answered %0d cycles after it ended: 0x%08h", cycle - core_reset_rise, response.data));
      if (response.aborted || response.data[0] !== 1'b1) begin
        fail("register_value", $sformatf("STATUS read waiting through the core reset returned 0x%08h (aborted %0d), clear done expected", response.data, response.aborted));
      end
    end
    wait_quiet("after core reset");
    for (int n = 0; n < 2; n++) begin
      writer_hold_in_reset[n] = 0;
      reader_hold_in_reset[n] = 0;
      if (!model.writes.exists(fresh_write[n]) || !model.lookups.exists(fresh_lookup[n]) || model.lookups[fresh_lookup[n]].header_cycle < 0) begin
        fail("reset_access", $sformatf("beat on writer %0d or lookup on reader %0d presented in the first cycle after the reset was never taken or answered", n, n));
      end else begin
        note($sformatf("beat on writer %0d and lookup on reader %0d presented through the reset taken %0d and %0d cycles after it ended", n, n,
                       model.writes[fresh_write[n]].first_cycle - core_reset_rise, model.lookups[fresh_lookup[n]].accept_cycle - core_reset_rise));
      end
      expect_taken_at_ready(PORT_WRITER + n, "after core reset");
      expect_taken_at_ready(PORT_READER + n, "after core reset");
    end
    expect_taken_at_ready(PORT_LITE_AR, "after core reset");

    // Registers are back at their reset values
    check_registers("after core reset", 1'b1);
    lite_write(REG_ERROR, 32'h3F);
    configure(4'b1111);

    // Tiles that were in flight read as clear and take new writes
    check_tiles(in_flight, "in-flight tiles after core reset");
    foreach (in_flight[i]) begin
      void'(plan_write(i % 2, in_flight[i], 3, 1'b0));
    end
    wait_quiet("rewrite after core reset");
    check_tiles(in_flight, "in-flight tiles rewritten");
    check_registers("core reset end", 1'b1);
    note("case: register write waiting from the first cycle after a core reset");
    case_lite_write_after_core_reset();
    note("case: configuration writes in flight across a core reset");
    case_lite_write_across_core_reset();
    note("case: every port offered a transfer on each edge around each reset");
    case_reset_edges();
  endtask

  // Register write queued once the configuration readies are low in a core reset, so that its
  // address and data wait for the readies after the clear and then take effect
  task automatic case_lite_write_after_core_reset();
    lite_request_t request;
    lite_response_t response;
    logic [31:0] value;
    longint start;
    configure(4'b0111);
    make_pools(24);
    plan_random(40, 40, 1'b0, 0);
    wait_cycles(300);
    for (int n = 0; n < 2; n++) begin
      write_plan[n].delete();
      lookup_plan[n].delete();
    end
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    @(posedge core_clk);
    while (lite_edges_after_core_fall < 3) begin
      @(posedge core_clk);
    end
    request.write = 1'b1;
    request.addr = 12'h138;
    request.data = 32'd1;
    request.strobe = 4'hF;
    request.fixed_skew = 1'b1;
    request.skew = 0;
    lite_requests.push_back(request);
    wait_cycles(12);
    core_rst_n <= 1'b1;
    start = cycle;
    while (lite_responses.size() == 0 && cycle < start + 3000) begin
      @(posedge core_clk);
    end
    if (lite_responses.size() == 0) begin
      fail("lite_timeout", "SURFACE_ENABLE(3) write waiting through a core reset was never answered");
      return;
    end
    response = lite_responses.pop_front();
    if (response.aborted || response.resp !== 2'b00) begin
      fail("lite_response", $sformatf("SURFACE_ENABLE(3) write waiting through a core reset answered with response %0d (aborted %0d)", response.resp, response.aborted));
    end
    note($sformatf("SURFACE_ENABLE(3) write waiting through the core reset answered %0d cycles after it ended", cycle - core_reset_rise));
    expect_taken_at_ready(PORT_LITE_AW, "after core reset, write");
    expect_taken_at_ready(PORT_LITE_W, "after core reset, write");
    model.set_enable(3, 1'b1);
    lite_read(12'h138, value);
    if (value !== 32'd1) begin
      fail("register_value", $sformatf("SURFACE_ENABLE(3) reads 0x%08h after a write taken in the first cycle of its ready after a core reset, expected 1", value));
    end
    wait_quiet("write after core reset");
    check_registers("write after core reset", 1'b1);
  endtask

  // A write that the slave has taken gets OKAY across a core reset, and the registers read their reset values after it
  task automatic case_lite_write_across_core_reset();
    string line;
    line = "";
    for (int offset = 0; offset < 8; offset++) begin
      lite_request_t request;
      lite_response_t response;
      logic [31:0] value;
      longint start;
      request.write = 1'b1;
      request.addr = 12'h128;
      request.data = 32'd1;
      request.strobe = 4'hF;
      lite_requests.push_back(request);
      wait_cycles(offset);
      @(posedge core_clk);
      core_rst_n <= 1'b0;
      wait_cycles(8);
      core_rst_n <= 1'b1;
      start = cycle;
      while (lite_responses.size() == 0 && cycle < start + 3000) begin
        @(posedge core_clk);
      end
      if (lite_responses.size() == 0) begin
        fail("lite_timeout", $sformatf("SURFACE_ENABLE(2) write issued %0d cycles before a core reset never answered", offset));
        return;
      end
      response = lite_responses.pop_front();
      if (response.aborted || response.resp !== 2'b00) begin
        fail("lite_response", $sformatf("SURFACE_ENABLE(2) write issued %0d cycles before a core reset answered with response %0d (aborted %0d)",
                                        offset, response.resp, response.aborted));
      end
      wait_clear_done();
      lite_read(12'h128, value);
      line = {line, $sformatf(" %0d:%0d", offset, value[0])};
      if (value !== 32'd0) begin
        fail("lite_write_across_core_reset", $sformatf("SURFACE_ENABLE(2) reads 0x%08h after a core reset; its write, issued %0d cycles before the reset, must be lost",
                                                       value, offset));
      end
    end
    note($sformatf("SURFACE_ENABLE(2) after a write issued n cycles before a core reset, n:value:%s", line));
    check_registers("after writes across a core reset", 1'b1);
    note("case: both resets together in mid-traffic");
    case_both_resets();
  endtask

  // Both resets at once: lite_clk_out keeps half the core rate while both are held, and each domain restarts as after its own reset
  task automatic case_both_resets();
    longint edges_before;
    longint edges;
    configure(4'b1111);
    make_pools(24);
    plan_random(60, 60, 1'b0, 0);
    wait_cycles(300);
    for (int n = 0; n < 2; n++) begin
      write_plan[n].delete();
      lookup_plan[n].delete();
    end
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    lite_rst_n <= 1'b0;

    // Count lite_clk_out edges once both synchronized resets have acted
    wait_cycles(10);
    edges_before = lite_edges;
    wait_cycles(16);
    edges = lite_edges - edges_before;
    note($sformatf("both resets held: lite_clk_out rose %0d times in 16 core cycles", edges));
    if (edges != 8) begin
      fail("lite_clock_both_resets", $sformatf("lite_clk_out rose %0d times in 16 core cycles while both resets were held, expected half the core rate", edges));
    end
    core_rst_n <= 1'b1;
    lite_rst_n <= 1'b1;
    wait_clear_done();
    check_registers("after both resets", 1'b1);
    configure(4'b1111);
    plan_random(40, 40, 1'b0, 0);
    wait_quiet("traffic after both resets");
    check_pools("after both resets");
    check_registers("both resets end", 1'b1);
  endtask

  // BREADY and RREADY low from the fifth edge after core_rst_n falls until the header clear has
  // ended in every slice. The clear takes 256 cycles once the slices leave reset, so from the ports
  // it cannot end before 256 cycles after core_rst_n rises, and the window is taken to end there.
  bit response_window = 1'b0;
  bit [1:0] window_reported;
  int window_offered[2] = '{0, 0};
  int window_taken[2] = '{0, 0};

  // Judge the readies at every edge of the window, and count the stray responses offered and taken
  always @(posedge core_clk) begin
    if (core_port_blocked() && !response_window) begin
      response_window = 1'b1;
      window_reported = '0;
      window_offered = '{0, 0};
      window_taken = '{0, 0};
    end
    if (response_window && core_port_blocked()) begin
      for (int m = 0; m < 2; m++) begin
        // Report the first edge of each master once per reset
        if ((bready[m] !== 1'b0 || rready[m] !== 1'b0) && !window_reported[m]) begin
          fail("response_ready_in_clear", $sformatf("m%0d_axi_bready %b rready %b in cycle %0d, %0d cycles after core_rst_n fell, before the header clear can have ended",
                                                    m, bready[m], rready[m], cycle, cycle - core_reset_fall));
          window_reported[m] = 1'b1;
        end
        window_offered[m] += (bvalid[m] === 1'b1 && rvalid[m] === 1'b1);
        window_taken[m] += (bvalid[m] === 1'b1 && bready[m] === 1'b1) + (rvalid[m] === 1'b1 && rready[m] === 1'b1);
      end
    end else if (response_window) begin
      response_window = 1'b0;
      if (stray_in_clear) begin
        note($sformatf("stray B and R responses offered on %0d and %0d edges from the fifth edge of the core reset to the end of the clear, %0d and %0d taken",
                       window_offered[0], window_offered[1], window_taken[0], window_taken[1]));
        if (window_offered[0] == 0 || window_offered[1] == 0 || window_taken[0] != 0 || window_taken[1] != 0) begin
          fail("stray_response", $sformatf("stray responses offered on %0d and %0d edges of the window, %0d and %0d taken",
                                           window_offered[0], window_offered[1], window_taken[0], window_taken[1]));
        end
      end
    end
  end

  // Offer stray responses through the window. The fabric drives on one edge what the next samples.
  // The flag is set a quarter cycle after the falling edge, after the tasks that wait for that edge.
  always begin
    @(negedge core_clk);
    #(period_ns / 4.0);
    for (int m = 0; m < 2; m++) begin
      if (core_in_reset) begin
        stray_response[m] = stray_sweep || (stray_in_clear && cycle + 1 >= core_reset_fall + RESET_REACH_CYCLES);
      end else begin
        stray_response[m] = stray_sweep || (stray_in_clear && cycle + 1 < core_reset_rise + CLEAR_CYCLES);
      end
    end
  end

  // Wait in the low half of the cycle until the next rising edge has the given cycle number
  task automatic wait_before_edge(longint edge_cycle);
    while (cycle < edge_cycle) begin
      @(negedge core_clk);
      #(period_ns / 8.0);
    end
  endtask

  // Ports offered a transfer on each edge around a reset: writers, reader lookups, B and R of both
  // masters, then cfg AW, W and AR. Edges count from the fall of the reset (edge 1 is the first
  // rising edge of core_clk after it). The logic behind a core port takes the reset on edge 4, the
  // configuration registers on edge 6 and the AXI4-Lite slave on the third edge of lite_clk_out.
  localparam int EDGE_PORTS = 11;
  localparam int EDGE_CFG = 8;
  localparam int EDGE_OFFSETS = 8;
  localparam int EDGE_WINDOW = 12;
  localparam int RESET_CORE = 0;
  localparam int RESET_LITE = 1;
  localparam int CORE_TAKES_RESET = 4;
  localparam int REGISTERS_TAKE_RESET = 6;
  localparam int SLAVE_TAKES_RESET_LITE_EDGE = 3;
  string edge_port_names[EDGE_PORTS] = '{"wr0", "wr1", "rd0_req", "rd1_req", "m0_b", "m1_b", "m0_r", "m1_r", "cfg_aw", "cfg_w", "cfg_ar"};
  string reset_names[3] = '{"core_rst_n alone", "lite_rst_n alone", "both resets"};

  bit probe_armed = 1'b0;
  longint probe_fall = 0;
  int probe_taken[EDGE_PORTS];
  int probe_ready[EDGE_PORTS];
  int probe_taken_lite[EDGE_PORTS];
  int probe_ready_lite[EDGE_PORTS];
  int probe_lite_edges[$];

  // Latest edge of a transfer and of a high ready, per port
  function automatic void note_probe_edge(int port, int edge_number, logic valid, logic ready);
    if (ready === 1'b1) begin
      probe_ready[port] = edge_number;
      probe_ready_lite[port] = probe_lite_edges.size();
    end
    if (valid === 1'b1 && ready === 1'b1) begin
      probe_taken[port] = edge_number;
      probe_taken_lite[port] = probe_lite_edges.size();
    end
  endfunction

  always @(posedge core_clk) begin
    if (probe_armed && cycle > probe_fall && cycle <= probe_fall + EDGE_WINDOW) begin
      int edge_number;
      edge_number = int'(cycle - probe_fall);
      for (int n = 0; n < 2; n++) begin
        note_probe_edge(n, edge_number, wr_valid[n], wr_ready[n]);
        note_probe_edge(2 + n, edge_number, rd_req_valid[n], rd_req_ready[n]);
        note_probe_edge(4 + n, edge_number, bvalid[n], bready[n]);
        note_probe_edge(6 + n, edge_number, rvalid[n], rready[n]);
      end
    end
  end

  always @(posedge lite_clk_out) begin
    if (probe_armed && cycle > probe_fall && cycle <= probe_fall + EDGE_WINDOW) begin
      int edge_number;
      edge_number = int'(cycle - probe_fall);
      probe_lite_edges.push_back(edge_number);
      note_probe_edge(EDGE_CFG, edge_number, cfg_awvalid, cfg_awready);
      note_probe_edge(EDGE_CFG + 1, edge_number, cfg_wvalid, cfg_wready);
      note_probe_edge(EDGE_CFG + 2, edge_number, cfg_arvalid, cfg_arready);
    end
  end

  // Core edge, and for the cfg ports the lite_clk_out edge after the fall as well
  function automatic string edge_text(int port, int edge_number, int lite_edge_number);
    if (edge_number < 0) begin
      return "-";
    end
    if (port >= EDGE_CFG) begin
      return $sformatf("%0d/L%0d", edge_number, lite_edge_number);
    end
    return $sformatf("%0d", edge_number);
  endfunction

  // Results over every probe of one reset kind
  int worst_taken[3][EDGE_PORTS];
  int worst_ready[3][EDGE_PORTS];
  int worst_taken_lite[3][EDGE_PORTS];
  int worst_ready_lite[3][EDGE_PORTS];
  int limit_low[3][EDGE_PORTS];
  int limit_high[3][EDGE_PORTS];
  int probe_count[3][EDGE_PORTS];
  int late_count[3][EDGE_PORTS];
  int late_edge[3][EDGE_PORTS];

  // Wait until every port of the domains just reset is open again and the AXI4-Lite master is idle
  task automatic wait_ports_open(string where);
    longint start;
    start = cycle;
    forever begin
      @(posedge core_clk);
      if (wr_ready[0] === 1'b1 && wr_ready[1] === 1'b1 && rd_req_ready[0] === 1'b1 && rd_req_ready[1] === 1'b1
          && bready[0] === 1'b1 && bready[1] === 1'b1 && rready[0] === 1'b1 && rready[1] === 1'b1
          && cfg_awready === 1'b1 && cfg_wready === 1'b1 && cfg_arready === 1'b1 && lite_requests.size() == 0 && !lite.busy) begin
        break;
      end
      if (cycle > start + 2000) begin
        fail("ports_open", $sformatf("%s: ports not open 2000 cycles after the reset", where));
        break;
      end
    end
    lite_responses.delete();
  endtask

  // One reset with every port of its domains offered a transfer from the given edge on. The reset
  // falls a quarter cycle after edge 0, so a transfer offered from edge 1 has its valid high
  // across the fall. Phase 0 puts a lite_clk_out edge on edge 0, phase 1 on edge 1.
  task automatic reset_edge_probe(int kind, int phase, int offset, bit lite_write, ref string line);
    bit core_side;
    bit lite_side;
    longint fall;
    int lite_offer;
    lite_request_t request;
    core_side = (kind != RESET_LITE);
    lite_side = (kind != RESET_CORE);

    // Find the lite phase, then place the fall four edges later
    forever begin
      @(posedge core_clk);
      #(period_ns / 4.0);
      if ((lite_clk_out === 1'b1) == (phase == 0)) begin
        break;
      end
    end
    fall = cycle + 4;
    lite_offer = (((offset + phase) % 2) == 0) ? offset : offset + 1;
    for (int p = 0; p < EDGE_PORTS; p++) begin
      probe_taken[p] = -1;
      probe_ready[p] = -1;
      probe_taken_lite[p] = -1;
      probe_ready_lite[p] = -1;
    end
    probe_lite_edges.delete();
    for (int n = 0; n < 2; n++) begin
      writer_hold_in_reset[n] = core_side;
      reader_hold_in_reset[n] = core_side;
    end
    lite_hold_in_reset = lite_side;
    request.write = lite_write;
    request.addr = lite_write ? 12'h00C : REG_ID;
    request.data = 32'h0000_0001;
    request.strobe = 4'hF;
    request.fixed_skew = 1'b1;
    request.skew = 0;

    // Step edge by edge: the drivers and the fabric present on the edge before the one that samples
    for (longint c = fall - 3; c <= fall + EDGE_WINDOW; c++) begin
      wait_before_edge(c);
      if (core_side && c == fall + offset - 1) begin
        for (int n = 0; n < 2; n++) begin
          void'(plan_write(n, 8 * (offset + 1) + 4 * n, 1, 1'b0));
          void'(plan_lookup(n, 8 * (offset + 1) + 4 * n + 1));
        end
        stray_sweep = 1'b1;
      end
      if (c == fall + lite_offer - 2) begin
        lite_requests.push_back(request);
      end
      if (c == fall + EDGE_WINDOW - 1) begin
        for (int n = 0; n < 2; n++) begin
          writer_hold_in_reset[n] = 0;
          reader_hold_in_reset[n] = 0;
          write_plan[n].delete();
          lookup_plan[n].delete();
        end
        lite_hold_in_reset = 1'b0;
        stray_sweep = 1'b0;
      end
      @(posedge core_clk);
      #(period_ns / 4.0);
      if (c == fall) begin
        probe_fall = fall;
        probe_armed = 1'b1;
        if (core_side) begin
          core_rst_n <= 1'b0;
        end
        if (lite_side) begin
          lite_rst_n <= 1'b0;
        end
      end
    end
    probe_armed = 1'b0;
    core_rst_n <= 1'b1;
    lite_rst_n <= 1'b1;

    // Compare with the edge at which the logic behind each port takes its reset
    line = "";
    for (int p = 0; p < EDGE_PORTS; p++) begin
      int limit;
      if (p < EDGE_CFG && !core_side) begin
        continue;
      end
      // Take the earlier of the configuration registers and the AXI4-Lite slave for the cfg ports
      limit = CORE_TAKES_RESET;
      if (p >= EDGE_CFG) begin
        limit = core_side ? REGISTERS_TAKE_RESET : EDGE_WINDOW + 1;
        if (lite_side && probe_lite_edges.size() >= SLAVE_TAKES_RESET_LITE_EDGE && probe_lite_edges[SLAVE_TAKES_RESET_LITE_EDGE - 1] < limit) begin
          limit = probe_lite_edges[SLAVE_TAKES_RESET_LITE_EDGE - 1];
        end
      end
      line = {line, $sformatf(" %s %s", edge_port_names[p], edge_text(p, probe_taken[p], probe_taken_lite[p]))};
      worst_taken[kind][p] = (probe_taken[p] > worst_taken[kind][p]) ? probe_taken[p] : worst_taken[kind][p];
      worst_ready[kind][p] = (probe_ready[p] > worst_ready[kind][p]) ? probe_ready[p] : worst_ready[kind][p];
      worst_taken_lite[kind][p] = (probe_taken_lite[p] > worst_taken_lite[kind][p]) ? probe_taken_lite[p] : worst_taken_lite[kind][p];
      worst_ready_lite[kind][p] = (probe_ready_lite[p] > worst_ready_lite[kind][p]) ? probe_ready_lite[p] : worst_ready_lite[kind][p];
      limit_low[kind][p] = (limit < limit_low[kind][p]) ? limit : limit_low[kind][p];
      limit_high[kind][p] = (limit > limit_high[kind][p]) ? limit : limit_high[kind][p];
      probe_count[kind][p]++;
      if (probe_taken[p] >= limit) begin
        late_count[kind][p]++;
        late_edge[kind][p] = (probe_taken[p] > late_edge[kind][p]) ? probe_taken[p] : late_edge[kind][p];
      end
    end

    wait_ports_open($sformatf("%s, phase %0d, offset %0d", reset_names[kind], phase, offset));
  endtask

  // Every port of a domain offered a transfer on each edge from the fall of its reset to the edge
  // after its logic has taken the reset, for each reset alone and both together
  task automatic case_reset_edges();
    stray_in_clear = 1'b0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int p = 0; p < EDGE_PORTS; p++) begin
        probe_count[kind][p] = 0;
        late_count[kind][p] = 0;
        late_edge[kind][p] = -1;
        worst_taken[kind][p] = -1;
        worst_ready[kind][p] = -1;
        worst_taken_lite[kind][p] = -1;
        worst_ready_lite[kind][p] = -1;
        limit_low[kind][p] = 1000;
        limit_high[kind][p] = -1;
      end
    end

    // Sweep the offer over the edges, both lite phases, a register write and a register read
    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("case: %s, transfers offered from edge 1 to %0d", reset_names[kind], EDGE_OFFSETS));
      for (int phase = 0; phase < 2; phase++) begin
        for (int pass = 0; pass < 2; pass++) begin
          for (int offset = 1; offset <= EDGE_OFFSETS; offset++) begin
            string line;
            reset_edge_probe(kind, phase, offset, pass == 0, line);
            note($sformatf("%s, phase %0d, %s, offered from edge %0d: taken on%s", reset_names[kind], phase, (pass == 0) ? "cfg write" : "cfg read", offset, line));
          end
        end
      end
    end

    // Last accepting edge against the edge at which the logic behind each port takes its reset
    for (int kind = 0; kind < 3; kind++) begin
      string late;
      late = "";
      for (int p = 0; p < EDGE_PORTS; p++) begin
        if (limit_high[kind][p] < 0) begin
          continue;
        end
        note($sformatf("%s, %s: last taken on edge %s, ready last high on edge %s, logic behind it takes its reset on edge %0d to %0d, taken on or after that edge in %0d of %0d probes",
                       reset_names[kind], edge_port_names[p], edge_text(p, worst_taken[kind][p], worst_taken_lite[kind][p]),
                       edge_text(p, worst_ready[kind][p], worst_ready_lite[kind][p]),
                       limit_low[kind][p], limit_high[kind][p], late_count[kind][p], probe_count[kind][p]));
        if (late_count[kind][p] > 0) begin
          late = {late, $sformatf(" %s (edge %0d, %0d of %0d probes)", edge_port_names[p], late_edge[kind][p], late_count[kind][p], probe_count[kind][p])};
        end
      end
      if (late != "") begin
        fail("reset_edge_accept", $sformatf("%s: transfers taken on or after the edge at which the logic behind the port takes its reset:%s",
                                            reset_names[kind], late));
      end
    end
  endtask

  // AXI4-Lite reset alone in mid-traffic
  task automatic test_lite_reset();
    longint beats_before;
    longint beats_during;
    longint lookups_before;
    longint lookups_during;
    longint start;
    int answered;
    cycle_limit = 200000;
    start_up(4'b1111);
    set_latencies(20, 60, 20, 60);
    make_pools(96);
    plan_random(150, 200, 1'b0, 0);
    wait_cycles(400);

    // Register reads in progress when the reset comes
    for (int i = 0; i < 4; i++) begin
      lite_request_t request;
      request.write = 1'b0;
      request.addr = REG_ID;
      request.data = '0;
      lite_requests.push_back(request);
    end
    wait_cycles(5);
    @(posedge core_clk);
    lite_rst_n <= 1'b0;
    beats_before = writer_beats[0] + writer_beats[1];
    lookups_before = reader_lookups[0] + reader_lookups[1];
    wait_cycles(24);
    beats_during = writer_beats[0] + writer_beats[1] - beats_before;
    lookups_during = reader_lookups[0] + reader_lookups[1] - lookups_before;
    lite_rst_n <= 1'b1;

    // Access presented in the first cycle after the reset ends
    begin
      lite_request_t request;
      request.write = 1'b0;
      request.addr = 12'h110;
      request.data = '0;
      lite_requests.push_back(request);
    end
    note($sformatf("AXI4-Lite reset for 24 cycles: writers took %0d beats and readers %0d lookups meanwhile", beats_during, lookups_during));
    if (beats_during == 0 || lookups_during == 0) begin
      fail("core_traffic_in_lite_reset", $sformatf("writers took %0d beats and readers %0d lookups during the AXI4-Lite reset, expected both to go on",
                                                   beats_during, lookups_during));
    end
    start = cycle;
    answered = 0;
    while (answered < 5 && cycle < start + 3000) begin
      @(posedge core_clk);
      while (lite_responses.size() > 0) begin
        lite_response_t response;
        response = lite_responses.pop_front();
        answered++;
        if (answered < 5 && !response.aborted && response.data !== ID_VALUE) begin
          fail("register_value", $sformatf("ID read around the AXI4-Lite reset returned 0x%08h", response.data));
        end
        if (answered == 5 && (response.aborted || response.data !== {model.base[1][31:10], 10'd0})) begin
          fail("register_value", $sformatf("SURFACE_BASE_LO(1) read in the first cycle after the AXI4-Lite reset returned 0x%08h (aborted %0d), expected 0x%08h",
                                           response.data, response.aborted, {model.base[1][31:10], 10'd0}));
        end

      end
    end
    if (answered < 5) begin
      fail("lite_timeout", $sformatf("%0d of 5 AXI4-Lite reads answered around the reset", answered));
    end

    // The read waiting from the first cycle after the reset is taken on the edge after ready rises
    note($sformatf("read presented in the first cycle after the AXI4-Lite reset taken on edge %0d of lite_clk_out after it ended",
                   lite_first_address_after_rise - lite_rise_edge));
    if (lite_first_address_after_rise < 0 || lite_first_address_after_rise - lite_rise_edge - 1 > 4) begin
      fail("lite_ready_after_reset", $sformatf("configuration ready rose %0d cycles of lite_clk_out after the AXI4-Lite reset, target within 4",
                                               lite_first_address_after_rise - lite_rise_edge - 1));
    end
    expect_taken_at_ready(PORT_LITE_AR, "after AXI4-Lite reset");
    wait_quiet("after AXI4-Lite reset");
    check_pools("AXI4-Lite reset read-back");
    check_registers("after AXI4-Lite reset", 1'b1);
    note("case: register write waiting from the first cycle after an AXI4-Lite reset");
    case_lite_write_after_reset();
    note("case: AXI4-Lite reset under test_mode, which bypasses the synchronizer");
    case_test_mode_reset();
    note("case: register writes cut off by an AXI4-Lite reset");
    case_lite_write_cut();
  endtask

  // Register write waiting through a lite reset. It is queued while the reset is held, so its
  // address and data are offered from the first lite cycle after it. Surface 3 carries no
  // traffic here, so its new base moves no slot in flight.
  task automatic case_lite_write_after_reset();
    lite_request_t request;
    lite_response_t response;
    logic [31:0] value;
    logic [39:0] new_base;
    longint start;
    make_pools(24);
    plan_random(40, 40, 1'b0, 0);
    wait_cycles(200);
    @(posedge core_clk);
    lite_rst_n <= 1'b0;
    wait_cycles(4);
    new_base = {model.base[3][39:32], ~model.base[3][31:10], 10'd0};
    request.write = 1'b1;
    request.addr = 12'h130;
    request.data = new_base[31:0];
    request.strobe = 4'hF;
    request.fixed_skew = 1'b1;
    request.skew = 0;
    lite_requests.push_back(request);
    wait_cycles(12);
    lite_rst_n <= 1'b1;
    start = cycle;
    while (lite_responses.size() == 0 && cycle < start + 200) begin
      @(posedge core_clk);
    end
    if (lite_responses.size() == 0) begin
      fail("lite_timeout", "SURFACE_BASE_LO(3) write waiting through an AXI4-Lite reset was never answered");
      return;
    end
    response = lite_responses.pop_front();
    if (response.aborted || response.resp !== 2'b00) begin
      fail("lite_response", $sformatf("SURFACE_BASE_LO(3) write after an AXI4-Lite reset answered with response %0d (aborted %0d)", response.resp, response.aborted));
    end
    expect_taken_at_ready(PORT_LITE_AW, "after AXI4-Lite reset, write");
    expect_taken_at_ready(PORT_LITE_W, "after AXI4-Lite reset, write");
    if (lite_first_address_after_rise < 0 || lite_first_address_after_rise - lite_rise_edge - 1 > 4) begin
      fail("lite_ready_after_reset", $sformatf("write address ready rose %0d cycles of lite_clk_out after the AXI4-Lite reset, target within 4",
                                               lite_first_address_after_rise - lite_rise_edge - 1));
    end
    model.set_base(3, new_base);
    lite_read(12'h130, value);
    if (value !== {new_base[31:10], 10'd0}) begin
      fail("register_value", $sformatf("SURFACE_BASE_LO(3) reads 0x%08h after a write taken in the first cycle after an AXI4-Lite reset, expected 0x%08h",
                                       value, {new_base[31:10], 10'd0}));
    end
    wait_quiet("write after AXI4-Lite reset");
    check_pools("write after AXI4-Lite reset read-back");
    check_registers("write after AXI4-Lite reset", 1'b1);
  endtask

  // A lite reset keeps a register write whose address and data the slave had both taken, and loses one with either missing
  task automatic case_lite_write_cut();
    string names[3] = '{"address only", "data only", "address and data"};
    for (int variant = 0; variant < 3; variant++) begin
      lite_request_t request;
      logic [31:0] value;
      logic [7:0] old_high;
      logic [7:0] new_high;
      longint start;
      old_high = model.base[3][39:32];
      new_high = 8'h5A + 8'(variant);
      request.write = 1'b1;
      request.addr = 12'h134;
      request.data = {24'd0, new_high};
      request.strobe = 4'hF;
      request.fixed_skew = 1'b1;
      request.skew = (variant == 0) ? -1000 : ((variant == 1) ? 1000 : 0);
      lite_requests.push_back(request);

      // Reset in the cycle after the slave takes the address, or the data, or both
      start = cycle;
      forever begin
        @(posedge core_clk);
        if ((variant != 1 && cfg_awvalid === 1'b1 && cfg_awready === 1'b1) || (variant == 1 && cfg_wvalid === 1'b1 && cfg_wready === 1'b1)) begin
          break;
        end
        if (cycle > start + 200) begin
          fail("lite_timeout", $sformatf("SURFACE_BASE_HI(3) write, %s, not taken", names[variant]));
          break;
        end
      end
      lite_rst_n <= 1'b0;
      wait_cycles(10);
      lite_rst_n <= 1'b1;
      wait_cycles(10);
      while (lite_responses.size() > 0) begin
        void'(lite_responses.pop_front());
      end
      lite_read(12'h134, value);
      note($sformatf("SURFACE_BASE_HI(3) write cut by a lite reset after the slave took the %s: reads 0x%02h (old 0x%02h, new 0x%02h)",
                     names[variant], value[7:0], old_high, new_high));
      if (variant == 2) begin
        model.set_base(3, {new_high, model.base[3][31:0]});
      end
      if (value !== {24'd0, model.base[3][39:32]}) begin
        fail("lite_write_cut", $sformatf("SURFACE_BASE_HI(3) reads 0x%08h after a lite reset cut a write once the slave had the %s, expected 0x%08h",
                                         value, names[variant], {24'd0, model.base[3][39:32]}));
      end
    end
    check_registers("after writes cut by a lite reset", 1'b1);
  endtask

  // Under test_mode a lite reset reaches the slave from its port, so the slave is reset at the next lite edge
  task automatic case_test_mode_reset();
    logic [4:0] outputs;
    @(posedge core_clk);
    test_mode <= 1'b1;
    wait_cycles(6);
    if ({cfg_awready, cfg_wready, cfg_arready} !== 3'b111) begin
      fail("test_mode_idle", $sformatf("cfg awready %b wready %b arready %b after test_mode rose with both resets released", cfg_awready, cfg_wready, cfg_arready));
    end

    // Assert the lite reset and look just after the first lite edge that follows
    @(posedge core_clk);
    lite_rst_n <= 1'b0;
    @(negedge core_clk);
    @(posedge lite_clk_out);
    #(period_ns / 4.0);
    outputs = {cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid};
    note($sformatf("test_mode: cfg awready, wready, arready, bvalid, rvalid %b after the first lite edge of the reset", outputs));
    if (outputs !== 5'b00000) begin
      fail("test_mode_reset_bypass", $sformatf("cfg awready, wready, arready, bvalid, rvalid %b at the first lite edge after lite_rst_n fell under test_mode, expected all low",
                                               outputs));
    end
    wait_cycles(8);
    lite_rst_n <= 1'b1;
    wait_cycles(8);
    test_mode <= 1'b0;
    wait_cycles(8);

    // Registers survive, and the slave answers again
    check_registers("after the test_mode lite reset", 1'b1);
  endtask

  // Writer that resumes a tile in mid-body after a core reset
  task automatic test_resumed_tile();
    int tile;
    int next_tile;
    int solid_tile;
    int next_serial_2;
    int solid_serial;
    logic [31:0] error;
    longint start;
    cycle_limit = 100000;
    start_up(4'b1111);
    set_latencies(10, 30, 10, 30);

    // Reset in mid-body, writer keeps going from the first cycle after it
    tile = 200;
    writer_valid_pct[0] = 50;
    void'(plan_write(0, tile, 32, 1'b0));
    start = cycle;
    while (writer_beats[0] < 10 && cycle < start + 2000) begin
      @(posedge core_clk);
    end
    writer_hold_in_reset[0] = 1;
    pulse_core_reset(12);
    wait_quiet("resume right after reset");
    writer_hold_in_reset[0] = 0;
    writer_valid_pct[0] = 100;
    // The sector check comes before the surface check
    lite_read(REG_ERROR, error);
    note($sformatf("tile resumed in the first cycle after the reset: ERROR 0x%08h", error));
    if (error !== 32'h4) begin
      fail("register_value", $sformatf("ERROR 0x%08h after a tile resumed on a disabled surface, expected 0x00000004 (sector error only)", error));
    end
    lite_write(REG_ERROR, 32'h3F);
    configure(4'b1111);
    begin
      int tiles[$] = '{tile};
      check_tiles(tiles, "resumed tile before configuration");
    end

    // Reset in mid-body, writer resumes after the registers are set again
    tile = 1024 + 201;
    next_tile = 1024 + 202;
    solid_tile = 1024 + 203;
    void'(plan_write(1, tile, 20, 1'b0));
    next_serial_2 = plan_write(1, next_tile, 4, 1'b0);
    solid_serial = plan_write(1, solid_tile, 1, 1'b1);
    start = cycle;
    while (writer_beats[1] < 8 && cycle < start + 2000) begin
      @(posedge core_clk);
    end
    writer_pause[1] = 1'b1;
    writer_hold_in_reset[1] = 1;
    wait_cycles(2);
    pulse_core_reset(12);
    wait_clear_done();
    configure(4'b1111);
    writer_pause[1] = 1'b0;
    wait_quiet("resume after configuration");
    writer_hold_in_reset[1] = 0;
    begin
      int tiles[$] = '{tile, next_tile, solid_tile};
      check_tiles(tiles, "resumed tile and the tiles after it");
    end
    if (model.newest_serial(tile) != 0 || model.newest_serial(next_tile) != next_serial_2 || model.newest_serial(solid_tile) != solid_serial) begin
      fail("model", "resumed tile case: unexpected versions in the model");
    end
    check_registers("resume end", 1'b1);
  endtask

  // Tiles abandoned for a sector gap in every slice while 28 other entries of the slice are in flight
  task automatic case_abandon_live();
    int live[8][$];
    int gap_old[8];
    int after[8][2];
    int live_ids[8];
    int gap_ids[8];
    int tiles[$];
    set_latencies(10, 20, 10, 30);
    quiet_cycles = 120;
    for (int s = 0; s < 8; s++) begin
      gap_old[s] = plan_write(1, 5120 + 8 * 30 + s, 1, 1'b1);
    end
    wait_quiet("abandon set-up");

    // Live entries whose responses are held
    for (int k = 0; k < 28; k++) begin
      for (int s = 0; s < 8; s++) begin
        b_hold_tile[5120 + 8 * k + s] = 1'b1;
        live[s].push_back(plan_write(0, 5120 + 8 * k + s, 1, 1'b0));
        tiles.push_back(5120 + 8 * k + s);
      end
    end
    for (int s = 0; s < 8; s++) begin
      foreach (live[s][k]) begin
        wait_burst(live[s][k], "abandon live entry");
      end
    end

    // A gap after three sectors abandons each tile, and two normal tiles follow it
    for (int s = 0; s < 8; s++) begin
      write_t record;
      record = make_write(1, 5120 + 8 * 30 + s, surface_of(5120 + 8 * 30 + s), 6, 1'b0);
      record.plan = PLAN_SECTOR_GAP;
      record.fault_beat = 3;
      write_plan[1].push_back(record);
      after[s][0] = plan_write(1, 5120 + 8 * 31 + s, 2, 1'b0);
      after[s][1] = plan_write(1, 5120 + 8 * 32 + s, 1, 1'b0);
    end
    for (int s = 0; s < 8; s++) begin
      live_ids[s] = plan_lookup(0, 5120 + 8 * 25 + s);
    end
    wait_writers("abandon");
    for (int s = 0; s < 8; s++) begin
      gap_ids[s] = plan_lookup(1, 5120 + 8 * 30 + s);
    end
    wait_cycles(60);
    for (int s = 0; s < 8; s++) begin
      if (model.lookups.exists(live_ids[s]) && model.lookups[live_ids[s]].valid_cycle >= 0) begin
        fail("lookup_waiting_write", $sformatf("lookup of tile %0d answered while its write waits for its response, after a tile of slice %0d was abandoned",
                                               5120 + 8 * 25 + s, s));
      end
    end
    foreach (tiles[i]) begin
      b_hold_tile[tiles[i]] = 1'b0;
    end
    wait_quiet("abandoned tiles");
    for (int s = 0; s < 8; s++) begin
      expect_result(live_ids[s], live[s][25], $sformatf("live entry of slice %0d beside an abandoned tile", s));
      expect_result(gap_ids[s], gap_old[s], $sformatf("abandoned tile of slice %0d", s));
    end

    // The abandoned tiles take new writes
    for (int s = 0; s < 8; s++) begin
      void'(plan_write(s % 2, 5120 + 8 * 30 + s, 2, 1'b0));
      tiles.push_back(5120 + 8 * 30 + s);
      tiles.push_back(5120 + 8 * 31 + s);
      tiles.push_back(5120 + 8 * 32 + s);
    end
    wait_quiet("abandoned tiles rewritten");
    check_tiles(tiles, "abandoned tiles rewritten");
    quiet_cycles = 300;
  endtask

  // Lookups queued six deep per reader in every slice behind a lookup that waits for a write, with the fifth
  // on disabled surface 3 and the others on enabled surface 2
  task automatic case_disabled_in_queue();
    int colours[2][8][6];
    set_latencies(10, 20, 10, 30);
    quiet_cycles = 120;
    for (int r = 0; r < 2; r++) begin
      for (int s = 0; s < 8; s++) begin
        for (int j = 1; j < 6; j++) begin
          colours[r][s][j] = plan_write(r, 6400 + 64 * r + 8 * j + s, 1, 1'b1);
        end
      end
    end
    wait_quiet("disabled lookup queue set-up");
    set_enable(3, 1'b0);

    // Two slices per reader at a time, as in the ordering run's lookup queues
    for (int group = 0; group < 4; group++) begin
      int slices[2][2];
      int serial[2][2];
      int ids[2][2][6];
      slices[0] = '{2 * group, 2 * group + 1};
      slices[1] = '{(2 * group + 4) % 8, (2 * group + 5) % 8};

      // Writes in flight hold the first lookup of each slice
      for (int r = 0; r < 2; r++) begin
        for (int p = 0; p < 2; p++) begin
          b_hold_tile[6400 + 64 * r + slices[r][p]] = 1'b1;
          serial[r][p] = plan_write(r, 6400 + 64 * r + slices[r][p], 1, 1'b0);
        end
      end
      for (int r = 0; r < 2; r++) begin
        for (int p = 0; p < 2; p++) begin
          wait_burst(serial[r][p], "disabled lookup queue hold");
        end
      end
      for (int r = 0; r < 2; r++) begin
        for (int p = 0; p < 2; p++) begin
          for (int j = 0; j < 6; j++) begin
            lookup_t l;
            l = make_lookup(r, 6400 + 64 * r + 8 * j + slices[r][p], (j == 4) ? 3 : 2);
            lookup_plan[r].push_back(l);
            ids[r][p][j] = l.id;
          end
        end
      end
      wait_lookups_taken("disabled lookup queue fill");
      wait_cycles(24);
      for (int r = 0; r < 2; r++) begin
        for (int p = 0; p < 2; p++) begin
          b_hold_tile[6400 + 64 * r + slices[r][p]] = 1'b0;
        end
      end
      wait_quiet("disabled lookup in a full queue");
      for (int r = 0; r < 2; r++) begin
        for (int p = 0; p < 2; p++) begin
          expect_result(ids[r][p][0], serial[r][p], $sformatf("reader %0d slice %0d, lookup behind a write", r, slices[r][p]));
          for (int j = 1; j < 6; j++) begin
            if (j == 4) begin
              if (!model.lookups.exists(ids[r][p][j]) || model.lookups[ids[r][p][j]].hdr_error !== 1'b1) begin
                fail("reader_disabled", $sformatf("reader %0d slice %0d: lookup of disabled surface 3 in place 5 of the queue answered without the error flag", r, slices[r][p]));
              end
            end else begin
              expect_result(ids[r][p][j], colours[r][slices[r][p]][j], $sformatf("reader %0d slice %0d, lookup %0d of a full queue", r, slices[r][p], j + 1));
            end
          end
        end
      end
    end
    note("disabled lookup queued: surface 3 lookups in place 5 of full queues answered with the error flag in every slice");
    set_enable(3, 1'b1);
    lite_write(REG_ERROR, 32'h3F);
    quiet_cycles = 300;
  endtask

  // Lookup result against an expected write, with the header seen
  task automatic expect_write_header(string check, int id, int serial, string what);
    logic [31:0] header;
    logic [31:0] expected;
    if (result_of(id) == serial) begin
      return;
    end
    header = model.lookups.exists(id) ? model.lookups[id].header : 32'hFFFF_FFFF;
    expected = 32'd0;
    if (serial > 0) begin
      expected = model.writes[serial].solid ? solid_header(model.writes[serial].color) : compressed_header(model.writes[serial].count);
    end
    fail(check, $sformatf("%s: header 0x%08h, expected 0x%08h (write %0d)", what, header, expected, serial));
  endtask

  // A write has had its write response at the fabric
  function automatic bit written(int serial);
    return model.writes.exists(serial) && model.writes[serial].b_seen;
  endfunction

  // Read ERROR and compare it with one value
  task automatic expect_error_bits(string check, logic [31:0] expected, string what);
    logic [31:0] error;
    lite_read(REG_ERROR, error);
    if (error !== expected) begin
      fail(check, $sformatf("%s: ERROR 0x%08h, expected 0x%08h", what, error, expected));
    end
  endtask

  // Fabric error on beat 5 of an 8-sector body only, followed by a clean body, at each reader
  // Reader 1 takes its sectors in about half the cycles, so the flag must also hold through stalls.
  task automatic case_sec_error_to_last();
    int tiles[2][2];
    string expected;
    set_latencies(10, 30, 10, 30);
    tiles[0] = '{40, 48};
    tiles[1] = '{41, 49};
    for (int r = 0; r < 2; r++) begin
      void'(plan_write(r, tiles[r][0], 8, 1'b0));
      void'(plan_write(r, tiles[r][1], 4, 1'b0));
    end
    wait_quiet("read error to last set-up");
    lite_write(REG_ERROR, 32'h3F);

    // Send DECERR on beat 5 alone and OKAY on every other beat
    r_error_one_beat = 1'b1;
    r_error_resp = 2'b11;
    r_error_first_beat = 5;
    for (int r = 0; r < 2; r++) begin
      r_error_slot[longint'(model.slot_address(surface_of(tiles[r][0]), tiles[r][0]) >> 10)] = 1'b1;
      sector_errors[r].delete();
      sector_lasts[r].delete();
    end
    reader_sec_ready_pct[1] = 50;
    record_sectors = 1'b1;
    for (int r = 0; r < 2; r++) begin
      void'(plan_lookup(r, tiles[r][0]));
      void'(plan_lookup(r, tiles[r][1]));
    end
    wait_quiet("read error to last");
    record_sectors = 1'b0;
    reader_sec_ready_pct[1] = 100;
    r_error_slot.delete();
    r_error_one_beat = 1'b0;
    r_error_resp = 2'b10;
    r_error_first_beat = 0;

    // Expect the flag from beat 5 to sec_last of that body, and none on the next body
    expected = "00000111 0000";
    for (int r = 0; r < 2; r++) begin
      string seen;
      seen = "";
      for (int i = 0; i < sector_errors[r].size(); i++) begin
        seen = {seen, sector_errors[r][i] ? "1" : "0"};
        if (sector_lasts[r][i] && i + 1 < sector_errors[r].size()) begin
          seen = {seen, " "};
        end
      end
      note($sformatf("reader %0d: rd%0d_sec_error per sector %s for DECERR on beat 5 of tile %0d", r, r, seen, tiles[r][0]));
      if (seen != expected) begin
        fail("sec_error_to_last", $sformatf("reader %0d: rd%0d_sec_error per sector %s, expected %s (8-sector body of tile %0d with DECERR on beat 5 only, then 4 clean sectors of tile %0d)",
                                            r, r, seen, expected, tiles[r][0], tiles[r][1]));
      end
    end
    expect_error_bits("sec_error_to_last", 32'h20, "after DECERR on one beat");
    lite_write(REG_ERROR, 32'h3F);
  endtask

  // Solid first beat with wrN_last 0 over a solid tile, on an enabled and then a disabled surface, at each writer
  task automatic case_solid_first_not_last();
    set_latencies(10, 30, 10, 30);
    for (int w = 0; w < 2; w++) begin
      for (int disabled = 0; disabled < 2; disabled++) begin
        int tile;
        int next_tile;
        int old_serial;
        int next_serial;
        int ids[2];
        string state;
        string what;
        write_t record;
        tile = (disabled ? 3072 : 0) + 100 + w;
        next_tile = 116 + w + 8 * disabled;
        state = "enabled";
        if (disabled) begin
          state = "disabled";
        end
        what = $sformatf("writer %0d, tile %0d on %s surface %0d", w, tile, state, surface_of(tile));
        old_serial = plan_write(w, tile, 1, 1'b1);
        wait_quiet("solid first beat set-up");
        lite_write(REG_ERROR, 32'h3F);
        if (disabled) begin
          set_enable(surface_of(tile), 1'b0);
        end

        // Send solid sector 0 without wrN_last, then sector 1 with it, then a normal tile
        record = make_write(w, tile, surface_of(tile), 1, 1'b1);
        record.count = 2;
        record.plan = PLAN_SOLID_NOT_LAST;
        write_plan[w].push_back(record);
        next_serial = plan_write(w, next_tile, 2, 1'b0);
        wait_quiet("solid first beat without last");
        expect_error_bits("solid_first_not_last", 32'd1 << (ERR_SECTOR_0 + w), what);
        if (disabled) begin
          set_enable(surface_of(tile), 1'b1);
        end
        lite_write(REG_ERROR, 32'h3F);

        // Expect the old solid header and the next tile committed
        ids[0] = plan_lookup(w, tile);
        ids[1] = plan_lookup(w, next_tile);
        wait_quiet("solid first beat lookups");
        expect_write_header("solid_first_not_last", ids[0], old_serial, what);
        expect_write_header("solid_first_not_last", ids[1], next_serial, $sformatf("writer %0d, tile %0d after the dropped tile", w, next_tile));
        note($sformatf("%s: header 0x%08h after a solid first beat without wr%0d_last", what, model.lookups[ids[0]].header, w));
      end
    end
  endtask

  // Later beats that carry another tile's descriptor, at each writer
  // A port that routes such a beat by its own tile can hold its writer for good, so the case
  // waits a bounded time and then resets the core to leave a clean state for the rest of the run.
  task automatic case_later_beat_tile();
    int tiles[2];
    int foreign[2];
    int next_tiles[2];
    int counts[2];
    int from[2];
    set_latencies(10, 30, 10, 30);
    tiles = '{148, 1024 + 149};
    foreign = '{2048 + 322, 2048 + 323};
    next_tiles = '{148 + 8, 1024 + 149 + 8};
    counts = '{3, 4};
    from = '{2, 1};
    for (int w = 0; w < 2; w++) begin
      int old_serial;
      int serial;
      int next_serial;
      int ids[3];
      longint start;
      longint beats;
      string what;
      write_t record;
      what = $sformatf("writer %0d, %0d-sector tile %0d (slice %0d) with beats from %0d carrying tile %0d (slice %0d)",
                       w, counts[w], tiles[w], tiles[w] % 8, from[w], foreign[w], foreign[w] % 8);
      old_serial = plan_write(w, foreign[w], 1, 1'b1);
      wait_quiet("later beat tile set-up");
      lite_write(REG_ERROR, 32'h3F);

      // Send the tile, then a normal tile on the same writer
      record = make_write(w, tiles[w], surface_of(tiles[w]), counts[w], 1'b0);
      record.later_tile = foreign[w];
      record.later_surface = surface_of(foreign[w]);
      record.later_from = from[w];
      serial = record.serial;
      write_plan[w].push_back(record);
      next_serial = plan_write(w, next_tiles[w], 8, 1'b0);
      beats = writer_beats[w];
      start = cycle;
      while (!(written(serial) && written(next_serial)) && cycle < start + 2000) begin
        @(posedge core_clk);
      end
      expect_error_bits("later_beat_tile", 32'd0, what);
      if (!(written(serial) && written(next_serial))) begin
        string missing;
        missing = "";
        if (!written(serial)) begin
          missing = $sformatf(" %0d", tiles[w]);
        end
        if (!written(next_serial)) begin
          missing = {missing, $sformatf(" %0d", next_tiles[w])};
        end
        fail("later_beat_tile", $sformatf("%s: no write response in 2000 cycles for tiles%s, and the writer took %0d of %0d beats",
                                          what, missing, writer_beats[w] - beats, counts[w] + 8));
        note("later beat tile: core reset to release the stalled tiles");
        write_plan[w].delete();
        pulse_core_reset(12);
        wait_clear_done();
        configure(4'b1111);
        continue;
      end
      wait_quiet("later beat tile");

      // Expect the tile committed, the foreign tile untouched and the writer going on
      ids[0] = plan_lookup(w, tiles[w]);
      ids[1] = plan_lookup(w, foreign[w]);
      ids[2] = plan_lookup(w, next_tiles[w]);
      wait_quiet("later beat tile lookups");
      expect_write_header("later_beat_tile", ids[0], serial, what);
      expect_write_header("later_beat_tile", ids[1], old_serial, $sformatf("%s, tile %0d", what, foreign[w]));
      expect_write_header("later_beat_tile", ids[2], next_serial, $sformatf("%s, next tile %0d", what, next_tiles[w]));
      note($sformatf("%s: header 0x%08h, tile %0d header 0x%08h", what, model.lookups[ids[0]].header, foreign[w], model.lookups[ids[1]].header));
    end
  endtask

  // Disabled surfaces, fabric error responses, sector sequence errors and register fields
  task automatic test_errors();
    int tile;
    int first;
    int tiles[$];
    cycle_limit = 100000;
    start_up(4'b1111);
    set_latencies(10, 30, 10, 30);

    // Register fields, read-only and unmapped offsets
    lite_write(12'h100, 32'hFFFF_FFFF);
    lite_write(12'h104, 32'hFFFF_FFFF);
    lite_write(12'h108, 32'hFFFF_FFFF);
    lite_write(12'h00C, 32'h1234_5678);
    lite_write(REG_ID, 32'd0);
    lite_write(REG_STATUS, 32'hFFFF_FFFF);
    lite_write(12'h200, 32'hFFFF_FFFF);
    check_registers("register fields", 1'b1);

    // Byte enables and address bits [1:0]
    lite_write(12'h110, 32'hA5C3_F000, 4'b0100);
    lite_write(12'h113, 32'h5A00_0000, 4'b1000);
    lite_write(12'h114, 32'h0000_0077, 4'b0010);
    lite_write(12'h11A, 32'h0000_0001, 4'b0000);
    expect_register(12'h111, model_register(12'h110), "SURFACE_BASE_LO(1) read at 0x111");
    expect_register(12'h116, model_register(12'h114), "SURFACE_BASE_HI(1) read at 0x116");
    check_registers("byte enables", 1'b1);
    configure(4'b1111);

    // Write and lookup on a disabled surface
    tile = 3072 + 17;
    first = plan_write(0, tile, 2, 1'b0);
    wait_quiet("disabled set-up");
    set_enable(3, 1'b0);
    void'(plan_write(0, tile, 3, 1'b0));
    void'(plan_lookup(1, tile));
    wait_quiet("disabled surface");
    check_registers("disabled surface", 1'b1);
    set_enable(3, 1'b1);
    tiles = '{tile};
    check_tiles(tiles, "tile of a disabled-surface write");
    lite_write(REG_ERROR, 32'h3);
    expect_register(REG_ERROR, 32'd0, "ERROR after clearing the disabled-surface bits");

    // Write response error commits the tile as clear
    tile = 1024 + 33;
    void'(plan_write(1, tile, 2, 1'b0));
    wait_quiet("write error set-up");
    b_error_tile[tile] = 1'b1;
    void'(plan_write(1, tile, 4, 1'b0));
    wait_quiet("write error");
    b_error_tile[tile] = 1'b0;
    tiles = '{tile};
    check_tiles(tiles, "tile after a write response error");
    if (model.newest_header(tile) != 32'd0) begin
      fail("model", "write response error not modelled as a clear header");
    end
    check_registers("write response error", 1'b1);

    // Read response error on every beat, and the read list entry freed after it
    tile = 1024 + 50;
    void'(plan_write(0, tile, 3, 1'b0));
    wait_quiet("read error set-up");
    r_error_slot[longint'(model.slot_address(surface_of(tile), tile) >> 10)] = 1'b1;
    void'(plan_lookup(0, tile));
    wait_quiet("read error");
    r_error_slot.delete();
    check_registers("read response error", 1'b1);
    void'(plan_write(0, tile, 2, 1'b0));
    wait_quiet("write after a read error");
    tiles = '{tile};
    check_tiles(tiles, "tile written after a read error");
    lite_write(REG_ERROR, 32'h30);

    // Sector sequence errors: first beat not 0, a gap, and too many beats
    begin
      write_t record;
      record = make_write(0, 2048 + 3, 2, 4, 1'b0);
      record.plan = PLAN_FIRST_NOT_ZERO;
      write_plan[0].push_back(record);
      void'(plan_write(0, 2048 + 4, 2, 1'b0));
      record = make_write(1, 2048 + 12, 2, 6, 1'b0);
      record.plan = PLAN_SECTOR_GAP;
      record.fault_beat = 3;
      write_plan[1].push_back(record);
      void'(plan_write(1, 2048 + 13, 1, 1'b1));
      record = make_write(0, 2048 + 21, 2, 33, 1'b0);
      record.plan = PLAN_TOO_LONG;
      write_plan[0].push_back(record);
      void'(plan_write(0, 2048 + 22, 5, 1'b0));
    end
    wait_quiet("sector errors");
    tiles = '{2048 + 3, 2048 + 4, 2048 + 12, 2048 + 13, 2048 + 21, 2048 + 22};
    check_tiles(tiles, "tiles after sector sequence errors");
    check_registers("sector errors", 1'b1);
    lite_write(REG_ERROR, 32'h4);
    check_registers("writer 0 sector bit cleared alone", 1'b1);

    // Clear ERROR while disabled-surface lookups keep setting bit 1
    note("case: ERROR clear racing new disabled-surface lookups");
    set_enable(2, 1'b0);
    for (int i = 0; i < 600; i++) begin
      void'(plan_lookup(i % 2, 2048 + i));
    end
    wait_cycles(100);
    lite_write(REG_ERROR, 32'h2);
    if (lookup_plan[0].size() < 40 || lookup_plan[1].size() < 40) begin
      fail("error_race_setup", "disabled-surface lookups ended before the ERROR clear");
    end
    wait_quiet("ERROR clear racing new errors");
    if (model.expected_error[ERR_DISABLED_LOOKUP] !== 1'b1) begin
      fail("model", "ERROR race case: disabled-surface lookups after the clear not recorded");
    end
    expect_register(REG_ERROR, {26'd0, model.expected_error}, "ERROR after a clear raced by new disabled-surface lookups");
    set_enable(2, 1'b1);
    lite_write(REG_ERROR, 32'h3F);

    // Disabled-surface lookup deep in a queue that waits
    note("case: a disabled-surface lookup in place 5 of a lookup queue held by a write");
    case_disabled_in_queue();

    // Abandoned tiles beside live entries in every slice
    note("case: a tile abandoned in every slice while other entries are in flight");
    case_abandon_live();
    check_registers("abandoned tiles", 1'b1);
    lite_write(REG_ERROR, 32'h3F);

    // Port rules of the first beat and of a read error
    note("case: a read error on one beat, flagged to the end of its body at each reader");
    case_sec_error_to_last();
    note("case: a solid first beat without wrN_last at each writer, on an enabled and a disabled surface");
    case_solid_first_not_last();
    note("case: later beats carrying another tile's descriptor at each writer");
    case_later_beat_tile();
    check_registers("errors end", 1'b1);
  endtask

  // A reader that stays in one slice, without writes
  task automatic test_same_slice();
    int rate;
    cycle_limit = 60000;
    start_up(4'b1111);
    set_latencies(10, 20, 2, 4);
    for (int k = 0; k < 512; k++) begin
      if (k % 3 != 2) begin
        void'(plan_write(0, 8 * k, 1, (k % 3) == 0));
        void'(plan_write(1, 8 * k + 4, 1, (k % 3) == 0));
      end
    end
    wait_quiet("same slice set-up");
    clear_statistics();
    for (int k = 0; k < 512; k++) begin
      void'(plan_lookup(0, 8 * k));
      void'(plan_lookup(1, 8 * k + 4));
    end
    wait_readers("same slice");
    wait_quiet("same slice");
    rate = phase_lookup_rate("one slice per reader");
    if (rate < 99) begin
      fail("same_slice_rate", $sformatf("a reader that stays in one slice got %0d%% of one lookup a cycle without writes", rate));
    end
  endtask

  // Run one test by name
  task automatic run_test(string name, int seed);
    case (name)
      "workload": test_workload();
      "entries_16": test_entries_16();
      "mixed_cases": test_mixed_cases();
      "latency": test_latency();
      "lookup_behind_commits": test_lookup_behind_commits();
      "ordering": test_ordering();
      "random": test_random(seed);
      "core_reset": test_core_reset();
      "lite_reset": test_lite_reset();
      "resumed_tile": test_resumed_tile();
      "errors": test_errors();
      "same_slice": test_same_slice();
      "burst_queue_full": test_burst_queue_full();
      "ready_duty": test_ready_duty();
      default: fail("test_name", $sformatf("unknown test %s", name));
    endcase
  endtask

  // Start a second test of the run from a fresh power-up reset
  // Both resets are held as at power-up, and the watchdog counts from here, so the second test sees the
  // state in which a run begins.
  task automatic restart(string name);
    wait_quiet({"before ", name});
    note($sformatf("both resets asserted, run continues with %s", name));
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    lite_rst_n <= 1'b0;
    cycle_base = cycle;
    cycle_limit = 400000;
    test_name = name;
  endtask

  // Run the selected test
  initial begin
    string name;
    int seed;
    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_in_reset = 1'b1;
    lite_in_reset = 1'b1;
    core_reset_fall = 4;
    lite_reset_fall = 4;
    core_reset_rise = 0;
    both_in_reset = 1'b1;
    both_change_cycle = 0;
    cycle_limit = 400000;
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end else begin
      seed = 0;
    end
    test_name = name;
    $display("[0] run %s seed %0d period %0.3f ns", name, seed, period_ns);
    run_test(name, seed);
    if ($value$plusargs("then=%s", name)) begin
      restart(name);
      run_test(name, seed);
    end
    if (failures == 0) begin
      $display("[%0d] run %s finished at %0t", cycle, name, $time);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed in run %s", failures, name);
    end
    $finish;
  end

endmodule
