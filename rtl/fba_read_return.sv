// Read return to a sector port
module fba_read_return (
  input  logic         core_clk,
  input  logic         core_reset_n,

  // Sector beats from the master
  input  logic         r_valid,
  input  logic [255:0] r_data,
  input  logic         r_error,
  input  logic         r_last,
  output logic         r_ready,

  // Sector pins
  output logic         sec_valid,
  output logic [255:0] sec_data,
  output logic         sec_last,
  output logic         sec_error,
  input  logic         sec_ready
);

  logic in_fire;
  logic out_fire;
  logic skid_valid;
  logic [255:0] skid_data;
  logic skid_last;
  logic skid_error;
  logic skid_valid_next;

  // Register the beat with a skid entry, so sec_ready reaches only the output stage
  assign in_fire = r_valid && r_ready;
  assign out_fire = sec_valid && sec_ready;
  assign skid_valid_next = skid_valid ? !out_fire : (in_fire && sec_valid && !out_fire);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      sec_valid <= 1'b0;
      sec_data <= 256'd0;
      sec_last <= 1'b0;
      sec_error <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= 256'd0;
      skid_last <= 1'b0;
      skid_error <= 1'b0;
      r_ready <= 1'b0;
    end else begin
      if (!sec_valid || out_fire) begin
        if (skid_valid) begin
          sec_valid <= 1'b1;
          sec_data <= skid_data;
          sec_last <= skid_last;
          sec_error <= skid_error;
        end else begin
          sec_valid <= in_fire;
          if (in_fire) begin
            sec_data <= r_data;
            sec_last <= r_last;
            sec_error <= r_error;
          end
        end
      end
      if (in_fire && sec_valid && !out_fire) begin
        skid_data <= r_data;
        skid_last <= r_last;
        skid_error <= r_error;
      end
      skid_valid <= skid_valid_next;
      r_ready <= !skid_valid_next;
    end
  end

endmodule
