// AXI4-Lite master on the forwarded clock
module fba_lite_master
  import fba_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        awvalid,
  output logic [11:0] awaddr,
  input  logic        awready,
  output logic        wvalid,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        wready,
  input  logic        bvalid,
  input  logic [1:0]  bresp,
  output logic        bready,
  output logic        arvalid,
  output logic [11:0] araddr,
  input  logic        arready,
  input  logic        rvalid,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  output logic        rready
);

  lite_request_t current;
  bit busy = 1'b0;
  int skew = 0;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
    busy = 1'b0;
  end

  // Close the access in progress
  function automatic void respond(logic [31:0] data, logic [1:0] resp, bit aborted);
    lite_response_t response;
    response.data = data;
    response.resp = resp;
    response.aborted = aborted;
    response.address_edge = lite_address_edge;
    lite_responses.push_back(response);
    busy = 1'b0;
  endfunction

  always @(posedge clk) begin
    // Outputs low from the third edge of a lite reset, readies also of a core reset until the clear ends
    lite_edges_after_lite_fall++;
    lite_edges_after_core_fall++;
    lite_edges++;
    if (lite_in_reset && lite_edges_after_lite_fall >= 4 && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0 || bvalid !== 1'b0 || rvalid !== 1'b0)) begin
      fail("lite_output_in_reset", $sformatf("cfg awready %b wready %b arready %b bvalid %b rvalid %b during a lite reset", awready, wready, arready, bvalid, rvalid));
    end
    if (((core_in_reset && lite_edges_after_core_fall >= 4) || (!core_in_reset && cycle < core_reset_rise + CLEAR_CYCLES))
        && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0)) begin
      fail("lite_ready_in_reset", $sformatf("cfg awready %b wready %b arready %b while the core is in reset or clearing", awready, wready, arready));
    end

    if (!rst_n && !lite_hold_in_reset) begin
      // Master resets with the AXI4-Lite domain
      if (busy) begin
        respond('0, '0, 1'b1);
      end
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      bready <= 1'b0;
      arvalid <= 1'b0;
      rready <= 1'b0;
    end else begin
      // Late half of a skewed write
      if (busy && current.write && skew != 0) begin
        if (skew > 0) begin
          skew--;
          if (skew == 0) begin
            awvalid <= 1'b1;
          end
        end else begin
          skew++;
          if (skew == 0) begin
            wvalid <= 1'b1;
          end
        end
      end

      // Address, data and responses
      if (awvalid && awready) begin
        awvalid <= 1'b0;
        lite_address_edge = lite_edges;
        if (lite_first_address_after_rise < 0) begin
          lite_first_address_after_rise = lite_edges;
        end
      end
      if (wvalid && wready) begin
        wvalid <= 1'b0;
      end
      if (arvalid && arready) begin
        arvalid <= 1'b0;
        lite_address_edge = lite_edges;
        if (lite_first_address_after_rise < 0) begin
          lite_first_address_after_rise = lite_edges;
        end
      end
      if (busy && current.write && bvalid && bready) begin
        bready <= 1'b0;
        respond('0, bresp, 1'b0);
      end else if (busy && !current.write && rvalid && rready) begin
        rready <= 1'b0;
        respond(rdata, rresp, 1'b0);
      end

      // Next access
      if (!busy && lite_requests.size() > 0) begin
        current = lite_requests.pop_front();
        busy = 1'b1;
        if (current.write) begin
          // Address and data in either order, or the order that the run asks for
          skew = current.fixed_skew ? current.skew : $urandom_range(4) - 2;
          awvalid <= (skew <= 0);
          awaddr <= current.addr;
          wvalid <= (skew >= 0);
          wdata <= current.data;
          wstrb <= current.strobe;
          bready <= 1'b1;
        end else begin
          arvalid <= 1'b1;
          araddr <= current.addr;
          rready <= 1'b1;
        end
      end
    end
  end

endmodule
