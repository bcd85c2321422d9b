// Slice in-flight tile table
module fba_slice_inflight
  import fba_pkg::*;
#(
  parameter int INFLIGHT_ENTRIES = 32,
  parameter int ENTRY_BITS = 5
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // First beat at the ingress head
  input  logic                       head_start,
  input  logic [9:0]                 head_tile,
  input  logic                       head_solid,
  input  logic [29:0]                head_value,
  input  logic                       allocate,
  output logic                       free_valid,
  output logic [ENTRY_BITS-1:0]      free_entry,
  output logic                       head_hit,

  // Body progress
  input  logic                       count_enable,
  input  logic [ENTRY_BITS-1:0]      count_entry,
  input  logic [5:0]                 count_value,
  input  logic                       abandon,
  input  logic [ENTRY_BITS-1:0]      abandon_entry,

  // Lookup matches
  input  logic [1:0][9:0]            lookup_tile,
  output logic [1:0]                 lookup_hit,

  // Write response port
  input  logic [1:0]                 b_valid,
  input  logic [1:0][ENTRY_BITS-1:0] b_entry,
  input  logic [1:0]                 b_error,

  // Completed headers to the commit queue
  input  logic                       commit_space,
  output logic                       commit_push,
  output logic [9:0]                 commit_tile,
  output logic [1:0]                 commit_mode,
  output logic [23:0]                commit_value,

  // Entry fields for the burst issue
  input  logic [ENTRY_BITS-1:0]      burst_entry,
  output logic [29:0]                burst_address,
  output logic [5:0]                 burst_count
);

  logic [1:0]                  response_valid;
  logic [1:0][ENTRY_BITS-1:0]  response_entry;
  logic [1:0]                  response_error;

  logic [INFLIGHT_ENTRIES-1:0] busy;
  logic [INFLIGHT_ENTRIES-1:0] done;
  logic [INFLIGHT_ENTRIES-1:0] failed;
  logic [9:0]                  entry_tile [INFLIGHT_ENTRIES];
  logic                        entry_solid [INFLIGHT_ENTRIES];
  logic [29:0]                 entry_value [INFLIGHT_ENTRIES];
  logic [5:0]                  entry_count [INFLIGHT_ENTRIES];

  logic [INFLIGHT_ENTRIES-1:0] free_select;
  logic [INFLIGHT_ENTRIES-1:0] count_select;
  logic [INFLIGHT_ENTRIES-1:0] abandon_select;
  logic [INFLIGHT_ENTRIES-1:0] burst_select;
  logic [INFLIGHT_ENTRIES-1:0] response_done;
  logic [INFLIGHT_ENTRIES-1:0] response_failed;
  logic [INFLIGHT_ENTRIES-1:0] allocated;
  logic [INFLIGHT_ENTRIES-1:0] allocated_solid;
  logic [INFLIGHT_ENTRIES-1:0] released;
  logic [INFLIGHT_ENTRIES-1:0] field_load;
  logic [INFLIGHT_ENTRIES-1:0] count_load;
  logic [INFLIGHT_ENTRIES-1:0] field_clk;
  logic [INFLIGHT_ENTRIES-1:0] count_clk;

  logic [INFLIGHT_ENTRIES-1:0] free_now;
  logic [INFLIGHT_ENTRIES-1:0] free_other;
  logic [INFLIGHT_ENTRIES-1:0] lowest_now;
  logic [INFLIGHT_ENTRIES-1:0] lowest_other;
  logic                        seen_now;
  logic                        seen_other;
  logic [ENTRY_BITS-1:0]       index_now;
  logic [ENTRY_BITS-1:0]       index_other;

  logic [INFLIGHT_ENTRIES-1:1] commit_after;
  logic [INFLIGHT_ENTRIES-1:0] candidates;
  logic [INFLIGHT_ENTRIES-1:0] candidates_after;
  logic [INFLIGHT_ENTRIES-1:0] pick;
  logic                        pick_valid;
  logic                        pick_load;
  logic [INFLIGHT_ENTRIES-1:0] grant_after;
  logic [INFLIGHT_ENTRIES-1:0] grant_any;
  logic [INFLIGHT_ENTRIES-1:0] grant;
  logic [INFLIGHT_ENTRIES-1:1] grant_above;
  logic                        seen_after;
  logic                        seen_any;
  logic                        seen_grant;
  logic [9:0]                  pick_tile;
  logic                        pick_solid;
  logic                        pick_failed;
  logic [29:0]                 pick_value;
  logic [5:0]                  pick_count;

  logic [INFLIGHT_ENTRIES-1:0] head_match;
  logic [INFLIGHT_ENTRIES-1:0] lookup_match [2];

  // Register the write response port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= '0;
      response_entry <= '0;
      response_error <= '0;
    end else begin
      response_valid <= b_valid;
      response_entry <= b_entry;
      response_error <= b_error;
    end
  end

  // Decode the entry selects
  always_comb begin
    for (int k = 0; k < INFLIGHT_ENTRIES; k++) begin
      free_select[k] = free_entry == k[ENTRY_BITS-1:0];
      count_select[k] = count_entry == k[ENTRY_BITS-1:0];
      abandon_select[k] = abandon && abandon_entry == k[ENTRY_BITS-1:0];
      burst_select[k] = burst_entry == k[ENTRY_BITS-1:0];
      response_done[k] = 1'b0;
      response_failed[k] = 1'b0;
      for (int m = 0; m < 2; m++) begin
        if (response_valid[m] && response_entry[m] == k[ENTRY_BITS-1:0]) begin
          response_done[k] = 1'b1;
          response_failed[k] = response_failed[k] || response_error[m];
        end
      end
      allocated[k] = allocate && free_select[k];
      allocated_solid[k] = allocated[k] && head_solid;
      field_load[k] = head_start && free_valid && free_select[k];
      count_load[k] = count_enable && count_select[k];
    end
  end

  // Track the entry states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      done <= '0;
      failed <= '0;
    end else begin
      busy <= (busy | allocated) & ~released & ~abandon_select;
      done <= (done | allocated_solid | response_done) & ~released;
      failed <= (failed | response_failed) & ~released;
    end
  end

  // Write the fields of the free entry whenever a first beat waits, since the entry is unused until allocated
  for (genvar k = 0; k < INFLIGHT_ENTRIES; k++) begin : g_entry
    logic [9:0]  tile;
    logic        solid;
    logic [29:0] value;
    logic [5:0]  count;

    fba_clock_gate u_field_gate (
      .clk(clk),
      .enable(field_load[k] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(field_clk[k])
    );

    always_ff @(posedge field_clk[k]) begin
      if (!rst_n) begin
        tile <= '0;
        solid <= 1'b0;
        value <= '0;
      end else begin
        tile <= head_tile;
        solid <= head_solid;
        value <= head_value;
      end
    end

    fba_clock_gate u_count_gate (
      .clk(clk),
      .enable(count_load[k] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(count_clk[k])
    );

    always_ff @(posedge count_clk[k]) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count_value;
      end
    end

    assign entry_tile[k] = tile;
    assign entry_solid[k] = solid;
    assign entry_value[k] = value;
    assign entry_count[k] = count;
  end

  // Find the lowest free entry, and the next one for a cycle that allocates, counting the entry released now
  assign free_now = ~busy | released;
  assign free_other = free_now & ~free_select;

  always_comb begin
    seen_now = 1'b0;
    seen_other = 1'b0;
    for (int k = 0; k < INFLIGHT_ENTRIES; k++) begin
      lowest_now[k] = free_now[k] && !seen_now;
      lowest_other[k] = free_other[k] && !seen_other;
      seen_now = seen_now || free_now[k];
      seen_other = seen_other || free_other[k];
    end
  end

  always_comb begin
    index_now = '0;
    index_other = '0;
    for (int k = 0; k < INFLIGHT_ENTRIES; k++) begin
      index_now = index_now | ({ENTRY_BITS{lowest_now[k]}} & k[ENTRY_BITS-1:0]);
      index_other = index_other | ({ENTRY_BITS{lowest_other[k]}} & k[ENTRY_BITS-1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_entry <= '0;
    end else if (allocate) begin
      free_valid <= |free_other;
      free_entry <= index_other;
    end else begin
      free_valid <= |free_now;
      free_entry <= index_now;
    end
  end

  // Pick a completed entry round robin, starting above the last one picked, leaving out the one staged.
  // Take the registered write responses at once, so that an entry returns to the free list sooner.
  assign candidates = pick_valid ? ((done | response_done) & ~pick) : (done | response_done);
  assign candidates_after = candidates & {commit_after, 1'b0};

  always_comb begin
    seen_after = 1'b0;
    seen_any = 1'b0;
    for (int k = 0; k < INFLIGHT_ENTRIES; k++) begin
      grant_after[k] = candidates_after[k] && !seen_after;
      grant_any[k] = candidates[k] && !seen_any;
      seen_after = seen_after || candidates_after[k];
      seen_any = seen_any || candidates[k];
    end
  end

  assign grant = seen_after ? grant_after : grant_any;

  always_comb begin
    seen_grant = grant[0];
    for (int k = 1; k < INFLIGHT_ENTRIES; k++) begin
      grant_above[k] = seen_grant;
      seen_grant = seen_grant || grant[k];
    end
  end

  // Stage the pick, and hand it to the commit queue in the next cycle
  assign commit_push = pick_valid && commit_space;
  assign pick_load = !pick_valid || commit_push;
  assign released = commit_push ? pick : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick <= '0;
      commit_after <= '0;
    end else if (pick_load) begin
      pick_valid <= seen_any;
      pick <= grant;
      if (seen_any) begin
        commit_after <= grant_above;
      end
    end
  end

  // Select the staged entry's fields
  always_comb begin
    pick_tile = '0;
    pick_solid = 1'b0;
    pick_failed = 1'b0;
    pick_value = '0;
    pick_count = '0;
    for (int k = 0; k < INFLIGHT_ENTRIES; k++) begin
      pick_tile = pick_tile | ({10{pick[k]}} & entry_tile[k]);
      pick_solid = pick_solid | (pick[k] & entry_solid[k]);
      pick_failed = pick_failed | (pick[k] & failed[k]);
      pick_value = pick_value | ({30{pick[k]}} & entry_value[k]);
      pick_count = pick_count | ({6{pick[k]}} & entry_count[k]);
    end
  end

  // Build the header, clear after a failed write response
  always_comb begin
    if (pick_failed) begin
      commit_mode = MODE_CLEAR;
      commit_value = '0;
    end else if (pick_solid) begin
      commit_mode = MODE_SOLID;
      commit_value = pick_value[23:0];
    end else begin
      commit_mode = MODE_COMPRESSED;
      commit_value = {18'd0, pick_count};
    end
  end

  assign commit_tile = pick_tile;

  // Select the burst entry's fields
  always_comb begin
    burst_address = '0;
    burst_count = '0;
    for (int k = 0; k < INFLIGHT_ENTRIES; k++) begin
      burst_address = burst_address | ({30{burst_select[k]}} & entry_value[k]);
      burst_count = burst_count | ({6{burst_select[k]}} & entry_count[k]);
    end
  end

  // Compare the ingress head and both lookups with every entry in use
  always_comb begin
    for (int k = 0; k < INFLIGHT_ENTRIES; k++) begin
      head_match[k] = busy[k] && entry_tile[k] == head_tile;
      lookup_match[0][k] = busy[k] && entry_tile[k] == lookup_tile[0];
      lookup_match[1][k] = busy[k] && entry_tile[k] == lookup_tile[1];
    end
  end

  assign head_hit = |head_match;
  assign lookup_hit[0] = |lookup_match[0];
  assign lookup_hit[1] = |lookup_match[1];

endmodule

