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

  // Sector beats to the read return, which holds the R register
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
  logic ar_out_free;
  logic ar_spare_valid;
  logic ar_spare_valid_next;
  logic ar_spare_load;
  logic [29:0] ar_spare_address;
  logic [4:0] ar_spare_length;
  logic [29:0] ar_out_address;
  logic [4:0] ar_out_length;
  logic r_in_fire;
  logic r_in_error;

  // Register AR with a spare, behind a ready from a flop
  assign ar_fire = ar_valid && ar_ready;
  assign ar_out_fire = axi_arvalid && axi_arready;
  assign ar_out_free = !axi_arvalid || ar_out_fire;
  assign ar_spare_load = ar_fire && !ar_out_free;
  assign ar_spare_valid_next = ar_spare_valid ? !ar_out_free : ar_spare_load;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      axi_arvalid <= 1'b0;
      ar_spare_valid <= 1'b0;
      ar_ready <= 1'b0;
    end else begin
      if (ar_out_free) begin
        axi_arvalid <= ar_spare_valid || ar_fire;
      end
      ar_spare_valid <= ar_spare_valid_next;
      ar_ready <= !ar_spare_valid_next;
    end
  end

  // Hold the request while AR stalls
  always_ff @(posedge core_clk) begin
    if (ar_out_free) begin
      if (ar_spare_valid) begin
        ar_out_address <= ar_spare_address;
        ar_out_length <= ar_spare_length;
      end else begin
        ar_out_address <= ar_address;
        ar_out_length <= ar_length;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (ar_spare_load) begin
      ar_spare_address <= ar_address;
      ar_spare_length <= ar_length;
    end
  end

  // Read with one ID, so R returns in AR order
  assign axi_araddr = {ar_out_address, 10'd0};
  assign axi_arlen = {3'd0, ar_out_length};
  assign axi_arsize = AXI_SIZE_32B;
  assign axi_arburst = AXI_BURST_INCR;
  assign axi_arid = 8'h00;

  // Pass R to the read return, whose RREADY flop also drives the port
  assign r_in_fire = axi_rvalid && r_ready;
  assign r_in_error = axi_rresp != AXI_RESP_OKAY;
  assign r_valid = axi_rvalid;
  assign r_data = axi_rdata;
  assign r_error = r_in_error;
  assign r_last = axi_rlast;
  assign axi_rready = r_ready;

  // Report arrivals at the port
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
