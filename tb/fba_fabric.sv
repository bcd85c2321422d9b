// Fabric memory model for one AXI4 master
module fba_fabric
  import fba_tb_pkg::*;
  import fba_ref_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int           master,
  input  logic         awvalid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [7:0]   awid,
  output logic         awready,
  input  logic         wvalid,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         wready,
  output logic         bvalid,
  output logic [7:0]   bid,
  output logic [1:0]   bresp,
  input  logic         bready,
  input  logic         arvalid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [7:0]   arid,
  output logic         arready,
  output logic         rvalid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic [7:0]   rid,
  input  logic         rready
);

  typedef struct {
    logic [39:0] addr;
    int len;
    logic [7:0] id;
    longint cycle;
  } address_t;

  typedef struct {
    logic [7:0] id;
    int serial;
    int tile;
    bit error;
    longint due;
  } response_t;

  typedef struct {
    logic [39:0] addr;
    int len;
    logic [7:0] id;
    bit error;
    int error_beat;
    longint due;
  } read_t;

  address_t write_addresses[$];
  logic [255:0] write_beats[$];
  logic [255:0] bursts[$][$];
  longint burst_w_cycles[$];
  longint first_w_cycle = 0;
  response_t responses[$];
  read_t reads[$];
  int read_beat = 0;
  response_t shown;
  bit stray_shown = 1'b0;

  // Channel payloads of the previous cycle, for the hold checks
  logic         held_awvalid = 1'b0;
  logic         held_awready = 1'b0;
  logic [64:0]  held_aw = '0;
  logic         held_wvalid = 1'b0;
  logic         held_wready = 1'b0;
  logic [288:0] held_w = '0;
  logic         held_arvalid = 1'b0;
  logic         held_arready = 1'b0;
  logic [64:0]  held_ar = '0;

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = '0;
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    rid = '0;
    held_awvalid = 1'b0;
    held_wvalid = 1'b0;
    held_arvalid = 1'b0;
  end

  // Write addresses, whole W bursts and W beats not yet paired
  function automatic int open_writes();
    return write_addresses.size() + bursts.size() + write_beats.size();
  endfunction

  // Pair completed W bursts with their AW, in order
  function automatic void match_bursts();
    while (write_addresses.size() > 0 && bursts.size() > 0) begin
      address_t aw;
      logic [255:0] beats[$];
      longint w_cycle;
      int serial;
      response_t response;
      aw = write_addresses.pop_front();
      beats = bursts.pop_front();
      w_cycle = burst_w_cycles.pop_front();
      if (beats.size() != aw.len + 1) begin
        fail("fabric_w_length", $sformatf("master %0d AWID 0x%02h AWLEN %0d paired with a W burst of %0d beats", master, aw.id, aw.len, beats.size()));
      end
      foreach (beats[i]) begin
        memory[longint'(aw.addr >> 5) + i] = beats[i];
      end
      serial = model.write_burst(master, aw.id, aw.addr, aw.len, beats, aw.cycle, w_cycle);
      response.id = aw.id;
      response.serial = serial;
      response.tile = (serial > 0) ? model.writes[serial].tile : 0;
      response.error = (serial > 0 && b_error_tile[response.tile]) || chance(b_error_pct);
      response.due = cycle + $urandom_range(b_latency_max[master], b_latency_min[master]);
      responses.push_back(response);
    end
  endfunction

  always @(posedge clk) begin
    // Master outputs low from the third edge of a core reset, valids also through the clear
    if (core_in_reset && cycle >= core_reset_fall + RESET_REACH_CYCLES && (bready !== 1'b0 || rready !== 1'b0)) begin
      fail("fabric_output_in_reset", $sformatf("master %0d bready %b rready %b during a core reset", master, bready, rready));
    end
    if (core_port_blocked() && (awvalid !== 1'b0 || wvalid !== 1'b0 || arvalid !== 1'b0)) begin
      fail("fabric_output_in_reset", $sformatf("master %0d awvalid %b wvalid %b arvalid %b while the core is in reset or clearing", master, awvalid, wvalid, arvalid));
    end

    if (!rst_n) begin
      // Fabric resets with the core
      write_addresses.delete();
      write_beats.delete();
      bursts.delete();
      burst_w_cycles.delete();
      responses.delete();
      reads.delete();
      read_beat = 0;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      held_awvalid = 1'b0;
      held_wvalid = 1'b0;
      held_arvalid = 1'b0;
    end else begin
      // Known control outputs
      if ($isunknown(awvalid) || $isunknown(wvalid) || $isunknown(arvalid) || $isunknown(bready) || $isunknown(rready)) begin
        fail("fabric_unknown", $sformatf("master %0d control output unknown", master));
      end

      // Valid and payload hold until ready
      if (held_awvalid && !held_awready && (awvalid !== 1'b1 || {awaddr, awlen, awsize, awburst, awid} !== held_aw)) begin
        fail("fabric_aw_hold", $sformatf("master %0d AW changed or dropped before AWREADY", master));
      end
      if (held_wvalid && !held_wready && (wvalid !== 1'b1 || {wdata, wstrb, wlast} !== held_w)) begin
        fail("fabric_w_hold", $sformatf("master %0d W changed or dropped before WREADY", master));
      end
      if (held_arvalid && !held_arready && (arvalid !== 1'b1 || {araddr, arlen, arsize, arburst, arid} !== held_ar)) begin
        fail("fabric_ar_hold", $sformatf("master %0d AR changed or dropped before ARREADY", master));
      end
      held_awvalid = awvalid;
      held_awready = awready;
      held_aw = {awaddr, awlen, awsize, awburst, awid};
      held_wvalid = wvalid;
      held_wready = wready;
      held_w = {wdata, wstrb, wlast};
      held_arvalid = arvalid;
      held_arready = arready;
      held_ar = {araddr, arlen, arsize, arburst, arid};

      // Write address
      if (awvalid && awready) begin
        address_t aw;
        if (awsize != 3'd5 || awburst != 2'b01 || awlen > 8'd31 || awaddr[9:0] != 10'd0) begin
          fail("fabric_aw_format", $sformatf("master %0d AW addr 0x%010h len %0d size %0d burst %0d", master, awaddr, awlen, awsize, awburst));
        end
        if (aw_id_busy[awid]) begin
          fail("fabric_aw_id", $sformatf("master %0d AWID 0x%02h reused while its write is in flight", master, awid));
        end
        aw_id_busy[awid] = 1'b1;
        aw.addr = awaddr;
        aw.len = int'(awlen);
        aw.id = awid;
        aw.cycle = cycle;
        write_addresses.push_back(aw);
        progress_cycle = cycle;
      end

      // Write data, whole bursts one after another
      if (wvalid && wready) begin
        if (wstrb != '1) begin
          fail("fabric_w_strobe", $sformatf("master %0d WSTRB 0x%08h not all ones", master, wstrb));
        end
        if (write_beats.size() == 0) begin
          first_w_cycle = cycle;
        end
        write_beats.push_back(wdata);
        if (write_beats.size() > 32) begin
          fail("fabric_w_last", $sformatf("master %0d W burst of more than 32 beats without WLAST", master));
          write_beats.delete();
        end
        if (wlast) begin
          bursts.push_back(write_beats);
          burst_w_cycles.push_back(first_w_cycle);
          write_beats.delete();
        end
        progress_cycle = cycle;
      end
      match_bursts();

      // Write response, in any order, once due and not held
      if (bvalid && bready && !stray_shown) begin
        aw_id_busy[shown.id] = 1'b0;
        if (shown.serial > 0) begin
          model.write_response(shown.serial, shown.error);
        end
        progress_cycle = cycle;
      end
      if (!bvalid || bready) begin
        int pick;
        pick = -1;
        foreach (responses[i]) begin
          if (responses[i].due <= cycle && !b_hold_tile[responses[i].tile] && (pick < 0 || responses[i].due < responses[pick].due)) begin
            pick = i;
          end
        end
        if (pick >= 0) begin
          shown = responses[pick];
          responses.delete(pick);
          bvalid <= 1'b1;
          bid <= shown.id;
          bresp <= shown.error ? 2'b10 : 2'b00;
        end else begin
          bvalid <= 1'b0;
        end
      end

      // Read address
      if (arvalid && arready) begin
        read_t ar;
        read_burst_t seen;
        if (arsize != 3'd5 || arburst != 2'b01 || arlen > 8'd31 || araddr[9:0] != 10'd0 || arid != 8'd0) begin
          fail("fabric_ar_format", $sformatf("master %0d AR addr 0x%010h len %0d size %0d burst %0d id 0x%02h", master, araddr, arlen, arsize, arburst, arid));
        end
        ar.addr = araddr;
        ar.len = int'(arlen);
        ar.id = arid;
        ar.error = r_error_slot.exists(longint'(araddr >> 10)) || chance(r_error_pct);
        ar.error_beat = r_error_slot.exists(longint'(araddr >> 10)) ? ((r_error_first_beat > int'(arlen)) ? int'(arlen) : r_error_first_beat) : $urandom_range(int'(arlen));
        ar.due = cycle + $urandom_range(r_latency_max[master], r_latency_min[master]);
        reads.push_back(ar);
        seen.addr = araddr;
        seen.len = int'(arlen);
        seen.cycle = cycle;
        seen.error = ar.error;
        seen.error_beat = ar.error_beat;
        model.read_burst(master, seen);
        progress_cycle = cycle;
      end

      // Read data in order, from the memory as it is when the beat is shown
      if (rvalid && rready && !stray_shown) begin
        if (read_beat == reads[0].len) begin
          void'(reads.pop_front());
          read_beat = 0;
        end else begin
          read_beat++;
        end
        progress_cycle = cycle;
      end
      if (!rvalid || rready) begin
        if (reads.size() > 0 && reads[0].due <= cycle && !chance(r_gap_pct[master])) begin
          longint address;
          address = longint'(reads[0].addr >> 5) + read_beat;
          rvalid <= 1'b1;
          if (memory.exists(address)) begin
            rdata <= memory[address];
          end else begin
            rdata <= {8{32'hDEAD_BEEF}};
          end
          if (reads[0].error && (r_error_one_beat ? read_beat == reads[0].error_beat : read_beat >= reads[0].error_beat)) begin
            rresp <= r_error_resp;
          end else begin
            rresp <= 2'b00;
          end
          rlast <= (read_beat == reads[0].len);
          rid <= reads[0].id;
        end else begin
          rvalid <= 1'b0;
        end
      end

      awready <= draw_ready(aw_ready_pct[master], aw_ready_every[master]);
      wready <= draw_ready(w_ready_pct[master], w_ready_every[master]);
      arready <= draw_ready(ar_ready_pct[master], ar_ready_every[master]);
    end

    // Offer a stray B response (ID 0x45) and R beat on every edge while the run asks, also in reset
    if (stray_response[master]) begin
      bvalid <= 1'b1;
      bid <= 8'h45;
      bresp <= 2'b00;
      rvalid <= 1'b1;
      rdata <= '0;
      rresp <= 2'b00;
      rlast <= 1'b1;
      rid <= '0;
    end else if (stray_shown) begin
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end
    stray_shown = stray_response[master];
  end

endmodule
