// AXI read channel registers
module fba_axi_read (
  input  logic         core_clk,
  input  logic         core_reset_n,

  // Sector reads from the reader port
  input  logic         ar_valid,
  input  logic [29:0]  ar_address,
  input  logic [4:0]   ar_length,
  output logic         ar_ready,

  // AR channel
  output logic         axi_arvalid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [7:0]   axi_arid,
  input  logic         axi_arready,

  // R channel
  input  logic         axi_rvalid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  // Ignore RID, which is 0 on every burst of this master
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   axi_rid,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         axi_rready,

  // Sector beats to the read return
  output logic         r_valid,
  output logic [255:0] r_data,
  output logic         r_error,
  output logic         r_last,
  input  logic         r_ready,

  // Arrival of a last beat and of an error beat
  output logic         last_arrived,
  output logic         r_error_pulse
);

  import fba_pkg::*;

  logic ar_fire;
  logic ar_out_fire;
  logic ar_skid_valid;
  logic [29:0] ar_skid_address;
  logic [4:0] ar_skid_length;
  logic ar_skid_valid_next;
  logic [29:0] ar_out_address;
  logic [4:0] ar_out_length;
  logic r_in_fire;
  logic r_out_fire;
  logic r_in_error;
  logic r_skid_valid;
  logic [255:0] r_skid_data;
  logic r_skid_error;
  logic r_skid_last;
  logic r_skid_valid_next;

  // Register AR with a skid entry
  assign ar_fire = ar_valid && ar_ready;
  assign ar_out_fire = axi_arvalid && axi_arready;
  assign ar_skid_valid_next = ar_skid_valid ? !ar_out_fire : (ar_fire && axi_arvalid && !ar_out_fire);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      axi_arvalid <= 1'b0;
      ar_out_address <= 30'd0;
      ar_out_length <= 5'd0;
      ar_skid_valid <= 1'b0;
      ar_skid_address <= 30'd0;
      ar_skid_length <= 5'd0;
      ar_ready <= 1'b0;
    end else begin
      if (!axi_arvalid || ar_out_fire) begin
        if (ar_skid_valid) begin
          axi_arvalid <= 1'b1;
          ar_out_address <= ar_skid_address;
          ar_out_length <= ar_skid_length;
        end else begin
          axi_arvalid <= ar_fire;
          if (ar_fire) begin
            ar_out_address <= ar_address;
            ar_out_length <= ar_length;
          end
        end
      end
      if (ar_fire && axi_arvalid && !ar_out_fire) begin
        ar_skid_address <= ar_address;
        ar_skid_length <= ar_length;
      end
      ar_skid_valid <= ar_skid_valid_next;
      ar_ready <= !ar_skid_valid_next;
    end
  end

  // Read with one ID, so R returns in AR order
  assign axi_araddr = {ar_out_address, 10'd0};
  assign axi_arlen = {3'd0, ar_out_length};
  assign axi_arsize = AXI_SIZE_32B;
  assign axi_arburst = AXI_BURST_INCR;
  assign axi_arid = 8'h00;

  // Register R with a skid entry
  assign r_in_fire = axi_rvalid && axi_rready;
  assign r_out_fire = r_valid && r_ready;
  assign r_in_error = axi_rresp != AXI_RESP_OKAY;
  assign r_skid_valid_next = r_skid_valid ? !r_out_fire : (r_in_fire && r_valid && !r_out_fire);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      r_valid <= 1'b0;
      r_data <= 256'd0;
      r_error <= 1'b0;
      r_last <= 1'b0;
      r_skid_valid <= 1'b0;
      r_skid_data <= 256'd0;
      r_skid_error <= 1'b0;
      r_skid_last <= 1'b0;
      axi_rready <= 1'b0;
    end else begin
      if (!r_valid || r_out_fire) begin
        if (r_skid_valid) begin
          r_valid <= 1'b1;
          r_data <= r_skid_data;
          r_error <= r_skid_error;
          r_last <= r_skid_last;
        end else begin
          r_valid <= r_in_fire;
          if (r_in_fire) begin
            r_data <= axi_rdata;
            r_error <= r_in_error;
            r_last <= axi_rlast;
          end
        end
      end
      if (r_in_fire && r_valid && !r_out_fire) begin
        r_skid_data <= axi_rdata;
        r_skid_error <= r_in_error;
        r_skid_last <= axi_rlast;
      end
      r_skid_valid <= r_skid_valid_next;
      axi_rready <= !r_skid_valid_next;
    end
  end

  // Report arrivals from the fabric side of the register
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      last_arrived <= 1'b0;
      r_error_pulse <= 1'b0;
    end else begin
      last_arrived <= r_in_fire && axi_rlast;
      r_error_pulse <= r_in_fire && r_in_error;
    end
  end

endmodule
