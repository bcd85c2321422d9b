// Write crossbar column stage
module fba_write_xbar_stage #(
  parameter int COLUMN = 0
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  input  logic [1:0]            in_valid,
  input  logic [1:0][2:0]       in_slice,
  input  logic [1:0][9:0]       in_tile,
  input  logic [1:0][1:0]       in_surface,
  input  logic [1:0][4:0]       in_sector,
  input  logic [1:0]            in_solid,
  input  logic [1:0][23:0]      in_color,
  input  logic [1:0]            in_last,
  input  logic [1:0][255:0]     in_data,
  output logic [1:0]            in_taken,

  output logic [1:0]            wb_valid,
  output logic [1:0][255:0]     wb_data,
  output logic [1:0][9:0]       wb_tile,
  output logic [1:0][1:0]       wb_surface,
  output logic [1:0][4:0]       wb_sector,
  output logic [1:0]            wb_solid,
  output logic [1:0]            wb_last,
  output logic [1:0]            wb_writer,
  output logic [1:0][23:0]      wb_color,
  input  logic [1:0]            wb_credit
);

  localparam logic [1:0] HERE = COLUMN[1:0];

  // Find the heads for the north (row 0) and south (row 1) slice
  logic [1:0][1:0] want;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      want[w][0] = in_valid[w] & (in_slice[w] == {1'b0, HERE});
      want[w][1] = in_valid[w] & (in_slice[w] == {1'b1, HERE});
    end
  end

  // Arbitrate each slice a tile at a time
  logic [1:0]      busy;
  logic [1:0]      owner;
  logic [1:0]      turn;
  logic [1:0][2:0] credits;
  logic [1:0][1:0] grant;
  logic [1:0]      pick;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      if (busy[r]) begin
        pick[r] = owner[r];
      end else if (want[0][r] & want[1][r]) begin
        pick[r] = turn[r];
      end else begin
        pick[r] = want[1][r];
      end
      grant[0][r] = want[0][r] & !pick[r] & (credits[r] != '0);
      grant[1][r] = want[1][r] & pick[r] & (credits[r] != '0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy <= '0;
      owner <= '0;
      turn <= '0;
      credits <= {2{3'(fba_pkg::INGRESS_CREDITS)}};
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (wb_valid[r]) begin
          busy[r] <= !wb_last[r];
          owner[r] <= pick[r];
        end
        if (wb_valid[r] & wb_last[r]) begin
          turn[r] <= !pick[r];
        end
        credits[r] <= credits[r] - {2'b00, wb_valid[r]} + {2'b00, wb_credit[r]};
      end
    end
  end

  // Drive the slice inputs from the chosen writer head
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      wb_valid[r] = grant[0][r] | grant[1][r];
      wb_writer[r] = pick[r];
      wb_data[r] = in_data[pick[r]];
      wb_tile[r] = in_tile[pick[r]];
      wb_surface[r] = in_surface[pick[r]];
      wb_sector[r] = in_sector[pick[r]];
      wb_solid[r] = in_solid[pick[r]];
      wb_color[r] = in_color[pick[r]];
      wb_last[r] = in_last[pick[r]];
    end
  end

  // Report which writer heads were taken
  assign in_taken[0] = grant[0][0] | grant[0][1];
  assign in_taken[1] = grant[1][0] | grant[1][1];

endmodule
