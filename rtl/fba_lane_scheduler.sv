// Fabric lane scheduler
module fba_lane_scheduler
  import fba_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_en,

  // Complete bodies and burst credits
  input  logic [7:0]        bo_queued,
  input  logic [7:0][4:0]   bo_queued_len,
  output logic [7:0]        bo_credit,

  // Credits returned by the masters
  input  logic [1:0]        w_credit,
  input  logic [1:0]        aw_credit,

  // Slot decisions
  output logic [1:0]        slot_valid,
  output logic [1:0][2:0]   slot_slice
);

  localparam int POINTER_BITS = $clog2(BURST_QUEUE_DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;
  localparam int CREDIT_BITS = $clog2(WRITE_CREDITS + 1);

  // Burst queue state
  logic [7:0][POINTER_BITS-1:0]          write_pointer;
  logic [7:0][POINTER_BITS-1:0]          read_pointer;
  logic [7:0][COUNT_BITS-1:0]            queue_count;
  logic [7:0][BURST_QUEUE_DEPTH-1:0][4:0] queue_len;
  logic [7:0][4:0]                       head_len;

  // Lane and credit state
  logic [1:0]                   lane_busy;
  logic [1:0][2:0]              lane_owner;
  logic [1:0][4:0]              lane_left;
  logic [2:0]                   last_start;
  logic [1:0][CREDIT_BITS-1:0]  w_count;
  logic [1:0][CREDIT_BITS-1:0]  aw_count;

  // Load the entry at the write pointer while the queue has room. A full queue's write pointer names its
  // head, so loading it then would overwrite a waiting length.
  for (genvar k = 0; k < 8; k++) begin : g_queue
    for (genvar i = 0; i < BURST_QUEUE_DEPTH; i++) begin : g_entry
      logic       entry_load;
      logic       entry_clk;
      logic [4:0] entry_len;

      assign entry_load = !queue_count[k][POINTER_BITS] && write_pointer[k] == POINTER_BITS'(i);

      fba_clock_gate u_gate (
        .clk(core_clk),
        .enable(entry_load),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_len <= bo_queued_len[k];
      end

      assign queue_len[k][i] = entry_len;
    end

    assign head_len[k] = queue_len[k][read_pointer[k]];
  end

  // Find the eligible slices
  logic [7:0] owned;
  logic [7:0] eligible;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      owned[k] = (lane_busy[0] && lane_owner[0] == 3'(k)) || (lane_busy[1] && lane_owner[1] == 3'(k));
      eligible[k] = queue_count[k] != '0 && !owned[k];
    end
  end

  // Compare the queue lengths of every pair
  logic [7:0][7:0] longer;
  logic [7:0][7:0] same;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        longer[i][j] = queue_count[i] > queue_count[j];
        same[i][j] = queue_count[i] == queue_count[j];
      end
    end
  end

  // Rank the slices: longest queue first, then round robin after the slice that started last
  logic [7:0]      after_last;
  logic [7:0][7:0] beats;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      after_last[i] = 3'(i) > last_start;
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        logic ahead;
        ahead = (after_last[i] && !after_last[j]) || (after_last[i] == after_last[j] && i < j);
        beats[i][j] = longer[i][j] || (same[i][j] && ahead);
      end
    end
  end

  // Lane 0 takes the first eligible slice in that order, and lane 1 the next one
  logic [7:0] first;
  logic [7:0] eligible_second;
  logic [7:0] second;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      first[i] = eligible[i];
      for (int j = 0; j < 8; j++) begin
        if (j != i && eligible[j] && !beats[i][j]) begin
          first[i] = 1'b0;
        end
      end
    end
    eligible_second = eligible & ~first;
    for (int i = 0; i < 8; i++) begin
      second[i] = eligible_second[i];
      for (int j = 0; j < 8; j++) begin
        if (j != i && eligible_second[j] && !beats[i][j]) begin
          second[i] = 1'b0;
        end
      end
    end
  end

  // Encode both choices with their burst lengths
  logic [2:0] first_index;
  logic [2:0] second_index;
  logic [4:0] first_len;
  logic [4:0] second_len;

  always_comb begin
    first_index = '0;
    second_index = '0;
    first_len = '0;
    second_len = '0;
    for (int k = 0; k < 8; k++) begin
      first_index = first_index | (first[k] ? 3'(k) : 3'd0);
      second_index = second_index | (second[k] ? 3'(k) : 3'd0);
      first_len = first_len | (first[k] ? head_len[k] : 5'd0);
      second_len = second_len | (second[k] ? head_len[k] : 5'd0);
    end
  end

  // Decide both lanes. The returned credits arrive late, so they only gate choices made without them.
  logic [1:0]  w_ready;
  logic [1:0]  aw_ready;
  logic [1:0]  start;
  logic [1:0]  go;
  logic [1:0]  fill;
  logic        any_first;
  logic        any_second;
  logic [7:0]  pick;
  logic [2:0]  pick_index;
  logic [4:0]  pick_len;
  logic        pick_any;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      w_ready[m] = w_count[m] != '0 || w_credit[m];
      aw_ready[m] = aw_count[m] != '0 || aw_credit[m];
      go[m] = lane_busy[m] && w_ready[m];
    end
    any_first = eligible != '0;
    any_second = eligible_second != '0;
    start[0] = !lane_busy[0] && any_first && w_ready[0] && aw_ready[0];
    pick = start[0] ? second : first;
    pick_index = start[0] ? second_index : first_index;
    pick_len = start[0] ? second_len : first_len;
    pick_any = start[0] ? any_second : any_first;
    start[1] = !lane_busy[1] && pick_any && w_ready[1] && aw_ready[1];
    fill = start | go;
  end

  // Credit the slice of every filled slot. Both next counts are formed ahead, so that a start only selects.
  logic [7:0]                  started;
  logic [7:0]                  credit_next;
  logic [7:0][COUNT_BITS-1:0]  count_up;
  logic [7:0][COUNT_BITS-1:0]  count_down;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      count_up[k] = queue_count[k] + 1'b1;
      count_down[k] = queue_count[k] - 1'b1;
      started[k] = (start[0] && first[k]) || (start[1] && pick[k]);
      credit_next[k] = started[k]
                     || (go[0] && lane_owner[0] == 3'(k))
                     || (go[1] && lane_owner[1] == 3'(k));
    end
  end

  // Check that no body is queued into a full queue that starts nothing
  // The check is armed by the scheduler's own reset, because a gate-level start holds arbitrary counts
  // and pulses until that reset has arrived.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      for (int k = 0; k < 8; k++) begin
        assert (!(bo_queued[k] && queue_count[k][POINTER_BITS] && !started[k]))
          else $error("slice %0d queued a body into its full burst queue", k);
      end
    end
  end
`endif

  // Update queues, lanes and credits
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      lane_busy <= '0;
      lane_owner <= '0;
      lane_left <= '0;
      last_start <= 3'd7;
      w_count <= {2{CREDIT_BITS'(WRITE_CREDITS)}};
      aw_count <= {2{CREDIT_BITS'(WRITE_CREDITS)}};
      bo_credit <= '0;
      slot_valid <= '0;
      slot_slice <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (bo_queued[k]) begin
          write_pointer[k] <= write_pointer[k] + 1'b1;
        end
        if (started[k]) begin
          read_pointer[k] <= read_pointer[k] + 1'b1;
        end
        if (bo_queued[k] && !started[k]) begin
          queue_count[k] <= count_up[k];
        end else if (started[k] && !bo_queued[k]) begin
          queue_count[k] <= count_down[k];
        end
      end

      if (start[0]) begin
        lane_owner[0] <= first_index;
        lane_left[0] <= first_len;
        lane_busy[0] <= first_len != 5'd0;
      end else if (go[0]) begin
        lane_left[0] <= lane_left[0] - 5'd1;
        lane_busy[0] <= lane_left[0] != 5'd1;
      end

      if (start[1]) begin
        lane_owner[1] <= pick_index;
        lane_left[1] <= pick_len;
        lane_busy[1] <= pick_len != 5'd0;
      end else if (go[1]) begin
        lane_left[1] <= lane_left[1] - 5'd1;
        lane_busy[1] <= lane_left[1] != 5'd1;
      end

      if (start[1]) begin
        last_start <= pick_index;
      end else if (start[0]) begin
        last_start <= first_index;
      end

      for (int m = 0; m < 2; m++) begin
        w_count[m] <= w_count[m] - CREDIT_BITS'(fill[m]) + CREDIT_BITS'(w_credit[m]);
        aw_count[m] <= aw_count[m] - CREDIT_BITS'(start[m]) + CREDIT_BITS'(aw_credit[m]);
      end

      bo_credit <= credit_next;
      slot_valid <= fill;
      slot_slice[0] <= start[0] ? first_index : lane_owner[0];
      slot_slice[1] <= start[1] ? pick_index : lane_owner[1];
    end
  end

endmodule
