module srq_tile_tb;
  import srq_pkg::*;

  localparam int DEPTH = 8192;
  localparam int LINE_BITS = 232;
  localparam int LATENCY = 13;
  localparam int REPORT_LIMIT = 20;

  // case line fields, as written by tests/gen_tile_cases.py
  localparam int CORE_RST_N = 0;
  localparam int IQ_VALID = 1;
  localparam int ROUND_END = 2;
  localparam int ROUND_END_DISCARD = 3;
  localparam int UPD_VALID = 4;
  localparam int UPD_LAST = 5;
  localparam int SHOT_REQ = 6;
  localparam int LAST_LINE = 7;
  localparam int IQ_QUBIT = 8;
  localparam int IQ_I = 12;
  localparam int IQ_Q = 24;
  localparam int UPD_QUBIT = 36;
  localparam int UPD_CLASS = 40;
  localparam int UPD_SCALE = 44;
  localparam int UPD_DATA = 52;
  localparam int CHECK = 116;
  localparam int EXP_LLR_VALID = 117;
  localparam int EXP_LLR_KNOWN = 118;
  localparam int EXP_LLR_QUBIT = 120;
  localparam int EXP_LLR_EXCITED = 124;
  localparam int EXP_LLR_LEAKAGE = 128;
  localparam int EXP_SHOT_VALID = 132;
  localparam int EXP_SHOT_DATA = 136;
  localparam int EXP_SHOT_MASK = 184;

  logic                        core_clk = 1'b0;
  logic                        core_rst_n;
  logic                        iq_valid;
  logic [QUBIT_BITS-1:0]       iq_qubit;
  logic [SAMPLE_BITS-1:0]      iq_i;
  logic [SAMPLE_BITS-1:0]      iq_q;
  logic                        llr_valid;
  logic [QUBIT_BITS-1:0]       llr_qubit;
  logic [LLR_EXCITED_BITS-1:0] llr_excited;
  logic [LLR_LEAKAGE_BITS-1:0] llr_leakage;
  logic                        round_end;
  logic                        round_end_discard;
  logic                        upd_valid;
  logic [QUBIT_BITS-1:0]       upd_qubit;
  logic [1:0]                  upd_class;
  logic                        upd_last;
  logic [WORD_BITS-1:0]        upd_data;
  logic [SCALE_BITS-1:0]       upd_scale;
  logic                        shot_req;
  logic                        shot_valid;
  logic [SHOT_BITS-1:0]        shot_data;

  srq_tile dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .iq_valid          (iq_valid),
    .iq_qubit          (iq_qubit),
    .iq_i              (iq_i),
    .iq_q              (iq_q),
    .llr_valid         (llr_valid),
    .llr_qubit         (llr_qubit),
    .llr_excited       (llr_excited),
    .llr_leakage       (llr_leakage),
    .round_end         (round_end),
    .round_end_discard (round_end_discard),
    .upd_valid         (upd_valid),
    .upd_qubit         (upd_qubit),
    .upd_class         (upd_class),
    .upd_last          (upd_last),
    .upd_data          (upd_data),
    .upd_scale         (upd_scale),
    .shot_req          (shot_req),
    .shot_valid        (shot_valid),
    .shot_data         (shot_data),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          ()
  );

  logic [LINE_BITS-1:0] lines [DEPTH];
  real period_ns = 0.941;
  string test_name = "workload";
  int errors = 0;
  int llr_count = 0;
  int shot_count = 0;
  int clear_count = 0;

  // The slices are defined from the first edge that samples the reset low.
  bit reset_sampled = 1'b0;

  always @(posedge core_clk)
    if (core_rst_n === 1'b0)
      reset_sampled <= 1'b1;

  // port figures of the workload
  int point_cycles [$];
  int latency_min = 1 << 30;
  int latency_max = 0;
  int first_llr = -1;
  int last_llr = -1;
  int window_llrs = 0;

  task automatic mismatch(input int cycle, input string what, input logic [63:0] expected, input logic [63:0] actual);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("cycle %0d: %s expected %0h, got %0h", cycle, what, expected, actual);
  endtask

  task automatic check(input int cycle, input logic [LINE_BITS-1:0] line);
    logic [SHOT_BITS-1:0] mask;
    logic [SHOT_BITS-1:0] expected;

    if (!line[CHECK])
      return;

    if (llr_valid !== line[EXP_LLR_VALID])
      mismatch(cycle, "llr_valid", 64'(line[EXP_LLR_VALID]), 64'(llr_valid));
    else if (line[EXP_LLR_VALID] && line[EXP_LLR_KNOWN]) begin
      if (llr_qubit !== line[EXP_LLR_QUBIT +: QUBIT_BITS])
        mismatch(cycle, "llr_qubit", 64'(line[EXP_LLR_QUBIT +: QUBIT_BITS]), 64'(llr_qubit));
      if (llr_excited !== line[EXP_LLR_EXCITED +: LLR_EXCITED_BITS])
        mismatch(cycle, "llr_excited", 64'(line[EXP_LLR_EXCITED +: LLR_EXCITED_BITS]), 64'(llr_excited));
      if (llr_leakage !== line[EXP_LLR_LEAKAGE +: LLR_LEAKAGE_BITS])
        mismatch(cycle, "llr_leakage", 64'(line[EXP_LLR_LEAKAGE +: LLR_LEAKAGE_BITS]), 64'(llr_leakage));
    end

    mask = line[EXP_SHOT_MASK +: SHOT_BITS];
    expected = line[EXP_SHOT_DATA +: SHOT_BITS];
    if (shot_valid !== line[EXP_SHOT_VALID])
      mismatch(cycle, "shot_valid", 64'(line[EXP_SHOT_VALID]), 64'(shot_valid));
    if (((shot_data ^ expected) & mask) !== '0)
      mismatch(cycle, "shot_data", 64'(expected), 64'(shot_data));

    if (line[EXP_LLR_VALID])
      llr_count++;
    if (line[EXP_SHOT_VALID])
      shot_count++;
  endtask

  // LLR slices are zero in every cycle without llr_valid
  task automatic check_clear(input int cycle);
    if (!reset_sampled || llr_valid === 1'b1)
      return;
    if ({llr_qubit, llr_excited, llr_leakage} !== '0) begin
      errors++;
      if (errors <= REPORT_LIMIT)
        $display("cycle %0d: LLR slices without llr_valid: llr_qubit %0h, llr_excited %0h, llr_leakage %0h", cycle,
                 llr_qubit, llr_excited, llr_leakage);
    end
    clear_count++;
  endtask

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

  task automatic drive(input logic [LINE_BITS-1:0] line);
    core_rst_n = line[CORE_RST_N];
    iq_valid = line[IQ_VALID];
    iq_qubit = line[IQ_QUBIT +: QUBIT_BITS];
    iq_i = line[IQ_I +: SAMPLE_BITS];
    iq_q = line[IQ_Q +: SAMPLE_BITS];
    round_end = line[ROUND_END];
    round_end_discard = line[ROUND_END_DISCARD];
    upd_valid = line[UPD_VALID];
    upd_qubit = line[UPD_QUBIT +: QUBIT_BITS];
    upd_class = line[UPD_CLASS +: 2];
    upd_last = line[UPD_LAST];
    upd_data = line[UPD_DATA +: WORD_BITS];
    upd_scale = line[UPD_SCALE +: SCALE_BITS];
    shot_req = line[SHOT_REQ];
  endtask

  // latency and rate seen at the ports
  task automatic measure(input int cycle, input logic [LINE_BITS-1:0] line);
    int latency;

    if (!line[CHECK])
      return;
    if (llr_valid === 1'b1) begin
      if (point_cycles.size() == 0)
        mismatch(cycle, "LLR without a point", 64'(0), 64'(1));
      else begin
        latency = cycle - point_cycles.pop_front();
        latency_min = latency < latency_min ? latency : latency_min;
        latency_max = latency > latency_max ? latency : latency_max;
      end
      if (first_llr < 0)
        first_llr = cycle;
      last_llr = cycle;
      window_llrs++;
    end
    if (!line[CORE_RST_N])
      point_cycles.delete();
  endtask

  initial begin
    int cycle;
    logic [LINE_BITS-1:0] line;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    drive('0);
    $readmemh({case_folder(), "tile_", test_name, ".hex"}, lines);
    if ($isunknown(lines[0]) || lines[0][CORE_RST_N] !== 1'b0) begin
      $display("no case file for test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end

    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(period_ns * (DEPTH + 100));
        $display("watchdog: %s stopped after %0d cycles", test_name, cycle);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // inputs change a quarter period after the rising edge, where outputs are also sampled
    cycle = 0;
    forever begin
      @(posedge core_clk);
      #(period_ns / 4.0);
      line = lines[cycle];
      if ($isunknown(line) || cycle == DEPTH - 1) begin
        $display("case %s has no last line", test_name);
        errors++;
        break;
      end
      check(cycle, line);
      check_clear(cycle);
      measure(cycle, line);
      drive(line);
      if (line[IQ_VALID] && line[CORE_RST_N])
        point_cycles.push_back(cycle);
      if (line[LAST_LINE])
        break;
      cycle++;
    end

    if (point_cycles.size() != 0) begin
      $display("%0d points gave no LLR", point_cycles.size());
      errors++;
    end
    $display("%s: %0d cycles, %0d LLRs and %0d shot records compared, %0d cycles of cleared slices, %0d mismatches",
             test_name, cycle + 1, llr_count, shot_count, clear_count, errors);
    if (test_name == "workload") begin
      $display("FIGURE points_per_cycle %0.3f", real'(window_llrs) / real'(last_llr - first_llr + 1));
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_min != latency_max) begin
        $display("latency varies from %0d to %0d cycles", latency_min, latency_max);
        errors++;
      end
    end
    if (latency_max != 0 && latency_max != LATENCY) begin
      $display("latency %0d cycles, expected %0d", latency_max, LATENCY);
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
