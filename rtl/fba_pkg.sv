// Allocator constants
package fba_pkg;

  // Tile format
  localparam int SECTOR_BITS = 256;
  localparam int TILE_BITS = 13;
  localparam int LOCAL_TILE_BITS = 10;
  localparam int MAX_SECTORS = 32;
  localparam int SURFACES = 4;
  localparam int BASE_BITS = 30;
  localparam int ADDR_BITS = 40;

  // Header modes
  localparam logic [1:0] MODE_CLEAR = 2'd0;
  localparam logic [1:0] MODE_COMPRESSED = 2'd1;
  localparam logic [1:0] MODE_SOLID = 2'd2;

  // Slice sizing
  localparam int SLICES = 8;
  localparam int INGRESS_CREDITS = 4;
  localparam int BURST_CREDITS = 0;
  localparam int LOOKUP_QUEUE_DEPTH = 6;
  localparam int COMMIT_QUEUE_DEPTH = 4;

  // Fabric write sizing
  localparam int BURST_QUEUE_DEPTH = 32;
  localparam int WRITE_CREDITS = 9;

  // AXI encodings
  localparam logic [2:0] AXI_SIZE_32B = 3'd5;
  localparam logic [1:0] AXI_BURST_INCR = 2'd1;
  localparam logic [1:0] AXI_RESP_OKAY = 2'd0;

endpackage
