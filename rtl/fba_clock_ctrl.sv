// Clock and reset controller
module fba_clock_ctrl (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       lite_rst_n,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [7:0] clear_done,
  output logic       core_reset_n,
  output logic       lite_clk,
  output logic       lite_clk_out,
  output logic       lite_reset_n,
  output logic       lite_edge,
  output logic       lite_ready_enable,
  output logic       ready_enable
);

  logic lite_reset_core_n;
  logic toggle;
  logic lite_reset_q;
  logic [3:0] clear_wait;
  logic clear_done_all;
  logic ready_enable_q;

  // Synchronize both resets on the core clock
  fba_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .async_rst_n(core_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_reset_n)
  );

  fba_reset_sync u_lite_reset_sync (
    .clk(core_clk),
    .async_rst_n(lite_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(lite_reset_core_n)
  );

  // Divide by two in every state of the resets, so lite_clk_out never leaves 550 MHz
  // The divider has no reset because either phase serves. A simulator starts it unknown, and the
  // if statement, which takes its else branch on an unknown value, then picks a phase as the flop
  // does at power-up.
  always_ff @(posedge core_clk) begin
    if (toggle) begin
      toggle <= 1'b0;
    end else begin
      toggle <= 1'b1;
    end
  end

  fba_clock_gate u_lite_clock_gate (
    .clk(core_clk),
    .enable(toggle),
    .test_enable(scan_en),
    .gated_clk(lite_clk)
  );

  assign lite_clk_out = lite_clk;

  // Mark the core edges that are also lite edges
  assign lite_edge = toggle;

  // Register the lite reset once in its own domain
  always_ff @(posedge lite_clk) begin
    lite_reset_q <= lite_reset_core_n;
  end

  assign lite_reset_n = test_mode ? lite_rst_n : lite_reset_q;

  // Drop the AXI4-Lite readies one lite edge ahead of the slave's reset
  // The slave takes its reset from lite_reset_q, one lite edge behind the synchronizer, so a ready
  // that follows the synchronizer is low on the edge at which the slave enters reset.
  assign lite_ready_enable = lite_reset_core_n;

  // Hold the port readies low until every slice has cleared its headers
  // The wait covers the slice's own reset register and output register, so a stale clear_done from before the reset is never taken.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      clear_wait <= 4'b0000;
      clear_done_all <= 1'b0;
      ready_enable_q <= 1'b0;
    end else begin
      clear_wait <= {clear_wait[2:0], 1'b1};
      clear_done_all <= &clear_done;
      ready_enable_q <= clear_wait[3] && clear_done_all;
    end
  end

  // Drop the port readies one edge ahead of the units behind them
  // The units take the synchronized reset through their distribution registers, one edge after this
  // controller, so a ready that follows the synchronizer itself is low on the edge at which its unit
  // enters reset, and no port takes a transfer into logic in reset.
  assign ready_enable = ready_enable_q && core_reset_n;

endmodule
