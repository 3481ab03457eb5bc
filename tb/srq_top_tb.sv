`timescale 1ns/1ps

module srq_top_tb;
  import srq_pkg::*;

  localparam int TILES = TILE_COUNT;
  localparam int QPT = QUBITS_PER_TILE;
  localparam int QB = QUBIT_BITS;
  localparam int LATENCY = 13;
  localparam int REFRESH_LIMIT = 1000;
  localparam int HISTORY = 64;
  localparam int MAX_OPS = 16384;
  localparam int MAX_EPOCHS = 48;
  localparam int MAX_STATS = 16;
  localparam int CENTER_WORDS = QUBITS * 4;
  localparam int EPOCH_WORDS = QUBITS * 4;
  localparam int STATS_WORDS = QUBITS * 6;
  localparam int DATA_WORDS = CENTER_WORDS + MAX_EPOCHS * EPOCH_WORDS + MAX_STATS * STATS_WORDS;
  localparam int VECTORS = 1024;
  localparam int UNKNOWN = 63;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;

  // opcodes, as written by tests/gen_top_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_HEADER = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_REBASE = 8'h04;
  localparam logic [7:0] OP_AT = 8'h05;
  localparam logic [7:0] OP_STROBE = 8'h06;
  localparam logic [7:0] OP_TRAFFIC = 8'h07;
  localparam logic [7:0] OP_OPEN = 8'h08;
  localparam logic [7:0] OP_CLOSE = 8'h09;
  localparam logic [7:0] OP_WAIT_IDLE = 8'h0a;
  localparam logic [7:0] OP_WAIT = 8'h0b;
  localparam logic [7:0] OP_CORE_RESET = 8'h0c;
  localparam logic [7:0] OP_FABRIC_RESET = 8'h0d;
  localparam logic [7:0] OP_READ_PARAMS = 8'h0e;
  localparam logic [7:0] OP_DEADLINE = 8'h0f;
  localparam logic [7:0] OP_READ_STATS = 8'h10;
  localparam logic [7:0] OP_SEED = 8'h11;
  localparam logic [7:0] OP_CALL = 8'h12;
  localparam logic [7:0] OP_LATENCY = 8'h13;
  localparam logic [7:0] OP_COUNT = 8'h14;
  localparam logic [7:0] OP_MEASURE = 8'h15;
  localparam logic [7:0] OP_CHECK_PD = 8'h16;
  localparam logic [7:0] OP_STREAM = 8'h17;

  // op flags
  localparam int F_ERROR = 0;
  localparam int F_EITHER = 1;
  localparam int F_PIPE = 2;
  localparam int F_FAST = 3;
  localparam int F_NOW = 4;
  localparam int F_SCALES = 5;

  // special procedures
  localparam int CALL_PUSH_RACE = 1;
  localparam int CALL_CORE_SWEEP = 2;
  localparam int CALL_FABRIC_SWEEP = 3;
  localparam int CALL_RESET_BOTH = 4;
  localparam int CALL_CORE_PENDING = 5;
  localparam int CALL_FABRIC_PENDING = 6;
  localparam int CALL_CORE_FIRST = 7;
  localparam int CALL_FABRIC_EARLY = 8;
  localparam int CALL_SUSPEND_TRIAL = 9;
  localparam int CALL_REFRESH_END_TRIAL = 10;
  localparam int CALL_RACE_CHECK = 11;
  localparam int CALL_WINDOW_WAIT = 12;
  localparam int CALL_STATUS_SWEEP = 13;

  // same-cycle races
  localparam int RACE_PUSH = 0;
  localparam int RACE_SUSPEND_SET = 1;
  localparam int RACE_SUSPEND_CLEAR = 2;
  localparam int RACE_REFRESH_END = 3;
  localparam int RACES = 4;
  localparam int RACE_SPAN = 16;
  localparam real ALIGN_NS = 0.22;

  // register map
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CTRL = 16'h0004;
  localparam logic [15:0] A_CMD = 16'h0008;
  localparam logic [15:0] A_STATUS = 16'h000c;
  localparam logic [15:0] A_OVERRUN = 16'h0010;
  localparam logic [15:0] A_REFRESHES = 16'h0014;
  localparam logic [15:0] A_WFLOOR = 16'h0018;
  localparam logic [15:0] A_VFLOOR = 16'h001c;
  localparam logic [15:0] A_REVISION = 16'h0020;
  localparam logic [15:0] A_PARAMS = 16'h1000;
  localparam logic [15:0] A_STATS = 16'h2000;
  localparam logic [15:0] A_SCALES = 16'h3800;
  localparam logic [31:0] ID_VALUE = {16'h5352, 8'(TILE_COUNT), 8'(QUBITS_PER_TILE)};
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;

  localparam int LSE_TABLE [17] = '{20, 17, 14, 11, 9, 7, 6, 5, 4, 3, 2, 2, 1, 1, 1, 1, 0};
  localparam int THETA [15] = '{-109, -74, -57, -47, -39, -32, -27, -22, -18, -15, -11, -9, -6, -3, -1};

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_clk = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic [TILES-1:0] iq_valid = '0;
  logic [TILES*QB-1:0] iq_qubit = '0;
  logic [TILES*SAMPLE_BITS-1:0] iq_i = '0;
  logic [TILES*SAMPLE_BITS-1:0] iq_q = '0;
  logic [TILES-1:0] llr_valid;
  logic [TILES*QB-1:0] llr_qubit;
  logic [TILES*LLR_EXCITED_BITS-1:0] llr_excited;
  logic [TILES*LLR_LEAKAGE_BITS-1:0] llr_leakage;
  logic round_end = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  srq_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .iq_valid(iq_valid),
    .iq_qubit(iq_qubit),
    .iq_i(iq_i),
    .iq_q(iq_q),
    .llr_valid(llr_valid),
    .llr_qubit(llr_qubit),
    .llr_excited(llr_excited),
    .llr_leakage(llr_leakage),
    .round_end(round_end),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "workload";
  real core_period_ns = 0.941;
  real fabric_period_ns = 4.0;
  real fabric_phase_ns = 1.37;
  bit verbose = 1'b0;
  int errors = 0;
  int error_limit = 25;
  int cycle = 0;
  int fabric_cycle = 0;
  bit finished = 1'b0;

  logic [127:0] op_mem [MAX_OPS];
  logic [63:0] data_mem [DATA_WORDS];
  logic [255:0] vector_mem [VECTORS];
  int epoch_count = 0;
  int stats_count = 0;
  int watchdog_cycles = 2000000;
  bit header_seen = 1'b0;
  int op_index = 0;
  int deadline = 32'h7fffffff;
  int measure_at[$];
  int measure_epoch[$];
  int measure_qubit[$];
  int measure_seen[$];
  int refresh_worst = -1;
  int skipped_reads = 0;
  int transfers = 0;
  int status_reads = 0;

  // The cases are read beside this file's tree rather than from the working folder, so that a patched copy of the
  // sources reads its own.
  function automatic string case_folder();
    string path;
    int slashes;
    path = `__FILE__;
    slashes = 0;
    for (int n = path.len() - 1; n >= 0; n--)
      if (path[n] == "/") begin
        slashes++;
        if (slashes == 2)
          return {path.substr(0, n), "tests/cases/"};
      end
    return "tests/cases/";
  endfunction

  function automatic int epoch_word(int epoch, int qubit, int word);
    return CENTER_WORDS + (epoch * QUBITS + qubit) * 4 + word;
  endfunction

  function automatic int stats_word(int set, int qubit, int word);
    return CENTER_WORDS + MAX_EPOCHS * EPOCH_WORDS + (set * QUBITS + qubit) * 6 + word;
  endfunction

  function automatic void note_error(input string message);
    errors++;
    if (errors <= error_limit)
      $display("ERROR at core cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  task automatic fail(input string message);
    note_error(message);
    if (errors == error_limit) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    report_figures();
    $display("%0d LLRs, %0d tile cycles of cleared LLR slices, %0d AHB transfers, %0d STATUS reads, %0d read-backs skipped past their deadline, %0d errors",
             llr_count, slices_checked, transfers, status_reads, skipped_reads, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("fabric_ns=%f", fabric_period_ns));
    void'($value$plusargs("fabric_phase_ns=%f", fabric_phase_ns));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("errors=%d", error_limit));
    fork
      forever begin
        #(core_period_ns / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(fabric_phase_ns);
        forever begin
          #(fabric_period_ns / 2.0);
          fabric_clk = ~fabric_clk;
        end
      end
    join_none
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(posedge fabric_clk)
    fabric_cycle <= fabric_cycle + 1;

  initial begin
    wait (header_seen);
    while (cycle < watchdog_cycles)
      @(posedge core_clk);
    fail($sformatf("watchdog: the run passed %0d core cycles", watchdog_cycles));
    finish_run();
  end

  // point stream, mirrored in tests/gen_top_cases.py
  typedef struct packed {
    logic valid;
    logic [QB-1:0] qubit;
    logic [11:0] i;
    logic [11:0] q;
  } point_t;

  typedef struct {
    int rate;
    logic [15:0] tiles;
    logic [7:0] qubits;
    bit probe;
    int probe_tile;
    int probe_qubit;
    int probe_i;
    int probe_q;
  } traffic_t;

  typedef struct {
    int at;
    traffic_t mode;
  } traffic_event_t;

  typedef struct {
    int at;
    int length;
  } pulse_t;

  traffic_t traffic = '{rate: 0, tiles: '0, qubits: '0, probe: 1'b0, probe_tile: 0, probe_qubit: 0, probe_i: 0,
                        probe_q: 0};
  traffic_event_t traffic_events[$];

  typedef struct {
    int at;
    int tile;
    point_t point;
  } stream_check_t;

  stream_check_t stream_checks[$];
  pulse_t strobes[$];
  pulse_t core_resets[$];
  logic [31:0] seed = '0;
  int base = 0;

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int byte_sum(input logic [31:0] h);
    return int'(h[7:0]) + int'(h[15:8]) + int'(h[23:16]) + int'(h[31:24]) - 510;
  endfunction

  function automatic int clip12(input int value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  function automatic point_t make_point(input int rel, input int tile);
    point_t point;
    logic [31:0] h0;
    logic [31:0] h1;
    logic [31:0] h2;
    logic [63:0] center;
    logic [63:0] split;
    int qubit;
    int klass;
    int pick;
    int sigma;
    int rho;
    int di;
    int dq;
    h0 = mix32(seed ^ mix32(32'(rel) * 32'd16 + 32'(tile)));
    h1 = mix32(h0 ^ 32'h9e3779b9);
    h2 = mix32(h1 ^ 32'h85ebca6b);
    qubit = int'(h0[8 +: QB]);
    point.qubit = h0[8 +: QB];
    point.i = h1[11:0];
    point.q = h2[11:0];
    point.valid = traffic.tiles[tile] && (int'(h0[7:0]) < traffic.rate) && traffic.qubits[qubit];
    if (traffic.probe && tile == traffic.probe_tile) begin
      point.valid = 1'b1;
      point.qubit = QB'(traffic.probe_qubit);
      point.i = 12'(traffic.probe_i);
      point.q = 12'(traffic.probe_q);
      return point;
    end
    if (!point.valid)
      return point;
    split = data_mem[(tile * QPT + qubit) * 4 + 3];
    pick = int'(h0[15:11]);
    klass = pick < int'(split[5:0]) ? 0 : pick < int'(split[13:8]) ? 1 : 2;
    center = data_mem[(tile * QPT + qubit) * 4 + klass];
    sigma = int'(center[39:28]);
    rho = int'($signed(center[47:40]));
    di = (byte_sum(h1) * sigma) >>> 7;
    dq = ((byte_sum(h2) * sigma) >>> 7) + ((di * rho) >>> 5);
    point.i = 12'(clip12(int'($signed(center[13:0])) + di));
    point.q = 12'(clip12(int'($signed(center[27:14])) + dq));
    return point;
  endfunction

  // tile arithmetic, as the specification gives it
  function automatic longint class_score(input logic [63:0] word, input int i, input int q);
    longint di;
    longint dq;
    longint u;
    longint v;
    longint p;
    longint s;
    di = longint'(i) - longint'($signed(word[11:0]));
    dq = longint'(q) - longint'($signed(word[23:12]));
    u = longint'(word[33:24]) * di + longint'($signed(word[43:34])) * dq;
    v = longint'($signed(word[43:34])) * di + longint'(word[53:44]) * dq;
    p = di * (u >>> 6) + dq * (v >>> 6);
    s = p >>> 8;
    if (s < -262144)
      s = -262144;
    if (s > 262143)
      s = 262143;
    return longint'($signed(word[63:54])) - s;
  endfunction

  function automatic longint lse2(input longint x, input longint y);
    longint d;
    longint index;
    d = x > y ? x - y : y - x;
    index = d >>> 3;
    if (index > 16)
      index = 16;
    return (x > y ? x : y) + longint'(LSE_TABLE[index]);
  endfunction

  function automatic int quantize(input longint x, input int scale, input int limit);
    longint y;
    longint magnitude;
    if (x > 2047)
      x = 2047;
    if (x < -2048)
      x = -2048;
    y = x * scale;
    magnitude = ((y < 0 ? -y : y) + 128) >>> 8;
    if (magnitude > limit)
      magnitude = limit;
    return int'(y < 0 ? -magnitude : magnitude);
  endfunction

  // {excited[3:0], leakage[2:0]}
  function automatic logic [6:0] llr_of(input logic [63:0] ground, input logic [63:0] excited,
                                       input logic [63:0] leakage, input int scale, input int i, input int q);
    longint sg;
    longint se;
    longint sl;
    longint lge;
    int e;
    int l;
    sg = class_score(ground, i, q);
    se = class_score(excited, i, q);
    sl = class_score(leakage, i, q);
    lge = lse2(sg, se);
    e = quantize(se - sg, scale, 7);
    l = quantize(sl - lge, scale, 3);
    return {4'(e), 3'(l)};
  endfunction

  function automatic logic [6:0] epoch_llr(input int epoch, input int qubit, input int i, input int q);
    return llr_of(data_mem[epoch_word(epoch, qubit, 0)], data_mem[epoch_word(epoch, qubit, 1)],
                  data_mem[epoch_word(epoch, qubit, 2)], int'(data_mem[epoch_word(epoch, qubit, 3)][5:0]), i, q);
  endfunction

  task automatic check_vectors();
    int count;
    logic [6:0] got;
    count = 0;
    $readmemh({case_folder(), "top_llr_vectors.hex"}, vector_mem);
    for (int n = 0; n < VECTORS; n++) begin
      if (vector_mem[n][255])
        break;
      got = llr_of(vector_mem[n][63:0], vector_mem[n][127:64], vector_mem[n][191:128], int'(vector_mem[n][197:192]),
                   int'($signed(vector_mem[n][209:198])), int'($signed(vector_mem[n][221:210])));
      if (got != vector_mem[n][228:222])
        fail($sformatf("bench arithmetic differs from the model on vector %0d: %h against %h", n, got,
                       vector_mem[n][228:222]));
      count++;
    end
    if (count < 100)
      fail($sformatf("only %0d LLR vectors were read", count));
  endtask

  // records in force, as sets of candidate epochs per qubit
  int open_cycle [MAX_EPOCHS];
  int close_cycle [MAX_EPOCHS];
  longint candidates [QUBITS];
  longint added [QUBITS];
  int epochs_opened = 0;

  initial begin
    for (int e = 0; e < MAX_EPOCHS; e++) begin
      open_cycle[e] = 32'h7fffffff;
      close_cycle[e] = 32'h7fffffff;
    end
    for (int g = 0; g < QUBITS; g++) begin
      candidates[g] = 64'd1 << UNKNOWN;
      added[g] = 0;
    end
  end

  task automatic check_llr(input int tile, input int at, input point_t point, input logic [6:0] got);
    int g;
    longint set;
    longint hits;
    int lowest;
    string expected;
    g = tile * QPT + int'(point.qubit);

    // Refresh lengths are taken apart from the windows below, so that a refresh that ends late is still measured.
    for (int n = 0; n < measure_at.size(); n++)
      if (measure_qubit[n] == g && measure_seen[n] < 0 && at >= measure_at[n] &&
          got == epoch_llr(measure_epoch[n], g, int'($signed(point.i)), int'($signed(point.q))) &&
          got != epoch_llr(measure_epoch[n] - 1, g, int'($signed(point.i)), int'($signed(point.q))))
        measure_seen[n] = at;

    for (int e = 0; e < epochs_opened; e++)
      if (!added[g][e] && open_cycle[e] <= at) begin
        candidates[g][e] = 1'b1;
        added[g][e] = 1'b1;
      end
    for (int e = epochs_opened - 1; e >= 0; e--)
      if (close_cycle[e] <= at && added[g][e]) begin
        candidates[g] = candidates[g] & ~((64'd1 << e) - 1) & ~(64'd1 << UNKNOWN);
        break;
      end
    set = candidates[g];
    if (set[UNKNOWN])
      return;
    hits = 0;
    expected = "";
    for (int e = 0; e < epochs_opened; e++)
      if (set[e]) begin
        logic [6:0] want;
        want = epoch_llr(e, g, int'($signed(point.i)), int'($signed(point.q)));
        if (want == got)
          hits[e] = 1'b1;
        expected = {expected, $sformatf(" epoch %0d: %0d/%0d", e, $signed(want[6:3]), $signed(want[2:0]))};
      end
    if (hits == 0) begin
      fail($sformatf("tile %0d qubit %0d point of cycle %0d (I %0d, Q %0d) gave LLR %0d/%0d, expected%s", tile,
                     point.qubit, at, $signed(point.i), $signed(point.q), $signed(got[6:3]), $signed(got[2:0]),
                     expected));
      return;
    end
    lowest = 0;
    while (!hits[lowest])
      lowest++;
    if ((set & ((64'd1 << lowest) - 1)) != 0)
      candidates[g] = set & ~((64'd1 << lowest) - 1);
  endtask

  // core side: points in, LLRs out
  point_t history [HISTORY][TILES];
  logic reset_history [HISTORY];
  int llr_count = 0;
  int count_from = -1;
  int count_to = -1;
  int counted = 0;
  realtime count_from_ns = 0;
  realtime count_to_ns = 0;
  int latency_point = -1;
  int latency_seen = -1;

  initial
    for (int n = 0; n < HISTORY; n++) begin
      reset_history[n] = 1'b0;
      for (int t = 0; t < TILES; t++)
        history[n][t] = '0;
    end

  // A tile takes the port's core reset on the fifth edge that samples it low, four cycles later, and its LLR slices
  // are zero without llr_valid from then on.
  localparam int TILE_RESET_EDGES = 5;

  int reset_edges = 0;
  bit slices_defined = 1'b0;
  longint slices_checked = 0;

  always @(posedge core_clk)
    if (core_rst_n) begin
      reset_edges <= 0;
    end else begin
      reset_edges <= reset_edges + 1;
      if (reset_edges + 1 >= TILE_RESET_EDGES)
        slices_defined <= 1'b1;
    end

  task automatic check_slices();
    if (!slices_defined)
      return;
    for (int t = 0; t < TILES; t++)
      if (llr_valid[t] !== 1'b1) begin
        logic [QB-1:0] qubit;
        logic [LLR_EXCITED_BITS-1:0] excited;
        logic [LLR_LEAKAGE_BITS-1:0] leakage;
        qubit = llr_qubit[t*QB +: QB];
        excited = llr_excited[t*LLR_EXCITED_BITS +: LLR_EXCITED_BITS];
        leakage = llr_leakage[t*LLR_LEAKAGE_BITS +: LLR_LEAKAGE_BITS];
        if ({qubit, excited, leakage} !== '0)
          fail($sformatf("tile %0d LLR slices without llr_valid: qubit %h, excited %h, leakage %h", t, qubit, excited,
                         leakage));
        slices_checked++;
      end
  endtask

  function automatic bit reset_free(input int from, input int to);
    for (int c = from; c <= to; c++)
      if (c >= 0 && !reset_history[c % HISTORY])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit reset_hit(input int from, input int to);
    for (int c = from; c <= to; c++)
      if (c >= 0 && !reset_history[c % HISTORY])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_outputs();
    int at;
    bit must;
    bit must_not;
    at = cycle - LATENCY;
    if (latency_point >= 0 && latency_seen < 0 && cycle >= latency_point && llr_valid != '0)
      latency_seen = cycle - latency_point;
    if (cycle == count_from)
      count_from_ns = $realtime;
    if (cycle == count_to)
      count_to_ns = $realtime;
    if (cycle >= count_from && cycle < count_to)
      counted += $countones(llr_valid);
    check_slices();
    if (at < 0)
      return;
    // A tile's reset follows the port by four cycles, and a point needs thirteen reset-free cycles. One cycle of
    // slack is allowed at each end, where an LLR may come or not but must be right when it comes.
    must = reset_free(at - 5, at + 9);
    must_not = reset_hit(at - 3, at + 7);
    for (int t = 0; t < TILES; t++) begin
      point_t point;
      point = history[at % HISTORY][t];
      if (llr_valid[t]) begin
        llr_count++;
        if (!point.valid)
          fail($sformatf("tile %0d gave an LLR for cycle %0d, which had no point", t, at));
        else if (must_not)
          fail($sformatf("tile %0d gave an LLR for the point of cycle %0d, inside a reset", t, at));
        else if (llr_qubit[t*QB +: QB] != point.qubit)
          fail($sformatf("tile %0d LLR for cycle %0d names qubit %0d, the point was for qubit %0d", t, at,
                         llr_qubit[t*QB +: QB], point.qubit));
        else
          check_llr(t, at, point, {llr_excited[t*4 +: 4], llr_leakage[t*3 +: 3]});
      end else if (point.valid && must) begin
        fail($sformatf("tile %0d gave no LLR for the point of cycle %0d", t, at));
      end
    end
  endtask

  task automatic apply_events();
    while (traffic_events.size() > 0 && traffic_events[0].at <= cycle) begin
      if (traffic_events[0].at < cycle)
        fail($sformatf("traffic change for cycle %0d came late", traffic_events[0].at));
      traffic = traffic_events[0].mode;
      void'(traffic_events.pop_front());
    end
    while (strobes.size() > 0 && strobes[0].at + strobes[0].length <= cycle)
      void'(strobes.pop_front());
    round_end = strobes.size() > 0 && strobes[0].at <= cycle;
    while (core_resets.size() > 0 && core_resets[0].at + core_resets[0].length <= cycle)
      void'(core_resets.pop_front());
    core_rst_n = !(core_resets.size() > 0 && core_resets[0].at <= cycle);
  endtask

  task automatic drive_points();
    int rel;
    rel = cycle - base;
    for (int t = 0; t < TILES; t++) begin
      point_t point;
      point = make_point(rel, t);
      history[cycle % HISTORY][t] = point;
      while (stream_checks.size() > 0 && stream_checks[0].at <= cycle && stream_checks[0].tile == t) begin
        if (stream_checks[0].at < cycle || stream_checks[0].point != point)
          fail($sformatf("the point stream of tile %0d at cycle %0d differs from the case generator's", t,
                         stream_checks[0].at - base));
        void'(stream_checks.pop_front());
      end
      iq_valid[t] = point.valid;
      iq_qubit[t*QB +: QB] = point.qubit;
      iq_i[t*SAMPLE_BITS +: SAMPLE_BITS] = point.i;
      iq_q[t*SAMPLE_BITS +: SAMPLE_BITS] = point.q;
    end
    reset_history[cycle % HISTORY] = core_rst_n;
  endtask

  // Inputs change at the falling edge, half a period away from the edge that samples them.
  always @(negedge core_clk)
    if (header_seen && !finished) begin
      check_outputs();
      apply_events();
      drive_points();
    end

  function automatic int absolute(input int rel, input bit from_now);
    return from_now ? cycle + rel : base + rel;
  endfunction

  task automatic add_pulse(ref pulse_t queue[$], input int at, input int length, input string what);
    int n;
    if (at < cycle + 2)
      fail($sformatf("%s for cycle %0d was asked for at cycle %0d, too late", what, at, cycle));
    n = queue.size();
    while (n > 0 && queue[n-1].at > at)
      n--;
    queue.insert(n, '{at: at, length: length});
  endtask

  task automatic wait_cycle(input int at);
    while (cycle < at)
      @(negedge core_clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  // AHB-Lite master
  typedef struct {
    bit write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    logic [1:0] trans;
    bit select;
    int stall;
    bit done;
    bit aborted;
    bit resp;
    logic [31:0] rdata;
    int waits;
  } xfer_t;

  xfer_t xfers[$];
  bit bus_owned = 1'b0;
  int fabric_reset_at = -1;
  int fabric_release_at = -1;

  function automatic xfer_t make_xfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata);
    xfer_t x;
    x.write = write;
    x.addr = addr;
    x.wdata = wdata;
    x.size = 3'd2;
    x.trans = 2'b10;
    x.select = 1'b1;
    x.stall = 0;
    x.done = 1'b0;
    x.aborted = 1'b0;
    x.resp = 1'b0;
    x.rdata = '0;
    x.waits = 0;
    return x;
  endfunction

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = 16'(fabric_cycle * 16'h0044);
    ahb_hready = 1'b1;
  endtask

  task automatic bus_present(input xfer_t x);
    ahb_hsel = x.select;
    ahb_htrans = x.trans;
    ahb_hwrite = x.write;
    ahb_haddr = x.addr;
    ahb_hsize = x.size;
    ahb_hburst = 3'(fabric_cycle % 2);
    ahb_hprot = 4'(fabric_cycle);
  endtask

  // busy is the OR of the job bits in every cycle, and only one job runs at a time
  task automatic check_status(input logic [31:0] value);
    status_reads++;
    if (value[31:5] != '0 || value[0] != |value[3:1] || $countones(value[3:1]) > 1)
      fail($sformatf("STATUS read %h: busy must be the OR of the refresh, push and clear bits, with one at most",
                     value));
  endtask

  // Runs every transfer in xfers, each address phase in the last data cycle of the one before.
  task automatic ahb_run();
    int next;
    int active;
    int stall_left;
    bit error_first;
    next = 0;
    active = -1;
    error_first = 1'b0;
    stall_left = xfers.size() > 0 ? xfers[0].stall : 0;
    bus_owned = 1'b1;
    while (next < xfers.size() || active >= 0) begin
      bit ready;
      bit null_phase;
      @(negedge fabric_clk);
      if (!fabric_rst_n) begin
        for (int n = 0; n < xfers.size(); n++)
          if (!xfers[n].done)
            xfers[n].aborted = 1'b1;
        bus_idle();
        ahb_hwdata = '0;
        bus_owned = 1'b0;
        return;
      end
      ready = 1'b1;
      if (active >= 0) begin
        null_phase = !(xfers[active].select && xfers[active].trans[1]);
        ahb_hwdata = xfers[active].write ? xfers[active].wdata : 32'(fabric_cycle * 32'h01010101);
        if (!(!xfers[active].write && !null_phase && ahb_hreadyout) && ahb_hrdata != '0)
          fail($sformatf("HRDATA is %h outside the last cycle of a read (address %h)", ahb_hrdata,
                         xfers[active].addr));
        if (null_phase) begin
          if (!ahb_hreadyout || ahb_hresp)
            fail($sformatf("an IDLE, BUSY or unselected cycle at %h got HREADYOUT %b HRESP %b", xfers[active].addr,
                           ahb_hreadyout, ahb_hresp));
          xfers[active].done = 1'b1;
          active = -1;
        end else if (!ahb_hreadyout) begin
          xfers[active].waits++;
          if (xfers[active].waits > 3 * REFRESH_LIMIT) begin
            fail($sformatf("%s hung with HREADYOUT low", xfer_text(xfers[active])));
            finish_run();
          end
          if (error_first)
            fail($sformatf("ERROR at %h lasted more than one cycle with HREADYOUT low", xfers[active].addr));
          error_first = ahb_hresp;
          ready = 1'b0;
        end else begin
          if (ahb_hresp && !error_first)
            fail($sformatf("ERROR at %h was not a two-cycle response", xfers[active].addr));
          if (!ahb_hresp && error_first)
            fail($sformatf("the first ERROR cycle at %h ended in OKAY", xfers[active].addr));
          xfers[active].resp = ahb_hresp;
          xfers[active].rdata = ahb_hrdata;
          xfers[active].done = 1'b1;
          if (!xfers[active].write && xfers[active].addr == A_STATUS && !ahb_hresp)
            check_status(ahb_hrdata);
          error_first = 1'b0;
          active = -1;
        end
      end else begin
        if (!ahb_hreadyout || ahb_hresp)
          fail($sformatf("HREADYOUT %b HRESP %b with no transfer", ahb_hreadyout, ahb_hresp));
        if (ahb_hrdata != '0)
          fail($sformatf("HRDATA is %h with no transfer", ahb_hrdata));
      end
      if (ready && next < xfers.size()) begin
        bus_present(xfers[next]);
        if (active < 0 && stall_left > 0) begin
          ahb_hready = 1'b0;
          stall_left--;
        end else begin
          ahb_hready = 1'b1;
          active = next;
          next++;
          transfers++;
          stall_left = next < xfers.size() ? xfers[next].stall : 0;
        end
      end else if (ready) begin
        bus_idle();
      end else begin
        ahb_hready = 1'b0;
        if (next < xfers.size())
          bus_present(xfers[next]);
        else
          bus_idle();
        ahb_hready = 1'b0;
      end
    end
    @(posedge fabric_clk);
    bus_owned = 1'b0;
  endtask

  always @(negedge fabric_clk) begin
    if (!fabric_rst_n) begin
      if (fabric_reset_at < 0)
        fabric_reset_at = fabric_cycle;
      fabric_release_at = -1;
    end else if (fabric_reset_at >= 0 && fabric_release_at < 0) begin
      fabric_release_at = fabric_cycle;
    end
    if (header_seen && !bus_owned) begin
      bit in_reset;
      bit settled;
      in_reset = !fabric_rst_n && fabric_cycle >= fabric_reset_at + 3;
      settled = fabric_rst_n && (fabric_release_at < 0 || fabric_cycle >= fabric_release_at + 3);
      if ((in_reset || settled) && (!ahb_hreadyout || ahb_hresp || ahb_hrdata != '0))
        fail($sformatf("idle AHB slave%s shows HREADYOUT %b HRESP %b HRDATA %h", in_reset ? " in reset" : "",
                       ahb_hreadyout, ahb_hresp, ahb_hrdata));
    end
    if (fabric_rst_n && fabric_release_at >= 0 && fabric_cycle >= fabric_release_at + 3)
      fabric_reset_at = -1;
  end

  task automatic ahb_one(input xfer_t x, output xfer_t result);
    xfers.delete();
    xfers.push_back(x);
    ahb_run();
    result = xfers[0];
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data, output xfer_t result);
    ahb_one(make_xfer(1'b1, addr, data), result);
  endtask

  task automatic ahb_read(input logic [15:0] addr, output xfer_t result);
    ahb_one(make_xfer(1'b0, addr, '0), result);
  endtask

  function automatic string xfer_text(input xfer_t x);
    return $sformatf("%s %h", x.write ? "write" : "read", x.addr);
  endfunction

  task automatic expect_okay(input xfer_t x, input string what);
    if (x.aborted)
      fail($sformatf("%s (%s) was cut by a fabric reset", xfer_text(x), what));
    else if (x.resp)
      fail($sformatf("%s (%s) got ERROR", xfer_text(x), what));
  endtask

  task automatic expect_error(input xfer_t x, input string what);
    if (x.aborted)
      fail($sformatf("%s (%s) was cut by a fabric reset", xfer_text(x), what));
    else if (!x.resp)
      fail($sformatf("%s (%s) got OKAY, ERROR expected", xfer_text(x), what));
  endtask

  task automatic write_okay(input logic [15:0] addr, input logic [31:0] data, input string what);
    xfer_t x;
    ahb_write(addr, data, x);
    expect_okay(x, what);
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] want, input string what);
    xfer_t x;
    ahb_read(addr, x);
    expect_okay(x, what);
    if (!x.resp && !x.aborted && x.rdata !== want)
      fail($sformatf("read %h (%s) gave %h, expected %h", addr, what, x.rdata, want));
  endtask

  task automatic read_word(input logic [15:0] addr, output logic [63:0] word, output bit okay);
    xfers.delete();
    xfers.push_back(make_xfer(1'b0, addr, '0));
    xfers.push_back(make_xfer(1'b0, addr + 16'd4, '0));
    ahb_run();
    okay = !xfers[0].resp && !xfers[1].resp && !xfers[0].aborted && !xfers[1].aborted;
    word = {xfers[1].rdata, xfers[0].rdata};
  endtask

  task automatic write_word(input logic [15:0] addr, input logic [63:0] word, output bit okay);
    xfers.delete();
    xfers.push_back(make_xfer(1'b1, addr, word[31:0]));
    xfers.push_back(make_xfer(1'b1, addr + 16'd4, word[63:32]));
    ahb_run();
    okay = !xfers[0].resp && !xfers[1].resp && !xfers[0].aborted && !xfers[1].aborted;
  endtask

  task automatic wait_idle(input string what);
    xfer_t x;
    int start;
    start = cycle;
    while (cycle - start < 2 * REFRESH_LIMIT) begin
      ahb_read(A_STATUS, x);
      expect_okay(x, "STATUS poll");
      if (!x.resp && !x.rdata[0])
        return;
    end
    fail($sformatf("STATUS.busy stayed set for %0d cycles (%s)", cycle - start, what));
  endtask

  // checks of one transfer against an op
  task automatic check_op_xfer(input logic [127:0] op, input xfer_t x);
    logic [7:0] flags;
    logic [31:0] want;
    logic [31:0] mask;
    int min_waits;
    string what;
    flags = op[119:112];
    want = op[95:64];
    mask = op[31:0];
    min_waits = int'(op[63:48]);
    what = $sformatf("op %0d", int'(op_index));
    if (x.aborted) begin
      fail($sformatf("%s (%s) was cut by a fabric reset", xfer_text(x), what));
      return;
    end
    if (!(x.select && x.trans[1])) begin
      return;
    end
    if (flags[F_EITHER]) begin
    end else if (flags[F_ERROR]) begin
      if (!x.resp)
        fail($sformatf("%s (%s) got OKAY, ERROR expected", xfer_text(x), what));
    end else if (x.resp) begin
      fail($sformatf("%s (%s) got ERROR", xfer_text(x), what));
    end
    if (flags[F_FAST] && (x.resp ? x.waits != 1 : x.waits > 1))
      fail($sformatf("%s (%s) took %0d wait states, a fabric-side response expected", xfer_text(x), what, x.waits));
    if (!x.resp && x.waits < min_waits)
      fail($sformatf("%s (%s) took %0d wait states, at least %0d expected", xfer_text(x), what, x.waits, min_waits));
    if (!x.write && !x.resp && ((x.rdata ^ want) & mask) != 0)
      fail($sformatf("%s (%s) gave %h, expected %h under mask %h", xfer_text(x), what, x.rdata, want, mask));
  endtask

  function automatic xfer_t op_xfer(input logic [127:0] op);
    xfer_t x;
    x = make_xfer(op[127:120] == OP_WRITE, op[111:96], op[95:64]);
    x.size = op[34:32];
    x.trans = op[37:36];
    x.select = !op[38];
    x.stall = int'(op[47:40]);
    return x;
  endfunction

  // interpreter

  function automatic bit past_deadline();
    return cycle - base > deadline;
  endfunction

  task automatic run_pipe_ops();
    int first;
    int last;
    first = op_index;
    last = op_index;
    while (last + 1 < MAX_OPS && op_mem[last+1][112 + F_PIPE] && (op_mem[last+1][127:120] == OP_WRITE ||
           op_mem[last+1][127:120] == OP_READ))
      last++;
    xfers.delete();
    for (int n = first; n <= last; n++)
      xfers.push_back(op_xfer(op_mem[n]));
    ahb_run();
    for (int n = first; n <= last; n++) begin
      op_index = n;
      check_op_xfer(op_mem[n], xfers[n - first]);
    end
    op_index = last;
  endtask

  task automatic read_params(input int low, input int high, input int epoch, input bit scales);
    for (int g = low; g <= high; g++) begin
      if (past_deadline()) begin
        skipped_reads++;
        continue;
      end
      xfers.delete();
      for (int k = 0; k < CLASSES; k++) begin
        xfers.push_back(make_xfer(1'b0, A_PARAMS + 16'(k * 16'h0400 + g * 8), '0));
        xfers.push_back(make_xfer(1'b0, A_PARAMS + 16'(k * 16'h0400 + g * 8 + 4), '0));
      end
      if (scales)
        xfers.push_back(make_xfer(1'b0, A_SCALES + 16'(g * 4), '0));
      ahb_run();
      for (int k = 0; k < CLASSES; k++) begin
        logic [63:0] want;
        logic [63:0] got;
        want = data_mem[epoch_word(epoch, g, k)];
        got = {xfers[2*k+1].rdata, xfers[2*k].rdata};
        if (xfers[2*k].resp || xfers[2*k+1].resp || xfers[2*k].aborted || xfers[2*k+1].aborted)
          fail($sformatf("reading parameter word of qubit %0d class %0d failed", g, k));
        else if (got !== want)
          fail($sformatf("parameter word of qubit %0d class %0d is %h, expected %h (epoch %0d)", g, k, got, want,
                         epoch));
      end
      if (scales) begin
        logic [31:0] want;
        want = {26'd0, data_mem[epoch_word(epoch, g, 3)][5:0]};
        if (xfers[6].resp || xfers[6].aborted)
          fail($sformatf("reading the scale of qubit %0d failed", g));
        else if (xfers[6].rdata !== want)
          fail($sformatf("scale of qubit %0d is %h, expected %h", g, xfers[6].rdata, want));
      end
    end
  endtask

  task automatic read_stats(input int low, input int high, input int set);
    for (int g = low; g <= high; g++) begin
      if (past_deadline()) begin
        skipped_reads++;
        continue;
      end
      xfers.delete();
      for (int k = 0; k < CLASSES; k++)
        for (int w = 0; w < 2; w++) begin
          xfers.push_back(make_xfer(1'b0, A_STATS + 16'(k * 16'h0800 + w * 16'h0400 + g * 8), '0));
          xfers.push_back(make_xfer(1'b0, A_STATS + 16'(k * 16'h0800 + w * 16'h0400 + g * 8 + 4), '0));
        end
      ahb_run();
      for (int n = 0; n < 6; n++) begin
        logic [63:0] want;
        logic [63:0] got;
        want = data_mem[stats_word(set, g, n)];
        got = {xfers[2*n+1].rdata, xfers[2*n].rdata};
        if (xfers[2*n].resp || xfers[2*n+1].resp || xfers[2*n].aborted || xfers[2*n+1].aborted)
          fail($sformatf("reading statistics word %s of qubit %0d class %0d failed", n % 2 ? "B" : "A", g, n / 2));
        else if (got !== want)
          fail($sformatf("statistics word %s of qubit %0d class %0d is %h, expected %h (set %0d)", n % 2 ? "B" : "A",
                         g, n / 2, got, want, set));
      end
    end
  endtask

  task automatic check_pd(input int g, input int k);
    logic [63:0] word;
    bit okay;
    longint a;
    longint b;
    longint c;
    read_word(A_PARAMS + 16'(k * 16'h0400 + g * 8), word, okay);
    if (!okay) begin
      fail($sformatf("reading parameter word of qubit %0d class %0d failed", g, k));
      return;
    end
    a = longint'(word[33:24]);
    b = longint'($signed(word[43:34]));
    c = longint'(word[53:44]);
    if (a < 1 || c < 1 || a * c <= b * b)
      fail($sformatf("record of qubit %0d class %0d is not positive definite: a %0d b %0d c %0d", g, k, a, b, c));
  endtask

  task automatic run_ops();
    logic [127:0] op;
    logic [7:0] code;
    logic [7:0] flags;
    xfer_t x;
    for (op_index = 0; op_index < MAX_OPS && !finished; op_index++) begin
      op = op_mem[op_index];
      code = op[127:120];
      flags = op[119:112];
      case (code)
        OP_END: return;
        OP_HEADER: ;
        OP_WRITE, OP_READ: begin
          if (flags[F_PIPE]) begin
            run_pipe_ops();
          end else begin
            ahb_one(op_xfer(op), x);
            check_op_xfer(op, x);
          end
        end
        OP_REBASE: begin
          base = cycle + int'(op[95:64]);
          deadline = 32'h7fffffff;
        end
        OP_AT: begin
          if (verbose)
            $display("op %0d: cycle %0d at %0d", op_index, int'(op[95:64]), cycle - base);
          if (flags[F_ERROR]) begin
            if (cycle - base > int'(op[95:64]))
              fail($sformatf("op %0d: the ops ahead were due by cycle %0d and ended at %0d", op_index,
                             int'(op[95:64]), cycle - base));
          end else begin
            wait_cycle(base + int'(op[95:64]));
          end
        end
        OP_STROBE:
          add_pulse(strobes, absolute(int'(op[95:64]), flags[F_NOW]), int'(op[63:32]), "round end");
        OP_TRAFFIC: begin
          traffic_event_t event_;
          int at;
          at = base + int'(op[95:64]);
          event_.at = at;
          event_.mode.tiles = op[111:96];
          event_.mode.probe = op[63];
          event_.mode.probe_tile = int'(op[62:59]);
          event_.mode.probe_qubit = int'(op[58:56]);
          event_.mode.probe_i = int'($signed(op[55:44]));
          event_.mode.probe_q = int'($signed(op[43:32]));
          event_.mode.qubits = op[23:16];
          event_.mode.rate = int'(op[8:0]);
          if (at < cycle + 2)
            fail($sformatf("op %0d: traffic change for cycle %0d came late", op_index, int'(op[95:64])));
          traffic_events.push_back(event_);
        end
        OP_OPEN: begin
          int epoch;
          epoch = int'(op[63:32]);
          open_cycle[epoch] = absolute(int'(op[95:64]), flags[F_NOW]);
          if (epoch + 1 > epochs_opened)
            epochs_opened = epoch + 1;
        end
        OP_CLOSE:
          close_cycle[int'(op[63:32])] = absolute(int'(op[95:64]), flags[F_NOW]);
        OP_WAIT_IDLE:
          wait_idle($sformatf("op %0d", op_index));
        OP_WAIT:
          wait_cycles(int'(op[95:64]));
        OP_CORE_RESET:
          add_pulse(core_resets, absolute(int'(op[95:64]), flags[F_NOW]), int'(op[63:32]), "core reset");
        OP_FABRIC_RESET:
          fabric_reset(int'(op[95:64]), int'(op[63:32]));
        OP_READ_PARAMS:
          read_params(int'(op[111:96]), int'(op[95:64]), int'(op[63:32]), flags[F_SCALES]);
        OP_READ_STATS:
          read_stats(int'(op[111:96]), int'(op[95:64]), int'(op[63:32]));
        OP_DEADLINE:
          deadline = int'(op[95:64]);
        OP_SEED:
          seed = op[95:64];
        OP_CALL:
          run_call(int'(op[111:96]), int'(op[95:64]), int'(op[63:32]), int'(op[31:0]));
        OP_LATENCY:
          latency_point = base + int'(op[95:64]);
        OP_COUNT: begin
          count_from = base + int'(op[95:64]);
          count_to = base + int'(op[63:32]);
        end
        OP_MEASURE: begin
          measure_at.push_back(base + int'(op[95:64]));
          measure_epoch.push_back(int'(op[63:32]));
          measure_qubit.push_back(int'(op[111:96]));
          measure_seen.push_back(-1);
        end
        OP_CHECK_PD:
          check_pd(int'(op[111:96]), int'(op[63:32]));
        OP_STREAM: begin
          stream_check_t check;
          int n;
          check.at = base + int'(op[95:64]);
          check.tile = int'(op[111:96]);
          check.point = op[32 +: $bits(point_t)];
          n = stream_checks.size();
          while (n > 0 && (stream_checks[n-1].at > check.at || (stream_checks[n-1].at == check.at &&
                 stream_checks[n-1].tile > check.tile)))
            n--;
          stream_checks.insert(n, check);
        end
        default:
          fail($sformatf("op %0d has an unknown code %h", op_index, code));
      endcase
    end
  endtask

  // resets driven by procedures
  task automatic fabric_reset(input int delay, input int length);
    repeat (delay)
      @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    repeat (length)
      @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    // A transfer whose address phase ends on the fourth rising edge after the release is served.
    repeat (3)
      @(posedge fabric_clk);
  endtask

  task automatic wait_core_reset_over();
    while (core_resets.size() > 0)
      @(negedge core_clk);
    @(negedge core_clk);
  endtask

  task automatic settle_after_core_reset();
    wait_core_reset_over();
    wait_cycles(4);
    repeat (4)
      @(negedge fabric_clk);
  endtask

  // race bookkeeping
  realtime core_rise_ns = 0.0;
  int race_low [RACES] = '{default: -1};
  int race_high [RACES] = '{default: RACE_SPAN};
  int race_trials [RACES] = '{default: 0};
  string race_log [RACES];

  always @(posedge core_clk)
    core_rise_ns = $realtime;

  function automatic string race_name(input int kind);
    case (kind)
      RACE_PUSH: return "push race";
      RACE_SUSPEND_SET: return "CTRL.suspend 0->1 race";
      RACE_SUSPEND_CLEAR: return "CTRL.suspend 1->0 race";
      default: return "refresh-end race";
    endcase
  endfunction

  function automatic string race_sides(input int kind);
    case (kind)
      RACE_PUSH: return "ahead = the round end won and the push got ERROR";
      RACE_SUSPEND_SET: return "ahead = the round end saw suspend 0 and was accepted";
      RACE_SUSPEND_CLEAR: return "ahead = the round end saw suspend 1 and was discarded";
      default: return "ahead = the refresh still ran and the round end was an overrun";
    endcase
  endfunction

  // Each race starts its transfer on a fabric edge that trails a core edge by the same amount, so the request
  // reaches the core side in the same core cycle after the start in every trial. The window is one phase step
  // wide, and at 0.22 ns no fabric edge of the first five after the start falls on a core edge.
  task automatic aligned_fabric_edge();
    real step;
    real lag;
    step = fabric_period_ns - core_period_ns * $floor(fabric_period_ns / core_period_ns);
    do begin
      @(negedge fabric_clk);
      lag = $realtime - core_rise_ns;
    end while (lag < ALIGN_NS || lag >= ALIGN_NS + step);
  endtask

  // A race with a leader repeats the leader's two bracket offsets, alternately; otherwise it halves its own bracket
  // and, once the bracket is one cycle wide, repeats both ends.
  function automatic int race_offset(input int kind, input int leader);
    int offset;
    if (leader >= 0)
      offset = race_trials[kind] % 2 == 0 ? race_low[leader] : race_high[leader];
    else if (race_high[kind] - race_low[kind] > 1)
      offset = (race_low[kind] + race_high[kind]) / 2;
    else
      offset = race_trials[kind] % 2 == 0 ? race_low[kind] : race_high[kind];
    if (offset < 0)
      offset = 0;
    if (offset >= RACE_SPAN)
      offset = RACE_SPAN - 1;
    return offset;
  endfunction

  task automatic race_record(input int kind, input int offset, input bit ahead);
    race_trials[kind]++;
    race_log[kind] = {race_log[kind], $sformatf(" %0d:%s", offset, ahead ? "ahead" : "behind")};
    if (verbose)
      $display("%s: offset %0d, %s", race_name(kind), offset, ahead ? "ahead" : "behind");
    if (ahead ? offset >= race_high[kind] : offset <= race_low[kind])
      fail($sformatf("%s: offset %0d contradicts the trials before it (%s;%s)", race_name(kind), offset,
                     race_sides(kind), race_log[kind]));
    else if (ahead && offset > race_low[kind])
      race_low[kind] = offset;
    else if (!ahead && offset < race_high[kind])
      race_high[kind] = offset;
  endtask

  // The last offset on the ahead side is the trial whose round end met the other request in its own cycle, so a
  // race passes only with both ends of a one-cycle bracket tried. A race with a leader must find the same cycle.
  task automatic race_check(input int kind, input int leader);
    if (race_low[kind] < 0 || race_high[kind] >= RACE_SPAN || race_high[kind] != race_low[kind] + 1) begin
      fail($sformatf("%s never met its request in one core cycle (%s;%s)", race_name(kind), race_sides(kind),
                     race_log[kind]));
      return;
    end
    if (leader >= 0 && race_low[kind] != race_low[leader]) begin
      fail($sformatf("%s meets its request at offset %0d, the %s at offset %0d; both requests reach the core side in the same cycle, so one of them breaks its same-cycle rule (%s;%s) (%s;%s)",
                     race_name(kind), race_low[kind], race_name(leader), race_low[leader], race_sides(kind),
                     race_log[kind], race_sides(leader), race_log[leader]));
      return;
    end
    $display("%s: the round end met its request in one cycle at offset %0d, trials%s", race_name(kind),
             race_low[kind], race_log[kind]);
  endtask

  // A round end is moved against a push command, one cycle at a time, toward the cycle where the two meet.
  // Either the push is taken and the round end is an overrun, or the round end is accepted and the push gets
  // ERROR. WFLOOR is at its maximum, so a refresh keeps every record, and each strobe falls in a gap in the
  // traffic, so a refresh accumulates the same shots wherever the strobe falls.
  task automatic push_race(input int trials, input int first, input int spacing, input int packed_args);
    int zero_set;
    int first_set;
    int watched [2];
    zero_set = (packed_args >>> 24) & 255;
    first_set = (packed_args >>> 16) & 255;
    watched[0] = (packed_args >>> 8) & 255;
    watched[1] = packed_args & 255;
    for (int j = 0; j < trials; j++) begin
      int nominal;
      int offset;
      int strobe_at;
      int start;
      bit taken;
      string winner;
      logic [31:0] overruns;
      logic [31:0] refreshes;
      xfer_t command;
      xfer_t clear;
      xfer_t x;
      nominal = base + first + j * spacing;
      offset = race_offset(RACE_PUSH, -1);
      ahb_read(A_OVERRUN, x);
      expect_okay(x, "OVERRUN ahead of a push race");
      overruns = x.rdata;
      ahb_read(A_REFRESHES, x);
      expect_okay(x, "REFRESHES ahead of a push race");
      refreshes = x.rdata;
      wait_cycle(nominal - 34);
      aligned_fabric_edge();
      start = cycle;
      strobe_at = start + 2 + offset;
      add_pulse(strobes, strobe_at, 1, "round end");
      ahb_write(A_CMD, 32'h1, command);
      if (command.aborted)
        fail("push command cut by a fabric reset");
      taken = !command.resp;
      winner = taken ? "push" : "refresh";
      ahb_write(A_CMD, 32'h2, clear);
      expect_error(clear, "clear while a push or refresh runs");
      read_expect(A_STATUS, taken ? 32'h05 : 32'h03, {"STATUS while the ", winner, " runs"});
      if (verbose)
        $display("trial %0d: strobe %0d cycles after the push command, the %s runs", j, offset + 2, winner);

      // the job that lost must not run later either
      wait_cycle(strobe_at + REFRESH_LIMIT);
      wait_idle("push race");
      read_expect(A_OVERRUN, taken ? overruns + 1 : overruns, {"OVERRUN after the ", winner, " won"});
      read_expect(A_REFRESHES, (taken ? refreshes : refreshes + 1) & 32'hffff, {"REFRESHES after the ", winner,
                  " won"});
      for (int n = 0; n < 2; n++)
        read_stats(watched[n], watched[n], taken ? zero_set : first_set + j);
      write_okay(A_CMD, 32'h2, "clear after a push race");
      wait_idle("clear after a push race");
      race_record(RACE_PUSH, offset, !taken);
    end
    race_check(RACE_PUSH, -1);
  endtask

  // register steps, run from one loop so that each trial task holds a single AHB call site
  localparam int STEP_READ = 0;
  localparam int STEP_EXPECT = 1;
  localparam int STEP_WRITE = 2;
  localparam int STEP_IDLE = 3;
  localparam int STEP_AT = 4;

  typedef struct {
    int kind;
    logic [15:0] addr;
    logic [31:0] data;
    string what;
  } step_t;

  step_t steps[$];
  logic [31:0] step_reads[$];

  function automatic void step(input int kind, input logic [15:0] addr, input logic [31:0] data, input string what);
    steps.push_back('{kind: kind, addr: addr, data: data, what: what});
  endfunction

  function automatic void stats_steps(input int g, input int set);
    for (int n = 0; n < 6; n++) begin
      logic [63:0] want;
      logic [15:0] addr;
      string what;
      want = data_mem[stats_word(set, g, n)];
      addr = A_STATS + 16'((n / 2) * 16'h0800 + (n % 2) * 16'h0400 + g * 8);
      what = $sformatf("statistics word %s of qubit %0d class %0d (set %0d)", n % 2 ? "B" : "A", g, n / 2, set);
      step(STEP_EXPECT, addr, want[31:0], what);
      step(STEP_EXPECT, addr + 16'd4, want[63:32], what);
    end
  endfunction

  task automatic run_steps();
    xfer_t x;
    int idle_from;
    step_reads.delete();
    for (int n = 0; n < steps.size(); n++) begin
      step_t s;
      s = steps[n];
      if (s.kind == STEP_AT) begin
        wait_cycle(s.data);
        continue;
      end
      idle_from = cycle;
      do begin
        ahb_one(make_xfer(s.kind == STEP_WRITE, s.kind == STEP_IDLE ? A_STATUS : s.addr, s.data), x);
        expect_okay(x, s.what);
      end while (s.kind == STEP_IDLE && !x.resp && !x.aborted && x.rdata[0] && cycle - idle_from < 2 * REFRESH_LIMIT);
      if (s.kind == STEP_IDLE && x.rdata[0])
        fail($sformatf("STATUS.busy stayed set for %0d cycles (%s)", cycle - idle_from, s.what));
      if (s.kind == STEP_EXPECT && !x.resp && !x.aborted && x.rdata !== s.data)
        fail($sformatf("read %h (%s) gave %h, expected %h", s.addr, s.what, x.rdata, s.data));
      step_reads.push_back(x.rdata);
    end
    steps.delete();
  endtask

  // A CTRL.suspend write against a round end, placed from an aligned fabric edge as in the push race. The strobe
  // falls in a gap in the traffic, WFLOOR is at its maximum and the trial ends with a clear, so an accepted round
  // end leaves the same statistics wherever it falls.
  task automatic suspend_trial(input int nominal, input int kind, input int leader, input int packed_sets);
    int zero_set;
    int accept_set;
    int watched [2];
    bit to_suspend;
    int offset;
    int strobe_at;
    bit accepted;
    logic [31:0] ctrl;
    logic [31:0] overruns;
    logic [31:0] refreshes;
    logic [31:0] want;
    string name;
    zero_set = (packed_sets >>> 24) & 255;
    accept_set = (packed_sets >>> 16) & 255;
    watched[0] = (packed_sets >>> 8) & 255;
    watched[1] = packed_sets & 255;
    to_suspend = kind == RACE_SUSPEND_SET;
    offset = race_offset(kind, leader);
    name = race_name(kind);
    for (int stage = 0; stage < 3; stage++) begin
      case (stage)
        0: begin
          step(STEP_READ, A_CTRL, '0, {"CTRL ahead of the ", name});
          step(STEP_READ, A_OVERRUN, '0, {"OVERRUN ahead of the ", name});
          step(STEP_READ, A_REFRESHES, '0, {"REFRESHES ahead of the ", name});
        end
        1: begin
          ctrl = step_reads[0];
          overruns = step_reads[1];
          refreshes = step_reads[2];
          if (ctrl[0] == to_suspend)
            fail($sformatf("CTRL is %h ahead of the %s", ctrl, name));
          wait_cycle(base + nominal - 34);
          aligned_fabric_edge();
          strobe_at = cycle + 2 + offset;
          add_pulse(strobes, strobe_at, 1, "round end");
          step(STEP_WRITE, A_CTRL, {ctrl[31:1], to_suspend}, "CTRL.suspend write against a round end");
          step(STEP_AT, '0, strobe_at + 8, "");
          step(STEP_READ, A_STATUS, '0, {"STATUS after the ", name});
        end
        default: begin
          accepted = step_reads[1][1];
          want = {27'd0, to_suspend, 2'b00, accepted, accepted};
          if (step_reads[1] != want)
            fail($sformatf("STATUS read %h after the %s at offset %0d, expected %h", step_reads[1], name, offset,
                           want));
          race_record(kind, offset, to_suspend ? accepted : !accepted);

          // accepted: one refresh, never counted; discarded: nothing runs or accumulates
          step(STEP_AT, '0, strobe_at + REFRESH_LIMIT, "");
          step(STEP_IDLE, '0, '0, name);
          step(STEP_EXPECT, A_OVERRUN, overruns, {"OVERRUN after the ", name});
          step(STEP_EXPECT, A_REFRESHES, (refreshes + 32'(accepted)) & 32'hffff, {"REFRESHES after the ", name});
          for (int n = 0; n < 2; n++)
            stats_steps(watched[n], accepted ? accept_set : zero_set);
          step(STEP_WRITE, A_CTRL, ctrl, {"CTRL restored after the ", name});
          step(STEP_WRITE, A_CMD, 32'h2, {"clear after the ", name});
          step(STEP_IDLE, '0, '0, {"clear after the ", name});
        end
      endcase
      run_steps();
    end
  endtask

  // A round end swept across the end of a refresh, between two accepted round ends of the case's own. The round
  // end is an overrun up to and including the cycle in which the refresh's last update beat leaves, and accepted
  // after it. Points that come after the first round end and before the swept one go only to the live buffers,
  // so the round end after it accumulates them only if the swept round end was accepted or sent without discard.
  task automatic refresh_end_trial(input int first, input int from, input int last, input int packed_sets);
    int over_set;
    int accept_set;
    int watched [2];
    int offset;
    int swept;
    bit overrun;
    logic [31:0] overruns;
    logic [31:0] refreshes;
    over_set = (packed_sets >>> 24) & 255;
    accept_set = (packed_sets >>> 16) & 255;
    watched[0] = (packed_sets >>> 8) & 255;
    watched[1] = packed_sets & 255;
    offset = race_offset(RACE_REFRESH_END, -1);
    for (int stage = 0; stage < 3; stage++) begin
      case (stage)
        0: begin
          step(STEP_READ, A_OVERRUN, '0, "OVERRUN ahead of a refresh-end race");
          step(STEP_READ, A_REFRESHES, '0, "REFRESHES ahead of a refresh-end race");
        end
        1: begin
          overruns = step_reads[0];
          refreshes = step_reads[1];
          swept = base + first + from + offset;
          add_pulse(strobes, swept, 1, "round end");
          step(STEP_AT, '0, swept + 12, "");
          step(STEP_READ, A_OVERRUN, '0, "OVERRUN after the swept round end");
        end
        default: begin
          overrun = step_reads[0] == ((overruns + 1) & 32'hffff);
          if (!overrun && step_reads[0] != overruns)
            fail($sformatf("OVERRUN went from %h to %h on one round end", overruns, step_reads[0]));
          race_record(RACE_REFRESH_END, offset, overrun);

          // an overrun starts nothing; an accepted round end runs its own refresh
          step(STEP_AT, '0, base + first + REFRESH_LIMIT, "");
          step(STEP_EXPECT, A_STATUS, overrun ? 32'h00 : 32'h03, overrun ?
               "STATUS after a refresh that ended beside an overrun" : "STATUS while the swept round end's refresh runs");
          step(STEP_AT, '0, base + last - 60, "");
          step(STEP_EXPECT, A_STATUS, 32'h00, "STATUS ahead of the next round end");
          step(STEP_EXPECT, A_REFRESHES, (refreshes + (overrun ? 1 : 2)) & 32'hffff,
               "REFRESHES after the swept round end");
          step(STEP_AT, '0, base + last + REFRESH_LIMIT, "");
          step(STEP_IDLE, '0, '0, "refresh-end race");
          step(STEP_EXPECT, A_OVERRUN, (overruns + 32'(overrun)) & 32'hffff, "OVERRUN after a refresh-end race");
          step(STEP_EXPECT, A_REFRESHES, (refreshes + (overrun ? 2 : 3)) & 32'hffff,
               "REFRESHES after a refresh-end race");
          for (int n = 0; n < 2; n++)
            stats_steps(watched[n], overrun ? over_set : accept_set);
          step(STEP_WRITE, A_CMD, 32'h2, "clear after a refresh-end race");
          step(STEP_IDLE, '0, '0, "clear after a refresh-end race");
        end
      endcase
      run_steps();
    end
  endtask

  // bound on a transfer in core cycles, watched apart from ahb_run, whose own limit counts fabric cycles
  int answer_by = -1;
  string answer_what = "";

  always @(negedge core_clk)
    if (answer_by >= 0 && cycle > answer_by && !finished) begin
      fail($sformatf("%s was not answered by core cycle %0d", answer_what, answer_by));
      finish_run();
    end

  // A statistics read that starts while a refresh runs, with round ends coming every period cycles behind it. It
  // waits for that refresh alone, and returns the statistics that the refresh left.
  task automatic window_wait(input int g, input int n, input int set, input int packed_bounds);
    logic [15:0] addr;
    logic [63:0] want;
    int least;
    int bound;
    int start;
    string what;
    xfer_t low;
    xfer_t high;
    least = packed_bounds >>> 16;
    bound = packed_bounds & 16'hffff;
    addr = A_STATS + 16'((n / 2) * 16'h0800 + (n % 2) * 16'h0400 + g * 8);
    want = data_mem[stats_word(set, g, n)];
    what = $sformatf("statistics word %s of qubit %0d class %0d", n % 2 ? "B" : "A", g, n / 2);

    start = cycle;
    answer_what = $sformatf("read %h (%s, started at core cycle %0d during a refresh)", addr, what, start);
    answer_by = start + bound;
    ahb_read(addr, low);
    answer_by = -1;
    expect_okay(low, {what, " behind a refresh"});
    if (cycle - start < least)
      fail($sformatf("read %h (%s) was answered after %0d core cycles, ahead of the refresh it waits for", addr,
                     what, cycle - start));
    if (verbose)
      $display("read %h answered after %0d core cycles", addr, cycle - start);

    start = cycle;
    answer_what = $sformatf("read %h (kept high half of %s)", addr + 16'd4, what);
    answer_by = start + bound;
    ahb_read(addr + 16'd4, high);
    answer_by = -1;
    expect_okay(high, {"kept high half of ", what});
    if (!low.resp && !high.resp && {high.rdata, low.rdata} !== want)
      fail($sformatf("%s read %h behind a refresh, expected %h (set %0d)", what, {high.rdata, low.rdata}, want, set));
  endtask

  // A STATUS read moved against a round end one core cycle a trial, each from an aligned fabric edge as in the push
  // race, so that one trial reads STATUS in the cycle in which the round end is accepted. Reads before it show no
  // job, reads from it on the refresh.
  task automatic status_sweep(input int first, input int spacing, input int trials);
    string outcomes;
    int last_busy;
    int first_idle;
    outcomes = "";
    last_busy = -1;
    first_idle = trials;
    for (int offset = 0; offset < trials; offset++) begin
      xfer_t x;
      int strobe_at;
      wait_cycle(base + first + offset * spacing - 34);
      aligned_fabric_edge();
      strobe_at = cycle + 2 + offset;
      add_pulse(strobes, strobe_at, 1, "round end");
      ahb_read(A_STATUS, x);
      expect_okay(x, "STATUS against a round end");
      outcomes = {outcomes, $sformatf(" %0d:%h", offset, x.rdata)};
      if (x.rdata == 32'h03)
        last_busy = offset;
      else if (x.rdata == 32'h00 && first_idle == trials)
        first_idle = offset;
      else if (x.rdata != 32'h00)
        fail($sformatf("STATUS read %h with a round end %0d cycles after the read started, expected 03 or 00",
                       x.rdata, offset + 2));
      wait_cycle(strobe_at + REFRESH_LIMIT);
      wait_idle("refresh after a STATUS trial");
    end
    if (last_busy < 0 || first_idle == trials || first_idle != last_busy + 1)
      fail($sformatf("STATUS reads against a round end did not pass once from 03 to 00 (offset:value%s)", outcomes));
    else
      $display("STATUS against a round end: refresh seen up to offset %0d, idle from offset %0d, reads%s", last_busy,
               first_idle, outcomes);
  endtask

  // one parameter word, written through its staged low half, with a reset landing in the high-half transfer
  task automatic sweep_word(input logic [15:0] addr, input logic [63:0] previous, input logic [63:0] value,
                            input bit core, input int offset, output bit errored, output bit okayed);
    xfer_t low;
    xfer_t high;
    logic [63:0] word;
    bit okay;
    errored = 1'b0;
    okayed = 1'b0;
    ahb_write(addr, value[31:0], low);
    expect_okay(low, "staged low half");
    xfers.delete();
    xfers.push_back(make_xfer(1'b1, addr + 16'd4, value[63:32]));
    if (core) begin
      @(negedge fabric_clk);
      add_pulse(core_resets, cycle + 2 + offset, CORE_RESET_CYCLES, "core reset");
      ahb_run();
      high = xfers[0];
      settle_after_core_reset();
    end else begin
      fork
        ahb_run();
        fabric_reset(offset + 1, FABRIC_RESET_CYCLES);
      join
      high = xfers[0];
    end
    errored = !high.aborted && high.resp;
    okayed = !high.aborted && !high.resp;
    read_word(addr, word, okay);
    if (!okay)
      fail($sformatf("reading back %h after a %s reset failed", addr, core ? "core" : "fabric"));
    else if (okayed && word !== value)
      fail($sformatf("write of %h completed OKAY beside a %s reset at offset %0d but the word holds %h", addr,
                     core ? "core" : "fabric", offset, word));
    else if (word !== value && word !== previous)
      fail($sformatf("write of %h beside a %s reset at offset %0d left %h, neither %h nor %h", addr,
                     core ? "core" : "fabric", offset, word, previous, value));
  endtask

  task automatic reset_sweep(input bit core, input logic [15:0] addr, input int offsets);
    logic [63:0] original;
    logic [63:0] previous;
    bit okay;
    int errors_seen;
    int okays_seen;
    read_word(addr, original, okay);
    if (!okay)
      fail($sformatf("reading %h ahead of the reset sweep failed", addr));
    previous = original;
    errors_seen = 0;
    okays_seen = 0;
    for (int d = 0; d < offsets; d++) begin
      logic [63:0] value;
      logic [63:0] word;
      bit errored;
      bit okayed;
      value = {16'h5a00 + 16'(d), 16'(fabric_cycle), 16'(cycle), 16'ha5c3 ^ 16'(d)};
      sweep_word(addr, previous, value, core, d, errored, okayed);
      errors_seen += errored;
      okays_seen += okayed;
      read_word(addr, word, okay);
      previous = word;
    end
    if (core && (errors_seen == 0 || okays_seen == 0))
      fail($sformatf("core reset sweep saw %0d ERROR and %0d OKAY, expected some of both", errors_seen, okays_seen));
    if (verbose)
      $display("%s reset sweep: %0d ERROR, %0d OKAY", core ? "core" : "fabric", errors_seen, okays_seen);
    write_word(addr, original, okay);
    if (!okay)
      fail($sformatf("restoring %h after the reset sweep failed", addr));
  endtask

  task automatic check_reset_values();
    read_expect(A_ID, ID_VALUE, "ID");
    read_expect(A_REVISION, REVISION_VALUE, "REVISION");
    read_expect(A_CTRL, 32'h31, "CTRL after reset");
    read_expect(A_STATUS, 32'h10, "STATUS after reset");
    read_expect(A_OVERRUN, 32'h0, "OVERRUN after reset");
    read_expect(A_REFRESHES, 32'h0, "REFRESHES after reset");
    read_expect(A_WFLOOR, 32'd16, "WFLOOR after reset");
    read_expect(A_VFLOOR, 32'd400, "VFLOOR after reset");
  endtask

  // Both resets at their minimum lengths, in a random order and overlap, at a random cycle of a busy window,
  // with a window read outstanding.
  task automatic reset_both(input int low, input int high, input logic [15:0] probe_addr);
    int strike;
    int order;
    int gap;
    xfer_t pending;
    logic [31:0] value;
    xfer_t x;
    strike = base + low + int'($urandom_range(high - low));
    order = int'($urandom_range(2));
    gap = int'($urandom_range(12));
    wait_cycle(strike - 40);
    fork
      ahb_read(probe_addr, pending);
      begin
        wait_cycle(strike);
        if (verbose)
          $display("both resets at cycle %0d, order %0d, gap %0d", strike - base, order, gap);
        add_pulse(core_resets, cycle + 2 + (order == 1 ? gap : 0), CORE_RESET_CYCLES, "core reset");
        if (order == 0)
          wait_cycles(gap);
        fabric_reset(0, FABRIC_RESET_CYCLES);
      end
    join
    if (!pending.aborted && pending.resp == 1'b0 && verbose)
      $display("the outstanding read completed ahead of the resets");
    ahb_read(A_ID, x);
    expect_okay(x, "ID in the first cycle after the fabric reset");
    if (!x.resp && x.rdata != ID_VALUE)
      fail($sformatf("ID read %h after the resets", x.rdata));
    ahb_read(A_REVISION, x);
    expect_okay(x, "REVISION after the fabric reset");
    if (!x.resp && x.rdata != REVISION_VALUE)
      fail($sformatf("REVISION read %h after the resets", x.rdata));
    wait_core_reset_over();
    ahb_read(A_CTRL, x);
    if (!x.resp && x.rdata != 32'h31)
      fail($sformatf("CTRL read %h right after the core reset, expected 31", x.rdata));
    settle_after_core_reset();
    check_reset_values();
  endtask

  // a window read waiting behind a running job, cut by a core reset
  task automatic core_pending(input logic [15:0] addr);
    xfer_t pending;
    fork
      ahb_read(addr, pending);
      begin
        wait_cycles(60);
        add_pulse(core_resets, cycle + 2, CORE_RESET_CYCLES, "core reset");
      end
    join
    expect_error(pending, "window read pending behind a push when the core was reset");
    settle_after_core_reset();
    check_reset_values();
  endtask

  // a window read waiting behind a running job, cut by a fabric reset; the job runs on
  task automatic fabric_pending(input logic [15:0] addr, input logic [2:0] status);
    xfer_t pending;
    xfer_t x;
    xfer_t late;
    fork
      ahb_read(addr, pending);
      begin
        repeat (12)
          @(negedge fabric_clk);
        fabric_reset(0, FABRIC_RESET_CYCLES);
      end
    join
    if (!pending.aborted)
      fail("a window read behind a job finished ahead of the job");
    ahb_read(A_STATUS, x);
    expect_okay(x, "STATUS in the first cycle after a fabric reset");
    if (!x.resp && x.rdata[2:0] != status)
      fail($sformatf("STATUS read %h during a job after a fabric reset", x.rdata));
    ahb_read(addr, late);
    expect_okay(late, "window read after a fabric reset, behind a job");
    if (late.waits < 20)
      fail($sformatf("window read behind a job took only %0d wait states", late.waits));
    wait_idle("job after a fabric reset");
  endtask

  // core-side accesses in and right after a core reset
  task automatic core_first(input logic [15:0] addr);
    xfer_t x;
    int fall;
    add_pulse(core_resets, cycle + 2, 3 * CORE_RESET_CYCLES, "core reset");
    fall = cycle + 2;
    wait_cycle(fall + 3);
    repeat (4)
      @(negedge fabric_clk);
    ahb_read(A_ID, x);
    expect_okay(x, "ID during a core reset");
    ahb_write(A_WFLOOR, 32'h1234, x);
    expect_error(x, "WFLOOR write while the fabric sees the core in reset");
    ahb_write(addr, 32'h600d_f00d, x);
    expect_okay(x, "staged low half during a core reset");

    // served on the fabric side, so the core reset does not reach it
    ahb_read(A_REVISION, x);
    expect_okay(x, "REVISION during a core reset");
    if (!x.resp && !x.aborted && x.rdata !== REVISION_VALUE)
      fail($sformatf("REVISION read %h during a core reset, expected %h", x.rdata, REVISION_VALUE));
    if (x.waits > 1)
      fail($sformatf("REVISION during a core reset took %0d wait states", x.waits));
    ahb_write(A_REVISION, 32'hfefe_fefe, x);
    expect_error(x, "REVISION write during a core reset");
    read_expect(A_REVISION, REVISION_VALUE, "REVISION after a write during a core reset");
    if (core_rst_n)
      fail("the REVISION reads ended after the core reset, too late to show that it is served in reset");
    wait_core_reset_over();
    ahb_write(A_WFLOOR, 32'h0055, x);
    if (x.aborted)
      fail("WFLOOR write after a core reset was cut");
    wait_cycles(4);
    repeat (4)
      @(negedge fabric_clk);
    read_expect(A_WFLOOR, x.resp ? 32'd16 : 32'h0055, "WFLOOR after the first write past a core reset");
    write_okay(A_WFLOOR, 32'h0077, "WFLOOR write after a core reset has settled");
    read_expect(A_WFLOOR, 32'h0077, "WFLOOR");
    write_okay(A_WFLOOR, 32'd16, "WFLOOR");
    write_okay(addr + 16'd4, 32'h0bad_cafe, "high half staged ahead of a core reset");
    read_expect(addr, 32'h600d_f00d, "low half staged ahead of a core reset");
    read_expect(addr + 16'd4, 32'h0bad_cafe, "high half");
  endtask

  // Transfers whose address phase ends on the first or second edge after a fabric reset are ignored.
  task automatic fabric_early();
    xfer_t x;
    logic [31:0] kept;
    ahb_read(A_WFLOOR, x);
    expect_okay(x, "WFLOOR");
    kept = x.rdata;
    bus_owned = 1'b1;
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    repeat (FABRIC_RESET_CYCLES)
      @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    bus_present(make_xfer(1'b1, A_WFLOOR, '0));
    ahb_hready = 1'b1;
    @(negedge fabric_clk);
    ahb_hwdata = kept ^ 32'h0000_0f0f;
    bus_present(make_xfer(1'b0, A_WFLOOR, '0));
    if (!ahb_hreadyout || ahb_hresp)
      fail("a write on the first edge after a fabric reset was not ignored with OKAY");
    @(negedge fabric_clk);
    bus_idle();
    ahb_hwdata = '0;
    if (!ahb_hreadyout || ahb_hresp || ahb_hrdata != '0)
      fail($sformatf("a read on the second edge after a fabric reset gave HREADYOUT %b HRESP %b HRDATA %h",
                     ahb_hreadyout, ahb_hresp, ahb_hrdata));
    repeat (2)
      @(posedge fabric_clk);
    bus_owned = 1'b0;
    read_expect(A_WFLOOR, kept, "WFLOOR after a write ignored on the first edge");
  endtask

  task automatic run_call(input int id, input int x, input int y, input int z);
    case (id)
      CALL_PUSH_RACE: push_race(x >>> 20, x & 32'hfffff, y, z);
      CALL_CORE_SWEEP: reset_sweep(1'b1, 16'(x), y);
      CALL_FABRIC_SWEEP: reset_sweep(1'b0, 16'(x), y);
      CALL_RESET_BOTH: reset_both(x, y, 16'(z));
      CALL_CORE_PENDING: core_pending(16'(x));
      CALL_FABRIC_PENDING: fabric_pending(16'(x), 3'(y));
      CALL_CORE_FIRST: core_first(16'(x));
      CALL_FABRIC_EARLY: fabric_early();
      CALL_SUSPEND_TRIAL: suspend_trial(x, y & 255, (y >>> 8) - 1, z);
      CALL_REFRESH_END_TRIAL: refresh_end_trial(x, y & 16'hffff, y >>> 16, z);
      CALL_RACE_CHECK: race_check(x, y - 1);
      CALL_WINDOW_WAIT: window_wait(x & 255, (x >>> 8) & 255, y, z);
      CALL_STATUS_SWEEP: status_sweep(x, y, z);
      default: fail($sformatf("unknown procedure %0d", id));
    endcase
  endtask

  task automatic report_figures();
    if (latency_point >= 0) begin
      if (latency_seen < 0)
        note_error("the latency point gave no LLR");
      else
        $display("FIGURE latency_cycles %0d", latency_seen);
    end
    if (count_to > count_from && count_from >= 0 && cycle >= count_to) begin
      $display("FIGURE points_per_cycle %0.3f", real'(counted) / real'(count_to - count_from));
      $display("FIGURE steady_from_ns %0.1f", count_from_ns);
      $display("FIGURE steady_to_ns %0.1f", count_to_ns);
    end
    for (int n = 0; n < measure_at.size(); n++) begin
      int at;
      at = measure_seen[n];
      if (at < 0) begin
        note_error($sformatf("no LLR of qubit %0d showed the record of epoch %0d", measure_qubit[n], measure_epoch[n]));
      end else begin
        if (verbose)
          $display("refresh %0d: %0d cycles", n, at - measure_at[n]);
        if (at - measure_at[n] > refresh_worst)
          refresh_worst = at - measure_at[n];
      end
    end
    if (refresh_worst >= 0) begin
      $display("FIGURE refresh_cycles %0d", refresh_worst);
      if (refresh_worst > REFRESH_LIMIT)
        note_error($sformatf("a refresh took %0d cycles, over the limit of %0d", refresh_worst, REFRESH_LIMIT));
    end
  endtask

  // main sequence
  initial begin
    string ops_file;
    string data_file;
    #0.05;
    ops_file = {case_folder(), "top_", test_name, "_ops.hex"};
    data_file = {case_folder(), "top_", test_name, "_data.hex"};
    for (int n = 0; n < MAX_OPS; n++)
      op_mem[n] = '0;
    $readmemh(ops_file, op_mem);
    $readmemh(data_file, data_mem);
    if (op_mem[0][127:120] != OP_HEADER) begin
      $display("ERROR: %s has no header", ops_file);
      errors++;
      finish_run();
    end
    epoch_count = int'(op_mem[0][95:64]);
    stats_count = int'(op_mem[0][63:32]);
    watchdog_cycles = int'(op_mem[0][31:0]);
    $display("test %s: %0d epochs, %0d statistics sets, core %0.3f ns, fabric %0.3f ns", test_name, epoch_count,
             stats_count, core_period_ns, fabric_period_ns);
    check_vectors();
    header_seen = 1'b1;

    // both resets from power-up
    core_resets.push_back('{at: 0, length: 2 * CORE_RESET_CYCLES});
    fabric_rst_n = 1'b0;
    repeat (2 * FABRIC_RESET_CYCLES)
      @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    wait_core_reset_over();
    repeat (3)
      @(posedge fabric_clk);
    settle_after_core_reset();

    run_ops();
    wait_cycles(2 * LATENCY);
    finish_run();
  end

endmodule
