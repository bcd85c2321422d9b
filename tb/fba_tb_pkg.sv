// Testbench shared state
package fba_tb_pkg;

  // Tile formats and limits
  localparam int TILES = 8192;
  localparam int SLOT_BYTES = 1024;
  localparam int SECTOR_BYTES = 32;
  localparam int CLEAR_CYCLES = 256;
  localparam int RESET_REACH_CYCLES = 5;

  // Fixed parts of the entry loop: first beat from the writer port to its slice (columns 0 and 3,
  // then columns 1 and 2), and a B response from the port to the commit queue (top 2, slice 2)
  localparam int INGRESS_OUTER_CYCLES = 3;
  localparam int INGRESS_INNER_CYCLES = 2;
  localparam int RESPONSE_TO_COMMIT_CYCLES = 4;
  localparam int MAX_FAILURES = 30;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ERROR = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h4642_4131;

  // Sticky error bits
  localparam int ERR_DISABLED_WRITE = 0;
  localparam int ERR_DISABLED_LOOKUP = 1;
  localparam int ERR_SECTOR_0 = 2;
  localparam int ERR_SECTOR_1 = 3;
  localparam int ERR_B_RESPONSE = 4;
  localparam int ERR_R_RESPONSE = 5;

  // Header modes
  localparam logic [1:0] MODE_CLEAR = 2'd0;
  localparam logic [1:0] MODE_COMPRESSED = 2'd1;
  localparam logic [1:0] MODE_SOLID = 2'd2;

  // Planned faults of a write
  typedef enum int {
    PLAN_NORMAL,
    PLAN_FIRST_NOT_ZERO,
    PLAN_SECTOR_GAP,
    PLAN_TOO_LONG,
    PLAN_RESUMED,
    PLAN_SOLID_NOT_LAST
  } write_plan_t;

  // One tile from a writer, as planned and as seen
  typedef struct {
    int serial;
    int writer;
    int tile;
    int surface;
    int count;
    bit solid;
    logic [23:0] color;
    write_plan_t plan;
    int fault_beat;
    int start_beat;
    int gap_before;
    // Descriptor carried by the beats from later_from on, when later_tile is not -1
    int later_tile;
    int later_surface;
    int later_from;
    int epoch = 0;
    longint first_cycle;
    longint last_cycle;
    longint aw_cycle;
    longint w_cycle;
    longint b_cycle;
    bit accepted;
    bit dropped;
    bit burst_seen;
    int burst_master;
    bit b_seen;
    bit b_error;
    logic [31:0] header;
  } write_t;

  // One lookup from a reader
  typedef struct {
    int id;
    int reader;
    int tile;
    int surface;
    int gap_before;
    int epoch = 0;
    longint accept_cycle;
    longint valid_cycle;
    longint header_cycle;
    logic [31:0] header;
    bit hdr_error;
    int serial;
    bit compressed;
  } lookup_t;

  // One read burst seen on a master
  typedef struct {
    logic [39:0] addr;
    int len;
    longint cycle = 0;
    bit error;
    int error_beat;
  } read_burst_t;

  // One body seen on a sector port
  typedef struct {
    logic [255:0] data[$];
    bit error[$];
    longint cycle = 0;
  } body_t;

  // Run state
  longint cycle = 0;
  int failures = 0;
  string test_name = "";
  int epoch = 0;
  bit core_in_reset = 1'b1;
  longint core_reset_fall = 4;
  longint core_reset_rise = 0;

  // Writer and reader plans
  write_t write_plan[2][$];
  lookup_t lookup_plan[2][$];
  int next_serial = 1;
  int next_lookup = 1;

  // Port pacing, in percent
  int writer_valid_pct[2] = '{100, 100};
  int writer_hold_in_reset[2] = '{0, 0};
  int reader_valid_pct[2] = '{100, 100};
  int reader_hdr_ready_pct[2] = '{100, 100};
  int reader_sec_ready_pct[2] = '{100, 100};
  int reader_hold_in_reset[2] = '{0, 0};

  // Fabric behaviour per master
  int aw_ready_pct[2] = '{100, 100};
  int w_ready_pct[2] = '{100, 100};
  int ar_ready_pct[2] = '{100, 100};
  int r_gap_pct[2] = '{0, 0};
  int b_latency_min[2] = '{80, 80};
  int b_latency_max[2] = '{80, 80};
  int r_latency_min[2] = '{80, 80};
  int r_latency_max[2] = '{80, 80};
  int b_error_pct = 0;
  int r_error_pct = 0;

  // Readies dropped for one cycle in every N, in place of the percentages (0 keeps the percentage)
  int aw_ready_every[2] = '{0, 0};
  int w_ready_every[2] = '{0, 0};
  int ar_ready_every[2] = '{0, 0};
  int reader_hdr_ready_every[2] = '{0, 0};
  int reader_sec_ready_every[2] = '{0, 0};
  bit b_hold_tile[TILES] = '{default: 1'b0};
  bit b_error_tile[TILES] = '{default: 1'b0};

  // Sector memory of the fabric, by sector address
  logic [255:0] memory[longint];

  // Port statistics
  longint writer_beats[2] = '{0, 0};
  longint writer_tiles[2] = '{0, 0};
  longint writer_first_accept[2] = '{0, 0};
  longint writer_last_accept[2] = '{0, 0};
  longint reader_lookups[2] = '{0, 0};
  longint reader_first_accept[2] = '{0, 0};
  longint reader_last_accept[2] = '{0, 0};
  int latency_max = 0;
  int latency_count = 0;
  longint progress_cycle = 0;

  // AXI4-Lite accesses
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strobe;
    bit fixed_skew;
    int skew;
  } lite_request_t;

  typedef struct {
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;
    longint address_edge;
  } lite_response_t;

  lite_request_t lite_requests[$];
  lite_response_t lite_responses[$];
  bit lite_in_reset = 1'b1;
  int lite_edges_after_lite_fall = -1000000;
  longint lite_edges = 0;
  longint lite_address_edge = 0;
  longint lite_first_address_after_rise = 0;
  int lite_edges_after_core_fall = -1000000;
  longint lite_reset_fall = 4;
  longint lite_reset_rise = 0;

  // Writer kept from presenting beats
  bit writer_pause[2] = '{1'b0, 1'b0};

  // Responses that answer no request, offered by the fabric on every edge while set, and an
  // AXI4-Lite master kept running through its own reset
  bit stray_response[2] = '{1'b0, 1'b0};
  bit lite_hold_in_reset = 1'b0;

  // Stray responses through every core reset and its clear, or from a chosen edge of a reset
  bit stray_in_clear = 1'b0;
  bit stray_sweep = 1'b0;

  // Driver activity, for the quiet checks
  bit writer_active[2] = '{1'b0, 1'b0};
  int reader_outstanding[2] = '{0, 0};
  bit reader_active[2] = '{1'b0, 1'b0};

  // Write IDs in flight on either master, and fault injection by slot (address bits [39:10])
  bit aw_id_busy[256] = '{default: 1'b0};
  bit r_error_slot[longint];
  int r_error_first_beat = 0;

  // Error response code of a faulty read, and whether it marks only its first beat
  logic [1:0] r_error_resp = 2'b10;
  bit r_error_one_beat = 1'b0;

  // Lookup latency measurement
  bit measure_latency = 1'b0;

  // Idle cycles that count as quiet
  int quiet_cycles = 300;

  // A core-domain port may not take a transfer in this cycle
  function automatic bit core_port_blocked();
    if (core_in_reset) begin
      return (cycle >= core_reset_fall + RESET_REACH_CYCLES);
    end
    return (cycle < core_reset_rise + CLEAR_CYCLES);
  endfunction

  // Report a failed check
  function automatic void fail(string check, string message);
    failures++;
    $display("BENCH FAIL at cycle %0d (%0t) run %s check %s: %s", cycle, $time, test_name, check, message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL: stopping after %0d failed checks", failures);
      $finish;
    end
  endfunction

  // Report progress
  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Draw a percentage
  function automatic bit chance(int pct);
    if (pct >= 100) begin
      return 1'b1;
    end
    if (pct <= 0) begin
      return 1'b0;
    end
    return ($urandom_range(99) < pct);
  endfunction

  // Ready for the next cycle: low in every cycle whose number is a multiple of N, else drawn
  function automatic bit draw_ready(int pct, int every);
    if (every > 0) begin
      return ((cycle + 1) % every) != 0;
    end
    return chance(pct);
  endfunction

  // Sector data: serial in [31:0] and sector in [36:32] identify the write
  function automatic logic [255:0] sector_data(int serial, int sector);
    logic [255:0] data;
    logic [63:0] mix;
    mix = {serial[31:0], 27'd0, sector[4:0]} ^ 64'h9E37_79B9_7F4A_7C15;
    for (int w = 0; w < 4; w++) begin
      mix = mix ^ (mix >> 31);
      mix = mix * 64'hBF58_476D_1CE4_E5B9;
      mix = mix ^ (mix >> 29);
      data[64*w +: 64] = mix;
    end
    data[31:0] = serial[31:0];
    data[39:32] = {3'b101, sector[4:0]};
    return data;
  endfunction

  // Header of a compressed body or a solid tile
  function automatic logic [31:0] compressed_header(int count);
    return {MODE_COMPRESSED, 24'd0, count[5:0]};
  endfunction

  function automatic logic [31:0] solid_header(logic [23:0] color);
    return {MODE_SOLID, 6'd0, color};
  endfunction

  // Start a write plan with a fresh serial
  function automatic write_t make_write(int writer, int tile, int surface, int count, bit solid);
    write_t w;
    w = '{plan: PLAN_NORMAL, default: 0};
    w.serial = next_serial;
    next_serial++;
    w.writer = writer;
    w.tile = tile;
    w.surface = surface;
    w.count = solid ? 1 : count;
    w.solid = solid;
    w.color = w.serial[23:0];
    w.plan = PLAN_NORMAL;
    w.fault_beat = -1;
    w.later_tile = -1;
    w.first_cycle = -1;
    w.last_cycle = -1;
    w.aw_cycle = -1;
    w.w_cycle = -1;
    w.b_cycle = -1;
    return w;
  endfunction

  function automatic lookup_t make_lookup(int reader, int tile, int surface);
    lookup_t l;
    l = '{default: 0};
    l.id = next_lookup;
    next_lookup++;
    l.reader = reader;
    l.tile = tile;
    l.surface = surface;
    l.accept_cycle = -1;
    l.valid_cycle = -1;
    l.header_cycle = -1;
    return l;
  endfunction

endpackage
