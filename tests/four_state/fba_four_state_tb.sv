// Four-state reset testbench
`timescale 1ns/1ps

module fba_four_state_tb;

  localparam real PERIOD = 0.909;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 600;

  logic core_clk = 1'b0;
  logic core_rst_n;
  logic lite_rst_n;
  logic lite_clk_out;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic wr0_valid;
  logic [255:0] wr0_data;
  logic [12:0] wr0_tile;
  logic [1:0] wr0_surface;
  logic [4:0] wr0_sector;
  logic wr0_solid;
  logic [23:0] wr0_color;
  logic wr0_last;
  logic wr0_ready;
  logic wr1_valid;
  logic [255:0] wr1_data;
  logic [12:0] wr1_tile;
  logic [1:0] wr1_surface;
  logic [4:0] wr1_sector;
  logic wr1_solid;
  logic [23:0] wr1_color;
  logic wr1_last;
  logic wr1_ready;
  logic rd0_req_valid;
  logic [12:0] rd0_req_tile;
  logic [1:0] rd0_req_surface;
  logic rd0_req_ready;
  logic rd0_hdr_valid;
  logic [31:0] rd0_hdr;
  logic rd0_hdr_error;
  logic rd0_hdr_ready;
  logic rd0_sec_valid;
  logic [255:0] rd0_sec_data;
  logic rd0_sec_last;
  logic rd0_sec_error;
  logic rd0_sec_ready;
  logic rd1_req_valid;
  logic [12:0] rd1_req_tile;
  logic [1:0] rd1_req_surface;
  logic rd1_req_ready;
  logic rd1_hdr_valid;
  logic [31:0] rd1_hdr;
  logic rd1_hdr_error;
  logic rd1_hdr_ready;
  logic rd1_sec_valid;
  logic [255:0] rd1_sec_data;
  logic rd1_sec_last;
  logic rd1_sec_error;
  logic rd1_sec_ready;
  logic m0_axi_awvalid;
  logic [39:0] m0_axi_awaddr;
  logic [7:0] m0_axi_awlen;
  logic [2:0] m0_axi_awsize;
  logic [1:0] m0_axi_awburst;
  logic [7:0] m0_axi_awid;
  logic m0_axi_awready;
  logic m0_axi_wvalid;
  logic [255:0] m0_axi_wdata;
  logic [31:0] m0_axi_wstrb;
  logic m0_axi_wlast;
  logic m0_axi_wready;
  logic m0_axi_bvalid;
  logic [7:0] m0_axi_bid;
  logic [1:0] m0_axi_bresp;
  logic m0_axi_bready;
  logic m0_axi_arvalid;
  logic [39:0] m0_axi_araddr;
  logic [7:0] m0_axi_arlen;
  logic [2:0] m0_axi_arsize;
  logic [1:0] m0_axi_arburst;
  logic [7:0] m0_axi_arid;
  logic m0_axi_arready;
  logic m0_axi_rvalid;
  logic [255:0] m0_axi_rdata;
  logic [1:0] m0_axi_rresp;
  logic m0_axi_rlast;
  logic [7:0] m0_axi_rid;
  logic m0_axi_rready;
  logic m1_axi_awvalid;
  logic [39:0] m1_axi_awaddr;
  logic [7:0] m1_axi_awlen;
  logic [2:0] m1_axi_awsize;
  logic [1:0] m1_axi_awburst;
  logic [7:0] m1_axi_awid;
  logic m1_axi_awready;
  logic m1_axi_wvalid;
  logic [255:0] m1_axi_wdata;
  logic [31:0] m1_axi_wstrb;
  logic m1_axi_wlast;
  logic m1_axi_wready;
  logic m1_axi_bvalid;
  logic [7:0] m1_axi_bid;
  logic [1:0] m1_axi_bresp;
  logic m1_axi_bready;
  logic m1_axi_arvalid;
  logic [39:0] m1_axi_araddr;
  logic [7:0] m1_axi_arlen;
  logic [2:0] m1_axi_arsize;
  logic [1:0] m1_axi_arburst;
  logic [7:0] m1_axi_arid;
  logic m1_axi_arready;
  logic m1_axi_rvalid;
  logic [255:0] m1_axi_rdata;
  logic [1:0] m1_axi_rresp;
  logic m1_axi_rlast;
  logic [7:0] m1_axi_rid;
  logic m1_axi_rready;
  logic cfg_awvalid;
  logic [11:0] cfg_awaddr;
  logic cfg_awready;
  logic cfg_wvalid;
  logic [31:0] cfg_wdata;
  logic [3:0] cfg_wstrb;
  logic cfg_wready;
  logic cfg_bvalid;
  logic [1:0] cfg_bresp;
  logic cfg_bready;
  logic cfg_arvalid;
  logic [11:0] cfg_araddr;
  logic cfg_arready;
  logic cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;
  logic cfg_rready;

  // Core clock
  always #(PERIOD / 2.0) core_clk = ~core_clk;

  fba_top dut (.*);

  // Every valid and ready output, and the forwarded clock
  localparam int CONTROLS = 24;
  wire [CONTROLS-1:0] controls = {
    lite_clk_out,
    wr0_ready, wr1_ready,
    rd0_req_ready, rd0_hdr_valid, rd0_sec_valid,
    rd1_req_ready, rd1_hdr_valid, rd1_sec_valid,
    m0_axi_awvalid, m0_axi_wvalid, m0_axi_bready, m0_axi_arvalid, m0_axi_rready,
    m1_axi_awvalid, m1_axi_wvalid, m1_axi_bready, m1_axi_arvalid, m1_axi_rready,
    cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid
  };
  string names [CONTROLS] = '{
    "lite_clk_out",
    "wr0_ready", "wr1_ready",
    "rd0_req_ready", "rd0_hdr_valid", "rd0_sec_valid",
    "rd1_req_ready", "rd1_hdr_valid", "rd1_sec_valid",
    "m0_axi_awvalid", "m0_axi_wvalid", "m0_axi_bready", "m0_axi_arvalid", "m0_axi_rready",
    "m1_axi_awvalid", "m1_axi_wvalid", "m1_axi_bready", "m1_axi_arvalid", "m1_axi_rready",
    "cfg_awready", "cfg_wready", "cfg_bvalid", "cfg_arready", "cfg_rvalid"
  };

  int unknown [CONTROLS];
  int first_cycle [CONTROLS];
  int first_high [CONTROLS];
  int failures;

  // Note unknown outputs and the first cycle each one is high; bit i of the vector is the last name
  task automatic sample(int cycle);
    for (int i = 0; i < CONTROLS; i++) begin
      logic value;
      value = controls[CONTROLS - 1 - i];
      if ($isunknown(value)) begin
        if (unknown[i] == 0) begin
          first_cycle[i] = cycle;
        end
        unknown[i]++;
      end else if (value === 1'b1 && first_high[i] < 0) begin
        first_high[i] = cycle;
      end
    end
  endtask

  initial begin
    // Hold every input low, both resets asserted
    {core_rst_n, lite_rst_n, scan_en, test_mode, scan_in} = '0;
    {wr0_valid, wr0_data, wr0_tile, wr0_surface, wr0_sector, wr0_solid, wr0_color, wr0_last} = '0;
    {wr1_valid, wr1_data, wr1_tile, wr1_surface, wr1_sector, wr1_solid, wr1_color, wr1_last} = '0;
    {rd0_req_valid, rd0_req_tile, rd0_req_surface, rd0_hdr_ready, rd0_sec_ready} = '0;
    {rd1_req_valid, rd1_req_tile, rd1_req_surface, rd1_hdr_ready, rd1_sec_ready} = '0;
    {m0_axi_awready, m0_axi_wready, m0_axi_bvalid, m0_axi_bid, m0_axi_bresp, m0_axi_arready} = '0;
    {m0_axi_rvalid, m0_axi_rdata, m0_axi_rresp, m0_axi_rlast, m0_axi_rid} = '0;
    {m1_axi_awready, m1_axi_wready, m1_axi_bvalid, m1_axi_bid, m1_axi_bresp, m1_axi_arready} = '0;
    {m1_axi_rvalid, m1_axi_rdata, m1_axi_rresp, m1_axi_rlast, m1_axi_rid} = '0;
    {cfg_awvalid, cfg_awaddr, cfg_wvalid, cfg_wdata, cfg_wstrb, cfg_bready, cfg_arvalid, cfg_araddr, cfg_rready} = '0;
    for (int i = 0; i < CONTROLS; i++) begin
      unknown[i] = 0;
      first_cycle[i] = -1;
      first_high[i] = -1;
    end

    // Release both resets after some cycles
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    $display("four-state: resets released after %0d cycles; checking %0d outputs from cycle %0d to %0d", RESET_CYCLES, CONTROLS, SETTLE_CYCLES, SETTLE_CYCLES + CHECK_CYCLES);

    // Check every control output twice a cycle, while the clock is high and at its falling edge,
    // so that the forwarded clock is seen at both levels
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(posedge core_clk);
      #(PERIOD / 4.0);
      sample(SETTLE_CYCLES + cycle);
      @(negedge core_clk);
      sample(SETTLE_CYCLES + cycle);
      if (cycle % 200 == 0) begin
        $display("four-state: cycle %0d after release", SETTLE_CYCLES + cycle);
      end
    end

    failures = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] != 0) begin
        $display("four-state: %s unknown in %0d samples, first %0d cycles after release", names[i], unknown[i], first_cycle[i]);
        failures++;
      end else if (first_high[i] >= 0) begin
        $display("four-state: %s known, first high %0d cycles after release", names[i], first_high[i]);
      end else begin
        $display("four-state: %s known, low throughout", names[i]);
      end
    end
    if (failures != 0) begin
      $error("FOUR STATE FAIL: %0d of %0d control outputs unknown after reset", failures, CONTROLS);
      $finish;
    end
    $display("FOUR STATE PASS: %0d control outputs known for %0d cycles from cycle %0d after reset", CONTROLS, CHECK_CYCLES, SETTLE_CYCLES);
    $finish;
  end

endmodule
