// Read return to a sector port
module fba_read_return (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic         ready_enable,

  // Sector beats from the master
  input  logic         r_valid,
  input  logic [255:0] r_data,
  input  logic         r_error,
  input  logic         r_last,
  output logic         r_ready,

  // Sector pins
  output logic         sec_valid,
  output logic [255:0] sec_data,
  output logic         sec_last,
  output logic         sec_error,
  input  logic         sec_ready
);

  localparam int BEAT_BITS = 256 + 1 + 1;

  logic                      in_fire;
  logic                      out_fire;
  logic                      r_full;
  logic                      r_full_next;
  logic                      r_move;
  logic                      r_clk;
  logic [BEAT_BITS-1:0]      r_beat;
  logic [1:0]                slot_valid;
  logic [1:0]                slot_valid_next;
  logic                      write_slot;
  logic                      read_slot;
  logic                      read_slot_next;
  logic [1:0][BEAT_BITS-1:0] slot_beat;
  logic                      r_beat_last;
  logic                      r_beat_error;
  logic                      body_error;
  logic [BEAT_BITS-1:0]      move_beat;

  // R register at the fabric port
  // RREADY is high only while at most two of the R register and the two sector slots hold a beat
  // after this cycle, so a beat taken while the sector port stalls always finds a place, and the
  // gate can open on RREADY alone.
  assign in_fire = r_valid && r_ready;

  fba_clock_gate u_r_gate (
    .clk(core_clk),
    .enable(r_ready),
    .test_enable(scan_en),
    .gated_clk(r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_beat <= {r_data, r_last, r_error};
  end

  // Move the R beat into the slot at the write pointer once that slot is empty
  assign out_fire = sec_valid && sec_ready;
  assign r_move = r_full && !slot_valid[write_slot];
  assign r_full_next = in_fire || (r_full && !r_move);
  assign read_slot_next = read_slot ^ out_fire;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      slot_valid_next[i] = (slot_valid[i] && !(out_fire && (read_slot == i[0]))) || (r_move && (write_slot == i[0]));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      r_full <= 1'b0;
      slot_valid <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      sec_valid <= 1'b0;
      r_ready <= 1'b0;
    end else begin
      r_full <= r_full_next;
      slot_valid <= slot_valid_next;
      write_slot <= write_slot ^ r_move;
      read_slot <= read_slot_next;
      sec_valid <= slot_valid_next[read_slot_next];
      r_ready <= ready_enable && !(r_full_next && (slot_valid_next == 2'b11));
    end
  end

  // Mark the rest of a body after an error beat
  assign r_beat_last = r_beat[1];
  assign r_beat_error = r_beat[0];

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      body_error <= 1'b0;
    end else if (r_move) begin
      body_error <= (body_error || r_beat_error) && !r_beat_last;
    end
  end

  assign move_beat = {r_beat[BEAT_BITS-1:1], r_beat_error || body_error};

  // Sector slots, each clocked while it is empty and next to be written
  // sec_ready reaches only the control flops, and the pins take the slot at the read pointer.
  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic                 slot_clk;
    logic [BEAT_BITS-1:0] beat;

    fba_clock_gate u_slot_gate (
      .clk(core_clk),
      .enable(!slot_valid[i] && (write_slot == i[0])),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      beat <= move_beat;
    end

    assign slot_beat[i] = beat;
  end

  assign {sec_data, sec_last, sec_error} = slot_beat[read_slot];

endmodule
