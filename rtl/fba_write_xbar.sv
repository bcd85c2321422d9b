// Write crossbar
module fba_write_xbar (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic [1:0]            in_valid,
  output logic [1:0]            in_ready,
  input  logic [1:0][2:0]       in_slice,
  input  logic [1:0][9:0]       in_tile,
  input  logic [1:0][1:0]       in_surface,
  input  logic [1:0][4:0]       in_sector,
  input  logic [1:0]            in_solid,
  input  logic [1:0]            in_last,
  input  logic [1:0][255:0]     in_data,

  output logic [7:0]            wb_valid,
  output logic [7:0][255:0]     wb_data,
  output logic [7:0][9:0]       wb_tile,
  output logic [7:0][1:0]       wb_surface,
  output logic [7:0][4:0]       wb_sector,
  output logic [7:0]            wb_solid,
  output logic [7:0]            wb_last,
  output logic [7:0]            wb_writer,
  input  logic [7:0]            wb_credit
);

  // Feed every column from the writer port registers at the spine centre. The arbitration of a column
  // decides on the writer heads in the same cycle, and the outer columns register the chosen beat beside
  // the slices, which lie too far from the centre to reach in the cycle. Credits need no ready from a
  // column register, so no writer head waits on it.
  localparam logic [3:0] COLUMN_REGISTER = 4'b1001;

  logic [3:0][1:0]       taken;

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic column_reset_n;

    // Register the reset beside the column
    fba_reset_pipe u_reset_pipe (
      .clk(core_clk),
      .rst_in_n(core_rst_n),
      .rst_out_n(column_reset_n)
    );

    logic [1:0]            column_valid;
    logic [1:0][255:0]     column_data;
    logic [1:0][9:0]       column_tile;
    logic [1:0][1:0]       column_surface;
    logic [1:0][4:0]       column_sector;
    logic [1:0]            column_solid;
    logic [1:0]            column_last;
    logic [1:0]            column_writer;

    fba_write_xbar_stage #(
      .COLUMN(c),
      .REGISTERED(COLUMN_REGISTER[c])
    ) u_stage (
      .core_clk(core_clk),
      .core_rst_n(column_reset_n),
      .scan_en(scan_en),
      .in_valid(in_valid),
      .in_slice(in_slice),
      .in_tile(in_tile),
      .in_surface(in_surface),
      .in_sector(in_sector),
      .in_solid(in_solid),
      .in_last(in_last),
      .in_data(in_data),
      .in_taken(taken[c]),
      .wb_valid(column_valid),
      .wb_data(column_data),
      .wb_tile(column_tile),
      .wb_surface(column_surface),
      .wb_sector(column_sector),
      .wb_solid(column_solid),
      .wb_last(column_last),
      .wb_writer(column_writer),
      .wb_credit({wb_credit[c+4], wb_credit[c]})
    );

    // Map the rows to the north and south slices
    assign wb_valid[c] = column_valid[0];
    assign wb_valid[c+4] = column_valid[1];
    assign wb_data[c] = column_data[0];
    assign wb_data[c+4] = column_data[1];
    assign wb_tile[c] = column_tile[0];
    assign wb_tile[c+4] = column_tile[1];
    assign wb_surface[c] = column_surface[0];
    assign wb_surface[c+4] = column_surface[1];
    assign wb_sector[c] = column_sector[0];
    assign wb_sector[c+4] = column_sector[1];
    assign wb_solid[c] = column_solid[0];
    assign wb_solid[c+4] = column_solid[1];
    assign wb_last[c] = column_last[0];
    assign wb_last[c+4] = column_last[1];
    assign wb_writer[c] = column_writer[0];
    assign wb_writer[c+4] = column_writer[1];
  end

  // Release a writer head once its slice has taken it
  assign in_ready = taken[0] | taken[1] | taken[2] | taken[3];

endmodule
