// Allocator slice partition
module fba_slice
  import fba_pkg::*;
#(
  parameter int INFLIGHT_ENTRIES = 32,
  parameter int READ_LIST_DEPTH = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Scan data enters through the chains that layout stitches, and test mode acts only at the top
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out,

  // Configuration
  input  logic [3:0]   conf_enable,
  input  logic [119:0] conf_base,
  input  logic [2:0]   conf_slice,

  // Write beats
  input  logic         wb_valid,
  input  logic [255:0] wb_data,
  input  logic [9:0]   wb_tile,
  input  logic [1:0]   wb_surface,
  input  logic [4:0]   wb_sector,
  input  logic         wb_solid,
  input  logic         wb_last,
  input  logic         wb_writer,
  input  logic [23:0]  wb_color,
  output logic         wb_credit,
  output logic [1:0]   wb_taken,

  // Header lookups
  input  logic [1:0]   lk_valid,
  input  logic [19:0]  lk_tile,
  input  logic [3:0]   lk_surface,
  output logic [1:0]   hd_valid,
  output logic [63:0]  hd_header,
  output logic [1:0]   hd_error,
  output logic [7:0]   hd_index,
  input  logic [1:0]   rdone_valid,
  input  logic [7:0]   rdone_index,

  // Bursts to the fabric
  output logic         bo_valid,
  input  logic         bo_credit,
  output logic [255:0] bo_data,
  output logic         bo_first,
  output logic         bo_last,
  output logic [39:0]  bo_addr,
  output logic [4:0]   bo_len,
  output logic [4:0]   bo_entry,
  output logic         bo_queued,
  output logic [4:0]   bo_queued_len,
  input  logic [1:0]   b_valid,
  input  logic [9:0]   b_entry,
  input  logic [1:0]   b_error,

  // Status
  output logic         err_disabled_write,
  output logic         err_disabled_lookup,
  output logic [1:0]   err_sector,
  output logic         clear_done
);

  localparam int ENTRY_BITS = 5;
  localparam int INDEX_BITS = 4;

  logic                       rst_n;
  logic [3:0]                 enable;
  logic [29:0]                base [SURFACES];

  logic                       head_start;
  logic                       head_load;
  logic [9:0]                 head_tile;
  logic                       head_solid;
  logic [29:0]                head_value;
  logic                       head_holds_lookup;
  logic                       allocate;
  logic                       head_taken;
  logic                       table_head_hit;
  logic                       commit_head_hit;
  logic [1:0]                 read_list_head_hit;
  logic                       free_valid;
  logic [ENTRY_BITS-1:0]      free_entry;
  logic                       count_enable;
  logic [ENTRY_BITS-1:0]      count_entry;
  logic [5:0]                 count_value;
  logic                       abandon;
  logic [ENTRY_BITS-1:0]      abandon_entry;

  logic                       buffer_write;
  logic [5:0]                 buffer_write_address;
  logic [255:0]               buffer_write_data;
  logic                       buffer_read;
  logic [5:0]                 buffer_read_address;
  logic [255:0]               buffer_read_data;
  logic [6:0]                 read_pointer;
  logic                       burst_push;
  logic [ENTRY_BITS-1:0]      burst_push_entry;
  logic [ENTRY_BITS-1:0]      burst_entry;
  logic [29:0]                burst_address;
  logic [5:0]                 burst_count;

  logic [1:0]                 lookup_valid;
  logic [1:0][9:0]            lookup_tile;
  logic [1:0][1:0]            lookup_surface;
  logic [1:0]                 lookup_behind;
  logic [1:0]                 lookup_pop;
  logic [1:0]                 table_lookup_hit;
  logic [1:0]                 commit_lookup_hit;

  logic [1:0]                 read_list_free;
  logic [1:0][INDEX_BITS-1:0] read_list_index;
  logic [1:0]                 read_list_allocate;
  logic [1:0]                 read_list_drop;
  logic [INDEX_BITS-1:0]      read_list_drop_index;

  logic                       commit_space;
  logic                       commit_push;
  logic [9:0]                 commit_push_tile;
  logic [1:0]                 commit_push_mode;
  logic [23:0]                commit_push_value;
  logic                       commit_valid;
  logic [9:0]                 commit_tile;
  logic [1:0]                 commit_mode;
  logic [23:0]                commit_value;
  logic                       commit_aged;
  logic                       commit_pop;

  logic [2:0]                 slice_number;
  logic [1:0][31:0]           header_answer;
  logic [1:0][INDEX_BITS-1:0] index_answer;

  // Register the reset
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // Register the static configuration
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enable <= '0;
      slice_number <= '0;
      for (int s = 0; s < SURFACES; s++) begin
        base[s] <= '0;
      end
    end else begin
      enable <= conf_enable;
      slice_number <= conf_slice;
      for (int s = 0; s < SURFACES; s++) begin
        base[s] <= conf_base[BASE_BITS*s +: BASE_BITS];
      end
    end
  end

  assign scan_out = '0;

  // Write ingress
  fba_slice_ingress #(
    .ENTRY_BITS(ENTRY_BITS)
  ) u_ingress (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .wb_valid(wb_valid),
    .wb_data(wb_data),
    .wb_tile(wb_tile),
    .wb_surface(wb_surface),
    .wb_sector(wb_sector),
    .wb_solid(wb_solid),
    .wb_last(wb_last),
    .wb_writer(wb_writer),
    .wb_color(wb_color),
    .wb_credit(wb_credit),
    .wb_taken(wb_taken),
    .conf_enable(enable),
    .conf_base(base),
    .conf_slice(slice_number),
    .table_hit(table_head_hit),
    .commit_hit(commit_head_hit),
    .read_list_hit(|read_list_head_hit),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .read_pointer(read_pointer),
    .head_start(head_start),
    .head_load(head_load),
    .head_tile(head_tile),
    .head_solid(head_solid),
    .head_value(head_value),
    .head_holds_lookup(head_holds_lookup),
    .allocate(allocate),
    .head_taken(head_taken),
    .count_enable(count_enable),
    .count_entry(count_entry),
    .count_value(count_value),
    .abandon(abandon),
    .abandon_entry(abandon_entry),
    .buffer_write(buffer_write),
    .buffer_address(buffer_write_address),
    .buffer_data(buffer_write_data),
    .burst_push(burst_push),
    .burst_entry(burst_push_entry),
    .bo_queued(bo_queued),
    .bo_queued_len(bo_queued_len),
    .err_disabled_write(err_disabled_write),
    .err_sector(err_sector)
  );

  // In-flight tile table
  fba_slice_inflight #(
    .INFLIGHT_ENTRIES(INFLIGHT_ENTRIES),
    .ENTRY_BITS(ENTRY_BITS)
  ) u_inflight (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .head_start(head_load),
    .head_tile(head_tile),
    .head_solid(head_solid),
    .head_value(head_value),
    .allocate(allocate),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .head_hit(table_head_hit),
    .count_enable(count_enable),
    .count_entry(count_entry),
    .count_value(count_value),
    .abandon(abandon),
    .abandon_entry(abandon_entry),
    .lookup_tile(lookup_tile),
    .lookup_hit(table_lookup_hit),
    .b_valid(b_valid),
    .b_entry(b_entry),
    .b_error(b_error),
    .commit_space(commit_space),
    .commit_push(commit_push),
    .commit_tile(commit_push_tile),
    .commit_mode(commit_push_mode),
    .commit_value(commit_push_value),
    .burst_entry(burst_entry),
    .burst_address(burst_address),
    .burst_count(burst_count)
  );

  // Commit queue
  fba_slice_commit #(
    .DEPTH(COMMIT_QUEUE_DEPTH)
  ) u_commit (
    .clk(core_clk),
    .rst_n(rst_n),
    .push(commit_push),
    .push_tile(commit_push_tile),
    .push_mode(commit_push_mode),
    .push_value(commit_push_value),
    .space(commit_space),
    .head_valid(commit_valid),
    .head_tile(commit_tile),
    .head_mode(commit_mode),
    .head_value(commit_value),
    .head_aged(commit_aged),
    .pop(commit_pop),
    .ingress_tile(head_tile),
    .ingress_hit(commit_head_hit),
    .lookup_tile(lookup_tile),
    .lookup_hit(commit_lookup_hit)
  );

  // Sector buffer
  fba_sector_ram u_sector_ram (
    .clk(core_clk),
    .write(buffer_write),
    .write_address(buffer_write_address),
    .write_data(buffer_write_data),
    .read(buffer_read),
    .read_address(buffer_read_address),
    .read_data(buffer_read_data)
  );

  // Burst issue
  fba_slice_burst #(
    .ENTRY_BITS(ENTRY_BITS)
  ) u_burst (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(burst_push),
    .push_entry(burst_push_entry),
    .field_entry(burst_entry),
    .field_address(burst_address),
    .field_count(burst_count),
    .buffer_read(buffer_read),
    .buffer_address(buffer_read_address),
    .buffer_data(buffer_read_data),
    .read_pointer(read_pointer),
    .bo_credit(bo_credit),
    .bo_valid(bo_valid),
    .bo_data(bo_data),
    .bo_first(bo_first),
    .bo_last(bo_last),
    .bo_addr(bo_addr),
    .bo_len(bo_len),
    .bo_entry(bo_entry)
  );

  // Lookup queues and read lists, one per reader
  for (genvar r = 0; r < 2; r++) begin : g_reader
    fba_slice_lookup #(
      .DEPTH(LOOKUP_QUEUE_DEPTH)
    ) u_lookup (
      .clk(core_clk),
      .rst_n(rst_n),
      .lk_valid(lk_valid[r]),
      .lk_tile(lk_tile[10*r +: 10]),
      .lk_surface(lk_surface[2*r +: 2]),
      .ingress_start(head_start),
      .ingress_tile(head_tile),
      .ingress_taken(head_taken),
      .head_valid(lookup_valid[r]),
      .head_tile(lookup_tile[r]),
      .head_surface(lookup_surface[r]),
      .head_behind(lookup_behind[r]),
      .pop(lookup_pop[r])
    );

    fba_slice_read_list #(
      .READ_LIST_DEPTH(READ_LIST_DEPTH),
      .INDEX_BITS(INDEX_BITS)
    ) u_read_list (
      .clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .candidate_write(lookup_valid[r]),
      .candidate_tile(lookup_tile[r]),
      .allocate(read_list_allocate[r]),
      .free_valid(read_list_free[r]),
      .free_index(read_list_index[r]),
      .drop(read_list_drop[r]),
      .drop_index(read_list_drop_index),
      .rdone_valid(rdone_valid[r]),
      .rdone_index(rdone_index[INDEX_BITS*r +: INDEX_BITS]),
      .head_tile(head_tile),
      .head_hit(read_list_head_hit[r])
    );

    assign hd_header[32*r +: 32] = header_answer[r];
    assign hd_index[INDEX_BITS*r +: INDEX_BITS] = index_answer[r];
  end

  // Header store
  fba_slice_header #(
    .INDEX_BITS(INDEX_BITS)
  ) u_header (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear_done(clear_done),
    .conf_enable(enable),
    .lookup_valid(lookup_valid),
    .lookup_tile(lookup_tile),
    .lookup_surface(lookup_surface),
    .lookup_behind(lookup_behind),
    .lookup_pop(lookup_pop),
    .table_hit(table_lookup_hit),
    .commit_hit(commit_lookup_hit),
    .head_holds_lookup(head_holds_lookup),
    .head_tile(head_tile),
    .read_list_free(read_list_free),
    .read_list_index(read_list_index),
    .read_list_allocate(read_list_allocate),
    .read_list_drop(read_list_drop),
    .read_list_drop_index(read_list_drop_index),
    .commit_valid(commit_valid),
    .commit_tile(commit_tile),
    .commit_mode(commit_mode),
    .commit_value(commit_value),
    .commit_aged(commit_aged),
    .commit_pop(commit_pop),
    .hd_valid(hd_valid),
    .hd_header(header_answer),
    .hd_error(hd_error),
    .hd_index(index_answer),
    .err_disabled_lookup(err_disabled_lookup)
  );

endmodule
