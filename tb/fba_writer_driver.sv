// Writer port driver
module fba_writer_driver
  import fba_tb_pkg::*;
  import fba_ref_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int           writer,
  output logic         valid,
  output logic [255:0] data,
  output logic [12:0]  tile,
  output logic [1:0]   surface,
  output logic [4:0]   sector,
  output logic         solid,
  output logic [23:0]  color,
  output logic         last,
  input  logic         ready
);

  write_t current;
  bit busy = 1'b0;
  bit first_pending = 1'b0;
  bit resumed = 1'b0;
  int beat = 0;
  int gap = 0;

  initial begin
    valid = 1'b0;
    data = '0;
    tile = '0;
    surface = '0;
    sector = '0;
    solid = 1'b0;
    color = '0;
    last = 1'b0;
    busy = 1'b0;
  end

  // Sector field of a beat, with the planned fault
  function automatic int sector_field(write_t w, int index);
    case (w.plan)
      PLAN_FIRST_NOT_ZERO: return index + 1;
      PLAN_SECTOR_GAP: return (index >= w.fault_beat) ? index + 1 : index;
      default: return index;
    endcase
  endfunction

  // Drive one beat of the current tile
  // A later beat may carry another tile's descriptor with solid and colour inverted, which the
  // port must ignore. A solid tile planned without wrN_last shows solid on its first beat only.
  task automatic show_beat();
    bit foreign;
    foreign = (current.later_tile >= 0 && beat > 0 && beat >= current.later_from);
    valid <= 1'b1;
    data <= sector_data(current.serial, beat);
    tile <= foreign ? current.later_tile[12:0] : current.tile[12:0];
    surface <= foreign ? current.later_surface[1:0] : current.surface[1:0];
    sector <= sector_field(current, beat);
    if (foreign) begin
      solid <= !current.solid;
    end else begin
      solid <= current.solid && (beat == 0 || current.plan != PLAN_SOLID_NOT_LAST);
    end
    color <= foreign ? ~current.color : current.color;
    last <= (beat == current.count - 1);
  endtask

  always @(posedge clk) begin
    // Ready low from the third edge of a core reset until the clear has ended
    if (core_port_blocked() && ready !== 1'b0) begin
      fail("writer_ready_in_reset", $sformatf("writer %0d ready is %b while the core is in reset or clearing", writer, ready));
    end

    // Render back-end resets with the core unless the run keeps it going
    if (!rst_n && !writer_hold_in_reset[writer]) begin
      valid <= 1'b0;
      busy = 1'b0;
    end else begin
      // A tile cut by the reset goes on as a new tile from its next beat
      if (!rst_n && busy && beat > current.start_beat) begin
        resumed = 1'b1;
        first_pending = 1'b1;
      end

      // Known ready once the reset has acted
      if (rst_n && !core_port_blocked() && $isunknown(ready)) begin
        fail("writer_unknown", $sformatf("writer %0d ready unknown", writer));
      end

      // Beat taken at this edge, lost with the reset if the port still took it after the fall
      if (valid && ready === 1'b1) begin
        if (first_pending && rst_n) begin
          write_t record;
          record = current;
          if (resumed) begin
            record.plan = PLAN_RESUMED;
          end
          model.write_first(record);
          first_pending = 1'b0;
          resumed = 1'b0;
        end
        if (writer_beats[writer] == 0) begin
          writer_first_accept[writer] = cycle;
        end
        writer_beats[writer]++;
        writer_last_accept[writer] = cycle;
        progress_cycle = cycle;
        if (beat == current.count - 1) begin
          model.write_last(current.serial);
          writer_tiles[writer]++;
          busy = 1'b0;
        end
        beat++;
      end

      // Next beat
      if (!valid || ready) begin
        if (!busy && write_plan[writer].size() > 0) begin
          current = write_plan[writer].pop_front();
          busy = 1'b1;
          first_pending = 1'b1;
          resumed = 1'b0;
          beat = current.start_beat;
          gap = current.gap_before;
        end
        if (busy && gap > 0) begin
          gap--;
          valid <= 1'b0;
        end else if (busy && !writer_pause[writer] && chance(writer_valid_pct[writer])) begin
          show_beat();
        end else begin
          valid <= 1'b0;
        end
      end
    end
    writer_active[writer] = busy || write_plan[writer].size() > 0;
  end

endmodule
