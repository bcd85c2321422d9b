// Slice commit queue
module fba_slice_commit #(
  parameter int DEPTH = 4
) (
  input  logic            clk,
  input  logic            rst_n,

  // Completed headers from the in-flight table
  input  logic            push,
  input  logic [9:0]      push_tile,
  input  logic [1:0]      push_mode,
  input  logic [23:0]     push_value,
  output logic            space,

  // Queue head to the header store
  output logic            head_valid,
  output logic [9:0]      head_tile,
  output logic [1:0]      head_mode,
  output logic [23:0]     head_value,
  output logic            head_aged,
  input  logic            pop,

  // Tile matches
  input  logic [9:0]      ingress_tile,
  output logic            ingress_hit,
  input  logic [1:0][9:0] lookup_tile,
  output logic [1:0]      lookup_hit
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0]        slot_valid;
  logic [9:0]              slot_tile [DEPTH];
  logic [1:0]              slot_mode [DEPTH];
  logic [23:0]             slot_value [DEPTH];
  logic [POINTER_BITS-1:0] write_slot;
  logic [POINTER_BITS-1:0] read_slot;
  logic [DEPTH-1:0]        write_select;
  logic [DEPTH-1:0]        read_select;
  logic [1:0]              age;
  logic [DEPTH-1:0]        ingress_match;
  logic [DEPTH-1:0]        lookup_match [2];

  // Keep the slots in place and move only the pointers, so that a pop loads no data
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write_select[i] = push && write_slot == i[POINTER_BITS-1:0];
      read_select[i] = pop && read_slot == i[POINTER_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      write_slot <= '0;
      read_slot <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        slot_tile[i] <= '0;
        slot_mode[i] <= '0;
        slot_value[i] <= '0;
      end
    end else begin
      slot_valid <= (slot_valid & ~read_select) | write_select;
      write_slot <= write_slot + POINTER_BITS'(push);
      read_slot <= read_slot + POINTER_BITS'(pop);
      for (int i = 0; i < DEPTH; i++) begin
        if (write_select[i]) begin
          slot_tile[i] <= push_tile;
          slot_mode[i] <= push_mode;
          slot_value[i] <= push_value;
        end
      end
    end
  end

  // Free space, not counting a pop in the same cycle
  assign space = !slot_valid[write_slot];

  assign head_valid = slot_valid[read_slot];
  assign head_tile = slot_tile[read_slot];
  assign head_mode = slot_mode[read_slot];
  assign head_value = slot_value[read_slot];

  // Count the cycles that the head has waited for the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= '0;
    end else if (!head_valid || pop) begin
      age <= '0;
    end else if (age != 2'd2) begin
      age <= age + 2'd1;
    end
  end

  assign head_aged = age == 2'd2;

  // Compare the ingress head and both lookups with every queued tile
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ingress_match[i] = slot_valid[i] && slot_tile[i] == ingress_tile;
      lookup_match[0][i] = slot_valid[i] && slot_tile[i] == lookup_tile[0];
      lookup_match[1][i] = slot_valid[i] && slot_tile[i] == lookup_tile[1];
    end
  end

  assign ingress_hit = |ingress_match;
  assign lookup_hit[0] = |lookup_match[0];
  assign lookup_hit[1] = |lookup_match[1];

endmodule
