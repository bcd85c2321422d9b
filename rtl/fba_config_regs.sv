// Configuration registers
module fba_config_regs (
  input  logic                  core_clk,
  input  logic                  core_reset_n,
  input  logic                  scan_en,
  input  logic                  lite_edge,
  input  logic                  lite_reset_n,
  input  logic                  ready_enable,
  output logic                  core_open,
  output logic                  core_discard,

  // Access from the AXI4-Lite slave
  input  logic                  write_request,
  input  logic [9:0]            write_address,
  // Bits [9:8] belong to no register field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]            write_strobe,
  input  logic [9:0]            read_address,
  output logic [31:0]           read_data,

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

  localparam logic [31:0] ID_VALUE = 32'h46424131;

  logic write_apply;
  logic surface_write;
  logic [1:0] surface_select;
  logic [1:0] register_select;
  logic error_write;
  logic [5:0] error_clear;
  logic [5:0] error_set;
  logic [5:0] error;
  logic [3:0][29:0] base;
  logic [3:0] enable;
  logic surface_clock_enable;
  logic surface_clk;
  logic [3:0] column_update;
  logic [3:0] column_clock_enable;
  logic [3:0] column_clk;
  logic [3:0][3:0] column_enable;
  logic [3:0][119:0] column_base;
  logic [3:0][5:0] column_error;
  logic [3:0][5:0] column_source;
  logic [1:0] read_surface;
  logic [3:0] stage_enable_0;
  logic [3:0] stage_enable_1;
  logic [3:0] stage_enable_2;
  logic [3:0] stage_enable_3;
  logic [119:0] stage_base_0;
  logic [119:0] stage_base_1;
  logic [119:0] stage_base_2;
  logic [119:0] stage_base_3;
  logic [31:0] read_word;

  // Reset the registers two core edges after the rest of the core domain
  // The slave registers its readies on lite_clk from core_open, so a ready can stay high for up to
  // two core edges after core_open falls. The delay keeps a transfer taken in that window out of
  // registers under reset. The slave then drops it with OKAY, as it drops any transfer that it
  // holds while the core is in reset.
  logic [1:0] register_reset_delay_n;
  logic register_reset_n;

  always_ff @(posedge core_clk) begin
    register_reset_delay_n <= {register_reset_delay_n[0], core_reset_n};
  end

  assign register_reset_n = register_reset_delay_n[1];

  // Take a write on the lite edge where the slave retires it
  assign core_open = ready_enable && core_reset_n;

  // Drop a transfer that the slave holds while the core is in reset
  assign core_discard = !core_reset_n;
  assign write_apply = lite_edge && write_request && lite_reset_n && core_open;

  // Decode word addresses 0x40 to 0x4f as the surface block
  assign surface_select = write_address[3:2];
  assign register_select = write_address[1:0];
  assign surface_write = write_apply && (write_address[9:4] == 6'h04);
  assign error_write = write_apply && (write_address == 10'h002);

  // Clock the surface registers only on a write or in reset
  assign surface_clock_enable = surface_write || !register_reset_n;

  fba_clock_gate u_surface_clock_gate (
    .clk(core_clk),
    .enable(surface_clock_enable),
    .test_enable(scan_en),
    .gated_clk(surface_clk)
  );

  // Write the surface registers byte by byte
  always_ff @(posedge surface_clk) begin
    if (!register_reset_n) begin
      base <= '0;
      enable <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (surface_write && (surface_select == s[1:0])) begin
          if (register_select == 2'd0) begin
            if (write_strobe[1]) begin
              base[s][5:0] <= write_data[15:10];
            end
            if (write_strobe[2]) begin
              base[s][13:6] <= write_data[23:16];
            end
            if (write_strobe[3]) begin
              base[s][21:14] <= write_data[31:24];
            end
          end
          if ((register_select == 2'd1) && write_strobe[0]) begin
            base[s][29:22] <= write_data[7:0];
          end
          if ((register_select == 2'd2) && write_strobe[0]) begin
            enable[s] <= write_data[0];
          end
        end
      end
    end
  end

  assign surface_base = base;

  // Gather error pulses from east to west, one register per column
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column_source[c][0] = slice_disabled_write[c] || slice_disabled_write[c + 4];
      column_source[c][1] = slice_disabled_lookup[c] || slice_disabled_lookup[c + 4];
      column_source[c][2] = slice_sector_error[c][0] || slice_sector_error[c + 4][0];
      column_source[c][3] = slice_sector_error[c][1] || slice_sector_error[c + 4][1];
      column_source[c][4] = 1'b0;
      column_source[c][5] = 1'b0;
    end
    column_source[3][4] = b_error[0] || b_error[1];
    column_source[3][5] = r_error[0] || r_error[1];
  end

  always_ff @(posedge core_clk) begin
    if (!register_reset_n) begin
      column_error <= '0;
    end else begin
      column_error[3] <= column_source[3];
      column_error[2] <= column_source[2] | column_error[3];
      column_error[1] <= column_source[1] | column_error[2];
      column_error[0] <= column_source[0] | column_error[1];
    end
  end

  // Set error bits ahead of a write-one clear
  assign error_set = column_error[0];
  assign error_clear = (error_write && write_strobe[0]) ? write_data[5:0] : 6'd0;

  always_ff @(posedge core_clk) begin
    if (!register_reset_n) begin
      error <= 6'd0;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

  // Select the read word every cycle for the slave's next lite edge
  assign read_surface = read_address[3:2];

  always_comb begin
    read_word = 32'd0;
    case (read_address)
      10'h000: read_word = ID_VALUE;
      10'h001: read_word = {29'd0, writer_drained, ready_enable};
      10'h002: read_word = {26'd0, error};
      default: begin
        if (read_address[9:4] == 6'h04) begin
          case (read_address[1:0])
            2'd0: read_word = {base[read_surface][21:0], 10'd0};
            2'd1: read_word = {24'd0, base[read_surface][29:22]};
            2'd2: read_word = {31'd0, enable[read_surface]};
            default: read_word = 32'd0;
          endcase
        end
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    read_data <= read_word;
  end

  // Distribute the settings through one register per column, west to east
  always_ff @(posedge core_clk) begin
    if (!register_reset_n) begin
      column_update <= 4'd0;
    end else begin
      column_update <= {column_update[2:0], surface_write};
    end
  end

  assign column_clock_enable = column_update | {4{!register_reset_n}};

  fba_clock_gate u_column_clock_gate_0 (
    .clk(core_clk),
    .enable(column_clock_enable[0]),
    .test_enable(scan_en),
    .gated_clk(column_clk[0])
  );

  fba_clock_gate u_column_clock_gate_1 (
    .clk(core_clk),
    .enable(column_clock_enable[1]),
    .test_enable(scan_en),
    .gated_clk(column_clk[1])
  );

  fba_clock_gate u_column_clock_gate_2 (
    .clk(core_clk),
    .enable(column_clock_enable[2]),
    .test_enable(scan_en),
    .gated_clk(column_clk[2])
  );

  fba_clock_gate u_column_clock_gate_3 (
    .clk(core_clk),
    .enable(column_clock_enable[3]),
    .test_enable(scan_en),
    .gated_clk(column_clk[3])
  );

  always_ff @(posedge column_clk[0]) begin
    if (!register_reset_n) begin
      stage_enable_0 <= 4'd0;
      stage_base_0 <= '0;
    end else begin
      stage_enable_0 <= enable;
      stage_base_0 <= base;
    end
  end

  always_ff @(posedge column_clk[1]) begin
    if (!register_reset_n) begin
      stage_enable_1 <= 4'd0;
      stage_base_1 <= '0;
    end else begin
      stage_enable_1 <= stage_enable_0;
      stage_base_1 <= stage_base_0;
    end
  end

  always_ff @(posedge column_clk[2]) begin
    if (!register_reset_n) begin
      stage_enable_2 <= 4'd0;
      stage_base_2 <= '0;
    end else begin
      stage_enable_2 <= stage_enable_1;
      stage_base_2 <= stage_base_1;
    end
  end

  always_ff @(posedge column_clk[3]) begin
    if (!register_reset_n) begin
      stage_enable_3 <= 4'd0;
      stage_base_3 <= '0;
    end else begin
      stage_enable_3 <= stage_enable_2;
      stage_base_3 <= stage_base_2;
    end
  end

  assign column_enable = {stage_enable_3, stage_enable_2, stage_enable_1, stage_enable_0};
  assign column_base = {stage_base_3, stage_base_2, stage_base_1, stage_base_0};

  // Give both slices of a column its copy, since each slice adds its own number to the tile
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      slice_enable[k] = column_enable[k % 4];
      slice_base[k] = column_base[k % 4];
    end
  end

endmodule
