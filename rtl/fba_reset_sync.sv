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

  // Let scan capture drive the reset from its port
  assign sync_rst_n = test_mode ? async_rst_n : delay[1];

endmodule
