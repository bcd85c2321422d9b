// Reset distribution register
module fba_reset_pipe (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // Carry the synchronous reset one cycle closer to its unit. The register
  // holds the reset itself, so it takes no reset of its own.
  always_ff @(posedge clk) begin
    rst_out_n <= rst_in_n;
  end

endmodule
