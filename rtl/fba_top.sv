// Allocator top level
module fba_top (
  // Clocks, resets and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         lite_rst_n,
  output logic         lite_clk_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Writer 0
  input  logic         wr0_valid,
  input  logic [255:0] wr0_data,
  input  logic [12:0]  wr0_tile,
  input  logic [1:0]   wr0_surface,
  input  logic [4:0]   wr0_sector,
  input  logic         wr0_solid,
  input  logic [23:0]  wr0_color,
  input  logic         wr0_last,
  output logic         wr0_ready,

  // Writer 1
  input  logic         wr1_valid,
  input  logic [255:0] wr1_data,
  input  logic [12:0]  wr1_tile,
  input  logic [1:0]   wr1_surface,
  input  logic [4:0]   wr1_sector,
  input  logic         wr1_solid,
  input  logic [23:0]  wr1_color,
  input  logic         wr1_last,
  output logic         wr1_ready,

  // Reader 0
  input  logic         rd0_req_valid,
  input  logic [12:0]  rd0_req_tile,
  input  logic [1:0]   rd0_req_surface,
  output logic         rd0_req_ready,
  output logic         rd0_hdr_valid,
  output logic [31:0]  rd0_hdr,
  output logic         rd0_hdr_error,
  input  logic         rd0_hdr_ready,
  output logic         rd0_sec_valid,
  output logic [255:0] rd0_sec_data,
  output logic         rd0_sec_last,
  output logic         rd0_sec_error,
  input  logic         rd0_sec_ready,

  // Reader 1
  input  logic         rd1_req_valid,
  input  logic [12:0]  rd1_req_tile,
  input  logic [1:0]   rd1_req_surface,
  output logic         rd1_req_ready,
  output logic         rd1_hdr_valid,
  output logic [31:0]  rd1_hdr,
  output logic         rd1_hdr_error,
  input  logic         rd1_hdr_ready,
  output logic         rd1_sec_valid,
  output logic [255:0] rd1_sec_data,
  output logic         rd1_sec_last,
  output logic         rd1_sec_error,
  input  logic         rd1_sec_ready,

  // Fabric master 0
  output logic         m0_axi_awvalid,
  output logic [39:0]  m0_axi_awaddr,
  output logic [7:0]   m0_axi_awlen,
  output logic [2:0]   m0_axi_awsize,
  output logic [1:0]   m0_axi_awburst,
  output logic [7:0]   m0_axi_awid,
  input  logic         m0_axi_awready,
  output logic         m0_axi_wvalid,
  output logic [255:0] m0_axi_wdata,
  output logic [31:0]  m0_axi_wstrb,
  output logic         m0_axi_wlast,
  input  logic         m0_axi_wready,
  input  logic         m0_axi_bvalid,
  input  logic [7:0]   m0_axi_bid,
  input  logic [1:0]   m0_axi_bresp,
  output logic         m0_axi_bready,
  output logic         m0_axi_arvalid,
  output logic [39:0]  m0_axi_araddr,
  output logic [7:0]   m0_axi_arlen,
  output logic [2:0]   m0_axi_arsize,
  output logic [1:0]   m0_axi_arburst,
  output logic [7:0]   m0_axi_arid,
  input  logic         m0_axi_arready,
  input  logic         m0_axi_rvalid,
  input  logic [255:0] m0_axi_rdata,
  input  logic [1:0]   m0_axi_rresp,
  input  logic         m0_axi_rlast,
  input  logic [7:0]   m0_axi_rid,
  output logic         m0_axi_rready,

  // Fabric master 1
  output logic         m1_axi_awvalid,
  output logic [39:0]  m1_axi_awaddr,
  output logic [7:0]   m1_axi_awlen,
  output logic [2:0]   m1_axi_awsize,
  output logic [1:0]   m1_axi_awburst,
  output logic [7:0]   m1_axi_awid,
  input  logic         m1_axi_awready,
  output logic         m1_axi_wvalid,
  output logic [255:0] m1_axi_wdata,
  output logic [31:0]  m1_axi_wstrb,
  output logic         m1_axi_wlast,
  input  logic         m1_axi_wready,
  input  logic         m1_axi_bvalid,
  input  logic [7:0]   m1_axi_bid,
  input  logic [1:0]   m1_axi_bresp,
  output logic         m1_axi_bready,
  output logic         m1_axi_arvalid,
  output logic [39:0]  m1_axi_araddr,
  output logic [7:0]   m1_axi_arlen,
  output logic [2:0]   m1_axi_arsize,
  output logic [1:0]   m1_axi_arburst,
  output logic [7:0]   m1_axi_arid,
  input  logic         m1_axi_arready,
  input  logic         m1_axi_rvalid,
  input  logic [255:0] m1_axi_rdata,
  input  logic [1:0]   m1_axi_rresp,
  input  logic         m1_axi_rlast,
  input  logic [7:0]   m1_axi_rid,
  output logic         m1_axi_rready,

  // Configuration, timed on lite_clk_out
  input  logic         cfg_awvalid,
  input  logic [11:0]  cfg_awaddr,
  output logic         cfg_awready,
  input  logic         cfg_wvalid,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_wready,
  output logic         cfg_bvalid,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_bready,
  input  logic         cfg_arvalid,
  input  logic [11:0]  cfg_araddr,
  output logic         cfg_arready,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  input  logic         cfg_rready
);

  // Clocks and resets
  logic core_reset_n;
  logic lite_clk;
  logic lite_reset_n;
  logic lite_edge;
  logic ready_enable;
  logic lite_ready_enable;

  // Slice ports
  logic [7:0][3:0] slice_scan_in;
  logic [7:0][3:0] slice_scan_out;
  logic [7:0] slice_wb_valid;
  logic [7:0][255:0] slice_wb_data;
  logic [7:0][9:0] slice_wb_tile;
  logic [7:0][1:0] slice_wb_surface;
  logic [7:0][4:0] slice_wb_sector;
  logic [7:0] slice_wb_solid;
  logic [7:0] slice_wb_last;
  logic [7:0] slice_wb_writer;
  logic [7:0] slice_wb_credit;
  logic [7:0][1:0] slice_wb_taken;
  logic [7:0][1:0] slice_lk_valid;
  logic [7:0][1:0] slice_hd_valid;
  logic [7:0][1:0][31:0] slice_hd_header;
  logic [7:0][1:0] slice_hd_error;
  logic [7:0][1:0][3:0] slice_hd_index;
  logic [7:0][1:0] slice_rdone_valid;
  logic [7:0] slice_bo_valid;
  logic [7:0] slice_bo_credit;
  logic [7:0][255:0] slice_bo_data;
  logic [7:0] slice_bo_first;
  logic [7:0] slice_bo_last;
  logic [7:0][39:0] slice_bo_addr;
  logic [7:0][4:0] slice_bo_len;
  logic [7:0][4:0] slice_bo_entry;
  logic [7:0] slice_bo_queued;
  logic [7:0][4:0] slice_bo_queued_len;
  logic [7:0][1:0] slice_b_valid;
  logic [7:0] slice_err_disabled_write;
  logic [7:0] slice_err_disabled_lookup;
  logic [7:0][1:0] slice_err_sector;
  logic [7:0] slice_clear_done;

  // Writer streams
  logic [1:0] beat_valid;
  logic [1:0] beat_ready;
  logic [1:0][2:0] beat_slice;
  logic [1:0][9:0] beat_tile;
  logic [1:0][1:0] beat_surface;
  logic [1:0][4:0] beat_sector;
  logic [1:0] beat_solid;
  logic [1:0] beat_last;
  logic [1:0][255:0] beat_data;
  logic [1:0] writer_drained;

  // Fabric lanes and write responses
  logic [1:0] lane_valid;
  logic [1:0][255:0] lane_data;
  logic [1:0] lane_first;
  logic [1:0] lane_last;
  logic [1:0][39:0] lane_addr;
  logic [1:0][4:0] lane_len;
  logic [1:0][7:0] lane_id;
  logic [1:0] w_credit;
  logic [1:0] aw_credit;
  logic [1:0][7:0] master_b_valid;
  logic [1:0][4:0] b_entry;
  logic [1:0] b_error;
  logic [1:0] b_error_pulse;

  // Reader paths
  logic [1:0][7:0] lookup_valid;
  logic [1:0][9:0] lookup_tile;
  logic [1:0][1:0] lookup_surface;
  logic [1:0][7:0] answer_valid;
  logic [1:0][7:0][31:0] answer_header;
  logic [1:0][7:0] answer_error;
  logic [1:0][7:0][3:0] answer_index;
  logic [1:0][7:0] done_valid;
  logic [1:0][3:0] done_index;
  logic [1:0] ar_valid;
  logic [1:0][29:0] ar_address;
  logic [1:0][4:0] ar_length;
  logic [1:0] ar_ready;
  logic [1:0] last_arrived;
  logic [1:0] r_valid;
  logic [1:0][255:0] r_data;
  logic [1:0] r_error;
  logic [1:0] r_last;
  logic [1:0] r_ready;
  logic [1:0] r_error_pulse;

  // Configuration
  logic [119:0] surface_base;
  logic [7:0][3:0] slice_enable;
  logic [7:0][119:0] slice_base;

  // Clock controller
  fba_clock_ctrl u_clock_ctrl (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lite_rst_n(lite_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .clear_done(slice_clear_done),
    .core_reset_n(core_reset_n),
    .lite_clk(lite_clk),
    .lite_clk_out(lite_clk_out),
    .lite_reset_n(lite_reset_n),
    .lite_edge(lite_edge),
    .lite_ready_enable(lite_ready_enable),
    .ready_enable(ready_enable)
  );

  // Configuration registers
  // Register the core reset beside each unit
  logic config_reset_n;
  logic writer_port_0_reset_n;
  logic writer_port_1_reset_n;
  logic axi_write_0_reset_n;
  logic axi_write_1_reset_n;
  logic reader_port_0_reset_n;
  logic axi_read_0_reset_n;
  logic read_return_0_reset_n;
  logic reader_port_1_reset_n;
  logic axi_read_1_reset_n;
  logic read_return_1_reset_n;

  fba_reset_pipe u_reset_pipe_config (
    .clk(core_clk),
    .rst_in_n(core_reset_n),
    .rst_out_n(config_reset_n)
  );

  fba_reset_pipe u_reset_pipe_writer_port_0 (
    .clk(core_clk),
    .rst_in_n(core_reset_n),
    .rst_out_n(writer_port_0_reset_n)
  );

  fba_reset_pipe u_reset_pipe_writer_port_1 (
    .clk(core_clk),
    .rst_in_n(core_reset_n),
    .rst_out_n(writer_port_1_reset_n)
  );

  fba_reset_pipe u_reset_pipe_axi_write_0 (
    .clk(core_clk),
    .rst_in_n(core_reset_n),
    .rst_out_n(axi_write_0_reset_n)
  );

  fba_reset_pipe u_reset_pipe_axi_write_1 (
    .clk(core_clk),
    .rst_in_n(core_reset_n),
    .rst_out_n(axi_write_1_reset_n)
  );

  fba_reset_pipe u_reset_pipe_reader_port_0 (
    .clk(core_clk),
    .rst_in_n(core_reset_n),
    .rst_out_n(reader_port_0_reset_n)
  );

  fba_reset_pipe u_reset_pipe_axi_read_0 (
    .clk(core_clk),
    .rst_in_n(core_reset_n),
    .rst_out_n(axi_read_0_reset_n)
  );

  fba_reset_pipe u_reset_pipe_read_return_0 (
    .clk(core_clk),
    .rst_in_n(core_reset_n),
    .rst_out_n(read_return_0_reset_n)
  );

  fba_reset_pipe u_reset_pipe_reader_port_1 (
    .clk(core_clk),
    .rst_in_n(core_reset_n),
    .rst_out_n(reader_port_1_reset_n)
  );

  fba_reset_pipe u_reset_pipe_axi_read_1 (
    .clk(core_clk),
    .rst_in_n(core_reset_n),
    .rst_out_n(axi_read_1_reset_n)
  );

  fba_reset_pipe u_reset_pipe_read_return_1 (
    .clk(core_clk),
    .rst_in_n(core_reset_n),
    .rst_out_n(read_return_1_reset_n)
  );

  fba_config u_config (
    .core_clk(core_clk),
    .core_reset_n(config_reset_n),
    .lite_clk(lite_clk),
    .lite_reset_n(lite_reset_n),
    .lite_edge(lite_edge),
    .lite_ready_enable(lite_ready_enable),
    .ready_enable(ready_enable),
    .scan_en(scan_en),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awaddr(cfg_awaddr),
    .cfg_awready(cfg_awready),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_wready(cfg_wready),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bresp(cfg_bresp),
    .cfg_bready(cfg_bready),
    .cfg_arvalid(cfg_arvalid),
    .cfg_araddr(cfg_araddr),
    .cfg_arready(cfg_arready),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_rready(cfg_rready),
    .writer_drained(writer_drained),
    .slice_disabled_write(slice_err_disabled_write),
    .slice_disabled_lookup(slice_err_disabled_lookup),
    .slice_sector_error(slice_err_sector),
    .b_error(b_error_pulse),
    .r_error(r_error_pulse),
    .surface_base(surface_base),
    .slice_enable(slice_enable),
    .slice_base(slice_base)
  );

  // Writer port 0
  fba_writer_port #(
    .WRITER(0)
  ) u_writer_port_0 (
    .core_clk(core_clk),
    .core_rst_n(writer_port_0_reset_n),
    .scan_en(scan_en),
    .ready_enable(ready_enable),
    .wr_valid(wr0_valid),
    .wr_data(wr0_data),
    .wr_tile(wr0_tile),
    .wr_surface(wr0_surface),
    .wr_sector(wr0_sector),
    .wr_solid(wr0_solid),
    .wr_color(wr0_color),
    .wr_last(wr0_last),
    .wr_ready(wr0_ready),
    .beat_valid(beat_valid[0]),
    .beat_ready(beat_ready[0]),
    .beat_slice(beat_slice[0]),
    .beat_tile(beat_tile[0]),
    .beat_surface(beat_surface[0]),
    .beat_sector(beat_sector[0]),
    .beat_solid(beat_solid[0]),
    .beat_last(beat_last[0]),
    .beat_data(beat_data[0]),
    .slice_taken(slice_wb_taken),
    .drained(writer_drained[0])
  );

  // Writer port 1
  fba_writer_port #(
    .WRITER(1)
  ) u_writer_port_1 (
    .core_clk(core_clk),
    .core_rst_n(writer_port_1_reset_n),
    .scan_en(scan_en),
    .ready_enable(ready_enable),
    .wr_valid(wr1_valid),
    .wr_data(wr1_data),
    .wr_tile(wr1_tile),
    .wr_surface(wr1_surface),
    .wr_sector(wr1_sector),
    .wr_solid(wr1_solid),
    .wr_color(wr1_color),
    .wr_last(wr1_last),
    .wr_ready(wr1_ready),
    .beat_valid(beat_valid[1]),
    .beat_ready(beat_ready[1]),
    .beat_slice(beat_slice[1]),
    .beat_tile(beat_tile[1]),
    .beat_surface(beat_surface[1]),
    .beat_sector(beat_sector[1]),
    .beat_solid(beat_solid[1]),
    .beat_last(beat_last[1]),
    .beat_data(beat_data[1]),
    .slice_taken(slice_wb_taken),
    .drained(writer_drained[1])
  );

  // Write crossbar
  fba_write_xbar u_write_xbar (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_valid(beat_valid),
    .in_ready(beat_ready),
    .in_slice(beat_slice),
    .in_tile(beat_tile),
    .in_surface(beat_surface),
    .in_sector(beat_sector),
    .in_solid(beat_solid),
    .in_last(beat_last),
    .in_data(beat_data),
    .wb_valid(slice_wb_valid),
    .wb_data(slice_wb_data),
    .wb_tile(slice_wb_tile),
    .wb_surface(slice_wb_surface),
    .wb_sector(slice_wb_sector),
    .wb_solid(slice_wb_solid),
    .wb_last(slice_wb_last),
    .wb_writer(slice_wb_writer),
    .wb_credit(slice_wb_credit)
  );

  // Fabric crossbar
  fba_fabric_xbar u_fabric_xbar (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .bo_valid(slice_bo_valid),
    .bo_credit(slice_bo_credit),
    .bo_data(slice_bo_data),
    .bo_first(slice_bo_first),
    .bo_last(slice_bo_last),
    .bo_addr(slice_bo_addr),
    .bo_len(slice_bo_len),
    .bo_entry(slice_bo_entry),
    .bo_queued(slice_bo_queued),
    .bo_queued_len(slice_bo_queued_len),
    .w_credit(w_credit),
    .aw_credit(aw_credit),
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .lane_first(lane_first),
    .lane_last(lane_last),
    .lane_addr(lane_addr),
    .lane_len(lane_len),
    .lane_id(lane_id)
  );

  // Master 0 write channels
  fba_axi_write u_axi_write_0 (
    .core_clk(core_clk),
    .core_rst_n(axi_write_0_reset_n),
    .scan_en(scan_en),
    .ready_enable(ready_enable),
    .lane_valid(lane_valid[0]),
    .lane_data(lane_data[0]),
    .lane_first(lane_first[0]),
    .lane_last(lane_last[0]),
    .lane_addr(lane_addr[0]),
    .lane_len(lane_len[0]),
    .lane_id(lane_id[0]),
    .w_credit(w_credit[0]),
    .aw_credit(aw_credit[0]),
    .axi_awvalid(m0_axi_awvalid),
    .axi_awaddr(m0_axi_awaddr),
    .axi_awlen(m0_axi_awlen),
    .axi_awsize(m0_axi_awsize),
    .axi_awburst(m0_axi_awburst),
    .axi_awid(m0_axi_awid),
    .axi_awready(m0_axi_awready),
    .axi_wvalid(m0_axi_wvalid),
    .axi_wdata(m0_axi_wdata),
    .axi_wstrb(m0_axi_wstrb),
    .axi_wlast(m0_axi_wlast),
    .axi_wready(m0_axi_wready),
    .axi_bvalid(m0_axi_bvalid),
    .axi_bid(m0_axi_bid),
    .axi_bresp(m0_axi_bresp),
    .axi_bready(m0_axi_bready),
    .b_valid(master_b_valid[0]),
    .b_entry(b_entry[0]),
    .b_error(b_error[0]),
    .b_error_pulse(b_error_pulse[0])
  );

  // Master 1 write channels
  fba_axi_write u_axi_write_1 (
    .core_clk(core_clk),
    .core_rst_n(axi_write_1_reset_n),
    .scan_en(scan_en),
    .ready_enable(ready_enable),
    .lane_valid(lane_valid[1]),
    .lane_data(lane_data[1]),
    .lane_first(lane_first[1]),
    .lane_last(lane_last[1]),
    .lane_addr(lane_addr[1]),
    .lane_len(lane_len[1]),
    .lane_id(lane_id[1]),
    .w_credit(w_credit[1]),
    .aw_credit(aw_credit[1]),
    .axi_awvalid(m1_axi_awvalid),
    .axi_awaddr(m1_axi_awaddr),
    .axi_awlen(m1_axi_awlen),
    .axi_awsize(m1_axi_awsize),
    .axi_awburst(m1_axi_awburst),
    .axi_awid(m1_axi_awid),
    .axi_awready(m1_axi_awready),
    .axi_wvalid(m1_axi_wvalid),
    .axi_wdata(m1_axi_wdata),
    .axi_wstrb(m1_axi_wstrb),
    .axi_wlast(m1_axi_wlast),
    .axi_wready(m1_axi_wready),
    .axi_bvalid(m1_axi_bvalid),
    .axi_bid(m1_axi_bid),
    .axi_bresp(m1_axi_bresp),
    .axi_bready(m1_axi_bready),
    .b_valid(master_b_valid[1]),
    .b_entry(b_entry[1]),
    .b_error(b_error[1]),
    .b_error_pulse(b_error_pulse[1])
  );

  // Reader port 0
  fba_reader_port u_reader_port_0 (
    .core_clk(core_clk),
    .core_reset_n(reader_port_0_reset_n),
    .scan_en(scan_en),
    .ready_enable(ready_enable),
    .req_valid(rd0_req_valid),
    .req_tile(rd0_req_tile),
    .req_surface(rd0_req_surface),
    .req_ready(rd0_req_ready),
    .hdr_valid(rd0_hdr_valid),
    .hdr(rd0_hdr),
    .hdr_error(rd0_hdr_error),
    .hdr_ready(rd0_hdr_ready),
    .lk_valid(lookup_valid[0]),
    .lk_tile(lookup_tile[0]),
    .lk_surface(lookup_surface[0]),
    .hd_valid(answer_valid[0]),
    .hd_header(answer_header[0]),
    .hd_error(answer_error[0]),
    .hd_index(answer_index[0]),
    .rdone_valid(done_valid[0]),
    .rdone_index(done_index[0]),
    .surface_base(surface_base),
    .ar_valid(ar_valid[0]),
    .ar_address(ar_address[0]),
    .ar_length(ar_length[0]),
    .ar_ready(ar_ready[0]),
    .last_arrived(last_arrived[0])
  );

  // Master 0 read channels
  fba_axi_read u_axi_read_0 (
    .core_clk(core_clk),
    .core_reset_n(axi_read_0_reset_n),
    .ar_valid(ar_valid[0]),
    .ar_address(ar_address[0]),
    .ar_length(ar_length[0]),
    .ar_ready(ar_ready[0]),
    .axi_arvalid(m0_axi_arvalid),
    .axi_araddr(m0_axi_araddr),
    .axi_arlen(m0_axi_arlen),
    .axi_arsize(m0_axi_arsize),
    .axi_arburst(m0_axi_arburst),
    .axi_arid(m0_axi_arid),
    .axi_arready(m0_axi_arready),
    .axi_rvalid(m0_axi_rvalid),
    .axi_rdata(m0_axi_rdata),
    .axi_rresp(m0_axi_rresp),
    .axi_rlast(m0_axi_rlast),
    .axi_rid(m0_axi_rid),
    .axi_rready(m0_axi_rready),
    .r_valid(r_valid[0]),
    .r_data(r_data[0]),
    .r_error(r_error[0]),
    .r_last(r_last[0]),
    .r_ready(r_ready[0]),
    .last_arrived(last_arrived[0]),
    .r_error_pulse(r_error_pulse[0])
  );

  // Read return 0
  fba_read_return u_read_return_0 (
    .core_clk(core_clk),
    .core_reset_n(read_return_0_reset_n),
    .scan_en(scan_en),
    .ready_enable(ready_enable),
    .r_valid(r_valid[0]),
    .r_data(r_data[0]),
    .r_error(r_error[0]),
    .r_last(r_last[0]),
    .r_ready(r_ready[0]),
    .sec_valid(rd0_sec_valid),
    .sec_data(rd0_sec_data),
    .sec_last(rd0_sec_last),
    .sec_error(rd0_sec_error),
    .sec_ready(rd0_sec_ready)
  );

  // Reader port 1
  fba_reader_port u_reader_port_1 (
    .core_clk(core_clk),
    .core_reset_n(reader_port_1_reset_n),
    .scan_en(scan_en),
    .ready_enable(ready_enable),
    .req_valid(rd1_req_valid),
    .req_tile(rd1_req_tile),
    .req_surface(rd1_req_surface),
    .req_ready(rd1_req_ready),
    .hdr_valid(rd1_hdr_valid),
    .hdr(rd1_hdr),
    .hdr_error(rd1_hdr_error),
    .hdr_ready(rd1_hdr_ready),
    .lk_valid(lookup_valid[1]),
    .lk_tile(lookup_tile[1]),
    .lk_surface(lookup_surface[1]),
    .hd_valid(answer_valid[1]),
    .hd_header(answer_header[1]),
    .hd_error(answer_error[1]),
    .hd_index(answer_index[1]),
    .rdone_valid(done_valid[1]),
    .rdone_index(done_index[1]),
    .surface_base(surface_base),
    .ar_valid(ar_valid[1]),
    .ar_address(ar_address[1]),
    .ar_length(ar_length[1]),
    .ar_ready(ar_ready[1]),
    .last_arrived(last_arrived[1])
  );

  // Master 1 read channels
  fba_axi_read u_axi_read_1 (
    .core_clk(core_clk),
    .core_reset_n(axi_read_1_reset_n),
    .ar_valid(ar_valid[1]),
    .ar_address(ar_address[1]),
    .ar_length(ar_length[1]),
    .ar_ready(ar_ready[1]),
    .axi_arvalid(m1_axi_arvalid),
    .axi_araddr(m1_axi_araddr),
    .axi_arlen(m1_axi_arlen),
    .axi_arsize(m1_axi_arsize),
    .axi_arburst(m1_axi_arburst),
    .axi_arid(m1_axi_arid),
    .axi_arready(m1_axi_arready),
    .axi_rvalid(m1_axi_rvalid),
    .axi_rdata(m1_axi_rdata),
    .axi_rresp(m1_axi_rresp),
    .axi_rlast(m1_axi_rlast),
    .axi_rid(m1_axi_rid),
    .axi_rready(m1_axi_rready),
    .r_valid(r_valid[1]),
    .r_data(r_data[1]),
    .r_error(r_error[1]),
    .r_last(r_last[1]),
    .r_ready(r_ready[1]),
    .last_arrived(last_arrived[1]),
    .r_error_pulse(r_error_pulse[1])
  );

  // Read return 1
  fba_read_return u_read_return_1 (
    .core_clk(core_clk),
    .core_reset_n(read_return_1_reset_n),
    .scan_en(scan_en),
    .ready_enable(ready_enable),
    .r_valid(r_valid[1]),
    .r_data(r_data[1]),
    .r_error(r_error[1]),
    .r_last(r_last[1]),
    .r_ready(r_ready[1]),
    .sec_valid(rd1_sec_valid),
    .sec_data(rd1_sec_data),
    .sec_last(rd1_sec_last),
    .sec_error(rd1_sec_error),
    .sec_ready(rd1_sec_ready)
  );

  // Route lookups, answers and read-dones between the readers and the slices
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int r = 0; r < 2; r++) begin
        slice_lk_valid[k][r] = lookup_valid[r][k];
        slice_rdone_valid[k][r] = done_valid[r][k];
        answer_valid[r][k] = slice_hd_valid[k][r];
        answer_header[r][k] = slice_hd_header[k][r];
        answer_error[r][k] = slice_hd_error[k][r];
        answer_index[r][k] = slice_hd_index[k][r];
      end
    end
  end

  // Route write responses to their slices
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      slice_b_valid[k] = {master_b_valid[1][k], master_b_valid[0][k]};
    end
  end

  // Hold each slice's first scan input low outside shift, so that the top's scan segment, which
  // layout puts ahead of the gate, feeds the slice only in shift
  logic [7:0] gated_scan_in;

  for (genvar k = 0; k < 8; k++) begin : g_scan_gate
    fba_scan_gate u_scan_gate (
      .scan_en(scan_en),
      .scan_in(scan_in[k]),
      .gated_scan_in(gated_scan_in[k])
    );
  end

  // Chain each slice's four scan chains behind top chain k
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      slice_scan_in[k] = {slice_scan_out[k][2:0], gated_scan_in[k]};
      scan_out[k] = slice_scan_out[k][3];
    end
  end

  // Slice 0, column 0, north row
  fba_slice u_slice_0 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(slice_scan_in[0]),
    .scan_out(slice_scan_out[0]),
    .conf_enable(slice_enable[0]),
    .conf_base(slice_base[0]),
    .conf_slice(3'd0),
    .wb_valid(slice_wb_valid[0]),
    .wb_data(slice_wb_data[0]),
    .wb_tile(slice_wb_tile[0]),
    .wb_surface(slice_wb_surface[0]),
    .wb_sector(slice_wb_sector[0]),
    .wb_solid(slice_wb_solid[0]),
    .wb_last(slice_wb_last[0]),
    .wb_writer(slice_wb_writer[0]),
    .wb_color(slice_wb_data[0][23:0]),
    .wb_credit(slice_wb_credit[0]),
    .wb_taken(slice_wb_taken[0]),
    .lk_valid(slice_lk_valid[0]),
    .lk_tile(lookup_tile),
    .lk_surface(lookup_surface),
    .hd_valid(slice_hd_valid[0]),
    .hd_header(slice_hd_header[0]),
    .hd_error(slice_hd_error[0]),
    .hd_index(slice_hd_index[0]),
    .rdone_valid(slice_rdone_valid[0]),
    .rdone_index(done_index),
    .bo_valid(slice_bo_valid[0]),
    .bo_credit(slice_bo_credit[0]),
    .bo_data(slice_bo_data[0]),
    .bo_first(slice_bo_first[0]),
    .bo_last(slice_bo_last[0]),
    .bo_addr(slice_bo_addr[0]),
    .bo_len(slice_bo_len[0]),
    .bo_entry(slice_bo_entry[0]),
    .bo_queued(slice_bo_queued[0]),
    .bo_queued_len(slice_bo_queued_len[0]),
    .b_valid(slice_b_valid[0]),
    .b_entry(b_entry),
    .b_error(b_error),
    .err_disabled_write(slice_err_disabled_write[0]),
    .err_disabled_lookup(slice_err_disabled_lookup[0]),
    .err_sector(slice_err_sector[0]),
    .clear_done(slice_clear_done[0])
  );

  // Slice 1, column 1, north row
  fba_slice u_slice_1 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(slice_scan_in[1]),
    .scan_out(slice_scan_out[1]),
    .conf_enable(slice_enable[1]),
    .conf_base(slice_base[1]),
    .conf_slice(3'd1),
    .wb_valid(slice_wb_valid[1]),
    .wb_data(slice_wb_data[1]),
    .wb_tile(slice_wb_tile[1]),
    .wb_surface(slice_wb_surface[1]),
    .wb_sector(slice_wb_sector[1]),
    .wb_solid(slice_wb_solid[1]),
    .wb_last(slice_wb_last[1]),
    .wb_writer(slice_wb_writer[1]),
    .wb_color(slice_wb_data[1][23:0]),
    .wb_credit(slice_wb_credit[1]),
    .wb_taken(slice_wb_taken[1]),
    .lk_valid(slice_lk_valid[1]),
    .lk_tile(lookup_tile),
    .lk_surface(lookup_surface),
    .hd_valid(slice_hd_valid[1]),
    .hd_header(slice_hd_header[1]),
    .hd_error(slice_hd_error[1]),
    .hd_index(slice_hd_index[1]),
    .rdone_valid(slice_rdone_valid[1]),
    .rdone_index(done_index),
    .bo_valid(slice_bo_valid[1]),
    .bo_credit(slice_bo_credit[1]),
    .bo_data(slice_bo_data[1]),
    .bo_first(slice_bo_first[1]),
    .bo_last(slice_bo_last[1]),
    .bo_addr(slice_bo_addr[1]),
    .bo_len(slice_bo_len[1]),
    .bo_entry(slice_bo_entry[1]),
    .bo_queued(slice_bo_queued[1]),
    .bo_queued_len(slice_bo_queued_len[1]),
    .b_valid(slice_b_valid[1]),
    .b_entry(b_entry),
    .b_error(b_error),
    .err_disabled_write(slice_err_disabled_write[1]),
    .err_disabled_lookup(slice_err_disabled_lookup[1]),
    .err_sector(slice_err_sector[1]),
    .clear_done(slice_clear_done[1])
  );

  // Slice 2, column 2, north row
  fba_slice u_slice_2 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(slice_scan_in[2]),
    .scan_out(slice_scan_out[2]),
    .conf_enable(slice_enable[2]),
    .conf_base(slice_base[2]),
    .conf_slice(3'd2),
    .wb_valid(slice_wb_valid[2]),
    .wb_data(slice_wb_data[2]),
    .wb_tile(slice_wb_tile[2]),
    .wb_surface(slice_wb_surface[2]),
    .wb_sector(slice_wb_sector[2]),
    .wb_solid(slice_wb_solid[2]),
    .wb_last(slice_wb_last[2]),
    .wb_writer(slice_wb_writer[2]),
    .wb_color(slice_wb_data[2][23:0]),
    .wb_credit(slice_wb_credit[2]),
    .wb_taken(slice_wb_taken[2]),
    .lk_valid(slice_lk_valid[2]),
    .lk_tile(lookup_tile),
    .lk_surface(lookup_surface),
    .hd_valid(slice_hd_valid[2]),
    .hd_header(slice_hd_header[2]),
    .hd_error(slice_hd_error[2]),
    .hd_index(slice_hd_index[2]),
    .rdone_valid(slice_rdone_valid[2]),
    .rdone_index(done_index),
    .bo_valid(slice_bo_valid[2]),
    .bo_credit(slice_bo_credit[2]),
    .bo_data(slice_bo_data[2]),
    .bo_first(slice_bo_first[2]),
    .bo_last(slice_bo_last[2]),
    .bo_addr(slice_bo_addr[2]),
    .bo_len(slice_bo_len[2]),
    .bo_entry(slice_bo_entry[2]),
    .bo_queued(slice_bo_queued[2]),
    .bo_queued_len(slice_bo_queued_len[2]),
    .b_valid(slice_b_valid[2]),
    .b_entry(b_entry),
    .b_error(b_error),
    .err_disabled_write(slice_err_disabled_write[2]),
    .err_disabled_lookup(slice_err_disabled_lookup[2]),
    .err_sector(slice_err_sector[2]),
    .clear_done(slice_clear_done[2])
  );

  // Slice 3, column 3, north row
  fba_slice u_slice_3 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(slice_scan_in[3]),
    .scan_out(slice_scan_out[3]),
    .conf_enable(slice_enable[3]),
    .conf_base(slice_base[3]),
    .conf_slice(3'd3),
    .wb_valid(slice_wb_valid[3]),
    .wb_data(slice_wb_data[3]),
    .wb_tile(slice_wb_tile[3]),
    .wb_surface(slice_wb_surface[3]),
    .wb_sector(slice_wb_sector[3]),
    .wb_solid(slice_wb_solid[3]),
    .wb_last(slice_wb_last[3]),
    .wb_writer(slice_wb_writer[3]),
    .wb_color(slice_wb_data[3][23:0]),
    .wb_credit(slice_wb_credit[3]),
    .wb_taken(slice_wb_taken[3]),
    .lk_valid(slice_lk_valid[3]),
    .lk_tile(lookup_tile),
    .lk_surface(lookup_surface),
    .hd_valid(slice_hd_valid[3]),
    .hd_header(slice_hd_header[3]),
    .hd_error(slice_hd_error[3]),
    .hd_index(slice_hd_index[3]),
    .rdone_valid(slice_rdone_valid[3]),
    .rdone_index(done_index),
    .bo_valid(slice_bo_valid[3]),
    .bo_credit(slice_bo_credit[3]),
    .bo_data(slice_bo_data[3]),
    .bo_first(slice_bo_first[3]),
    .bo_last(slice_bo_last[3]),
    .bo_addr(slice_bo_addr[3]),
    .bo_len(slice_bo_len[3]),
    .bo_entry(slice_bo_entry[3]),
    .bo_queued(slice_bo_queued[3]),
    .bo_queued_len(slice_bo_queued_len[3]),
    .b_valid(slice_b_valid[3]),
    .b_entry(b_entry),
    .b_error(b_error),
    .err_disabled_write(slice_err_disabled_write[3]),
    .err_disabled_lookup(slice_err_disabled_lookup[3]),
    .err_sector(slice_err_sector[3]),
    .clear_done(slice_clear_done[3])
  );

  // Slice 4, column 0, south row
  fba_slice u_slice_4 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(slice_scan_in[4]),
    .scan_out(slice_scan_out[4]),
    .conf_enable(slice_enable[4]),
    .conf_base(slice_base[4]),
    .conf_slice(3'd4),
    .wb_valid(slice_wb_valid[4]),
    .wb_data(slice_wb_data[4]),
    .wb_tile(slice_wb_tile[4]),
    .wb_surface(slice_wb_surface[4]),
    .wb_sector(slice_wb_sector[4]),
    .wb_solid(slice_wb_solid[4]),
    .wb_last(slice_wb_last[4]),
    .wb_writer(slice_wb_writer[4]),
    .wb_color(slice_wb_data[4][23:0]),
    .wb_credit(slice_wb_credit[4]),
    .wb_taken(slice_wb_taken[4]),
    .lk_valid(slice_lk_valid[4]),
    .lk_tile(lookup_tile),
    .lk_surface(lookup_surface),
    .hd_valid(slice_hd_valid[4]),
    .hd_header(slice_hd_header[4]),
    .hd_error(slice_hd_error[4]),
    .hd_index(slice_hd_index[4]),
    .rdone_valid(slice_rdone_valid[4]),
    .rdone_index(done_index),
    .bo_valid(slice_bo_valid[4]),
    .bo_credit(slice_bo_credit[4]),
    .bo_data(slice_bo_data[4]),
    .bo_first(slice_bo_first[4]),
    .bo_last(slice_bo_last[4]),
    .bo_addr(slice_bo_addr[4]),
    .bo_len(slice_bo_len[4]),
    .bo_entry(slice_bo_entry[4]),
    .bo_queued(slice_bo_queued[4]),
    .bo_queued_len(slice_bo_queued_len[4]),
    .b_valid(slice_b_valid[4]),
    .b_entry(b_entry),
    .b_error(b_error),
    .err_disabled_write(slice_err_disabled_write[4]),
    .err_disabled_lookup(slice_err_disabled_lookup[4]),
    .err_sector(slice_err_sector[4]),
    .clear_done(slice_clear_done[4])
  );

  // Slice 5, column 1, south row
  fba_slice u_slice_5 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(slice_scan_in[5]),
    .scan_out(slice_scan_out[5]),
    .conf_enable(slice_enable[5]),
    .conf_base(slice_base[5]),
    .conf_slice(3'd5),
    .wb_valid(slice_wb_valid[5]),
    .wb_data(slice_wb_data[5]),
    .wb_tile(slice_wb_tile[5]),
    .wb_surface(slice_wb_surface[5]),
    .wb_sector(slice_wb_sector[5]),
    .wb_solid(slice_wb_solid[5]),
    .wb_last(slice_wb_last[5]),
    .wb_writer(slice_wb_writer[5]),
    .wb_color(slice_wb_data[5][23:0]),
    .wb_credit(slice_wb_credit[5]),
    .wb_taken(slice_wb_taken[5]),
    .lk_valid(slice_lk_valid[5]),
    .lk_tile(lookup_tile),
    .lk_surface(lookup_surface),
    .hd_valid(slice_hd_valid[5]),
    .hd_header(slice_hd_header[5]),
    .hd_error(slice_hd_error[5]),
    .hd_index(slice_hd_index[5]),
    .rdone_valid(slice_rdone_valid[5]),
    .rdone_index(done_index),
    .bo_valid(slice_bo_valid[5]),
    .bo_credit(slice_bo_credit[5]),
    .bo_data(slice_bo_data[5]),
    .bo_first(slice_bo_first[5]),
    .bo_last(slice_bo_last[5]),
    .bo_addr(slice_bo_addr[5]),
    .bo_len(slice_bo_len[5]),
    .bo_entry(slice_bo_entry[5]),
    .bo_queued(slice_bo_queued[5]),
    .bo_queued_len(slice_bo_queued_len[5]),
    .b_valid(slice_b_valid[5]),
    .b_entry(b_entry),
    .b_error(b_error),
    .err_disabled_write(slice_err_disabled_write[5]),
    .err_disabled_lookup(slice_err_disabled_lookup[5]),
    .err_sector(slice_err_sector[5]),
    .clear_done(slice_clear_done[5])
  );

  // Slice 6, column 2, south row
  fba_slice u_slice_6 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(slice_scan_in[6]),
    .scan_out(slice_scan_out[6]),
    .conf_enable(slice_enable[6]),
    .conf_base(slice_base[6]),
    .conf_slice(3'd6),
    .wb_valid(slice_wb_valid[6]),
    .wb_data(slice_wb_data[6]),
    .wb_tile(slice_wb_tile[6]),
    .wb_surface(slice_wb_surface[6]),
    .wb_sector(slice_wb_sector[6]),
    .wb_solid(slice_wb_solid[6]),
    .wb_last(slice_wb_last[6]),
    .wb_writer(slice_wb_writer[6]),
    .wb_color(slice_wb_data[6][23:0]),
    .wb_credit(slice_wb_credit[6]),
    .wb_taken(slice_wb_taken[6]),
    .lk_valid(slice_lk_valid[6]),
    .lk_tile(lookup_tile),
    .lk_surface(lookup_surface),
    .hd_valid(slice_hd_valid[6]),
    .hd_header(slice_hd_header[6]),
    .hd_error(slice_hd_error[6]),
    .hd_index(slice_hd_index[6]),
    .rdone_valid(slice_rdone_valid[6]),
    .rdone_index(done_index),
    .bo_valid(slice_bo_valid[6]),
    .bo_credit(slice_bo_credit[6]),
    .bo_data(slice_bo_data[6]),
    .bo_first(slice_bo_first[6]),
    .bo_last(slice_bo_last[6]),
    .bo_addr(slice_bo_addr[6]),
    .bo_len(slice_bo_len[6]),
    .bo_entry(slice_bo_entry[6]),
    .bo_queued(slice_bo_queued[6]),
    .bo_queued_len(slice_bo_queued_len[6]),
    .b_valid(slice_b_valid[6]),
    .b_entry(b_entry),
    .b_error(b_error),
    .err_disabled_write(slice_err_disabled_write[6]),
    .err_disabled_lookup(slice_err_disabled_lookup[6]),
    .err_sector(slice_err_sector[6]),
    .clear_done(slice_clear_done[6])
  );

  // Slice 7, column 3, south row
  fba_slice u_slice_7 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(slice_scan_in[7]),
    .scan_out(slice_scan_out[7]),
    .conf_enable(slice_enable[7]),
    .conf_base(slice_base[7]),
    .conf_slice(3'd7),
    .wb_valid(slice_wb_valid[7]),
    .wb_data(slice_wb_data[7]),
    .wb_tile(slice_wb_tile[7]),
    .wb_surface(slice_wb_surface[7]),
    .wb_sector(slice_wb_sector[7]),
    .wb_solid(slice_wb_solid[7]),
    .wb_last(slice_wb_last[7]),
    .wb_writer(slice_wb_writer[7]),
    .wb_color(slice_wb_data[7][23:0]),
    .wb_credit(slice_wb_credit[7]),
    .wb_taken(slice_wb_taken[7]),
    .lk_valid(slice_lk_valid[7]),
    .lk_tile(lookup_tile),
    .lk_surface(lookup_surface),
    .hd_valid(slice_hd_valid[7]),
    .hd_header(slice_hd_header[7]),
    .hd_error(slice_hd_error[7]),
    .hd_index(slice_hd_index[7]),
    .rdone_valid(slice_rdone_valid[7]),
    .rdone_index(done_index),
    .bo_valid(slice_bo_valid[7]),
    .bo_credit(slice_bo_credit[7]),
    .bo_data(slice_bo_data[7]),
    .bo_first(slice_bo_first[7]),
    .bo_last(slice_bo_last[7]),
    .bo_addr(slice_bo_addr[7]),
    .bo_len(slice_bo_len[7]),
    .bo_entry(slice_bo_entry[7]),
    .bo_queued(slice_bo_queued[7]),
    .bo_queued_len(slice_bo_queued_len[7]),
    .b_valid(slice_b_valid[7]),
    .b_entry(b_entry),
    .b_error(b_error),
    .err_disabled_write(slice_err_disabled_write[7]),
    .err_disabled_lookup(slice_err_disabled_lookup[7]),
    .err_sector(slice_err_sector[7]),
    .clear_done(slice_clear_done[7])
  );

endmodule
