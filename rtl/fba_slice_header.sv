// Slice header store
module fba_slice_header
  import fba_pkg::*;
#(
  parameter int INDEX_BITS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  output logic                       clear_done,
  input  logic [3:0]                 conf_enable,

  // Lookup queue heads
  input  logic [1:0]                 lookup_valid,
  input  logic [1:0][9:0]            lookup_tile,
  input  logic [1:0][1:0]            lookup_surface,
  input  logic [1:0]                 lookup_behind,
  output logic [1:0]                 lookup_pop,

  // Writes that hold a lookup
  input  logic [1:0]                 table_hit,
  input  logic [1:0]                 commit_hit,
  input  logic                       head_holds_lookup,
  input  logic [9:0]                 head_tile,

  // Read lists
  input  logic [1:0]                 read_list_free,
  input  logic [1:0][INDEX_BITS-1:0] read_list_index,
  output logic [1:0]                 read_list_allocate,
  output logic [1:0]                 read_list_drop,
  output logic [INDEX_BITS-1:0]      read_list_drop_index,

  // Commit queue head
  input  logic                       commit_valid,
  input  logic [9:0]                 commit_tile,
  input  logic [1:0]                 commit_mode,
  input  logic [23:0]                commit_value,
  input  logic                       commit_aged,
  output logic                       commit_pop,

  // Header answers
  output logic [1:0]                 hd_valid,
  output logic [1:0][31:0]           hd_header,
  output logic [1:0]                 hd_error,
  output logic [1:0][INDEX_BITS-1:0] hd_index,
  output logic                       err_disabled_lookup
);

  logic                  clearing;
  logic [7:0]            clear_address;

  logic [1:0]            lookup_enabled;
  logic [1:0]            head_match;
  logic [1:0]            merge_match;
  logic [1:0]            held;
  logic [1:0]            lookup_ready;
  logic                  port_open;
  logic                  grant_lookup;
  logic                  grant_commit;
  logic                  select_second;
  logic                  second_first;
  logic [9:0]            lookup_word_tile;

  logic                  ram_enable;
  logic                  ram_write;
  logic [7:0]            early_address;
  logic [7:0]            ram_address;
  logic [127:0]          ram_read_data;

  logic                  merge_valid;
  logic [9:0]            merge_tile;
  logic [1:0]            merge_mode;
  logic [23:0]           merge_value;
  logic                  merge_bypass;
  logic [127:0]          merge_base;
  logic [127:0]          merged;
  logic [127:0]          merge_data;
  logic                  merge_clk;
  logic                  write_due;
  logic [7:0]            write_word;

  logic                  look_valid;
  logic                  look_reader;
  logic [1:0]            look_lane;
  logic                  look_error;
  logic [INDEX_BITS-1:0] look_index;
  logic [31:0]           look_header;
  logic [31:0]           answer;

  // Clear every word after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hff) begin
        clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // Hold a lookup behind any write of its tile that has not reached the store or the bypass
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      lookup_enabled[r] = conf_enable[lookup_surface[r]];
      head_match[r] = head_holds_lookup && head_tile == lookup_tile[r];
      merge_match[r] = merge_valid && merge_tile == lookup_tile[r];
      held[r] = table_hit[r] || commit_hit[r] || merge_match[r] || head_match[r] || lookup_behind[r];
      lookup_ready[r] = lookup_valid[r] && (!lookup_enabled[r] || (!held[r] && read_list_free[r]));
    end
  end

  // Arbitrate the port: clear, commit write, aged commit read, lookups, commit read
  assign port_open = !clearing && !write_due;
  assign grant_lookup = port_open && !(commit_valid && commit_aged) && (|lookup_ready);
  assign grant_commit = port_open && commit_valid && (commit_aged || !(|lookup_ready));
  assign select_second = lookup_ready[1] && (!lookup_ready[0] || second_first);
  assign lookup_pop[0] = grant_lookup && !select_second;
  assign lookup_pop[1] = grant_lookup && select_second;
  assign commit_pop = grant_commit;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      read_list_allocate[r] = lookup_pop[r] && lookup_enabled[r];
    end
  end

  // Alternate the readers when both are ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_first <= 1'b0;
    end else if (grant_lookup) begin
      second_first <= !select_second;
    end
  end

  // Drive the store, with the late lookup select last
  assign early_address = clearing ? clear_address : (write_due ? write_word : commit_tile[9:2]);
  assign lookup_word_tile = select_second ? lookup_tile[1] : lookup_tile[0];
  assign ram_address = grant_lookup ? lookup_word_tile[9:2] : early_address;
  assign ram_write = clearing || write_due;
  assign ram_enable = clearing || write_due || commit_valid || (|lookup_valid);

  // Clear with the merge register, which holds zero from reset until the first commit
  fba_header_ram u_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(merge_data),
    .read_data(ram_read_data)
  );

  // Track the commit from its read to its write two cycles later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_tile <= '0;
      merge_mode <= '0;
      merge_value <= '0;
      merge_bypass <= 1'b0;
      write_due <= 1'b0;
      write_word <= '0;
    end else begin
      merge_valid <= grant_commit;
      merge_tile <= commit_tile;
      merge_mode <= commit_mode;
      merge_value <= commit_value;
      merge_bypass <= grant_commit && merge_valid && merge_tile[9:2] == commit_tile[9:2];
      write_due <= merge_valid;
      write_word <= merge_tile[9:2];
    end
  end

  // Merge into the word just read, or into the previous commit's word before it is written
  assign merge_base = merge_bypass ? merge_data : ram_read_data;

  always_comb begin
    merged = merge_base;
    for (int lane = 0; lane < 4; lane++) begin
      if (merge_tile[1:0] == lane[1:0]) begin
        merged[32*lane +: 32] = {merge_mode, 6'd0, merge_value};
      end
    end
  end

  fba_clock_gate u_merge_gate (
    .clk(clk),
    .enable(merge_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (!rst_n) begin
      merge_data <= '0;
    end else begin
      merge_data <= merged;
    end
  end

  // Track the lookup through the store read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
      look_reader <= 1'b0;
      look_lane <= '0;
      look_error <= 1'b0;
      look_index <= '0;
    end else begin
      look_valid <= grant_lookup;
      look_reader <= select_second;
      look_lane <= lookup_word_tile[1:0];
      look_error <= !(select_second ? lookup_enabled[1] : lookup_enabled[0]);
      look_index <= select_second ? read_list_index[1] : read_list_index[0];
    end
  end

  // Select the lane and drop a read list entry whose header has no body
  assign look_header = ram_read_data[32*look_lane +: 32];
  assign answer = look_error ? 32'd0 : look_header;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      read_list_drop[r] = look_valid && look_reader == r[0] && !look_error && look_header[31:30] != MODE_COMPRESSED;
    end
  end

  assign read_list_drop_index = look_index;

  // Register the header port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hd_valid <= '0;
      hd_header <= '0;
      hd_error <= '0;
      hd_index <= '0;
      err_disabled_lookup <= 1'b0;
    end else begin
      err_disabled_lookup <= look_valid && look_error;
      for (int r = 0; r < 2; r++) begin
        hd_valid[r] <= look_valid && look_reader == r[0];
        if (look_valid && look_reader == r[0]) begin
          hd_header[r] <= answer;
          hd_error[r] <= look_error;
          hd_index[r] <= look_index;
        end
      end
    end
  end

endmodule
