// Reader port driver and monitor
module fba_reader_driver
  import fba_tb_pkg::*;
  import fba_ref_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int           reader,
  output logic         req_valid,
  output logic [12:0]  req_tile,
  output logic [1:0]   req_surface,
  input  logic         req_ready,
  input  logic         hdr_valid,
  input  logic [31:0]  hdr,
  input  logic         hdr_error,
  output logic         hdr_ready,
  input  logic         sec_valid,
  input  logic [255:0] sec_data,
  input  logic         sec_last,
  input  logic         sec_error,
  output logic         sec_ready
);

  lookup_t current;
  bit busy = 1'b0;
  int gap = 0;
  int pending[$];
  body_t building;
  longint header_offered[$];
  bit first_sector_seen = 1'b0;
  int headers_owed = 0;
  int bodies_done = 0;

  // Outputs of the previous cycle, for the hold checks
  logic         held_hdr_valid = 1'b0;
  logic         held_hdr_ready = 1'b0;
  logic [31:0]  held_hdr = '0;
  logic         held_hdr_error = 1'b0;
  logic         held_sec_valid = 1'b0;
  logic         held_sec_ready = 1'b0;
  logic [255:0] held_sec_data = '0;
  logic         held_sec_last = 1'b0;
  logic         held_sec_error = 1'b0;

  // Tile whose write left this sector data, for messages
  function automatic string data_source(logic [255:0] data);
    if (!model.writes.exists(int'(data[31:0]))) begin
      return "";
    end
    return $sformatf(" (data of tile %0d)", model.writes[int'(data[31:0])].tile);
  endfunction

  initial begin
    req_valid = 1'b0;
    req_tile = '0;
    req_surface = '0;
    hdr_ready = 1'b0;
    sec_ready = 1'b0;
    busy = 1'b0;
    held_hdr_valid = 1'b0;
    held_sec_valid = 1'b0;
  end

  always @(posedge clk) begin
    // Outputs low from the third edge of a core reset until the clear has ended
    if (core_port_blocked() && (req_ready !== 1'b0 || hdr_valid !== 1'b0 || sec_valid !== 1'b0)) begin
      fail("reader_output_in_reset", $sformatf("reader %0d req_ready %b hdr_valid %b sec_valid %b while the core is in reset or clearing", reader, req_ready, hdr_valid, sec_valid));
    end

    // Display engine resets with the core
    if (!rst_n) begin
      if (!reader_hold_in_reset[reader]) begin
        req_valid <= 1'b0;
        busy = 1'b0;
      end
      pending.delete();
      header_offered.delete();
      first_sector_seen = 1'b0;
      headers_owed = 0;
      bodies_done = 0;
      building.data.delete();
      building.error.delete();
      hdr_ready <= 1'b0;
      sec_ready <= 1'b0;
      held_hdr_valid = 1'b0;
      held_sec_valid = 1'b0;
    end

    if (rst_n || reader_hold_in_reset[reader]) begin
      // Lookup taken at this edge, lost with the reset if the port still took it after the fall
      if (req_valid && req_ready === 1'b1 && !rst_n) begin
        busy = 1'b0;
      end else if (req_valid && req_ready === 1'b1) begin
        model.lookup_accept(current);
        pending.push_back(current.id);
        if (reader_lookups[reader] == 0) begin
          reader_first_accept[reader] = cycle;
        end
        reader_lookups[reader]++;
        reader_last_accept[reader] = cycle;
        progress_cycle = cycle;
        busy = 1'b0;
      end

      // Next lookup
      if (!req_valid || req_ready) begin
        if (!busy && lookup_plan[reader].size() > 0) begin
          current = lookup_plan[reader].pop_front();
          busy = 1'b1;
          gap = current.gap_before;
        end
        if (busy && gap > 0) begin
          gap--;
          req_valid <= 1'b0;
        end else if (busy && chance(reader_valid_pct[reader])) begin
          req_valid <= 1'b1;
          req_tile <= current.tile[12:0];
          req_surface <= current.surface[1:0];
        end else begin
          req_valid <= 1'b0;
        end
      end
    end

    if (rst_n && !core_port_blocked()) begin
      // Header port holds its header until taken
      if (held_hdr_valid && !held_hdr_ready) begin
        if (hdr_valid !== 1'b1 || hdr !== held_hdr || hdr_error !== held_hdr_error) begin
          fail("reader_header_hold", $sformatf("reader %0d header changed or dropped before it was taken (0x%08h to 0x%08h, valid %b)", reader, held_hdr, hdr, hdr_valid));
        end
      end
      if ($isunknown(hdr_valid) || $isunknown(sec_valid) || $isunknown(req_ready)) begin
        fail("reader_unknown", $sformatf("reader %0d control output unknown", reader));
      end

      // Header seen and taken
      if (hdr_valid === 1'b1) begin
        if (pending.size() == 0) begin
          fail("reader_header_unrequested", $sformatf("reader %0d header 0x%08h with no lookup outstanding", reader, hdr));
        end else begin
          if (model.lookups.exists(pending[0]) && model.lookups[pending[0]].valid_cycle < 0 && hdr[31:30] == MODE_COMPRESSED && hdr_error !== 1'b1) begin
            if (headers_owed > 0) begin
              headers_owed--;
            end else begin
              header_offered.push_back(cycle);
            end
          end
          model.lookup_valid(pending[0]);
          if (hdr_ready) begin
            int id;
            int latency;
            id = pending.pop_front();
            latency = int'(model.lookups[id].valid_cycle - model.lookups[id].accept_cycle);
            if (measure_latency) begin
              latency_count++;
              if (latency > latency_max) begin
                latency_max = latency;
              end
            end
            model.lookup_header(id, hdr, hdr_error);
            progress_cycle = cycle;
          end
        end
      end

      // Sector port holds its beat until taken
      if (held_sec_valid && !held_sec_ready) begin
        if (sec_valid !== 1'b1 || sec_data !== held_sec_data || sec_last !== held_sec_last || sec_error !== held_sec_error) begin
          fail("reader_sector_hold", $sformatf("reader %0d sector beat changed or dropped before it was taken", reader));
        end
      end

      // First sector of a body only after the cycle in which its header was first offered
      if (sec_valid === 1'b1 && !first_sector_seen) begin
        if (header_offered.size() == 0) begin
          fail("header_before_body", $sformatf("reader %0d first sector of body %0d%s offered before its compressed header", reader, bodies_done + 1, data_source(sec_data)));
        end else if (header_offered[0] >= cycle) begin
          fail("header_before_body", $sformatf("reader %0d first sector of body %0d%s offered in the cycle in which its header was first offered", reader, bodies_done + 1, data_source(sec_data)));
        end
        first_sector_seen = 1'b1;
      end

      // Sector taken
      if (sec_valid === 1'b1 && sec_ready) begin
        building.data.push_back(sec_data);
        building.error.push_back(sec_error);
        progress_cycle = cycle;
        if (sec_last) begin
          building.cycle = cycle;
          model.body(reader, building);
          bodies_done++;
          first_sector_seen = 1'b0;
          if (header_offered.size() > 0) begin
            void'(header_offered.pop_front());
          end else begin
            headers_owed++;
          end
          building.data.delete();
          building.error.delete();
        end
      end
      held_hdr_valid = hdr_valid;
      held_hdr_ready = hdr_ready;
      held_hdr = hdr;
      held_hdr_error = hdr_error;
      held_sec_valid = sec_valid;
      held_sec_ready = sec_ready;
      held_sec_data = sec_data;
      held_sec_last = sec_last;
      held_sec_error = sec_error;
      hdr_ready <= draw_ready(reader_hdr_ready_pct[reader], reader_hdr_ready_every[reader]);
      sec_ready <= draw_ready(reader_sec_ready_pct[reader], reader_sec_ready_every[reader]);
    end else begin
      hdr_ready <= 1'b0;
      sec_ready <= 1'b0;
      held_hdr_valid = 1'b0;
      held_sec_valid = 1'b0;
    end
    reader_outstanding[reader] = pending.size();
    reader_active[reader] = busy || lookup_plan[reader].size() > 0;
  end

endmodule
