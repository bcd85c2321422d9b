// Slice outstanding read list
module fba_slice_read_list #(
  parameter int READ_LIST_DEPTH = 16,
  parameter int INDEX_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Entry for the lookup at the queue head
  input  logic                  candidate_write,
  input  logic [9:0]            candidate_tile,
  input  logic                  allocate,
  output logic                  free_valid,
  output logic [INDEX_BITS-1:0] free_index,

  // Header without a body
  input  logic                  drop,
  input  logic [INDEX_BITS-1:0] drop_index,

  // Read-done port
  input  logic                  rdone_valid,
  input  logic [INDEX_BITS-1:0] rdone_index,

  // Ingress head match
  input  logic [9:0]            head_tile,
  output logic                  head_hit
);

  logic                       done_valid;
  logic [INDEX_BITS-1:0]      done_index;
  logic [READ_LIST_DEPTH-1:0] entry_valid;
  logic [9:0]                 entry_tile [READ_LIST_DEPTH];
  logic [READ_LIST_DEPTH-1:0] free_select;
  logic [READ_LIST_DEPTH-1:0] drop_select;
  logic [READ_LIST_DEPTH-1:0] done_select;
  logic [READ_LIST_DEPTH-1:0] tile_load;
  logic [READ_LIST_DEPTH-1:0] entry_clk;
  logic [READ_LIST_DEPTH-1:0] free_now;
  logic [READ_LIST_DEPTH-1:0] free_other;
  logic [READ_LIST_DEPTH-1:0] lowest_now;
  logic [READ_LIST_DEPTH-1:0] lowest_other;
  logic                       seen_now;
  logic                       seen_other;
  logic [INDEX_BITS-1:0]      index_now;
  logic [INDEX_BITS-1:0]      index_other;
  logic [READ_LIST_DEPTH-1:0] head_match;

  // Register the read-done port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_index <= '0;
    end else begin
      done_valid <= rdone_valid;
      done_index <= rdone_index;
    end
  end

  // Decode the entry selects
  always_comb begin
    for (int k = 0; k < READ_LIST_DEPTH; k++) begin
      free_select[k] = free_index == k[INDEX_BITS-1:0];
      drop_select[k] = drop && drop_index == k[INDEX_BITS-1:0];
      done_select[k] = done_valid && done_index == k[INDEX_BITS-1:0];
      tile_load[k] = candidate_write && free_valid && free_select[k];
    end
  end

  // Update the valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid | ({READ_LIST_DEPTH{allocate}} & free_select)) & ~drop_select & ~done_select;
    end
  end

  // Write the tile into the free entry whenever a lookup waits, since the entry is unused until allocated
  for (genvar k = 0; k < READ_LIST_DEPTH; k++) begin : g_entry
    logic [9:0] tile;

    fba_clock_gate u_gate (
      .clk(clk),
      .enable(tile_load[k] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      if (!rst_n) begin
        tile <= '0;
      end else begin
        tile <= candidate_tile;
      end
    end

    assign entry_tile[k] = tile;
  end

  // Find the lowest free entry, and the next one for a cycle that allocates
  assign free_now = ~entry_valid;
  assign free_other = free_now & ~free_select;

  always_comb begin
    seen_now = 1'b0;
    seen_other = 1'b0;
    for (int k = 0; k < READ_LIST_DEPTH; k++) begin
      lowest_now[k] = free_now[k] && !seen_now;
      lowest_other[k] = free_other[k] && !seen_other;
      seen_now = seen_now || free_now[k];
      seen_other = seen_other || free_other[k];
    end
  end

  always_comb begin
    index_now = '0;
    index_other = '0;
    for (int k = 0; k < READ_LIST_DEPTH; k++) begin
      index_now = index_now | ({INDEX_BITS{lowest_now[k]}} & k[INDEX_BITS-1:0]);
      index_other = index_other | ({INDEX_BITS{lowest_other[k]}} & k[INDEX_BITS-1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_index <= '0;
    end else if (allocate) begin
      free_valid <= |free_other;
      free_index <= index_other;
    end else begin
      free_valid <= |free_now;
      free_index <= index_now;
    end
  end

  // Compare the ingress head with every listed tile
  always_comb begin
    for (int k = 0; k < READ_LIST_DEPTH; k++) begin
      head_match[k] = entry_valid[k] && entry_tile[k] == head_tile;
    end
  end

  assign head_hit = |head_match;

endmodule
