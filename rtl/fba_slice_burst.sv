// Slice burst issue
module fba_slice_burst
  import fba_pkg::*;
#(
  parameter int ENTRY_BITS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Completed bodies in order
  input  logic                  push,
  input  logic [ENTRY_BITS-1:0] push_entry,

  // Entry fields of the next burst
  output logic [ENTRY_BITS-1:0] field_entry,
  input  logic [29:0]           field_address,
  input  logic [5:0]            field_count,

  // Sector buffer read
  output logic                  buffer_read,
  output logic [5:0]            buffer_address,
  input  logic [255:0]          buffer_data,
  output logic [6:0]            read_pointer,

  // Burst port
  input  logic                  bo_credit,
  output logic                  bo_valid,
  output logic [255:0]          bo_data,
  output logic                  bo_first,
  output logic                  bo_last,
  output logic [39:0]           bo_addr,
  output logic [4:0]            bo_len,
  output logic [4:0]            bo_entry
);

  localparam int ORDER_DEPTH = 2 ** ENTRY_BITS;

  logic [ENTRY_BITS-1:0] order_entry [ORDER_DEPTH];
  logic [ENTRY_BITS:0]   order_write;
  logic [ENTRY_BITS:0]   order_read;
  logic                  order_valid;

  logic                  credit_returned;
  logic [2:0]            credits;

  logic                  active;
  logic [ENTRY_BITS-1:0] burst_entry;
  logic [29:0]           burst_address;
  logic [4:0]            burst_len;
  logic [4:0]            burst_beat;
  logic                  issue;
  logic                  issue_last;
  logic                  load;

  logic                  read_valid;
  logic                  read_first;
  logic                  read_last;
  logic [29:0]           read_address;
  logic [4:0]            read_len;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [29:0]           slot_address;
  logic                  data_clk;

  // Keep completed bodies in order of completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      for (int i = 0; i < ORDER_DEPTH; i++) begin
        order_entry[i] <= '0;
      end
    end else if (push) begin
      order_write <= order_write + 1'b1;
      order_entry[order_write[ENTRY_BITS-1:0]] <= push_entry;
    end
  end

  assign order_valid = order_write != order_read;
  assign field_entry = order_entry[order_read[ENTRY_BITS-1:0]];

  // Register the credit port and count the credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      credits <= 3'(BURST_CREDITS);
    end else begin
      credit_returned <= bo_credit;
      credits <= credits - {2'd0, issue} + {2'd0, credit_returned};
    end
  end

  // Issue one beat a cycle while a credit is left or returns, and load the next burst behind the last beat
  assign issue = active && (credits != 3'd0 || credit_returned);
  assign issue_last = issue && burst_beat == burst_len;
  assign load = order_valid && (!active || issue_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_read <= '0;
      active <= 1'b0;
      burst_entry <= '0;
      burst_address <= '0;
      burst_len <= '0;
      burst_beat <= '0;
      read_pointer <= '0;
    end else begin
      if (load) begin
        order_read <= order_read + 1'b1;
        active <= 1'b1;
        burst_entry <= field_entry;
        burst_address <= field_address;
        burst_len <= 5'(field_count - 6'd1);
        burst_beat <= '0;
      end else if (issue_last) begin
        active <= 1'b0;
      end else if (issue) begin
        burst_beat <= burst_beat + 5'd1;
      end
      if (issue) begin
        read_pointer <= read_pointer + 7'd1;
      end
    end
  end

  assign buffer_read = issue;
  assign buffer_address = read_pointer[5:0];

  // Follow the beat through the buffer read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_address <= '0;
      read_len <= '0;
      read_entry <= '0;
    end else begin
      read_valid <= issue;
      read_first <= burst_beat == 5'd0;
      read_last <= burst_beat == burst_len;
      read_address <= burst_address;
      read_len <= burst_len;
      read_entry <= burst_entry;
    end
  end

  // Register the burst port
  fba_clock_gate u_data_gate (
    .clk(clk),
    .enable(read_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      bo_data <= '0;
    end else begin
      bo_data <= buffer_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bo_valid <= 1'b0;
      bo_first <= 1'b0;
      bo_last <= 1'b0;
      slot_address <= '0;
      bo_len <= '0;
      bo_entry <= '0;
    end else begin
      bo_valid <= read_valid;
      bo_first <= read_valid && read_first;
      bo_last <= read_valid && read_last;
      if (read_valid) begin
        slot_address <= read_address;
        bo_len <= read_len;
        bo_entry <= 5'(read_entry);
      end
    end
  end

  assign bo_addr = {slot_address, 10'd0};

endmodule
