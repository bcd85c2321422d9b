// Slice lookup queue
module fba_slice_lookup #(
  parameter int DEPTH = 4
) (
  input  logic       clk,
  input  logic       rst_n,

  // Request port
  input  logic       lk_valid,
  input  logic [9:0] lk_tile,
  input  logic [1:0] lk_surface,

  // First beat at the ingress head
  input  logic       ingress_start,
  input  logic [9:0] ingress_tile,
  input  logic       ingress_taken,

  // Queue head
  output logic       head_valid,
  output logic [9:0] head_tile,
  output logic [1:0] head_surface,
  output logic       head_behind,
  input  logic       pop
);

  logic             request_valid;
  logic [9:0]       request_tile;
  logic [1:0]       request_surface;
  logic             request_behind;
  logic [DEPTH-1:0] slot_valid;
  logic [9:0]       slot_tile [DEPTH];
  logic [1:0]       slot_surface [DEPTH];
  logic [DEPTH-1:0] slot_behind;
  logic [DEPTH-1:0] shifted_valid;
  logic [9:0]       shifted_tile [DEPTH];
  logic [1:0]       shifted_surface [DEPTH];
  logic [DEPTH-1:0] shifted_behind;
  logic [DEPTH-1:0] insert;

  // Register the request port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_tile <= '0;
      request_surface <= '0;
    end else begin
      request_valid <= lk_valid;
      request_tile <= lk_tile;
      request_surface <= lk_surface;
    end
  end

  // Shift the queue on a pop, so that the head always sits in slot 0
  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      shifted_valid[i] = pop ? slot_valid[i + 1] : slot_valid[i];
      shifted_tile[i] = pop ? slot_tile[i + 1] : slot_tile[i];
      shifted_surface[i] = pop ? slot_surface[i + 1] : slot_surface[i];
      shifted_behind[i] = pop ? slot_behind[i + 1] : slot_behind[i];
    end
    shifted_valid[DEPTH - 1] = pop ? 1'b0 : slot_valid[DEPTH - 1];
    shifted_tile[DEPTH - 1] = slot_tile[DEPTH - 1];
    shifted_surface[DEPTH - 1] = slot_surface[DEPTH - 1];
    shifted_behind[DEPTH - 1] = slot_behind[DEPTH - 1];
  end

  // Mark a request that enters while a first beat of its tile waits at the ingress
  // A marked lookup waits for that write, so that a stream of lookups cannot hold the write for good.
  // Taking the first beat clears every mark, since the tile match then holds the lookup or the tile
  // was dropped.
  assign request_behind = ingress_start && ingress_tile == request_tile;

  // Insert the request behind the last valid slot
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        insert[i] = request_valid && !shifted_valid[i];
      end else begin
        insert[i] = request_valid && !shifted_valid[i] && shifted_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_behind <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        slot_tile[i] <= '0;
        slot_surface[i] <= '0;
      end
    end else begin
      slot_valid <= shifted_valid | insert;
      for (int i = 0; i < DEPTH; i++) begin
        if (insert[i]) begin
          slot_tile[i] <= request_tile;
          slot_surface[i] <= request_surface;
          slot_behind[i] <= request_behind && !ingress_taken;
        end else begin
          slot_tile[i] <= shifted_tile[i];
          slot_surface[i] <= shifted_surface[i];
          slot_behind[i] <= shifted_behind[i] && !ingress_taken;
        end
      end
    end
  end

  assign head_valid = slot_valid[0];
  assign head_tile = slot_tile[0];
  assign head_surface = slot_surface[0];
  assign head_behind = slot_behind[0];

endmodule
