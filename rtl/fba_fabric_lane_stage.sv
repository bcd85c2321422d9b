// Fabric crossbar column stage
module fba_fabric_lane_stage
  import fba_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic [1:0]            in_valid,
  output logic [1:0]            in_ready,
  input  logic [1:0][255:0]     in_data,
  input  logic [1:0]            in_first,
  input  logic [1:0]            in_last,
  // Slot addresses are 1 KiB aligned, so bits [9:0] are not carried
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][39:0]      in_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0][4:0]       in_len,
  input  logic [1:0][7:0]       in_id,

  output logic [1:0]            out_valid,
  input  logic [1:0]            out_ready,
  output logic [1:0][255:0]     out_data,
  output logic [1:0]            out_first,
  output logic [1:0]            out_last,
  output logic [1:0][39:0]      out_addr,
  output logic [1:0][4:0]       out_len,
  output logic [1:0][7:0]       out_id,

  input  logic [1:0]            bo_valid,
  output logic [1:0]            bo_credit,
  input  logic [1:0][255:0]     bo_data,
  input  logic [1:0]            bo_first,
  input  logic [1:0]            bo_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][39:0]      bo_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0][4:0]       bo_len,
  input  logic [1:0][4:0]       bo_entry
);

  // A credit decided in cycle t brings its beat in cycle t+5: credit register here, then the slice input
  // register, credit count, sector buffer read and output register. One granted slice at full rate holds
  // 5 credits, and the other keeps its next first beat in the buffer.
  localparam int CREDIT_LOOP = 5;
  localparam int DEPTH = (CREDIT_LOOP + 1 > 2 * BURST_CREDITS) ? CREDIT_LOOP + 1 : 2 * BURST_CREDITS;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ENTRY_BITS = 256 + 1 + 1;
  localparam int SIDE_BITS = 30 + 5 + 5;
  localparam int LANE_BITS = 256 + 1 + 1 + 30 + 5 + 8;
  localparam int LAST_BIT = 30 + 5 + 8;
  localparam int FIRST_BIT = LAST_BIT + 1;
  localparam logic [1:0] HERE = COLUMN[1:0];
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(DEPTH);
  localparam logic [COUNT_BITS-1:0] LOOP_CREDITS = COUNT_BITS'(CREDIT_LOOP);

  // Beats from the two slices: north row 0, south row 1
  logic [1:0][ENTRY_BITS-1:0] bo_beat;
  logic [1:0][SIDE_BITS-1:0]  bo_side;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      bo_beat[r] = {bo_data[r], bo_first[r], bo_last[r]};
      bo_side[r] = {bo_addr[r][39:10], bo_len[r], bo_entry[r]};
    end
  end

  // Shared beat buffer state
  logic [DEPTH-1:0][ENTRY_BITS-1:0]            entry_beat;
  logic [DEPTH-1:0][SIDE_BITS-1:0]             entry_side;
  logic [DEPTH-1:0]                            entry_used;
  logic [1:0][DEPTH-1:0][INDEX_BITS-1:0]       queue_index;
  logic [1:0][INDEX_BITS-1:0]                  queue_head;
  logic [1:0][INDEX_BITS-1:0]                  queue_tail;
  logic [1:0][COUNT_BITS-1:0]                  queue_count;
  logic [1:0][COUNT_BITS-1:0]                  queue_lasts;

  // Credit and grant state
  logic [1:0][COUNT_BITS-1:0]                  outstanding;
  logic [1:0][4:0]                             left;
  logic [COUNT_BITS-1:0]                       reserved;
  logic                                        grant_valid;
  logic                                        grant_row;
  logic                                        grant_last;
  logic                                        credit_turn;
  logic [1:0]                                  credit;
  logic [1:0][CREDIT_LOOP-2:0]                 credit_age;

  // Local burst state
  logic                                        active_valid;
  logic                                        active_row;
  logic                                        row_turn;
  logic [1:0]                                  through_count;

  // Row heads. The head's entry index is kept in a register, so that the buffer read selects only from
  // registers; a slice beat passes straight to the lane when its row holds nothing.
  logic [1:0][INDEX_BITS-1:0]                  head_index;
  logic [1:0][ENTRY_BITS-1:0]                  head_beat;
  logic [1:0]                                  head_valid;
  logic [1:0]                                  queued;
  logic [1:0]                                  due;
  logic [1:0]                                  has_whole;
  logic [1:0]                                  has_pair;
  logic [1:0]                                  credited;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      queued[r] = queue_count[r] != '0;
      head_beat[r] = queued[r] ? entry_beat[head_index[r]] : bo_beat[r];
      head_valid[r] = queued[r] | bo_valid[r];
      due[r] = credit_age[r][CREDIT_LOOP-2];
    end
  end

  // Choose the next local burst: a whole burst in the buffer, or the granted or fully credited one with two
  // beats at hand. A beat is counted at hand in the cycle that its credit was given for, so that the choice
  // does not wait for the slice's valid. The tests on the counts are kept in registers, because the row
  // chosen here selects the local beat.
  logic [1:0] insertable;
  logic       start_ok;
  logic       start_row;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      insertable[r] = queued[r] & (has_whole[r]
                    | (((grant_valid & (grant_row == r[0])) | credited[r]) & (has_pair[r] | due[r])));
    end
    start_ok = !active_valid & (insertable[0] | insertable[1]);
    start_row = (insertable[0] & insertable[1]) ? row_turn : insertable[1];
  end

  // Through traffic: skid register, then the lane register
  logic [1:0][LANE_BITS-1:0] in_beat;
  logic [1:0][LANE_BITS-1:0] skid_beat;
  logic [1:0]                skid_valid;
  logic [1:0][LANE_BITS-1:0] through_beat;
  logic [1:0]                through_valid;
  logic [1:0]                main_valid;
  logic [1:0]                can_load;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      in_beat[m] = {in_data[m], in_first[m], in_last[m], in_addr[m][39:10], in_len[m], in_id[m]};
      through_valid[m] = skid_valid[m] | in_valid[m];
      through_beat[m] = skid_valid[m] ? skid_beat[m] : in_beat[m];
      can_load[m] = !main_valid[m] | out_ready[m];
      in_ready[m] = !skid_valid[m];
    end
  end

  // Lane state: busy between the first and last beat of a burst
  logic [1:0] busy;
  logic [1:0] source_local;
  logic       local_priority;

  // Weight local bursts by the slices each side serves: through traffic here comes from 2*COLUMN slices
  if (COLUMN == 0) begin : g_no_through
    assign local_priority = 1'b1;
  end else begin : g_through
    assign local_priority = through_count >= 2'(COLUMN);
  end

  // Choose a source per lane at burst boundaries. The through valid from the west arrives late over the
  // column gap, so the choice is formed from registers for each of its four values and the valid only
  // selects among them. The ready from the east only gates the move.
  logic [1:0]      free;
  logic [1:0]      quiet;
  logic [3:0][1:0] take_case;
  logic [1:0]      take_local;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      free[m] = !busy[m];
      quiet[m] = free[m] & !skid_valid[m];
    end

    // Put a local burst on a lane that through traffic leaves idle, so that no lane loses a cycle; take a
    // lane from through traffic only on the local turn
    for (int v = 0; v < 4; v++) begin
      logic [1:0] idle;
      logic       local_go;
      logic       local_lane;
      idle[0] = quiet[0] & !v[0];
      idle[1] = quiet[1] & !v[1];
      if (idle[0] | idle[1]) begin
        local_go = start_ok;
        local_lane = !idle[0];
      end else begin
        local_go = start_ok & local_priority & (free[0] | free[1]);
        local_lane = !free[0];
      end
      take_case[v][0] = local_go & !local_lane;
      take_case[v][1] = local_go & local_lane;
    end
    take_local = take_case[in_valid];
  end

  // Move one beat per lane
  logic                      pop_row;
  logic [LANE_BITS-1:0]      local_beat;
  logic [1:0]                select_local;
  logic [1:0]                move;
  logic [1:0][LANE_BITS-1:0] move_beat;
  logic [1:0]                take_through;
  logic                      start_local;
  logic                      local_pop;
  logic                      local_pop_last;
  logic                      bypass;

  assign pop_row = active_valid ? active_row : start_row;
  assign local_beat = {head_beat[pop_row], entry_side[head_index[pop_row]][SIDE_BITS-1:5], pop_row, HERE,
                       entry_side[head_index[pop_row]][4:0]};

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (busy[m]) begin
        select_local[m] = source_local[m];
        move[m] = can_load[m] & (source_local[m] ? head_valid[active_row] : through_valid[m]);
      end else begin
        select_local[m] = take_local[m];
        move[m] = can_load[m] & (take_local[m] | through_valid[m]);
      end
      move_beat[m] = select_local[m] ? local_beat : through_beat[m];
      take_through[m] = move[m] & !busy[m] & !select_local[m];
    end
    start_local = (move[0] & take_local[0]) | (move[1] & take_local[1]);
    local_pop = (move[0] & select_local[0]) | (move[1] & select_local[1]);
  end

  assign local_pop_last = local_pop & head_beat[pop_row][0];
  assign bypass = local_pop & !queued[pop_row];

  // Place arriving beats into free entries: row 0 into the lowest, row 1 into the highest. The credits
  // leave two free entries whenever both rows send, so the two never meet.
  logic [1:0]                  write;
  logic [1:0][INDEX_BITS-1:0]  write_index;
  logic [DEPTH-1:0]            write_entry;

  always_comb begin
    write[0] = bo_valid[0] & !(bypass & !pop_row);
    write[1] = bo_valid[1] & !(bypass & pop_row);
    write_index = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (!entry_used[e]) begin
        write_index[0] = INDEX_BITS'(e);
      end
    end
    for (int e = 0; e < DEPTH; e++) begin
      if (!entry_used[e]) begin
        write_index[1] = INDEX_BITS'(e);
      end
    end
    write_entry = '0;
    for (int r = 0; r < 2; r++) begin
      if (write[r]) begin
        write_entry[write_index[r]] = 1'b1;
      end
    end
  end

  // Count what each slice still owes and what its current burst still needs. A beat arrives only on a
  // credit, and a beat after the first only while its burst has beats left, so a beat that is not a first
  // one lowers both counts and leaves the need and the spare credits as they were. A first beat only
  // compares its length with the registered count, so the slice outputs reach no adder here.
  logic [1:0]                 first_arrival;
  logic [1:0][4:0]            left_now;
  logic [1:0][4:0]            owed;
  logic [1:0]                 need;
  logic [1:0]                 spare_none;
  logic [1:0]                 spare_one;
  logic [1:0]                 below_loop;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      first_arrival[r] = bo_valid[r] & bo_first[r];
      if (first_arrival[r]) begin
        left_now[r] = bo_len[r];
      end else if (bo_valid[r]) begin
        left_now[r] = left[r] - 5'd1;
      end else begin
        left_now[r] = left[r];
      end
      owed[r] = 5'(outstanding[r]);
      if (first_arrival[r]) begin
        need[r] = bo_len[r] >= owed[r];
        spare_none[r] = bo_len[r] == owed[r] - 5'd1;
        spare_one[r] = (owed[r] >= 5'd2) & (bo_len[r] == owed[r] - 5'd2);
      end else begin
        need[r] = left[r] > owed[r];
        spare_none[r] = left[r] == owed[r];
        spare_one[r] = left[r] + 5'd1 == owed[r];
      end
      below_loop[r] = (outstanding[r] < LOOP_CREDITS) | (bo_valid[r] & (outstanding[r] == LOOP_CREDITS));
    end
  end

  // Grant one slice a burst at a time, in turn when both wait
  logic grant_keep;
  logic grant_next_valid;
  logic grant_next_row;

  always_comb begin
    grant_keep = grant_valid & need[grant_row];
    grant_next_valid = grant_keep | need[0] | need[1];
    if (grant_keep) begin
      grant_next_row = grant_row;
    end else if (need[0] & need[1]) begin
      grant_next_row = !grant_last;
    end else begin
      grant_next_row = need[1];
    end
  end

  // Give credits: the granted burst first, then one next first beat per slice, then a second. The second
  // waits while the other slice is granted, because a slice keeps its credits until it has a burst, and the
  // granted burst needs every other entry to run at one beat a cycle.
  logic [1:0][1:0]       level;
  logic [1:0]            other_granted;
  logic [COUNT_BITS-1:0] free_slots;
  logic                  room_two;
  logic                  room_one;
  logic                  tie_row;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      other_granted[r] = grant_next_valid & (grant_next_row != r[0]);
      if (grant_next_valid & (grant_next_row == r[0]) & need[r] & below_loop[r]) begin
        level[r] = 2'd3;
      end else if (!need[r] & spare_none[r] & (queue_count[r] < COUNT_BITS'(2))) begin
        level[r] = 2'd2;
      end else if (!need[r] & spare_one[r] & !queued[r] & !other_granted[r]) begin
        level[r] = 2'd1;
      end else begin
        level[r] = 2'd0;
      end
    end
    free_slots = FULL - reserved;
    room_two = (free_slots >= COUNT_BITS'(2)) | (local_pop & (free_slots == COUNT_BITS'(1)));
    room_one = local_pop ? (free_slots == '0) : (free_slots == COUNT_BITS'(1));
    tie_row = (level[0] == level[1]) ? credit_turn : (level[1] > level[0]);
    credit = '0;
    if (room_two) begin
      credit[0] = level[0] != '0;
      credit[1] = level[1] != '0;
    end else if (room_one) begin
      credit[tie_row] = level[tie_row] != '0;
    end
  end

  // Form the next counts from values that do not wait for the credits
  logic [COUNT_BITS-1:0]      reserved_base;
  logic [1:0][COUNT_BITS-1:0] outstanding_base;

  always_comb begin
    reserved_base = reserved - COUNT_BITS'(local_pop);
    for (int r = 0; r < 2; r++) begin
      outstanding_base[r] = outstanding[r] - COUNT_BITS'(bo_valid[r]);
    end
  end

  // Form the next queue counts and the tests on them
  logic [1:0]                 push;
  logic [1:0]                 pull;
  logic [1:0][COUNT_BITS-1:0] count_next;
  logic [1:0][COUNT_BITS-1:0] lasts_next;
  logic [1:0]                 credited_next;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      push[r] = write[r];
      pull[r] = local_pop & !bypass & (pop_row == r[0]);
      count_next[r] = queue_count[r] + COUNT_BITS'(push[r]) - COUNT_BITS'(pull[r]);
      lasts_next[r] = queue_lasts[r] + COUNT_BITS'(push[r] & bo_last[r]) - COUNT_BITS'(pull[r] & local_pop_last);
      if (credit[r]) begin
        credited_next[r] = left_now[r] <= 5'(outstanding_base[r] + 1'b1);
      end else begin
        credited_next[r] = left_now[r] <= 5'(outstanding_base[r]);
      end
    end
  end

  // Update queues, counts and grants
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      entry_used <= '0;
      queue_index <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queue_lasts <= '0;
      has_whole <= '0;
      has_pair <= '0;
      credited <= '1;
      head_index <= '0;
      outstanding <= {2{COUNT_BITS'(BURST_CREDITS)}};
      left <= '0;
      reserved <= COUNT_BITS'(2 * BURST_CREDITS);
      grant_valid <= 1'b0;
      grant_row <= 1'b0;
      grant_last <= 1'b0;
      credit_turn <= 1'b0;
      bo_credit <= '0;
      credit_age <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        logic [INDEX_BITS-1:0] head_next;
        head_next = queue_head[r];
        if (pull[r]) begin
          head_next = (queue_head[r] == LAST_INDEX) ? '0 : queue_head[r] + 1'b1;
        end
        if (push[r] & (queue_tail[r] == head_next)) begin
          head_index[r] <= write_index[r];
        end else begin
          head_index[r] <= queue_index[r][head_next];
        end
        if (push[r]) begin
          queue_index[r][queue_tail[r]] <= write_index[r];
          queue_tail[r] <= (queue_tail[r] == LAST_INDEX) ? '0 : queue_tail[r] + 1'b1;
        end
        queue_head[r] <= head_next;
        queue_count[r] <= count_next[r];
        queue_lasts[r] <= lasts_next[r];
        has_whole[r] <= lasts_next[r] != '0;
        has_pair[r] <= count_next[r] > COUNT_BITS'(1);
        credited[r] <= credited_next[r];
        outstanding[r] <= credit[r] ? outstanding_base[r] + 1'b1 : outstanding_base[r];
        left[r] <= left_now[r];
        credit_age[r] <= {credit_age[r][CREDIT_LOOP-3:0], bo_credit[r]};
      end
      for (int e = 0; e < DEPTH; e++) begin
        if (write_entry[e]) begin
          entry_used[e] <= 1'b1;
        end else if (local_pop & !bypass & (head_index[pop_row] == INDEX_BITS'(e))) begin
          entry_used[e] <= 1'b0;
        end
      end
      case (credit)
        2'b00: reserved <= reserved_base;
        2'b11: reserved <= reserved_base + COUNT_BITS'(2);
        default: reserved <= reserved_base + 1'b1;
      endcase
      bo_credit <= credit;
      grant_valid <= grant_next_valid;
      grant_row <= grant_next_row;
      if (grant_next_valid) begin
        grant_last <= grant_next_row;
      end
      if (!room_two & room_one & (level[0] == level[1]) & (level[0] != '0)) begin
        credit_turn <= !credit_turn;
      end
    end
  end

  // Buffer entries behind clock gates; the side fields load on first beats only. Row 1 writes only the
  // highest free entry, so an entry takes row 0 exactly when row 0 arrives and it is the lowest free one.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                  beat_clk;
    logic                  side_clk;
    logic                  take_row;
    logic [ENTRY_BITS-1:0] beat_register;
    logic [SIDE_BITS-1:0]  side_register;

    assign take_row = !(bo_valid[0] & (write_index[0] == INDEX_BITS'(e)));

    fba_clock_gate u_beat_gate (
      .clk(core_clk),
      .enable(!core_rst_n | write_entry[e]),
      .test_enable(scan_en),
      .gated_clk(beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      if (!core_rst_n) begin
        beat_register <= '0;
      end else begin
        beat_register <= bo_beat[take_row];
      end
    end

    fba_clock_gate u_side_gate (
      .clk(core_clk),
      .enable(!core_rst_n | (write_entry[e] & bo_first[take_row])),
      .test_enable(scan_en),
      .gated_clk(side_clk)
    );

    always_ff @(posedge side_clk) begin
      if (!core_rst_n) begin
        side_register <= '0;
      end else begin
        side_register <= bo_side[take_row];
      end
    end

    assign entry_beat[e] = beat_register;
    assign entry_side[e] = side_register;
  end

  // Update lane, burst and turn state
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy <= '0;
      source_local <= '0;
      main_valid <= '0;
      active_valid <= 1'b0;
      active_row <= 1'b0;
      row_turn <= 1'b0;
      through_count <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (move[m]) begin
          busy[m] <= !move_beat[m][LAST_BIT];
        end
        if (move[m] & !busy[m]) begin
          source_local[m] <= select_local[m];
        end
        if (can_load[m]) begin
          main_valid[m] <= move[m];
        end
      end
      if (start_local) begin
        active_valid <= !local_pop_last;
        active_row <= start_row;
        row_turn <= !start_row;
        through_count <= '0;
      end else begin
        if (local_pop_last) begin
          active_valid <= 1'b0;
        end
        if (take_through[0] & take_through[1]) begin
          through_count <= (through_count >= 2'd2) ? 2'd3 : through_count + 2'd2;
        end else if (take_through[0] | take_through[1]) begin
          through_count <= (through_count == 2'd3) ? 2'd3 : through_count + 2'd1;
        end
      end
    end
  end

  // Wide lane registers behind clock gates
  for (genvar m = 0; m < 2; m++) begin : g_lane
    logic                 main_clk;
    logic [LANE_BITS-1:0] main_register;

    fba_clock_gate u_main_gate (
      .clk(core_clk),
      .enable(!core_rst_n | move[m]),
      .test_enable(scan_en),
      .gated_clk(main_clk)
    );

    always_ff @(posedge main_clk) begin
      if (!core_rst_n) begin
        main_register <= '0;
      end else begin
        main_register <= move_beat[m];
      end
    end

    assign out_valid[m] = main_valid[m];
    assign out_data[m] = main_register[LANE_BITS-1 -: 256];
    assign out_first[m] = main_register[FIRST_BIT];
    assign out_last[m] = main_register[LAST_BIT];
    assign out_addr[m] = {main_register[LAST_BIT-1 -: 30], 10'd0};
    assign out_len[m] = main_register[12:8];
    assign out_id[m] = main_register[7:0];

    // Hold a through beat that the lane register cannot take
    if (COLUMN > 0) begin : g_skid
      logic                 skid_clk;
      logic                 skid_load;
      logic                 move_through;
      logic [LANE_BITS-1:0] skid_register;

      assign move_through = move[m] & !select_local[m];
      assign skid_load = !skid_valid[m] & in_valid[m] & !move_through;

      always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
          skid_valid[m] <= 1'b0;
        end else if (skid_valid[m]) begin
          skid_valid[m] <= !move_through;
        end else begin
          skid_valid[m] <= skid_load;
        end
      end

      fba_clock_gate u_skid_gate (
        .clk(core_clk),
        .enable(!core_rst_n | skid_load),
        .test_enable(scan_en),
        .gated_clk(skid_clk)
      );

      always_ff @(posedge skid_clk) begin
        if (!core_rst_n) begin
          skid_register <= '0;
        end else begin
          skid_register <= in_beat[m];
        end
      end

      assign skid_beat[m] = skid_register;
    end else begin : g_west_end
      assign skid_valid[m] = 1'b0;
      assign skid_beat[m] = '0;
    end
  end

endmodule
