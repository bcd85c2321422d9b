// Sector buffer macro wrapper
module fba_sector_ram (
  input  logic         clk,
  input  logic         write,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data
);

  // Four 64-bit slices of each sector
  fakeregfile_64x64 u_ram_0 (
    .wclk(clk), .wen_in(write), .waddr_in(write_address), .wdata_in(write_data[63:0]), .wmask_in({64{1'b1}}),
    .rclk(clk), .ren_in(read), .raddr_in(read_address), .rdata_out(read_data[63:0])
  );

  fakeregfile_64x64 u_ram_1 (
    .wclk(clk), .wen_in(write), .waddr_in(write_address), .wdata_in(write_data[127:64]), .wmask_in({64{1'b1}}),
    .rclk(clk), .ren_in(read), .raddr_in(read_address), .rdata_out(read_data[127:64])
  );

  fakeregfile_64x64 u_ram_2 (
    .wclk(clk), .wen_in(write), .waddr_in(write_address), .wdata_in(write_data[191:128]), .wmask_in({64{1'b1}}),
    .rclk(clk), .ren_in(read), .raddr_in(read_address), .rdata_out(read_data[191:128])
  );

  fakeregfile_64x64 u_ram_3 (
    .wclk(clk), .wen_in(write), .waddr_in(write_address), .wdata_in(write_data[255:192]), .wmask_in({64{1'b1}}),
    .rclk(clk), .ren_in(read), .raddr_in(read_address), .rdata_out(read_data[255:192])
  );

endmodule
