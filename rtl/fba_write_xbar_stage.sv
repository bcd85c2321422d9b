// Write crossbar column stage
module fba_write_xbar_stage #(
  parameter int COLUMN = 0,
  parameter bit REGISTERED = 1'b1
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  // Only a registered column gates a clock
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [1:0]            in_valid,
  input  logic [1:0][2:0]       in_slice,
  input  logic [1:0][9:0]       in_tile,
  input  logic [1:0][1:0]       in_surface,
  input  logic [1:0][4:0]       in_sector,
  input  logic [1:0]            in_solid,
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

  // Select the chosen writer head for each slice
  localparam int BEAT_BITS = 256 + 10 + 2 + 5 + 1 + 1 + 1;

  logic [1:0]                send;
  logic [1:0]                send_last;
  logic [1:0][BEAT_BITS-1:0] send_beat;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      send[r] = grant[0][r] | grant[1][r];
      send_last[r] = in_last[pick[r]];
      send_beat[r] = {in_data[pick[r]], in_tile[pick[r]], in_surface[pick[r]], in_sector[pick[r]],
                      in_solid[pick[r]], in_last[pick[r]], pick[r]};
    end
  end

  // Spend a credit per beat sent; the slice returns it when the beat leaves its ingress
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy <= '0;
      owner <= '0;
      turn <= '0;
      credits <= {2{3'(fba_pkg::INGRESS_CREDITS)}};
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (send[r]) begin
          busy[r] <= !send_last[r];
          owner[r] <= pick[r];
        end
        if (send[r] & send_last[r]) begin
          turn[r] <= !pick[r];
        end
        credits[r] <= credits[r] - {2'b00, send[r]} + {2'b00, wb_credit[r]};
      end
    end
  end

  // Drive the slice inputs, through a register beside the column where the distance needs one. The
  // register adds a cycle to the credit loop, which the 4 ingress credits still cover at one beat a cycle.
  logic [1:0]                out_valid;
  logic [1:0][BEAT_BITS-1:0] out_beat;

  if (REGISTERED) begin : g_register
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        out_valid <= '0;
      end else begin
        out_valid <= send;
      end
    end

    for (genvar r = 0; r < 2; r++) begin : g_row
      logic                 beat_clk;
      logic [BEAT_BITS-1:0] beat_register;

      // Clock the register in every cycle in which the slice has a credit. The grant comes from the
      // writer heads at the spine centre, too late for a gate beside the slice, and out_valid marks
      // the cycles in which the register holds a beat.
      fba_clock_gate u_beat_gate (
        .clk(core_clk),
        .enable(credits[r] != '0),
        .test_enable(scan_en),
        .gated_clk(beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat_register <= send_beat[r];
      end

      assign out_beat[r] = beat_register;
    end
  end else begin : g_direct
    assign out_valid = send;
    assign out_beat = send_beat;
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      wb_valid[r] = out_valid[r];
      {wb_data[r], wb_tile[r], wb_surface[r], wb_sector[r], wb_solid[r], wb_last[r],
       wb_writer[r]} = out_beat[r];
    end
  end

  // Report which writer heads were taken
  assign in_taken[0] = grant[0][0] | grant[0][1];
  assign in_taken[1] = grant[1][0] | grant[1][1];

endmodule
