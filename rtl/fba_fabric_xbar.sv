// Fabric crossbar
module fba_fabric_xbar (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic [7:0]            bo_valid,
  output logic [7:0]            bo_credit,
  input  logic [7:0][255:0]     bo_data,
  input  logic [7:0]            bo_first,
  input  logic [7:0]            bo_last,
  input  logic [7:0][39:0]      bo_addr,
  input  logic [7:0][4:0]       bo_len,
  input  logic [7:0][4:0]       bo_entry,

  output logic [1:0]            lane_valid,
  input  logic [1:0]            lane_ready,
  output logic [1:0][255:0]     lane_data,
  output logic [1:0]            lane_first,
  output logic [1:0]            lane_last,
  output logic [1:0][39:0]      lane_addr,
  output logic [1:0][4:0]       lane_len,
  output logic [1:0][7:0]       lane_id
);

  // Lanes between the columns, index 0 at the west end
  logic [4:0][1:0]            valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0][1:0]            ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0][1:0][255:0]     data;
  logic [4:0][1:0]            first;
  logic [4:0][1:0]            last;
  logic [4:0][1:0][39:0]      addr;
  logic [4:0][1:0][4:0]       len;
  logic [4:0][1:0][7:0]       id;

  // Nothing enters at the west end, so the first column's ready is left open
  assign valid[0] = '0;
  assign data[0] = '0;
  assign first[0] = '0;
  assign last[0] = '0;
  assign addr[0] = '0;
  assign len[0] = '0;
  assign id[0] = '0;

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic column_reset_n;

    // Register the reset beside the column
    fba_reset_pipe u_reset_pipe (
      .clk(core_clk),
      .rst_in_n(core_rst_n),
      .rst_out_n(column_reset_n)
    );

    logic [1:0] column_credit;

    fba_fabric_lane_stage #(
      .COLUMN(c)
    ) u_stage (
      .core_clk(core_clk),
      .core_rst_n(column_reset_n),
      .scan_en(scan_en),
      .in_valid(valid[c]),
      .in_ready(ready[c]),
      .in_data(data[c]),
      .in_first(first[c]),
      .in_last(last[c]),
      .in_addr(addr[c]),
      .in_len(len[c]),
      .in_id(id[c]),
      .out_valid(valid[c+1]),
      .out_ready(ready[c+1]),
      .out_data(data[c+1]),
      .out_first(first[c+1]),
      .out_last(last[c+1]),
      .out_addr(addr[c+1]),
      .out_len(len[c+1]),
      .out_id(id[c+1]),
      .bo_valid({bo_valid[c+4], bo_valid[c]}),
      .bo_credit(column_credit),
      .bo_data({bo_data[c+4], bo_data[c]}),
      .bo_first({bo_first[c+4], bo_first[c]}),
      .bo_last({bo_last[c+4], bo_last[c]}),
      .bo_addr({bo_addr[c+4], bo_addr[c]}),
      .bo_len({bo_len[c+4], bo_len[c]}),
      .bo_entry({bo_entry[c+4], bo_entry[c]})
    );

    assign bo_credit[c] = column_credit[0];
    assign bo_credit[c+4] = column_credit[1];
  end

  // Lanes leave at the east end
  assign lane_valid = valid[4];
  assign ready[4] = lane_ready;
  assign lane_data = data[4];
  assign lane_first = first[4];
  assign lane_last = last[4];
  assign lane_addr = addr[4];
  assign lane_len = len[4];
  assign lane_id = id[4];

endmodule
