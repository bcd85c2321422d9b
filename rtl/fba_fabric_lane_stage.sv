// Fabric lane registers of one column
module fba_fabric_lane_stage
  import fba_pkg::*;
#(
  parameter int COLUMN = 1,
  parameter int LANE_BITS = 301,
  parameter int SOURCES = (COLUMN == 1) ? 4 : 3
) (
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic                                scan_en,

  // Slot decisions for the beats that this column loads in the next cycle
  input  logic [1:0]                          slot_valid,
  input  logic [1:0][2:0]                     slot_slice,
  output logic [1:0]                          next_valid,
  output logic [1:0][2:0]                     next_slice,

  // Candidate beats: column 1 takes slices 0, 4, 1 and 5, the others the west lane, slice COLUMN and
  // slice COLUMN + 4
  input  logic [SOURCES-1:0][1:0][LANE_BITS-1:0] source_beat,

  output logic [1:0]                          out_valid,
  output logic [1:0][LANE_BITS-1:0]           out_beat
);

  // Decode each slot to the source that this column loads
  logic [1:0][SOURCES-1:0] source_next;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      source_next[m] = '0;
      if (COLUMN == 1) begin
        if (slot_slice[m][1] == 1'b0) begin
          source_next[m][{slot_slice[m][0], slot_slice[m][2]}] = slot_valid[m];
        end
      end else begin
        if (slot_slice[m][1:0] < 2'(COLUMN)) begin
          source_next[m][0] = slot_valid[m];
        end else if (slot_slice[m][1:0] == 2'(COLUMN)) begin
          source_next[m][slot_slice[m][2] ? 2 : 1] = slot_valid[m];
        end
      end
    end
  end

  // Register the selects here and pass the decisions east
  logic [1:0][SOURCES-1:0] source;
  logic [1:0]              load;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      source <= '0;
      next_valid <= '0;
      next_slice <= '0;
      out_valid <= '0;
    end else begin
      source <= source_next;
      next_valid <= slot_valid;
      next_slice <= slot_slice;
      out_valid <= load;
    end
  end

  // Lane registers behind clock gates
  for (genvar m = 0; m < 2; m++) begin : g_lane
    logic                 lane_clk;
    logic [LANE_BITS-1:0] selected;
    logic [LANE_BITS-1:0] lane_register;

    assign load[m] = source[m] != '0;

    always_comb begin
      selected = '0;
      for (int s = 0; s < SOURCES; s++) begin
        selected = selected | (source_beat[s][m] & {LANE_BITS{source[m][s]}});
      end
    end

    fba_clock_gate u_gate (
      .clk(core_clk),
      .enable(load[m]),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_register <= selected;
    end

    assign out_beat[m] = lane_register;
  end

endmodule
