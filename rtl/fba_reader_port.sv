// Reader port
module fba_reader_port (
  input  logic                  core_clk,
  input  logic                  core_reset_n,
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
  localparam int BUFFER_DEPTH = LOOKUP_QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(BUFFER_DEPTH);
  localparam int COUNT_BITS = $clog2(BUFFER_DEPTH + 1);
  localparam int AR_DEPTH = 4;
  localparam int READ_LIST_DEPTH = 16;
  localparam int DONE_DEPTH = SLICES * READ_LIST_DEPTH;

  // Request register
  logic req_fire;
  logic issue;
  logic main_valid;
  logic [12:0] main_tile;
  logic [1:0] main_surface;
  logic skid_valid;
  logic [12:0] skid_tile;
  logic [1:0] skid_surface;
  logic skid_valid_next;
  logic [2:0] main_slice;

  // Outstanding lookups
  logic [7:0][COUNT_BITS-1:0] outstanding;
  logic [7:0][COUNT_BITS-1:0] outstanding_next;
  logic [7:0] slice_room;

  // Order of lookups
  logic [ORDER_DEPTH-1:0][2:0] order_slice;
  logic [ORDER_DEPTH-1:0][12:0] order_tile;
  logic [ORDER_DEPTH-1:0][1:0] order_surface;
  logic [3:0] order_write;
  logic [3:0] order_read;
  logic [4:0] order_count;
  logic [4:0] order_count_next;
  logic order_room;
  logic order_valid;
  logic [2:0] head_slice;
  logic [12:0] head_tile;
  logic [1:0] head_surface;

  // Header buffers
  logic [7:0][BUFFER_DEPTH-1:0][31:0] buffer_header;
  logic [7:0][BUFFER_DEPTH-1:0] buffer_error;
  logic [7:0][BUFFER_DEPTH-1:0][3:0] buffer_index;
  logic [7:0][POINTER_BITS-1:0] buffer_write;
  logic [7:0][POINTER_BITS-1:0] buffer_read;
  logic [7:0][COUNT_BITS-1:0] buffer_count;
  logic [7:0][COUNT_BITS-1:0] buffer_count_next;
  logic [7:0] buffer_valid;
  logic [7:0] buffer_pop;

  // In-order select
  logic select;
  logic [31:0] select_header;
  logic select_error;
  logic [3:0] select_index;
  logic select_compressed;

  // Header output
  logic out_skid_valid;
  logic [31:0] out_skid_header;
  logic out_skid_error;
  logic out_fire;
  logic out_skid_valid_next;

  // Answer register for a compressed body
  logic answer_valid;
  logic [12:0] answer_tile;
  logic [1:0] answer_surface;
  logic [4:0] answer_length;
  logic [2:0] answer_slice;
  logic [3:0] answer_index;
  logic [29:0] answer_base;
  logic [29:0] answer_address;

  // Sector read queue
  logic [AR_DEPTH-1:0][29:0] ar_queue_address;
  logic [AR_DEPTH-1:0][4:0] ar_queue_length;
  logic [1:0] ar_write;
  logic [1:0] ar_read;
  logic [2:0] ar_count;
  logic [2:0] ar_count_next;
  logic ar_room;
  logic ar_pop;

  // Read-done queue
  logic [DONE_DEPTH-1:0][2:0] done_slice;
  logic [DONE_DEPTH-1:0][3:0] done_index;
  logic [6:0] done_write;
  logic [6:0] done_read;
  logic [7:0] done_count;
  logic [7:0] done_count_next;
  logic done_room;
  logic done_pop;

  // Accept requests into the request register, with a skid entry behind it
  assign req_fire = req_valid && req_ready;
  assign main_slice = main_tile[2:0];
  assign issue = main_valid && slice_room[main_slice] && order_room;
  assign skid_valid_next = skid_valid ? !issue : (req_fire && main_valid && !issue);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      main_valid <= 1'b0;
      main_tile <= 13'd0;
      main_surface <= 2'd0;
      skid_valid <= 1'b0;
      skid_tile <= 13'd0;
      skid_surface <= 2'd0;
      req_ready <= 1'b0;
    end else begin
      if (!main_valid || issue) begin
        if (skid_valid) begin
          main_valid <= 1'b1;
          main_tile <= skid_tile;
          main_surface <= skid_surface;
        end else begin
          main_valid <= req_fire;
          if (req_fire) begin
            main_tile <= req_tile;
            main_surface <= req_surface;
          end
        end
      end
      if (req_fire && main_valid && !issue) begin
        skid_tile <= req_tile;
        skid_surface <= req_surface;
      end
      skid_valid <= skid_valid_next;
      req_ready <= ready_enable && !skid_valid_next;
    end
  end

  // Send the lookup to its slice
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      lk_valid[s] = issue && (main_slice == s[2:0]);
    end
  end

  assign lk_tile = main_tile[12:3];
  assign lk_surface = main_surface;

  // Count lookups per slice until their header leaves the buffer
  // No more are outstanding than the slice's lookup queue holds, so neither that queue nor the header buffer can overflow.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      outstanding_next[s] = outstanding[s] + COUNT_BITS'(lk_valid[s]) - COUNT_BITS'(buffer_pop[s]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      outstanding <= '0;
      slice_room <= 8'hff;
    end else begin
      outstanding <= outstanding_next;
      for (int s = 0; s < SLICES; s++) begin
        slice_room[s] <= outstanding_next[s] < COUNT_BITS'(BUFFER_DEPTH);
      end
    end
  end

  // Record the slice, tile and surface of every lookup in issue order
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
      order_room <= order_count_next < 5'd16;
      order_valid <= order_count_next != 5'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      order_slice <= '0;
      order_tile <= '0;
      order_surface <= '0;
    end else if (issue) begin
      order_slice[order_write] <= main_slice;
      order_tile[order_write] <= main_tile;
      order_surface[order_write] <= main_surface;
    end
  end

  // Keep the head's slice in a register, so that the header select starts from a flop. The entry being
  // written becomes the head when the queue empties in the same cycle.
  logic [3:0] order_read_next;

  assign order_read_next = order_read + {3'd0, select};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      head_slice <= 3'd0;
    end else if (issue && (order_write == order_read_next)) begin
      head_slice <= main_slice;
    end else begin
      head_slice <= order_slice[order_read_next];
    end
  end

  assign head_tile = order_tile[order_read];
  assign head_surface = order_surface[order_read];

  // Buffer each slice's answers in arrival order
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      buffer_pop[s] = select && (head_slice == s[2:0]);
      buffer_count_next[s] = buffer_count[s] + COUNT_BITS'(hd_valid[s]) - COUNT_BITS'(buffer_pop[s]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
      buffer_valid <= 8'd0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (hd_valid[s]) begin
          buffer_write[s] <= (buffer_write[s] == POINTER_BITS'(BUFFER_DEPTH - 1)) ? '0 : buffer_write[s] + 1'b1;
        end
        if (buffer_pop[s]) begin
          buffer_read[s] <= (buffer_read[s] == POINTER_BITS'(BUFFER_DEPTH - 1)) ? '0 : buffer_read[s] + 1'b1;
        end
        buffer_valid[s] <= buffer_count_next[s] != '0;
      end
      buffer_count <= buffer_count_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      buffer_header <= '0;
      buffer_error <= '0;
      buffer_index <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (hd_valid[s]) begin
          buffer_header[s][buffer_write[s]] <= hd_header[s];
          buffer_error[s][buffer_write[s]] <= hd_error[s];
          buffer_index[s][buffer_write[s]] <= hd_index[s];
        end
      end
    end
  end

  // Take the header of the oldest lookup once its slice has answered
  assign select = order_valid && buffer_valid[head_slice] && !out_skid_valid && ar_room && done_room;
  assign select_header = buffer_header[head_slice][buffer_read[head_slice]];
  assign select_error = buffer_error[head_slice][buffer_read[head_slice]];
  assign select_index = buffer_index[head_slice][buffer_read[head_slice]];
  assign select_compressed = (select_header[31:30] == MODE_COMPRESSED) && !select_error;

  // Drive the header pins from a register, with a skid entry behind it
  assign out_fire = hdr_valid && hdr_ready;
  assign out_skid_valid_next = out_skid_valid ? !out_fire : (select && hdr_valid && !out_fire);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      hdr_valid <= 1'b0;
      hdr <= 32'd0;
      hdr_error <= 1'b0;
      out_skid_valid <= 1'b0;
      out_skid_header <= 32'd0;
      out_skid_error <= 1'b0;
    end else begin
      if (!hdr_valid || out_fire) begin
        if (out_skid_valid) begin
          hdr_valid <= 1'b1;
          hdr <= out_skid_header;
          hdr_error <= out_skid_error;
        end else begin
          hdr_valid <= select;
          if (select) begin
            hdr <= select_header;
            hdr_error <= select_error;
          end
        end
      end
      if (select && hdr_valid && !out_fire) begin
        out_skid_header <= select_header;
        out_skid_error <= select_error;
      end
      out_skid_valid <= out_skid_valid_next;
    end
  end

  // Hold a compressed answer for one cycle while its address is formed
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      answer_valid <= 1'b0;
      answer_tile <= 13'd0;
      answer_surface <= 2'd0;
      answer_length <= 5'd0;
      answer_slice <= 3'd0;
      answer_index <= 4'd0;
    end else begin
      answer_valid <= select && select_compressed;
      if (select) begin
        answer_tile <= head_tile;
        answer_surface <= head_surface;
        answer_length <= select_header[4:0] - 5'd1;
        answer_slice <= head_slice;
        answer_index <= select_index;
      end
    end
  end

  // Place the body at base plus tile times 1 KiB
  assign answer_base = surface_base[30 * answer_surface +: 30];
  assign answer_address = answer_base + {17'd0, answer_tile};

  // Queue sector reads for the master in answer order
  // Both queues keep room for the answer register, so a select never overruns them.
  assign ar_pop = ar_valid && ar_ready;
  assign ar_count_next = ar_count + {2'd0, answer_valid} - {2'd0, ar_pop};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ar_write <= 2'd0;
      ar_read <= 2'd0;
      ar_count <= 3'd0;
      ar_room <= 1'b1;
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
      ar_valid <= ar_count_next != 3'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ar_queue_address <= '0;
      ar_queue_length <= '0;
    end else if (answer_valid) begin
      ar_queue_address[ar_write] <= answer_address;
      ar_queue_length[ar_write] <= answer_length;
    end
  end

  assign ar_address = ar_queue_address[ar_read];
  assign ar_length = ar_queue_length[ar_read];

  // Queue the owner of every body until its last beat has arrived
  // The queue holds as many bodies as all read lists together, so it never limits the lookup rate.
  assign done_pop = last_arrived && (done_count != 8'd0);
  assign done_count_next = done_count + {7'd0, answer_valid} - {7'd0, done_pop};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      done_write <= 7'd0;
      done_read <= 7'd0;
      done_count <= 8'd0;
      done_room <= 1'b1;
    end else begin
      if (answer_valid) begin
        done_write <= done_write + 7'd1;
      end
      if (done_pop) begin
        done_read <= done_read + 7'd1;
      end
      done_count <= done_count_next;
      done_room <= (done_count_next + {7'd0, select}) < 8'(DONE_DEPTH);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      done_slice <= '0;
      done_index <= '0;
    end else if (answer_valid) begin
      done_slice[done_write] <= answer_slice;
      done_index[done_write] <= answer_index;
    end
  end

  // Tell the owning slice that the body has arrived
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rdone_valid <= 8'd0;
      rdone_index <= 4'd0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        rdone_valid[s] <= done_pop && (done_slice[done_read] == s[2:0]);
      end
      if (done_pop) begin
        rdone_index <= done_index[done_read];
      end
    end
  end

endmodule
