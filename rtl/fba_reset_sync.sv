// Reset synchronizer
module fba_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic [1:0] meta;
  logic [1:0] delay;

  // Assert asynchronously, release on the clock
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta <= 2'b00;
    end else begin
      meta <= {meta[0], 1'b1};
    end
  end

  // Re-time the assertion too, so that every synchronous reset starts on an edge
  always_ff @(posedge clk) begin
    delay <= {delay[0], meta[1]};
  end

  logic test_mode_n;
  logic bypass;

  // Let scan capture drive the reset from its port. The bypass is built from
  // kit cells so that a constant test_mode cuts the port's path to the
  // synchronous resets in functional timing; a mapped mux keeps a redundant
  // term that no case analysis can cut.
  INVx1_ASAP7_75t_L u_test_mode_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AND2x2_ASAP7_75t_L u_bypass_and (
    .A(test_mode),
    .B(async_rst_n),
    .Y(bypass)
  );

  AO21x1_ASAP7_75t_L u_bypass_or (
    .A1(test_mode_n),
    .A2(delay[1]),
    .B(bypass),
    .Y(sync_rst_n)
  );

endmodule
