// AXI write master channels
module fba_axi_write (
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           scan_en,

  input  logic           lane_valid,
  output logic           lane_ready,
  input  logic [255:0]   lane_data,
  input  logic           lane_first,
  input  logic           lane_last,
  input  logic [39:0]    lane_addr,
  input  logic [4:0]     lane_len,
  input  logic [7:0]     lane_id,

  output logic           axi_awvalid,
  input  logic           axi_awready,
  output logic [39:0]    axi_awaddr,
  output logic [7:0]     axi_awlen,
  output logic [2:0]     axi_awsize,
  output logic [1:0]     axi_awburst,
  output logic [7:0]     axi_awid,

  output logic           axi_wvalid,
  input  logic           axi_wready,
  output logic [255:0]   axi_wdata,
  output logic [31:0]    axi_wstrb,
  output logic           axi_wlast,

  input  logic           axi_bvalid,
  output logic           axi_bready,
  input  logic [7:0]     axi_bid,
  input  logic [1:0]     axi_bresp,

  output logic [7:0]     b_valid,
  output logic [4:0]     b_entry,
  output logic           b_error,
  output logic           b_error_pulse
);

  import fba_pkg::*;

  localparam int AW_BITS = 40 + 5 + 8;
  localparam int W_BITS = 256 + 1;

  logic               accept;
  logic               aw_accept;

  // Address channel skid buffer
  logic [AW_BITS-1:0] aw_in;
  logic [AW_BITS-1:0] aw_main;
  logic [AW_BITS-1:0] aw_skid;
  logic               aw_skid_valid;
  logic               aw_main_load;
  logic               aw_skid_load;
  logic               aw_skid_next;
  logic [4:0]         aw_len;

  assign accept = lane_valid & lane_ready;
  assign aw_accept = accept & lane_first;
  assign aw_in = {lane_addr, lane_len, lane_id};
  assign aw_main_load = !axi_awvalid | axi_awready;
  assign aw_skid_load = aw_accept & axi_awvalid & !axi_awready;
  assign aw_skid_next = aw_skid_valid ? !aw_main_load : aw_skid_load;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      axi_awvalid <= 1'b0;
      aw_skid_valid <= 1'b0;
      aw_main <= '0;
      aw_skid <= '0;
    end else begin
      if (aw_main_load) begin
        axi_awvalid <= aw_skid_valid | aw_accept;
      end
      if (aw_main_load & aw_skid_valid) begin
        aw_main <= aw_skid;
      end else if (aw_main_load & aw_accept) begin
        aw_main <= aw_in;
      end
      if (aw_skid_load) begin
        aw_skid <= aw_in;
      end
      aw_skid_valid <= aw_skid_next;
    end
  end

  assign {axi_awaddr, aw_len, axi_awid} = aw_main;
  assign axi_awlen = {3'b000, aw_len};
  assign axi_awsize = AXI_SIZE_32B;
  assign axi_awburst = AXI_BURST_INCR;

  // Data channel skid buffer
  logic [W_BITS-1:0]  w_in;
  logic [W_BITS-1:0]  w_main;
  logic [W_BITS-1:0]  w_skid;
  logic               w_skid_valid;
  logic               w_main_load;
  logic               w_skid_load;
  logic               w_skid_next;
  logic               w_main_clk;
  logic               w_skid_clk;

  assign w_in = {lane_data, lane_last};
  assign w_main_load = !axi_wvalid | axi_wready;
  assign w_skid_load = accept & axi_wvalid & !axi_wready;
  assign w_skid_next = w_skid_valid ? !w_main_load : w_skid_load;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      axi_wvalid <= 1'b0;
      w_skid_valid <= 1'b0;
      lane_ready <= 1'b0;
    end else begin
      if (w_main_load) begin
        axi_wvalid <= w_skid_valid | accept;
      end
      w_skid_valid <= w_skid_next;
      lane_ready <= !w_skid_next & !aw_skid_next;
    end
  end

  fba_clock_gate u_w_main_gate (
    .clk(core_clk),
    .enable(!core_rst_n | (w_main_load & (w_skid_valid | accept))),
    .test_enable(scan_en),
    .gated_clk(w_main_clk)
  );

  always_ff @(posedge w_main_clk) begin
    if (!core_rst_n) begin
      w_main <= '0;
    end else if (w_skid_valid) begin
      w_main <= w_skid;
    end else begin
      w_main <= w_in;
    end
  end

  fba_clock_gate u_w_skid_gate (
    .clk(core_clk),
    .enable(!core_rst_n | w_skid_load),
    .test_enable(scan_en),
    .gated_clk(w_skid_clk)
  );

  always_ff @(posedge w_skid_clk) begin
    if (!core_rst_n) begin
      w_skid <= '0;
    end else begin
      w_skid <= w_in;
    end
  end

  assign {axi_wdata, axi_wlast} = w_main;
  assign axi_wstrb = '1;

  // Response register at the port
  logic       port_b_valid;
  logic [7:0] port_b_id;
  logic       port_b_error;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      axi_bready <= 1'b0;
      port_b_valid <= 1'b0;
      port_b_id <= '0;
      port_b_error <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      port_b_valid <= axi_bvalid & axi_bready;
      port_b_id <= axi_bid;
      port_b_error <= axi_bresp != AXI_RESP_OKAY;
    end
  end

  // Spine register, decoded to the slices
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      b_valid <= '0;
      b_entry <= '0;
      b_error <= 1'b0;
      b_error_pulse <= 1'b0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        b_valid[k] <= port_b_valid & (port_b_id[7:5] == 3'(k));
      end
      b_entry <= port_b_id[4:0];
      b_error <= port_b_error;
      b_error_pulse <= port_b_valid & port_b_error;
    end
  end

endmodule
