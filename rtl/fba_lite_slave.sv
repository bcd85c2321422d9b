// Configuration AXI4-Lite slave
module fba_lite_slave (
  input  logic        lite_clk,
  input  logic        lite_reset_n,
  input  logic        lite_ready_enable,
  input  logic        scan_en,
  input  logic        core_open,
  input  logic        core_discard,

  // AXI4-Lite port, whose address bits [1:0] are ignored because every register is a whole word
  input  logic        cfg_awvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] cfg_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_awready,
  input  logic        cfg_wvalid,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_wready,
  output logic        cfg_bvalid,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_bready,
  input  logic        cfg_arvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] cfg_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_arready,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  input  logic        cfg_rready,

  // Register access in the core domain
  output logic        write_request,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  output logic [9:0]  read_address,
  input  logic [31:0] read_data
);

  logic aw_full;
  logic w_full;
  logic ar_full;
  logic aw_fire;
  logic w_fire;
  logic ar_fire;
  logic b_fire;
  logic r_fire;
  logic write_retire;
  logic read_retire;
  logic write_lost;
  logic write_lost_next;
  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;
  logic bvalid_next;
  logic rvalid_next;

  assign aw_fire = cfg_awvalid && cfg_awready;
  assign w_fire = cfg_wvalid && cfg_wready;
  assign ar_fire = cfg_arvalid && cfg_arready;
  assign b_fire = cfg_bvalid && cfg_bready;
  assign r_fire = cfg_rvalid && cfg_rready;

  // Retire a transfer only on an edge where the core registers take it, or drop it while the core is in reset
  // The core applies the write on this same edge from the same flops, so a lite reset drops a held write whole.
  assign write_retire = aw_full && w_full && !cfg_bvalid && (core_open || core_discard);
  assign read_retire = ar_full && !cfg_rvalid && (core_open || core_discard);

  // Answer a write without applying it once its address or data was held while the core was in reset.
  // The other half may arrive only after the clear, and the write must not land in the fresh registers.
  assign write_lost_next = (write_lost && !write_retire) || (core_discard && (aw_full_next || w_full_next));
  assign write_request = aw_full && w_full && !cfg_bvalid && !write_lost;

  assign aw_full_next = aw_fire || (aw_full && !write_retire);
  assign w_full_next = w_fire || (w_full && !write_retire);
  assign ar_full_next = ar_fire || (ar_full && !read_retire);
  assign bvalid_next = write_retire || (cfg_bvalid && !b_fire);
  assign rvalid_next = read_retire || (cfg_rvalid && !r_fire);

  // Hold state and ready flops
  always_ff @(posedge lite_clk) begin
    if (!lite_reset_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      write_lost <= 1'b0;
      cfg_bvalid <= 1'b0;
      cfg_rvalid <= 1'b0;
      cfg_awready <= 1'b0;
      cfg_wready <= 1'b0;
      cfg_arready <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      write_lost <= write_lost_next;
      ar_full <= ar_full_next;
      cfg_bvalid <= bvalid_next;
      cfg_rvalid <= rvalid_next;
      cfg_awready <= lite_ready_enable && core_open && !aw_full_next;
      cfg_wready <= lite_ready_enable && core_open && !w_full_next;
      cfg_arready <= lite_ready_enable && core_open && !ar_full_next && !rvalid_next;
    end
  end

  // Capture the write address and data
  // Each gate opens while its ready is high, since the valid pin arrives too late for a gate, and
  // aw_full, w_full and ar_full say what the registers hold.
  logic address_clk;
  logic data_clk;
  logic read_address_clk;
  logic read_data_clk;

  fba_clock_gate u_address_gate (
    .clk(lite_clk),
    .enable(cfg_awready),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    write_address <= cfg_awaddr[11:2];
  end

  fba_clock_gate u_data_gate (
    .clk(lite_clk),
    .enable(cfg_wready),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= cfg_wdata;
    write_strobe <= cfg_wstrb;
  end

  // Capture the read address and the read word
  fba_clock_gate u_read_address_gate (
    .clk(lite_clk),
    .enable(cfg_arready),
    .test_enable(scan_en),
    .gated_clk(read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_address <= cfg_araddr[11:2];
  end

  fba_clock_gate u_read_data_gate (
    .clk(lite_clk),
    .enable(read_retire),
    .test_enable(scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    cfg_rdata <= read_data;
  end

  // Answer every access with OKAY
  assign cfg_bresp = 2'b00;
  assign cfg_rresp = 2'b00;

endmodule
