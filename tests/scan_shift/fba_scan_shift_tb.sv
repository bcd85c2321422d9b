// Scan shift testbench
`timescale 1ns/1ps

module fba_scan_shift_tb;

`ifdef FBA_SCAN_TOP
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_LENGTH = 16384;
  localparam real PERIOD = 5.0;

  logic core_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Shift clock
  always #(PERIOD / 2.0) core_clk = ~core_clk;

  // Device in shift mode; the other inputs stay low
`ifdef FBA_SCAN_TOP
  fba_top dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .lite_rst_n(1'b1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  fba_slice dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int lengths [CHAINS];
  int patterns;
  int cycles;
  int seed;
  int errors;
  bit sent [CHAINS][];
  logic seen [CHAINS][];

  initial begin
    // Read the expected chain lengths
    patterns = 200;
    void'($value$plusargs("patterns=%d", patterns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), lengths[c])) begin
        $fatal(1, "no expected length for chain %0d", c);
      end
      if (lengths[c] < 1 || lengths[c] > MAX_LENGTH) begin
        $fatal(1, "chain %0d: length %0d out of range", c, lengths[c]);
      end
      cycles = (lengths[c] + patterns > cycles) ? lengths[c] + patterns : cycles;
    end
    for (int c = 0; c < CHAINS; c++) begin
      sent[c] = new[cycles];
      seen[c] = new[cycles];
    end
    $display("shift: %0d chains, %0d cycles at %.1f ns, %0d bits checked per chain", CHAINS, cycles, PERIOD, patterns);

    // Sample the outputs, then drive the next bit, at each falling edge
    void'($urandom(seed));
    for (int t = 0; t < cycles; t++) begin
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][t] = scan_out[c];
        sent[c][t] = $urandom_range(1, 0);
        scan_in[c] = sent[c][t];
      end
      if (t % 1000 == 0) begin
        $display("shift: cycle %0d of %0d", t, cycles);
      end
    end
    @(negedge core_clk);

    // Each SDFH stores its input inverted, so a chain of odd length inverts
    errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int chain_errors;
      bit invert;
      chain_errors = 0;
      invert = lengths[c][0];
      for (int t = 0; t < patterns; t++) begin
        logic expected;
        logic actual;
        expected = sent[c][t] ^ invert;
        actual = seen[c][t + lengths[c]];
        if (actual !== expected) begin
          if (chain_errors < 5) begin
            $display("shift: chain %0d bit %0d: expected %b, scan_out gave %b", c, t, expected, actual);
          end
          chain_errors++;
        end
      end
      if (chain_errors == 0) begin
        $display("shift: chain %0d: %0d flops, %0d bits out as sent%s", c, lengths[c], patterns, invert ? ", inverted" : "");
      end else begin
        $display("shift: chain %0d: %0d flops, %0d of %0d bits wrong", c, lengths[c], chain_errors, patterns);
      end
      errors += chain_errors;
    end

    if (errors != 0) begin
      $error("SCAN SHIFT FAIL: %0d bits wrong", errors);
      $finish;
    end
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
