// Reader port
module fba_reader_port (
  input  logic                  core_clk,
  input  logic                  core_reset_n,
  input  logic                  scan_en,
  input  logic                  ready_enable,

  // Request pins
  input  logic                  req_valid,
  input  logic [12:0]           req_tile,
  input  logic [1:0]            req_surface,
  output logic                  req_ready,

  // Header pins
  output logic                  hdr_valid,
  output logic [31:0]           hdr,
  output logic                  hdr_error,
  input  logic                  hdr_ready,

  // Lookups to the slices
  output logic [7:0]            lk_valid,
  output logic [9:0]            lk_tile,
  output logic [1:0]            lk_surface,

  // Header answers from the slices
  input  logic [7:0]            hd_valid,
  input  logic [7:0][31:0]      hd_header,
  input  logic [7:0]            hd_error,
  input  logic [7:0][3:0]       hd_index,

  // Read-done to the slices
  output logic [7:0]            rdone_valid,
  output logic [3:0]            rdone_index,

  // Surface bases, base[39:10] of surface s at [30*s +: 30]
  input  logic [119:0]          surface_base,

  // Sector reads on this reader's master
  output logic                  ar_valid,
  output logic [29:0]           ar_address,
  output logic [4:0]            ar_length,
  input  logic                  ar_ready,
  input  logic                  last_arrived
);

  import fba_pkg::*;

  localparam int ORDER_DEPTH = 16;
  localparam int OUTSTANDING = LOOKUP_QUEUE_DEPTH;
  localparam int COUNT_BITS = $clog2(OUTSTANDING + 1);
  localparam int POSITION_BITS = $clog2(OUTSTANDING);
  localparam int AR_DEPTH = 4;
  localparam int DONE_DEPTH = 87;
  localparam int DONE_BITS = $clog2(DONE_DEPTH);
  localparam int REQUEST_BITS = 13 + 2;
  localparam int ANSWER_BITS = 32 + 1 + 4;
  localparam int HEADER_BITS = 32 + 1;
  localparam int READ_BITS = 30 + 5;

  // Request register and spare
  logic req_fire;
  logic issue;
  logic main_valid;
  logic main_load;
  logic main_clk;
  logic [REQUEST_BITS-1:0] main_request;
  logic skid_valid;
  logic skid_valid_next;
  logic skid_open;
  logic skid_clk;
  logic [REQUEST_BITS-1:0] skid_request;
  logic [12:0] main_tile;
  logic [1:0] main_surface;
  logic [2:0] main_slice;

  // Outstanding lookups per slice
  logic [7:0][COUNT_BITS-1:0] outstanding;
  logic [7:0][COUNT_BITS-1:0] outstanding_next;
  logic [7:0] slice_room;
  logic [7:0] slice_pop;

  // Order places, each with the answer to its lookup
  logic [ORDER_DEPTH-1:0][REQUEST_BITS-1:0] order_request;
  logic [ORDER_DEPTH-1:0][ANSWER_BITS-1:0] order_answer;
  logic [ORDER_DEPTH-1:0] waiting;
  logic [ORDER_DEPTH-1:0] answered;
  logic [ORDER_DEPTH-1:0] land;
  logic [ORDER_DEPTH-1:0] heads;
  logic [3:0] order_write;
  logic [3:0] order_read;
  logic [4:0] order_count;
  logic [4:0] order_count_next;
  logic order_room;
  logic order_valid;

  // Order positions of each slice's outstanding lookups
  logic [7:0][OUTSTANDING-1:0][3:0] position;
  logic [7:0][POSITION_BITS-1:0] position_write;
  logic [7:0][POSITION_BITS-1:0] position_read;
  logic [7:0][3:0] next_place;

  // In-order select
  logic select;
  logic [12:0] select_tile;
  logic [1:0] select_surface;
  logic [2:0] select_slice;
  logic [31:0] select_header;
  logic select_error;
  logic [3:0] select_index;
  logic select_compressed;

  // Header output register and spare
  logic out_fire;
  logic out_free;
  logic out_skid_valid;
  logic out_skid_load;
  logic out_skid_clk;
  logic [HEADER_BITS-1:0] out_skid_header;
  logic [HEADER_BITS-1:0] out_header;
  logic read_held;

  // Answer register for a compressed body
  logic answer_valid;
  logic answer_clk;
  logic [12:0] answer_tile;
  logic [1:0] answer_surface;
  logic [4:0] answer_length;
  logic [2:0] answer_slice;
  logic [3:0] answer_index;
  logic [29:0] answer_base;
  logic [29:0] answer_address;

  // Sector read queue and spine register
  logic [AR_DEPTH-1:0][READ_BITS-1:0] ar_queue;
  logic [1:0] ar_write;
  logic [1:0] ar_read;
  logic [2:0] ar_count;
  logic [2:0] ar_count_next;
  logic ar_room;
  logic ar_any;
  logic ar_fire;
  logic ar_pop;
  logic ar_single;
  logic ar_head_held;
  logic spine_load;
  logic [READ_BITS-1:0] spine_read;

  // Read-done queue
  logic [DONE_DEPTH-1:0][6:0] done_entry;
  logic [DONE_BITS-1:0] done_write;
  logic [DONE_BITS-1:0] done_read;
  logic [DONE_BITS-1:0] done_count;
  logic [DONE_BITS-1:0] done_count_next;
  logic done_room;
  logic done_any;
  logic done_pop;
  logic rdone_clk;
  logic [2:0] done_slice;

  // Accept requests into the request register, with a spare behind it
  assign req_fire = req_valid && req_ready;
  assign main_tile = main_request[14:2];
  assign main_surface = main_request[1:0];
  assign main_slice = main_tile[2:0];
  assign issue = main_valid && slice_room[main_slice] && order_room;
  assign main_load = !main_valid || issue;
  assign skid_valid_next = skid_valid ? !issue : (req_fire && main_valid && !issue);
  assign skid_open = !skid_valid && main_valid && !issue;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid <= skid_valid || req_fire;
      end
      skid_valid <= skid_valid_next;
      req_ready <= ready_enable && !skid_valid_next;
    end
  end

  // Clock the request registers whenever they may load, since req_valid is a pin
  fba_clock_gate u_main_gate (
    .clk(core_clk),
    .enable(main_load),
    .test_enable(scan_en),
    .gated_clk(main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      main_request <= skid_request;
    end else begin
      main_request <= {req_tile, req_surface};
    end
  end

  fba_clock_gate u_skid_gate (
    .clk(core_clk),
    .enable(skid_open),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_request <= {req_tile, req_surface};
  end

  // Send the lookup to its slice
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      lk_valid[s] = issue && (main_slice == s[2:0]);
    end
  end

  assign lk_tile = main_tile[12:3];
  assign lk_surface = main_surface;

  // Count lookups per slice until their header is selected
  // No more are outstanding than the slice's lookup queue holds, so neither that queue nor the
  // slice's position FIFO can overflow.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_pop[s] = select && (select_slice == s[2:0]);
      outstanding_next[s] = outstanding[s] + COUNT_BITS'(lk_valid[s]) - COUNT_BITS'(slice_pop[s]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      outstanding <= '0;
      slice_room <= 8'hff;
    end else begin
      outstanding <= outstanding_next;
      for (int s = 0; s < SLICES; s++) begin
        slice_room[s] <= outstanding_next[s] < COUNT_BITS'(OUTSTANDING);
      end
    end
  end

  // Keep the order of lookups
  assign order_count_next = order_count + {4'd0, issue} - {4'd0, select};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      order_write <= 4'd0;
      order_read <= 4'd0;
      order_count <= 5'd0;
      order_room <= 1'b1;
      order_valid <= 1'b0;
    end else begin
      if (issue) begin
        order_write <= order_write + 4'd1;
      end
      if (select) begin
        order_read <= order_read + 4'd1;
      end
      order_count <= order_count_next;
      order_room <= order_count_next < 5'(ORDER_DEPTH);
      order_valid <= order_count_next != 5'd0;
    end
  end

  // Keep the head's slice in a register, so that the slice counts start from a flop. The place being
  // written becomes the head when the FIFO empties in the same cycle.
  logic [3:0] order_read_next;

  assign order_read_next = order_read + {3'd0, select};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      select_slice <= 3'd0;
    end else if (issue && (order_write == order_read_next)) begin
      select_slice <= main_slice;
    end else begin
      select_slice <= order_request[order_read_next][4:2];
    end
  end

  // Record each slice's places in lookup order, since a slice answers in that order
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      position_write <= '0;
      position_read <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (lk_valid[s]) begin
          position_write[s] <= (position_write[s] == POSITION_BITS'(OUTSTANDING - 1)) ? '0 : position_write[s] + 1'b1;
        end
        if (hd_valid[s]) begin
          position_read[s] <= (position_read[s] == POSITION_BITS'(OUTSTANDING - 1)) ? '0 : position_read[s] + 1'b1;
        end
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_position
    for (genvar e = 0; e < OUTSTANDING; e++) begin : g_entry
      logic entry_clk;
      logic [3:0] entry;

      fba_clock_gate u_entry_gate (
        .clk(core_clk),
        .enable(lk_valid[s] && (position_write[s] == POSITION_BITS'(e))),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= order_write;
      end

      assign position[s][e] = entry;
    end

    assign next_place[s] = position[s][position_read[s]];
  end

  // Find the place that each slice's next answer lands in
  always_comb begin
    for (int p = 0; p < ORDER_DEPTH; p++) begin
      logic [2:0] slice;
      slice = order_request[p][4:2];
      heads[p] = next_place[slice] == 4'(p);
      land[p] = waiting[p] && heads[p] && hd_valid[slice];
    end
  end

  // Mark each place from its issue to its answer, and from its answer to its select
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      waiting <= '0;
      answered <= '0;
    end else begin
      for (int p = 0; p < ORDER_DEPTH; p++) begin
        if (issue && (order_write == 4'(p))) begin
          waiting[p] <= 1'b1;
        end else if (land[p]) begin
          waiting[p] <= 1'b0;
        end
        if (land[p]) begin
          answered[p] <= 1'b1;
        end else if (select && (order_read == 4'(p))) begin
          answered[p] <= 1'b0;
        end
      end
    end
  end

  for (genvar p = 0; p < ORDER_DEPTH; p++) begin : g_place
    logic request_clk;
    logic answer_place_clk;
    logic [2:0] slice;
    logic [REQUEST_BITS-1:0] request;
    logic [ANSWER_BITS-1:0] answer;

    // Write the lookup into the place at the write pointer while the FIFO has room
    fba_clock_gate u_request_gate (
      .clk(core_clk),
      .enable(order_room && (order_write == 4'(p))),
      .test_enable(scan_en),
      .gated_clk(request_clk)
    );

    always_ff @(posedge request_clk) begin
      request <= main_request;
    end

    assign order_request[p] = request;

    // Take the answer from the place's own slice
    // hd_valid arrives too late for a gate, so the gate opens while the place waits at the head of
    // its slice's positions, and land sets the answered bit.
    assign slice = request[4:2];

    fba_clock_gate u_answer_gate (
      .clk(core_clk),
      .enable(waiting[p] && heads[p]),
      .test_enable(scan_en),
      .gated_clk(answer_place_clk)
    );

    always_ff @(posedge answer_place_clk) begin
      answer <= {hd_header[slice], hd_error[slice], hd_index[slice]};
    end

    assign order_answer[p] = answer;
  end

  // Take the oldest lookup once its slice has answered
  assign select = order_valid && answered[order_read] && !out_skid_valid && ar_room && done_room;
  assign {select_tile, select_surface} = order_request[order_read];
  assign {select_header, select_error, select_index} = order_answer[order_read];
  assign select_compressed = (select_header[31:30] == MODE_COMPRESSED) && !select_error;

  // Drive the header pins from a register, with a spare behind it
  assign out_fire = hdr_valid && hdr_ready;
  assign out_free = !hdr_valid || out_fire;
  assign out_skid_load = select && hdr_valid && !out_fire;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      hdr_valid <= 1'b0;
      out_skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        hdr_valid <= out_skid_valid || select;
      end
      out_skid_valid <= out_skid_valid ? !out_fire : out_skid_load;
    end
  end

  // Hold the header while hdr_ready is low
  always_ff @(posedge core_clk) begin
    if (out_free) begin
      if (out_skid_valid) begin
        out_header <= out_skid_header;
      end else begin
        out_header <= {select_header, select_error};
      end
    end
  end

  // Clock the spare while it is empty, since hdr_ready is a pin, and let out_skid_valid say what it holds
  fba_clock_gate u_out_skid_gate (
    .clk(core_clk),
    .enable(!out_skid_valid),
    .test_enable(scan_en),
    .gated_clk(out_skid_clk)
  );

  always_ff @(posedge out_skid_clk) begin
    out_skid_header <= {select_header, select_error};
  end

  assign {hdr, hdr_error} = out_header;

  // Mark a compressed header that waits in the spare
  // Its read is queued as usual but stays in the sector read queue until the header moves to the
  // pins, so that no sector of its body can come before its header.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      read_held <= 1'b0;
    end else begin
      read_held <= read_held ? !out_fire : (out_skid_load && select_compressed);
    end
  end

  // Hold a compressed answer for one cycle while its address is formed
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= select && select_compressed;
    end
  end

  fba_clock_gate u_answer_gate (
    .clk(core_clk),
    .enable(select),
    .test_enable(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_tile <= select_tile;
    answer_surface <= select_surface;
    answer_length <= select_header[4:0] - 5'd1;
    answer_slice <= select_slice;
    answer_index <= select_index;
  end

  // Place the body at base plus tile times 1 KiB
  assign answer_base = surface_base[30 * answer_surface +: 30];
  assign answer_address = answer_base + {17'd0, answer_tile};

  // Queue sector reads for the master in answer order
  // The queue keeps room for the answer register, so a select never overruns it. No select follows
  // a held read until its header leaves the spare, so the held read is the queue's last entry, and
  // it heads the queue once it is pushed and the only entry.
  assign ar_fire = ar_valid && ar_ready;
  assign spine_load = !ar_valid || ar_fire;
  assign ar_head_held = read_held && ar_single && !answer_valid;
  assign ar_pop = spine_load && ar_any && !ar_head_held;
  assign ar_count_next = ar_count + {2'd0, answer_valid} - {2'd0, ar_pop};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ar_write <= 2'd0;
      ar_read <= 2'd0;
      ar_count <= 3'd0;
      ar_room <= 1'b1;
      ar_any <= 1'b0;
      ar_single <= 1'b0;
      ar_valid <= 1'b0;
    end else begin
      if (answer_valid) begin
        ar_write <= ar_write + 2'd1;
      end
      if (ar_pop) begin
        ar_read <= ar_read + 2'd1;
      end
      ar_count <= ar_count_next;
      ar_room <= (ar_count_next + {2'd0, select}) < 3'(AR_DEPTH);
      ar_any <= ar_count_next != 3'd0;
      ar_single <= ar_count_next == 3'd1;
      if (spine_load) begin
        ar_valid <= ar_any && !ar_head_held;
      end
    end
  end

  for (genvar e = 0; e < AR_DEPTH; e++) begin : g_ar_entry
    logic entry_clk;
    logic [READ_BITS-1:0] entry;

    fba_clock_gate u_entry_gate (
      .clk(core_clk),
      .enable(answer_valid && (ar_write == 2'(e))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {answer_address, answer_length};
    end

    assign ar_queue[e] = entry;
  end

  // Register the queue head on the spine towards the master, held while ar_ready is low
  always_ff @(posedge core_clk) begin
    if (spine_load) begin
      spine_read <= ar_queue[ar_read];
    end
  end

  assign {ar_address, ar_length} = spine_read;

  // Queue the owner of every body until its last beat has arrived
  // The room flag also counts the select of the cycle before, whose push is still to come.
  assign done_pop = last_arrived && done_any;
  assign done_count_next = done_count + DONE_BITS'(answer_valid) - DONE_BITS'(done_pop);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      done_write <= '0;
      done_read <= '0;
      done_count <= '0;
      done_room <= 1'b1;
      done_any <= 1'b0;
    end else begin
      if (answer_valid) begin
        done_write <= (done_write == DONE_BITS'(DONE_DEPTH - 1)) ? '0 : done_write + 1'b1;
      end
      if (done_pop) begin
        done_read <= (done_read == DONE_BITS'(DONE_DEPTH - 1)) ? '0 : done_read + 1'b1;
      end
      done_count <= done_count_next;
      done_room <= (done_count_next + DONE_BITS'(select)) < DONE_BITS'(DONE_DEPTH);
      done_any <= done_count_next != '0;
    end
  end

  for (genvar e = 0; e < DONE_DEPTH; e++) begin : g_done_entry
    logic entry_clk;
    logic [6:0] entry;

    fba_clock_gate u_entry_gate (
      .clk(core_clk),
      .enable(answer_valid && (done_write == DONE_BITS'(e))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {answer_slice, answer_index};
    end

    assign done_entry[e] = entry;
  end

  // Tell the owning slice that the body has arrived
  // last_arrived comes from the east edge, so the index register loads the head in every cycle in
  // which the queue holds a body.
  assign done_slice = done_entry[done_read][6:4];

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rdone_valid <= 8'd0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        rdone_valid[s] <= done_pop && (done_slice == s[2:0]);
      end
    end
  end

  fba_clock_gate u_rdone_gate (
    .clk(core_clk),
    .enable(done_any),
    .test_enable(scan_en),
    .gated_clk(rdone_clk)
  );

  always_ff @(posedge rdone_clk) begin
    rdone_index <= done_entry[done_read][3:0];
  end

endmodule
