// Writer port
module fba_writer_port #(
  parameter int WRITER = 0
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             ready_enable,

  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [255:0]     wr_data,
  input  logic [12:0]      wr_tile,
  input  logic [1:0]       wr_surface,
  input  logic [4:0]       wr_sector,
  input  logic             wr_solid,
  input  logic [23:0]      wr_color,
  input  logic             wr_last,

  output logic             beat_valid,
  input  logic             beat_ready,
  output logic [2:0]       beat_slice,
  output logic [9:0]       beat_tile,
  output logic [1:0]       beat_surface,
  output logic [4:0]       beat_sector,
  output logic             beat_solid,
  output logic             beat_last,
  output logic [255:0]     beat_data,

  input  logic [7:0][1:0]  slice_taken,
  output logic             drained
);

  localparam int BEAT_BITS = 256 + 13 + 2 + 5 + 1 + 1;

  logic [BEAT_BITS-1:0] pin_beat;
  logic [BEAT_BITS-1:0] main_beat;
  logic [BEAT_BITS-1:0] skid_beat;
  logic                 main_valid;
  logic                 skid_valid;
  logic                 accept;
  logic                 main_load;
  logic                 skid_load;
  logic                 skid_valid_next;
  logic                 skid_open;
  logic                 main_clk;
  logic                 skid_clk;
  logic [12:0]          main_tile;
  logic                 tile_open;
  logic [12:0]          open_tile;
  logic [12:0]          pin_tile;

  // Pack the pins
  // Carry a solid tile's colour in the low data bits, since a solid tile has no body and a later
  // beat's solid flag is ignored
  logic [255:0] pin_data;

  assign pin_data = {wr_data[255:24], (wr_solid && !tile_open) ? wr_color : wr_data[23:0]};
  assign pin_beat = {pin_data, pin_tile, wr_surface, wr_sector, wr_solid, wr_last};

  // Route every later beat by the first beat's tile
  // The register follows the pins until a first beat is taken, so its enable comes from a flop alone.
  always_ff @(posedge core_clk) begin
    if (!tile_open) begin
      open_tile <= wr_tile;
    end
  end

  assign pin_tile = tile_open ? open_tile : wr_tile;

  // Skid buffer below the pins
  assign accept = wr_valid & wr_ready;
  assign main_load = !main_valid | beat_ready;
  assign skid_load = accept & main_valid & !beat_ready;
  assign skid_valid_next = skid_valid ? !main_load : skid_load;
  assign skid_open = !skid_valid & main_valid & !beat_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      wr_ready <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      wr_ready <= ready_enable & !skid_valid_next;
    end
  end

  // Clock the registers whenever they may load, and let main_valid and skid_valid say what they
  // hold. An enable from wr_valid reaches the gate too late, because the gate is clocked well ahead
  // of the registers that it drives.
  fba_clock_gate u_main_gate (
    .clk(core_clk),
    .enable(main_load),
    .test_enable(scan_en),
    .gated_clk(main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      main_beat <= skid_beat;
    end else begin
      main_beat <= pin_beat;
    end
  end

  fba_clock_gate u_skid_gate (
    .clk(core_clk),
    .enable(skid_open),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= pin_beat;
  end

  // Decode the slice from the tile
  assign {beat_data, main_tile, beat_surface, beat_sector, beat_solid, beat_last} = main_beat;
  assign beat_valid = main_valid;
  assign beat_slice = main_tile[2:0];
  assign beat_tile = main_tile[12:3];

  // Count tiles between the port and the slice ingress
  logic       tile_start;
  logic [7:0] taken;
  logic [3:0] taken_count;
  logic [6:0] pending;

  assign tile_start = accept & !tile_open;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tile_open <= 1'b0;
    end else if (accept) begin
      tile_open <= !wr_last;
    end
  end

  // Register the slice pulses, which come from across the die
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      taken <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        taken[k] <= slice_taken[k][WRITER];
      end
    end
  end

  always_comb begin
    taken_count = '0;
    for (int k = 0; k < 8; k++) begin
      taken_count = taken_count + {3'b000, taken[k]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending + {6'b000000, tile_start} - {3'b000, taken_count};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drained <= 1'b1;
    end else begin
      drained <= (pending == '0) & !tile_start;
    end
  end

endmodule
