// Header and body reference model
package fba_ref_model_pkg;
  import fba_tb_pkg::*;

  // Result of one lookup, as version indices of its tile
  typedef struct {
    longint accept_cycle;
    longint valid_cycle;
    int low;
    int high;
  } result_t;

  class fba_ref_model;

    // Configuration as last written
    logic [39:0] base[4];
    bit enable[4];
    logic [5:0] expected_error;

    // Writes by serial, and each tile's committed order in this epoch
    write_t writes[int];
    int versions[TILES][$];
    bit contended[TILES];
    bit sticky_contention;
    result_t results[TILES][$];

    // Lookups by id
    lookup_t lookups[int];
    int lookups_open;

    // Compressed headers, read bursts and bodies of each reader, by sequence number
    int compressed_id[2][int];
    read_burst_t read_bursts[2][int];
    body_t bodies[2][int];
    int compressed_count[2];
    int read_burst_count[2];
    int body_count[2];
    int paired_count[2];

    // Write IDs in flight at the fabric
    int id_serial[int];

    function new();
      sticky_contention = 1'b0;
      reset_state();
    endfunction

    // Clear everything that a core reset clears
    function void reset_state();
      for (int s = 0; s < 4; s++) begin
        base[s] = '0;
        enable[s] = 1'b0;
      end
      expected_error = '0;
      for (int t = 0; t < TILES; t++) begin
        versions[t].delete();
        contended[t] = 1'b0;
        results[t].delete();
      end
      lookups.delete();
      lookups_open = 0;
      for (int r = 0; r < 2; r++) begin
        compressed_id[r].delete();
        read_bursts[r].delete();
        bodies[r].delete();
        compressed_count[r] = 0;
        read_burst_count[r] = 0;
        body_count[r] = 0;
        paired_count[r] = 0;
      end
      id_serial.delete();
    endfunction

    function void core_reset();
      epoch++;
      reset_state();
    endfunction

    // Slot address of a tile
    function logic [39:0] slot_address(int surface, int tile);
      return base[surface] + 40'(tile) * SLOT_BYTES;
    endfunction

    // Register update after its write response
    function void set_base(int surface, logic [39:0] value);
      base[surface] = {value[39:10], 10'd0};
    endfunction

    function void set_enable(int surface, bit value);
      enable[surface] = value;
    endfunction

    // First beat of a tile taken at its writer port
    function void write_first(write_t w);
      w.epoch = epoch;
      w.first_cycle = cycle;
      w.accepted = 1'b1;
      w.header = 'x;
      // The sector check comes first, and a tile dropped for its surface is not checked further
      if (w.plan == PLAN_FIRST_NOT_ZERO || w.plan == PLAN_RESUMED || w.plan == PLAN_SOLID_NOT_LAST) begin
        w.dropped = 1'b1;
        expected_error[ERR_SECTOR_0 + w.writer] = 1'b1;
      end else if (!enable[w.surface]) begin
        w.dropped = 1'b1;
        expected_error[ERR_DISABLED_WRITE] = 1'b1;
      end else if (w.plan != PLAN_NORMAL) begin
        w.dropped = 1'b1;
        expected_error[ERR_SECTOR_0 + w.writer] = 1'b1;
      end else begin
        note_contention(w);
        versions[w.tile].push_back(w.serial);
        if (w.solid) begin
          w.header = solid_header(w.color);
        end
      end
      writes[w.serial] = w;
    endfunction

    // A version settled at its slice: compressed ones have their write response, solid ones had 256 cycles
    function bit settled(int serial);
      write_t w;
      w = writes[serial];
      if (w.solid) begin
        return (cycle - w.first_cycle >= CLEAR_CYCLES);
      end
      return w.b_seen;
    endfunction

    // Writes of both writers to one tile in flight together commit in a free order, so
    // order checks on that tile stop until a write of it finds every earlier one settled
    function void note_contention(write_t w);
      bit open_other;
      bit open_any;
      open_other = 1'b0;
      open_any = 1'b0;
      for (int k = 0; k < versions[w.tile].size(); k++) begin
        if (!settled(versions[w.tile][k])) begin
          open_any = 1'b1;
          if (writes[versions[w.tile][k]].writer != w.writer) begin
            open_other = 1'b1;
          end
        end
      end
      if (open_other) begin
        contended[w.tile] = 1'b1;
      end else if (contended[w.tile] && !open_any && !sticky_contention) begin
        contended[w.tile] = 1'b0;
        results[w.tile].delete();
      end
    endfunction

    // Last beat of a tile taken at its writer port
    function void write_last(int serial);
      if (writes.exists(serial)) begin
        writes[serial].last_cycle = cycle;
      end
    endfunction

    // Expected slot address, with the registers of the acceptance cycle
    function logic [39:0] write_address(int serial);
      return slot_address(writes[serial].surface, writes[serial].tile);
    endfunction

    // A whole write burst seen on master m; returns the serial or 0
    function int write_burst(int master, logic [7:0] id, logic [39:0] addr, int len, logic [255:0] beats[$], longint aw_cycle, longint w_cycle);
      int serial;
      write_t w;
      serial = int'(beats[0][31:0]);
      if (!writes.exists(serial)) begin
        fail("fabric_write_data", $sformatf("master %0d burst at 0x%010h carries data of no known write (tag %0d)", master, addr, serial));
        return 0;
      end
      w = writes[serial];
      if (w.epoch != epoch) begin
        fail("fabric_write_reset", $sformatf("master %0d burst of write %0d (tile %0d) from before the core reset", master, serial, w.tile));
        return 0;
      end
      if (w.dropped || w.solid) begin
        fail("fabric_write_unexpected", $sformatf("master %0d burst of write %0d (tile %0d) that must have no fabric traffic (solid %0d, dropped %0d)", master, serial, w.tile, w.solid, w.dropped));
        return 0;
      end
      if (w.burst_seen) begin
        fail("fabric_write_twice", $sformatf("write %0d (tile %0d) burst seen twice", serial, w.tile));
        return 0;
      end
      if (w.last_cycle < 0 || w.last_cycle >= aw_cycle) begin
        fail("fabric_write_early", $sformatf("write %0d (tile %0d) AW at %0d before its last beat was taken (%0d)", serial, w.tile, aw_cycle, w.last_cycle));
      end
      if (len != w.count - 1) begin
        fail("fabric_write_length", $sformatf("write %0d (tile %0d) AWLEN %0d for %0d sectors", serial, w.tile, len, w.count));
      end
      if (addr != write_address(serial)) begin
        fail("fabric_write_address", $sformatf("write %0d tile %0d surface %0d: AWADDR 0x%010h, expected 0x%010h", serial, w.tile, w.surface, addr, write_address(serial)));
      end
      if (id[7:5] != w.tile[2:0]) begin
        fail("fabric_write_id", $sformatf("write %0d tile %0d: AWID 0x%02h does not name slice %0d", serial, w.tile, id, w.tile[2:0]));
      end
      if (beats.size() != w.count) begin
        fail("fabric_write_beats", $sformatf("write %0d (tile %0d) burst of %0d beats for %0d sectors", serial, w.tile, beats.size(), w.count));
      end
      for (int i = 0; i < beats.size() && i < w.count; i++) begin
        if (beats[i] !== sector_data(serial, i)) begin
          fail("fabric_write_sector", $sformatf("write %0d (tile %0d) beat %0d carries tag %0d sector %0d", serial, w.tile, i, beats[i][31:0], beats[i][36:32]));
          break;
        end
      end
      writes[serial].burst_seen = 1'b1;
      writes[serial].burst_master = master;
      writes[serial].aw_cycle = aw_cycle;
      writes[serial].w_cycle = w_cycle;
      return serial;
    endfunction

    // Write response given for a serial
    function void write_response(int serial, bit error);
      if (!writes.exists(serial)) begin
        return;
      end
      writes[serial].b_seen = 1'b1;
      writes[serial].b_cycle = cycle;
      writes[serial].b_error = error;
      writes[serial].header = error ? 32'd0 : compressed_header(writes[serial].count);
      if (error) begin
        expected_error[ERR_B_RESPONSE] = 1'b1;
      end
    endfunction

    // Lookup taken at its reader port
    function void lookup_accept(lookup_t l);
      l.epoch = epoch;
      l.accept_cycle = cycle;
      l.serial = -1;
      lookups[l.id] = l;
      lookups_open++;
    endfunction

    function void lookup_valid(int id);
      if (lookups.exists(id) && lookups[id].valid_cycle < 0) begin
        lookups[id].valid_cycle = cycle;
      end
    endfunction

    // Version index of a serial in its tile's order, -1 if none
    function int version_index(int tile, int serial);
      for (int i = 0; i < versions[tile].size(); i++) begin
        if (versions[tile][i] == serial) begin
          return i + 1;
        end
      end
      return -1;
    endfunction

    // Newest version that the slice surely took before the lookup was accepted
    function int fresh_index(int tile, longint accept_cycle);
      longint evidence;
      evidence = -1;
      for (int i = versions[tile].size(); i >= 1; i--) begin
        write_t w;
        w = writes[versions[tile][i - 1]];
        if (!w.solid && w.burst_seen && (evidence < 0 || w.aw_cycle < evidence)) begin
          evidence = w.aw_cycle;
        end
        if (evidence >= 0 && evidence <= accept_cycle) begin
          return i;
        end
      end
      return 0;
    endfunction

    // Header of version k is visible at the port in this cycle
    function bit version_visible(int tile, int k, longint valid_cycle);
      write_t w;
      if (k == 0) begin
        return 1'b1;
      end
      w = writes[versions[tile][k - 1]];
      if (w.solid) begin
        return (w.first_cycle < valid_cycle);
      end
      return (w.b_seen && w.b_cycle < valid_cycle);
    endfunction

    // Settle a lookup on one of its candidate versions
    function void resolve(int id, int candidates[$]);
      lookup_t l;
      int feasible[$];
      int fresh;
      int low;
      int high;
      string list;
      l = lookups[id];
      fresh = fresh_index(l.tile, l.accept_cycle);
      list = "";
      foreach (candidates[i]) begin
        list = {list, $sformatf(" %0d", candidates[i])};
        if (!version_visible(l.tile, candidates[i], l.valid_cycle)) begin
          continue;
        end
        if (!contended[l.tile] && candidates[i] < fresh) begin
          continue;
        end
        feasible.push_back(candidates[i]);
      end
      if (feasible.size() == 0) begin
        fail("lookup_version", $sformatf("reader %0d lookup %0d of tile %0d (accepted %0d, header valid %0d) returned 0x%08h: versions%s of %0d, none visible or as new as version %0d that the slice had taken",
                                         l.reader, id, l.tile, l.accept_cycle, l.valid_cycle, l.header, list, versions[l.tile].size(), fresh));
        lookups_open--;
        return;
      end
      low = feasible[0];
      high = feasible[0];
      foreach (feasible[i]) begin
        if (feasible[i] < low) begin
          low = feasible[i];
        end
        if (feasible[i] > high) begin
          high = feasible[i];
        end
      end

      // Check order against lookups of the same tile
      if (!contended[l.tile]) begin
        for (int i = 0; i < results[l.tile].size(); i++) begin
          result_t e;
          e = results[l.tile][i];
          if (e.valid_cycle < l.accept_cycle && high < e.low) begin
            fail("lookup_order", $sformatf("reader %0d lookup %0d of tile %0d accepted at %0d returned version %0d, older than version %0d returned at %0d",
                                           l.reader, id, l.tile, l.accept_cycle, high, e.low, e.valid_cycle));
          end
          if (l.valid_cycle < e.accept_cycle && low > e.high) begin
            fail("lookup_order", $sformatf("reader %0d lookup %0d of tile %0d returned version %0d at %0d, newer than version %0d of a lookup accepted later at %0d",
                                           l.reader, id, l.tile, low, l.valid_cycle, e.high, e.accept_cycle));
          end
        end
      end
      results[l.tile].push_back('{l.accept_cycle, l.valid_cycle, low, high});
      if (results[l.tile].size() > 32) begin
        void'(results[l.tile].pop_front());
      end
      lookups[id].serial = (high == 0) ? 0 : versions[l.tile][high - 1];
      lookups_open--;
    endfunction

    // Header taken at reader port r
    function void lookup_header(int id, logic [31:0] header, bit hdr_error);
      lookup_t l;
      int candidates[$];
      if (!lookups.exists(id)) begin
        fail("reader_header", $sformatf("header 0x%08h with no lookup outstanding", header));
        return;
      end
      lookups[id].header_cycle = cycle;
      lookups[id].header = header;
      lookups[id].hdr_error = hdr_error;
      l = lookups[id];

      // Disabled surface: error flag, zero header, no body
      if (!enable[l.surface]) begin
        if (!hdr_error || header !== 32'd0) begin
          fail("reader_disabled", $sformatf("reader %0d lookup of tile %0d on disabled surface %0d: header 0x%08h error %0d, expected 0 with the error flag",
                                            l.reader, l.tile, l.surface, header, hdr_error));
        end
        expected_error[ERR_DISABLED_LOOKUP] = 1'b1;
        lookups[id].serial = -2;
        lookups_open--;
        return;
      end
      if (hdr_error !== 1'b0) begin
        fail("reader_header_error", $sformatf("reader %0d lookup of tile %0d on enabled surface %0d flagged as an error", l.reader, l.tile, l.surface));
      end
      if ($isunknown(header) || header[31:30] == 2'd3 || header[29:24] != 6'd0) begin
        fail("reader_header_format", $sformatf("reader %0d tile %0d: header 0x%08h has a reserved mode or nonzero bits [29:24]", l.reader, l.tile, header));
        lookups_open--;
        return;
      end
      case (header[31:30])
        MODE_CLEAR: begin
          if (header[23:0] != 24'd0) begin
            fail("reader_header_format", $sformatf("reader %0d tile %0d: clear header 0x%08h is not zero", l.reader, l.tile, header));
          end
          candidates.push_back(0);
          for (int i = 1; i <= versions[l.tile].size(); i++) begin
            write_t w;
            w = writes[versions[l.tile][i - 1]];
            if (!w.solid && w.b_seen && w.b_error) begin
              candidates.push_back(i);
            end
          end
          resolve(id, candidates);
        end
        MODE_SOLID: begin
          int serial;
          serial = int'(header[23:0]);
          if (!writes.exists(serial) || writes[serial].tile != l.tile || !writes[serial].solid || writes[serial].epoch != epoch || writes[serial].dropped) begin
            fail("reader_solid_color", $sformatf("reader %0d tile %0d: solid header 0x%08h with a colour that no solid write of this tile carried", l.reader, l.tile, header));
            lookups_open--;
            return;
          end
          candidates.push_back(version_index(l.tile, serial));
          resolve(id, candidates);
        end
        default: begin
          if (header[5:0] < 1 || header[5:0] > 32 || header[23:6] != 18'd0) begin
            fail("reader_header_format", $sformatf("reader %0d tile %0d: compressed header 0x%08h has no count from 1 to 32", l.reader, l.tile, header));
          end
          lookups[id].compressed = 1'b1;
          compressed_id[l.reader][compressed_count[l.reader]] = id;
          compressed_count[l.reader]++;
          pair(l.reader);
        end
      endcase
    endfunction

    // Read burst seen on master r
    function void read_burst(int reader, read_burst_t burst);
      read_bursts[reader][read_burst_count[reader]] = burst;
      read_burst_count[reader]++;
      pair(reader);
    endfunction

    // Body seen on sector port r
    function void body(int reader, body_t b);
      bodies[reader][body_count[reader]] = b;
      body_count[reader]++;
      pair(reader);
    endfunction

    // Match compressed headers with their read bursts and bodies, in order
    function void pair(int reader);
      while (compressed_id[reader].exists(paired_count[reader]) && read_bursts[reader].exists(paired_count[reader]) && bodies[reader].exists(paired_count[reader])) begin
        int n;
        int id;
        read_burst_t ar;
        body_t b;
        lookup_t l;
        int count;
        int candidates[$];
        n = paired_count[reader];
        id = compressed_id[reader][n];
        ar = read_bursts[reader][n];
        b = bodies[reader][n];
        compressed_id[reader].delete(n);
        read_bursts[reader].delete(n);
        bodies[reader].delete(n);
        paired_count[reader]++;
        l = lookups[id];
        count = int'(l.header[5:0]);

        // Read burst of the header
        if (ar.addr != slot_address(l.surface, l.tile) || ar.len != count - 1) begin
          fail("fabric_read_burst", $sformatf("reader %0d tile %0d surface %0d header 0x%08h: ARADDR 0x%010h ARLEN %0d, expected 0x%010h and %0d",
                                              reader, l.tile, l.surface, l.header, ar.addr, ar.len, slot_address(l.surface, l.tile), count - 1));
        end

        // Body length and error flags
        if (b.data.size() != count) begin
          fail("reader_body_length", $sformatf("reader %0d tile %0d: %0d sectors with sec_last for header count %0d", reader, l.tile, b.data.size(), count));
          lookups_open--;
          continue;
        end
        foreach (b.error[i]) begin
          bit expected;
          expected = ar.error && i >= ar.error_beat;
          if (b.error[i] !== expected) begin
            fail("reader_sector_error", $sformatf("reader %0d tile %0d beat %0d: sec_error %0d, the fabric answered an error from beat %0d", reader, l.tile, i, b.error[i], ar.error ? ar.error_beat : -1));
            break;
          end
        end
        if (ar.error) begin
          expected_error[ERR_R_RESPONSE] = 1'b1;
          for (int i = 1; i <= versions[l.tile].size(); i++) begin
            write_t w;
            w = writes[versions[l.tile][i - 1]];
            if (!w.solid && w.count == count) begin
              candidates.push_back(i);
            end
          end
          if (candidates.size() == 0) begin
            fail("reader_body_version", $sformatf("reader %0d tile %0d: compressed header 0x%08h matches no write of the tile", reader, l.tile, l.header));
            lookups_open--;
            continue;
          end
          resolve(id, candidates);
          continue;
        end

        // Body must be the whole body of one committed write of this tile
        begin
          int serial;
          int k;
          write_t w;
          serial = int'(b.data[0][31:0]);
          k = version_index(l.tile, serial);
          if (k < 0) begin
            fail("reader_body_version", $sformatf("reader %0d tile %0d header 0x%08h: body carries tag %0d, no committed write of this tile", reader, l.tile, l.header, serial));
            lookups_open--;
            continue;
          end
          w = writes[serial];
          if (w.count != count || w.b_error) begin
            fail("reader_body_header", $sformatf("reader %0d tile %0d: header 0x%08h but the body is of write %0d with %0d sectors (B error %0d)", reader, l.tile, l.header, serial, w.count, w.b_error));
          end
          for (int i = 0; i < count; i++) begin
            if (b.data[i] !== sector_data(serial, i)) begin
              fail("reader_body_data", $sformatf("reader %0d tile %0d write %0d sector %0d: tag %0d sector %0d, data differs", reader, l.tile, serial, i, b.data[i][31:0], b.data[i][36:32]));
              break;
            end
          end
          candidates.push_back(k);
          resolve(id, candidates);
        end
      end
    endfunction

    // Check that nothing is left unanswered
    function void check_idle(string where);
      for (int r = 0; r < 2; r++) begin
        if (compressed_count[r] != paired_count[r] || read_burst_count[r] != paired_count[r] || body_count[r] != paired_count[r]) begin
          fail("reader_idle", $sformatf("%s: reader %0d has %0d compressed headers, %0d read bursts and %0d bodies", where, r, compressed_count[r], read_burst_count[r], body_count[r]));
        end
      end
      if (lookups_open != 0) begin
        fail("reader_idle", $sformatf("%s: %0d lookups not settled", where, lookups_open));
      end
      foreach (writes[s]) begin
        write_t w;
        w = writes[s];
        if (w.epoch == epoch && w.accepted && !w.dropped && !w.solid && !w.b_seen) begin
          fail("writer_idle", $sformatf("%s: write %0d of tile %0d has no write response", where, s, w.tile));
        end
      end
    endfunction

    // Newest version of a tile in this epoch, as a serial (0: reset value)
    function int newest_serial(int tile);
      if (versions[tile].size() == 0) begin
        return 0;
      end
      return versions[tile][versions[tile].size() - 1];
    endfunction

    // Expected header of a tile when nothing is in flight
    function logic [31:0] newest_header(int tile);
      int serial;
      serial = newest_serial(tile);
      if (serial == 0) begin
        return 32'd0;
      end
      return writes[serial].header;
    endfunction

  endclass

  // The one model that every driver and monitor shares
  fba_ref_model model = new();

endpackage
