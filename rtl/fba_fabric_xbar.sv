// Fabric crossbar
module fba_fabric_xbar
  import fba_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  // The lanes load on the scheduler's slots, so bo_valid is left to the testbench's checks, and slot
  // addresses are 1 KiB aligned
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]            bo_valid,
  input  logic [7:0][39:0]      bo_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]            bo_credit,
  input  logic [7:0][255:0]     bo_data,
  input  logic [7:0]            bo_first,
  input  logic [7:0]            bo_last,
  input  logic [7:0][4:0]       bo_len,
  input  logic [7:0][4:0]       bo_entry,
  input  logic [7:0]            bo_queued,
  input  logic [7:0][4:0]       bo_queued_len,

  input  logic [1:0]            w_credit,
  input  logic [1:0]            aw_credit,

  output logic [1:0]            lane_valid,
  output logic [1:0][255:0]     lane_data,
  output logic [1:0]            lane_first,
  output logic [1:0]            lane_last,
  output logic [1:0][39:0]      lane_addr,
  output logic [1:0][4:0]       lane_len,
  output logic [1:0][7:0]       lane_id
);

  localparam int LANE_BITS = 256 + 1 + 1 + 30 + 5 + 8;

  // Register the reset beside the scheduler and each lane column
  logic       scheduler_reset_n;
  logic [3:1] column_reset_n;

  fba_reset_pipe u_reset_pipe_scheduler (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .rst_out_n(scheduler_reset_n)
  );

  for (genvar c = 1; c < 4; c++) begin : g_column_reset
    fba_reset_pipe u_reset_pipe (
      .clk(core_clk),
      .rst_in_n(core_rst_n),
      .rst_out_n(column_reset_n[c])
    );
  end

  // Lane scheduler at the spine centre
  logic [7:0]      credit;
  logic [1:0]      slot_valid;
  logic [1:0][2:0] slot_slice;

  fba_lane_scheduler u_scheduler (
    .core_clk(core_clk),
    .core_rst_n(scheduler_reset_n),
    .scan_en(scan_en),
    .bo_queued(bo_queued),
    .bo_queued_len(bo_queued_len),
    .bo_credit(credit),
    .w_credit(w_credit),
    .aw_credit(aw_credit),
    .slot_valid(slot_valid),
    .slot_slice(slot_slice)
  );

  // Delay the credits of columns 2 and 3 along the spine, so that every beat of a slot reaches column 3
  // in the same cycle
  logic [1:0] credit_column_2;
  logic [1:0] credit_column_3_first;
  logic [1:0] credit_column_3;

  always_ff @(posedge core_clk) begin
    if (!column_reset_n[2]) begin
      credit_column_2 <= '0;
      credit_column_3_first <= '0;
    end else begin
      credit_column_2 <= {credit[6], credit[2]};
      credit_column_3_first <= {credit[7], credit[3]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!column_reset_n[3]) begin
      credit_column_3 <= '0;
    end else begin
      credit_column_3 <= credit_column_3_first;
    end
  end

  assign bo_credit = {credit_column_3[1], credit_column_2[1], credit[5], credit[4],
                      credit_column_3[0], credit_column_2[0], credit[1], credit[0]};

  // Delay the slot decisions to column 1, which loads 4 cycles after the credit leaves
  logic [1:0][1:0]      slot_delay_valid;
  logic [1:0][1:0][2:0] slot_delay_slice;

  always_ff @(posedge core_clk) begin
    if (!scheduler_reset_n) begin
      slot_delay_valid <= '0;
      slot_delay_slice <= '0;
    end else begin
      slot_delay_valid <= {slot_delay_valid[0], slot_valid};
      slot_delay_slice <= {slot_delay_slice[0], slot_slice};
    end
  end

  // Form each slice's beat with its ID
  logic [7:0][LANE_BITS-1:0] slice_beat;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      slice_beat[k] = {bo_data[k], bo_first[k], bo_last[k], bo_addr[k][39:10], bo_len[k], 3'(k), bo_entry[k]};
    end
  end

  // Lane columns 1 to 3. Only column 3's valid and no decision past column 3 are used; synthesis removes
  // the rest.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:1][1:0]                 column_valid;
  logic [3:1][1:0]                 column_slot_valid;
  logic [3:1][1:0][2:0]            column_slot_slice;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:1][1:0][LANE_BITS-1:0]  column_beat;

  fba_fabric_lane_stage #(
    .COLUMN(1),
    .LANE_BITS(LANE_BITS)
  ) u_stage_1 (
    .core_clk(core_clk),
    .core_rst_n(column_reset_n[1]),
    .scan_en(scan_en),
    .slot_valid(slot_delay_valid[1]),
    .slot_slice(slot_delay_slice[1]),
    .next_valid(column_slot_valid[1]),
    .next_slice(column_slot_slice[1]),
    .source_beat({{2{slice_beat[5]}}, {2{slice_beat[1]}}, {2{slice_beat[4]}}, {2{slice_beat[0]}}}),
    .out_valid(column_valid[1]),
    .out_beat(column_beat[1])
  );

  for (genvar c = 2; c < 4; c++) begin : g_stage
    fba_fabric_lane_stage #(
      .COLUMN(c),
      .LANE_BITS(LANE_BITS)
    ) u_stage (
      .core_clk(core_clk),
      .core_rst_n(column_reset_n[c]),
      .scan_en(scan_en),
      .slot_valid(column_slot_valid[c-1]),
      .slot_slice(column_slot_slice[c-1]),
      .next_valid(column_slot_valid[c]),
      .next_slice(column_slot_slice[c]),
      .source_beat({{2{slice_beat[c+4]}}, {2{slice_beat[c]}}, column_beat[c-1]}),
      .out_valid(column_valid[c]),
      .out_beat(column_beat[c])
    );
  end

  // Lanes leave at column 3
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      lane_valid[m] = column_valid[3][m];
      {lane_data[m], lane_first[m], lane_last[m]} = column_beat[3][m][LANE_BITS-1 -: 258];
      lane_addr[m] = {column_beat[3][m][42:13], 10'd0};
      lane_len[m] = column_beat[3][m][12:8];
      lane_id[m] = column_beat[3][m][7:0];
    end
  end

endmodule
