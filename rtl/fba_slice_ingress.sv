// Slice write ingress
module fba_slice_ingress
  import fba_pkg::*;
#(
  parameter int ENTRY_BITS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Write beat port
  input  logic                  wb_valid,
  input  logic [255:0]          wb_data,
  input  logic [9:0]            wb_tile,
  input  logic [1:0]            wb_surface,
  input  logic [4:0]            wb_sector,
  input  logic                  wb_solid,
  input  logic                  wb_last,
  input  logic                  wb_writer,
  input  logic [23:0]           wb_color,
  output logic                  wb_credit,
  output logic [1:0]            wb_taken,

  // Configuration
  input  logic [3:0]            conf_enable,
  input  logic [29:0]           conf_base [SURFACES],
  input  logic [2:0]            conf_slice,

  // Ordering and resources for the head
  input  logic                  table_hit,
  input  logic                  commit_hit,
  input  logic                  read_list_hit,
  input  logic                  free_valid,
  input  logic [ENTRY_BITS-1:0] free_entry,
  input  logic [6:0]            read_pointer,

  // First beat at the head
  output logic                  head_start,
  output logic                  head_load,
  output logic [9:0]            head_tile,
  output logic                  head_solid,
  output logic [29:0]           head_value,
  output logic                  head_holds_lookup,
  output logic                  allocate,
  output logic                  head_taken,

  // Body progress
  output logic                  count_enable,
  output logic [ENTRY_BITS-1:0] count_entry,
  output logic [5:0]            count_value,
  output logic                  abandon,
  output logic [ENTRY_BITS-1:0] abandon_entry,

  // Sector buffer write
  output logic                  buffer_write,
  output logic [5:0]            buffer_address,
  output logic [255:0]          buffer_data,

  // Completed bodies
  output logic                  burst_push,
  output logic [ENTRY_BITS-1:0] burst_entry,
  output logic                  bo_queued,
  output logic [4:0]            bo_queued_len,

  // Error pulses
  output logic                  err_disabled_write,
  output logic [1:0]            err_sector
);

  typedef enum logic [1:0] {
    TILE_IDLE = 2'd0,
    TILE_OPEN = 2'd1,
    TILE_DROP = 2'd2
  } tile_state_t;

  logic [255:0]          fifo_data [INGRESS_CREDITS];
  logic [INGRESS_CREDITS-1:0] fifo_load;
  logic [INGRESS_CREDITS-1:0] fifo_clk;
  logic [1:0]            fifo_write_slot;
  logic [1:0]            fifo_read_slot;

  logic [INGRESS_CREDITS-1:0] desc_valid;
  logic [9:0]            desc_tile [INGRESS_CREDITS];
  logic [1:0]            desc_surface [INGRESS_CREDITS];
  logic [4:0]            desc_sector [INGRESS_CREDITS];
  logic                  desc_solid [INGRESS_CREDITS];
  logic                  desc_last [INGRESS_CREDITS];
  logic                  desc_writer [INGRESS_CREDITS];
  logic [23:0]           desc_color [INGRESS_CREDITS];
  logic [INGRESS_CREDITS-1:0] shifted_valid;
  logic [9:0]            shifted_tile [INGRESS_CREDITS];
  logic [1:0]            shifted_surface [INGRESS_CREDITS];
  logic [4:0]            shifted_sector [INGRESS_CREDITS];
  logic                  shifted_solid [INGRESS_CREDITS];
  logic                  shifted_last [INGRESS_CREDITS];
  logic                  shifted_writer [INGRESS_CREDITS];
  logic [23:0]           shifted_color [INGRESS_CREDITS];
  logic [INGRESS_CREDITS-1:0] insert;

  logic                  head_valid;
  logic [1:0]            head_surface;
  logic [4:0]            head_sector;
  logic                  head_last;
  logic                  head_writer;
  logic [23:0]           head_color;
  logic                  head_enabled;
  logic [29:0]           head_slot;

  tile_state_t           state;
  tile_state_t           state_next;
  logic [5:0]            beat_count;
  logic [ENTRY_BITS-1:0] open_entry;
  logic [6:0]            open_start;
  logic [6:0]            write_pointer;
  logic [6:0]            buffer_used;
  logic                  space_ok;
  logic                  resource_ok;
  logic                  order_ok;

  logic                  head_first;
  logic                  head_solid_open;
  logic                  start_disabled;
  logic                  start_bad;
  logic                  body_beat;
  logic                  body_good;
  logic                  body_bad;
  logic                  drop_beat;
  logic                  accept_body;
  logic                  write_beat;
  logic                  drop_any;
  logic                  pop;
  logic                  taken;

  logic                  stage_write;
  logic [5:0]            stage_address;
  logic [1:0]            stage_slot;
  logic                  stage_last;
  logic [ENTRY_BITS-1:0] stage_entry;

  // Load each data slot straight from the port, so that the slot is the port register
  always_comb begin
    for (int k = 0; k < INGRESS_CREDITS; k++) begin
      fifo_load[k] = wb_valid && fifo_write_slot == k[1:0];
    end
  end

  for (genvar k = 0; k < INGRESS_CREDITS; k++) begin : g_slot
    logic [255:0] data;

    fba_clock_gate u_gate (
      .clk(clk),
      .enable(fifo_load[k] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(fifo_clk[k])
    );

    always_ff @(posedge fifo_clk[k]) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= wb_data;
      end
    end

    assign fifo_data[k] = data;
  end

  // Move the data slot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_slot <= '0;
      fifo_read_slot <= '0;
    end else begin
      fifo_write_slot <= fifo_write_slot + {1'b0, wb_valid};
      fifo_read_slot <= fifo_read_slot + {1'b0, pop};
    end
  end

  // Shift the beat descriptors on a pop, so that the head comes straight from slot 0
  always_comb begin
    for (int i = 0; i < INGRESS_CREDITS - 1; i++) begin
      shifted_valid[i] = pop ? desc_valid[i + 1] : desc_valid[i];
      shifted_tile[i] = pop ? desc_tile[i + 1] : desc_tile[i];
      shifted_surface[i] = pop ? desc_surface[i + 1] : desc_surface[i];
      shifted_sector[i] = pop ? desc_sector[i + 1] : desc_sector[i];
      shifted_solid[i] = pop ? desc_solid[i + 1] : desc_solid[i];
      shifted_last[i] = pop ? desc_last[i + 1] : desc_last[i];
      shifted_writer[i] = pop ? desc_writer[i + 1] : desc_writer[i];
      shifted_color[i] = pop ? desc_color[i + 1] : desc_color[i];
    end
    shifted_valid[INGRESS_CREDITS - 1] = pop ? 1'b0 : desc_valid[INGRESS_CREDITS - 1];
    shifted_tile[INGRESS_CREDITS - 1] = desc_tile[INGRESS_CREDITS - 1];
    shifted_surface[INGRESS_CREDITS - 1] = desc_surface[INGRESS_CREDITS - 1];
    shifted_sector[INGRESS_CREDITS - 1] = desc_sector[INGRESS_CREDITS - 1];
    shifted_solid[INGRESS_CREDITS - 1] = desc_solid[INGRESS_CREDITS - 1];
    shifted_last[INGRESS_CREDITS - 1] = desc_last[INGRESS_CREDITS - 1];
    shifted_writer[INGRESS_CREDITS - 1] = desc_writer[INGRESS_CREDITS - 1];
    shifted_color[INGRESS_CREDITS - 1] = desc_color[INGRESS_CREDITS - 1];
  end

  // Insert the port beat behind the last valid descriptor
  always_comb begin
    for (int i = 0; i < INGRESS_CREDITS; i++) begin
      if (i == 0) begin
        insert[i] = wb_valid && !shifted_valid[i];
      end else begin
        insert[i] = wb_valid && !shifted_valid[i] && shifted_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= '0;
      for (int i = 0; i < INGRESS_CREDITS; i++) begin
        desc_tile[i] <= '0;
        desc_surface[i] <= '0;
        desc_sector[i] <= '0;
        desc_solid[i] <= 1'b0;
        desc_last[i] <= 1'b0;
        desc_writer[i] <= 1'b0;
        desc_color[i] <= '0;
      end
    end else begin
      desc_valid <= shifted_valid | insert;
      for (int i = 0; i < INGRESS_CREDITS; i++) begin
        if (insert[i]) begin
          desc_tile[i] <= wb_tile;
          desc_surface[i] <= wb_surface;
          desc_sector[i] <= wb_sector;
          desc_solid[i] <= wb_solid;
          desc_last[i] <= wb_last;
          desc_writer[i] <= wb_writer;
          desc_color[i] <= wb_color;
        end else begin
          desc_tile[i] <= shifted_tile[i];
          desc_surface[i] <= shifted_surface[i];
          desc_sector[i] <= shifted_sector[i];
          desc_solid[i] <= shifted_solid[i];
          desc_last[i] <= shifted_last[i];
          desc_writer[i] <= shifted_writer[i];
          desc_color[i] <= shifted_color[i];
        end
      end
    end
  end

  // Read the head beat
  assign head_valid = desc_valid[0];
  assign head_tile = desc_tile[0];
  assign head_surface = desc_surface[0];
  assign head_sector = desc_sector[0];
  assign head_solid = desc_solid[0];
  assign head_last = desc_last[0];
  assign head_writer = desc_writer[0];
  assign head_color = desc_color[0];
  assign head_enabled = conf_enable[head_surface];

  // Compute the slot address at acceptance
  // The slot of tile 8 x head_tile + slice number
  assign head_slot = conf_base[head_surface] + {17'd0, head_tile, conf_slice};
  assign head_value = head_solid ? {6'd0, head_color} : head_slot;

  // Classify the head beat, checking the sector before the surface
  assign head_first = head_valid && state == TILE_IDLE;
  assign head_solid_open = head_solid && !head_last;
  assign head_load = head_first && head_enabled && head_sector == 5'd0;
  assign head_start = head_load && !head_solid_open;
  assign start_disabled = head_first && !head_enabled && head_sector == 5'd0 && !head_solid_open;
  assign start_bad = head_first && (head_sector != 5'd0 || head_solid_open);
  assign body_beat = head_valid && state == TILE_OPEN;
  assign body_good = body_beat && {1'b0, head_sector} == beat_count;
  assign body_bad = body_beat && {1'b0, head_sector} != beat_count;
  assign drop_beat = head_valid && state == TILE_DROP;

  // Decide the head beat
  assign buffer_used = write_pointer - read_pointer;
  assign space_ok = buffer_used < 7'd64;
  assign resource_ok = free_valid && (head_solid || space_ok);
  assign order_ok = !table_hit && !commit_hit && !read_list_hit;
  assign allocate = head_start && order_ok && resource_ok;
  assign accept_body = body_good && space_ok;
  assign write_beat = (allocate && !head_solid) || accept_body;
  assign drop_any = start_disabled || start_bad || body_bad || drop_beat;
  assign pop = allocate || accept_body || drop_any;
  assign taken = allocate || start_disabled || start_bad;
  assign head_taken = taken;

  // Hold a matching lookup unless the first beat waits only for a read list entry
  assign head_holds_lookup = head_start && !(read_list_hit && !table_hit && !commit_hit && resource_ok);

  // Follow the tile
  always_comb begin
    state_next = state;
    if (allocate) begin
      if (head_last) begin
        state_next = TILE_IDLE;
      end else begin
        state_next = TILE_OPEN;
      end
    end else if (accept_body && head_last) begin
      state_next = TILE_IDLE;
    end else if (drop_any) begin
      if (head_last) begin
        state_next = TILE_IDLE;
      end else begin
        state_next = TILE_DROP;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= TILE_IDLE;
      beat_count <= '0;
      open_entry <= '0;
      open_start <= '0;
      write_pointer <= '0;
    end else begin
      state <= state_next;
      if (allocate) begin
        beat_count <= 6'd1;
        open_entry <= free_entry;
        open_start <= write_pointer;
      end else if (accept_body) begin
        beat_count <= beat_count + 6'd1;
      end
      if (body_bad) begin
        write_pointer <= open_start;
      end else if (write_beat) begin
        write_pointer <= write_pointer + 7'd1;
      end
    end
  end

  // Write the entry count ahead of acceptance, since only the accepted last beat leaves it final
  // The free entry is loaded for any sector-0 first beat, which keeps the solid check off the clock
  // gate enables.
  assign count_enable = (head_load && free_valid) || state == TILE_OPEN;
  assign count_entry = state == TILE_OPEN ? open_entry : free_entry;
  assign count_value = state == TILE_OPEN ? beat_count + 6'd1 : 6'd1;

  // Abandon a tile whose sectors break the sequence
  assign abandon = body_bad;
  assign abandon_entry = open_entry;

  // Stage the buffer write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write <= 1'b0;
      stage_address <= '0;
      stage_slot <= '0;
      stage_last <= 1'b0;
      stage_entry <= '0;
    end else begin
      stage_write <= write_beat;
      stage_address <= write_pointer[5:0];
      stage_slot <= fifo_read_slot;
      stage_last <= head_last;
      stage_entry <= allocate ? free_entry : open_entry;
    end
  end

  // Take the data from the popped slot, which the column stage cannot refill before the next edge
  assign buffer_write = stage_write;
  assign buffer_address = stage_address;
  assign buffer_data = fifo_data[stage_slot];

  // Queue the burst once the last sector is in the buffer
  assign burst_push = stage_write && stage_last;
  assign burst_entry = stage_entry;

  // Register the port pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_credit <= 1'b0;
      wb_taken <= '0;
      bo_queued <= 1'b0;
      bo_queued_len <= '0;
      err_disabled_write <= 1'b0;
      err_sector <= '0;
    end else begin
      wb_credit <= pop;
      wb_taken[0] <= taken && !head_writer;
      wb_taken[1] <= taken && head_writer;
      bo_queued <= write_beat && head_last;
      if (write_beat && head_last) begin
        bo_queued_len <= head_sector;
      end
      err_disabled_write <= start_disabled;
      err_sector[0] <= (start_bad || body_bad) && !head_writer;
      err_sector[1] <= (start_bad || body_bad) && head_writer;
    end
  end

endmodule
