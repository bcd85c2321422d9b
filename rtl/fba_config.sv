// Configuration block
module fba_config (
  input  logic                  core_clk,
  input  logic                  core_reset_n,
  input  logic                  lite_clk,
  input  logic                  lite_reset_n,
  input  logic                  lite_edge,
  input  logic                  lite_ready_enable,
  input  logic                  ready_enable,
  input  logic                  scan_en,

  // AXI4-Lite port
  input  logic                  cfg_awvalid,
  input  logic [11:0]           cfg_awaddr,
  output logic                  cfg_awready,
  input  logic                  cfg_wvalid,
  input  logic [31:0]           cfg_wdata,
  input  logic [3:0]            cfg_wstrb,
  output logic                  cfg_wready,
  output logic                  cfg_bvalid,
  output logic [1:0]            cfg_bresp,
  input  logic                  cfg_bready,
  input  logic                  cfg_arvalid,
  input  logic [11:0]           cfg_araddr,
  output logic                  cfg_arready,
  output logic                  cfg_rvalid,
  output logic [31:0]           cfg_rdata,
  output logic [1:0]            cfg_rresp,
  input  logic                  cfg_rready,

  // Status and error sources
  input  logic [1:0]            writer_drained,
  input  logic [7:0]            slice_disabled_write,
  input  logic [7:0]            slice_disabled_lookup,
  input  logic [7:0][1:0]       slice_sector_error,
  input  logic [1:0]            b_error,
  input  logic [1:0]            r_error,

  // Surface settings
  output logic [119:0]          surface_base,
  output logic [7:0][3:0]       slice_enable,
  output logic [7:0][119:0]     slice_base
);

  logic core_open;
  logic core_discard;
  logic write_request;
  logic [9:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [9:0] read_address;
  logic [31:0] read_data;

  fba_lite_slave u_lite_slave (
    .lite_clk(lite_clk),
    .lite_reset_n(lite_reset_n),
    .lite_ready_enable(lite_ready_enable),
    .scan_en(scan_en),
    .core_open(core_open),
    .core_discard(core_discard),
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
    .write_request(write_request),
    .write_address(write_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .read_address(read_address),
    .read_data(read_data)
  );

  fba_config_regs u_config_regs (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .lite_edge(lite_edge),
    .lite_reset_n(lite_reset_n),
    .ready_enable(ready_enable),
    .core_open(core_open),
    .core_discard(core_discard),
    .write_request(write_request),
    .write_address(write_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .read_address(read_address),
    .read_data(read_data),
    .writer_drained(writer_drained),
    .slice_disabled_write(slice_disabled_write),
    .slice_disabled_lookup(slice_disabled_lookup),
    .slice_sector_error(slice_sector_error),
    .b_error(b_error),
    .r_error(r_error),
    .surface_base(surface_base),
    .slice_enable(slice_enable),
    .slice_base(slice_base)
  );

endmodule
