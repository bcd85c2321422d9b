// AXI write master channels
module fba_axi_write (
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           scan_en,
  input  logic           ready_enable,

  // Lane beats, each with a credit
  input  logic           lane_valid,
  input  logic [255:0]   lane_data,
  input  logic           lane_first,
  input  logic           lane_last,
  // Slot addresses are 1 KiB aligned
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]    lane_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]     lane_len,
  input  logic [7:0]     lane_id,
  output logic           w_credit,
  output logic           aw_credit,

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

  localparam int QUEUE_DEPTH = WRITE_CREDITS - 1;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int W_BITS = 256 + 1;
  localparam int AW_BITS = 30 + 5 + 8;

  // W queue: output register, and a queue that a beat passes by while it is empty
  logic [W_BITS-1:0]                    w_in;
  logic [QUEUE_DEPTH-1:0][W_BITS-1:0]   w_queue;
  logic [POINTER_BITS-1:0]              w_write_pointer;
  logic [POINTER_BITS-1:0]              w_read_pointer;
  logic [COUNT_BITS-1:0]                w_count;
  logic                                 w_open;
  logic                                 w_waiting;
  logic                                 w_push;
  logic                                 w_pop;
  logic [W_BITS-1:0]                    w_next;
  logic [W_BITS-1:0]                    w_out;

  assign w_in = {lane_data, lane_last};
  assign w_open = !axi_wvalid || axi_wready;
  assign w_waiting = w_count != '0;
  assign w_push = lane_valid && (w_waiting || !w_open);
  assign w_pop = w_open && w_waiting;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_w_entry
    logic              entry_clk;
    logic [W_BITS-1:0] entry;

    fba_clock_gate u_gate (
      .clk(core_clk),
      .enable(lane_valid && w_write_pointer == POINTER_BITS'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= w_in;
    end

    assign w_queue[i] = entry;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      w_write_pointer <= '0;
      w_read_pointer <= '0;
      w_count <= '0;
      axi_wvalid <= 1'b0;
      w_credit <= 1'b0;
    end else begin
      if (w_push) begin
        w_write_pointer <= (w_write_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : w_write_pointer + 1'b1;
      end
      if (w_pop) begin
        w_read_pointer <= (w_read_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : w_read_pointer + 1'b1;
      end
      w_count <= w_count + COUNT_BITS'(w_push) - COUNT_BITS'(w_pop);
      if (w_open) begin
        axi_wvalid <= w_waiting || lane_valid;
      end
      w_credit <= axi_wvalid && axi_wready;
    end
  end

  // The output register keeps its hold multiplexer, because WREADY is too late to enable a clock gate. The
  // next beat is chosen from registers, so WREADY drives only the hold select.
  assign w_next = w_waiting ? w_queue[w_read_pointer] : w_in;

  always_ff @(posedge core_clk) begin
    if (w_open) begin
      w_out <= w_next;
    end
  end

  assign {axi_wdata, axi_wlast} = w_out;
  assign axi_wstrb = '1;

  // AW queue, written with the first beat of a burst
  logic [AW_BITS-1:0]                   aw_in;
  logic [QUEUE_DEPTH-1:0][AW_BITS-1:0]  aw_queue;
  logic [POINTER_BITS-1:0]              aw_write_pointer;
  logic [POINTER_BITS-1:0]              aw_read_pointer;
  logic [COUNT_BITS-1:0]                aw_count;
  logic                                 aw_arrive;
  logic                                 aw_open;
  logic                                 aw_waiting;
  logic                                 aw_push;
  logic                                 aw_pop;
  logic [AW_BITS-1:0]                   aw_next;
  logic [AW_BITS-1:0]                   aw_out;
  logic [4:0]                           aw_len;

  assign aw_in = {lane_addr[39:10], lane_len, lane_id};
  assign aw_arrive = lane_valid && lane_first;
  assign aw_open = !axi_awvalid || axi_awready;
  assign aw_waiting = aw_count != '0;
  assign aw_push = aw_arrive && (aw_waiting || !aw_open);
  assign aw_pop = aw_open && aw_waiting;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_aw_entry
    logic               entry_clk;
    logic [AW_BITS-1:0] entry;

    fba_clock_gate u_gate (
      .clk(core_clk),
      .enable(aw_arrive && aw_write_pointer == POINTER_BITS'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= aw_in;
    end

    assign aw_queue[i] = entry;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      aw_write_pointer <= '0;
      aw_read_pointer <= '0;
      aw_count <= '0;
      axi_awvalid <= 1'b0;
      aw_credit <= 1'b0;
    end else begin
      if (aw_push) begin
        aw_write_pointer <= (aw_write_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : aw_write_pointer + 1'b1;
      end
      if (aw_pop) begin
        aw_read_pointer <= (aw_read_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : aw_read_pointer + 1'b1;
      end
      aw_count <= aw_count + COUNT_BITS'(aw_push) - COUNT_BITS'(aw_pop);
      if (aw_open) begin
        axi_awvalid <= aw_waiting || aw_arrive;
      end
      aw_credit <= axi_awvalid && axi_awready;
    end
  end

  assign aw_next = aw_waiting ? aw_queue[aw_read_pointer] : aw_in;

  always_ff @(posedge core_clk) begin
    if (aw_open) begin
      aw_out <= aw_next;
    end
  end

  assign axi_awaddr = {aw_out[AW_BITS-1 -: 30], 10'd0};
  assign aw_len = aw_out[12:8];
  assign axi_awid = aw_out[7:0];
  assign axi_awlen = {3'b000, aw_len};
  assign axi_awsize = AXI_SIZE_32B;
  assign axi_awburst = AXI_BURST_INCR;

  // Response register at the port. BREADY waits until every slice has left reset and cleared its headers.
  logic       port_b_valid;
  logic [7:0] port_b_id;
  logic       port_b_error;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      axi_bready <= 1'b0;
      port_b_valid <= 1'b0;
    end else begin
      axi_bready <= ready_enable;
      port_b_valid <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge core_clk) begin
    port_b_id <= axi_bid;
    port_b_error <= axi_bresp != AXI_RESP_OKAY;
  end

  // Spine register, decoded to the slices
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      b_valid <= '0;
      b_error_pulse <= 1'b0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        b_valid[k] <= port_b_valid && port_b_id[7:5] == 3'(k);
      end
      b_error_pulse <= port_b_valid && port_b_error;
    end
  end

  always_ff @(posedge core_clk) begin
    b_entry <= port_b_id[4:0];
    b_error <= port_b_error;
  end

endmodule
