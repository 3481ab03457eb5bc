module srq_lse
  import srq_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         scan_en,
  input  logic [9:7]                   stage_valid,
  input  logic signed [SCORE_BITS-1:0] score_ground,
  input  logic signed [SCORE_BITS-1:0] score_excited,
  input  logic signed [SCORE_BITS-1:0] score_leakage,
  output logic [RESP_BITS-1:0]         resp_ground,
  output logic [RESP_BITS-1:0]         resp_excited,
  output logic [RESP_BITS-1:0]         resp_leakage,
  output logic signed [RATIO_BITS-1:0] ratio_excited,
  output logic signed [RATIO_BITS-1:0] ratio_leakage
);

  localparam int WIDE_BITS = SCORE_BITS + 1;
  localparam int NEAR_BITS = 7;
  localparam int STEP_SHIFT = 3;
  localparam int LEVELS = (1 << RESP_BITS) - 1;

  logic [9:7] stage_clk;

  for (genvar stage = 7; stage <= 9; stage++) begin : g_gate
    srq_clock_gate gate (
      .clk       (core_clk),
      .enable    (stage_valid[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // ln(1 + exp(-d)) in quarter-nat steps of d
  function automatic logic [4:0] correction(input logic [3:0] step);
    case (step)
      4'd0:    correction = 5'd20;
      4'd1:    correction = 5'd17;
      4'd2:    correction = 5'd14;
      4'd3:    correction = 5'd11;
      4'd4:    correction = 5'd9;
      4'd5:    correction = 5'd7;
      4'd6:    correction = 5'd6;
      4'd7:    correction = 5'd5;
      4'd8:    correction = 5'd4;
      4'd9:    correction = 5'd3;
      4'd10:   correction = 5'd2;
      4'd11:   correction = 5'd2;
      default: correction = 5'd1;
    endcase
  endfunction

  // the bonus is at most 20, so only the low bits add and the high bits take a ready-made increment
  function automatic logic signed [SCORE_BITS-1:0] add_bonus(input logic signed [SCORE_BITS-1:0] value, input logic [4:0] bonus);
    logic [5:0]                        low;
    logic [SCORE_BITS-1:5]             high;
    logic [SCORE_BITS-1:5]             high_next;
    low = {1'b0, value[4:0]} + {1'b0, bonus};
    high = value[SCORE_BITS-1:5];
    high_next = high + 1'b1;
    add_bonus = {low[5] ? high_next : high, low[4:0]};
  endfunction

  // LSE2, with each side's correction formed before the sign of x - y is known
  function automatic logic signed [SCORE_BITS-1:0] log_sum(input logic signed [SCORE_BITS-1:0] x, input logic signed [SCORE_BITS-1:0] y);
    logic [WIDE_BITS-1:0] x_steps;
    logic [WIDE_BITS-1:0] y_steps;
    logic [4:0]           x_bonus;
    logic [4:0]           y_bonus;
    x_steps = (WIDE_BITS'(x) - WIDE_BITS'(y)) >> STEP_SHIFT;
    y_steps = (WIDE_BITS'(y) - WIDE_BITS'(x)) >> STEP_SHIFT;
    x_bonus = (x_steps[WIDE_BITS-1:NEAR_BITS-STEP_SHIFT] == '0) ? correction(x_steps[NEAR_BITS-STEP_SHIFT-1:0]) : 5'd0;
    y_bonus = (y_steps[WIDE_BITS-1:NEAR_BITS-STEP_SHIFT] == '0) ? correction(y_steps[NEAR_BITS-STEP_SHIFT-1:0]) : 5'd0;
    log_sum = (x < y) ? add_bonus(y, y_bonus) : add_bonus(x, x_bonus);
  endfunction

  // theta_j = round(32 ln((j - 0.5) / 15)), j = 1 to 15
  function automatic logic signed [7:0] threshold(input int level);
    case (level)
      1:       threshold = -8'sd109;
      2:       threshold = -8'sd74;
      3:       threshold = -8'sd57;
      4:       threshold = -8'sd47;
      5:       threshold = -8'sd39;
      6:       threshold = -8'sd32;
      7:       threshold = -8'sd27;
      8:       threshold = -8'sd22;
      9:       threshold = -8'sd18;
      10:      threshold = -8'sd15;
      11:      threshold = -8'sd11;
      12:      threshold = -8'sd9;
      13:      threshold = -8'sd6;
      14:      threshold = -8'sd3;
      default: threshold = -8'sd1;
    endcase
  endfunction

  // the comparisons form a thermometer code, so each count bit is an OR of its edges
  function automatic logic [RESP_BITS-1:0] responsibility(input logic signed [WIDE_BITS-1:0] log_posterior);
    logic [LEVELS+1:1] above;
    above[LEVELS+1] = 1'b0;
    for (int level = 1; level <= LEVELS; level++) begin
      above[level] = log_posterior >= WIDE_BITS'(threshold(level));
    end
    responsibility = '0;
    for (int bit_index = 0; bit_index < RESP_BITS; bit_index++) begin
      for (int level = 1 << bit_index; level <= LEVELS; level += 2 << bit_index) begin
        responsibility[bit_index] = responsibility[bit_index] | (above[level] & ~above[level + (1 << bit_index)]);
      end
    end
  endfunction

  function automatic logic signed [RATIO_BITS-1:0] saturate(input logic signed [WIDE_BITS-1:0] value);
    logic [WIDE_BITS-RATIO_BITS:0] top;
    top = value[WIDE_BITS-1:RATIO_BITS-1];
    if ((top == '0) || (top == '1)) begin
      saturate = value[RATIO_BITS-1:0];
    end else begin
      saturate = {value[WIDE_BITS-1], {(RATIO_BITS-1){~value[WIDE_BITS-1]}}};
    end
  endfunction

  // R8 ground and excited combined
  logic signed [SCORE_BITS-1:0] ground_r8;
  logic signed [SCORE_BITS-1:0] excited_r8;
  logic signed [SCORE_BITS-1:0] leakage_r8;
  logic signed [SCORE_BITS-1:0] pair_r8;
  logic signed [WIDE_BITS-1:0]  excited_llr_r8;

  always_ff @(posedge stage_clk[7]) begin
    ground_r8 <= score_ground;
    excited_r8 <= score_excited;
    leakage_r8 <= score_leakage;
    pair_r8 <= log_sum(score_ground, score_excited);
    excited_llr_r8 <= WIDE_BITS'(score_excited) - WIDE_BITS'(score_ground);
  end

  // R9 all three combined
  logic signed [SCORE_BITS-1:0] ground_r9;
  logic signed [SCORE_BITS-1:0] excited_r9;
  logic signed [SCORE_BITS-1:0] leakage_r9;
  logic signed [SCORE_BITS-1:0] total_r9;
  logic signed [WIDE_BITS-1:0]  excited_llr_r9;
  logic signed [WIDE_BITS-1:0]  leakage_llr_r9;

  always_ff @(posedge stage_clk[8]) begin
    ground_r9 <= ground_r8;
    excited_r9 <= excited_r8;
    leakage_r9 <= leakage_r8;
    total_r9 <= log_sum(pair_r8, leakage_r8);
    excited_llr_r9 <= excited_llr_r8;
    leakage_llr_r9 <= WIDE_BITS'(leakage_r8) - WIDE_BITS'(pair_r8);
  end

  // R10 posteriors and 12-bit ratios
  always_ff @(posedge stage_clk[9]) begin
    resp_ground <= responsibility(WIDE_BITS'(ground_r9) - WIDE_BITS'(total_r9));
    resp_excited <= responsibility(WIDE_BITS'(excited_r9) - WIDE_BITS'(total_r9));
    resp_leakage <= responsibility(WIDE_BITS'(leakage_r9) - WIDE_BITS'(total_r9));
    ratio_excited <= saturate(excited_llr_r9);
    ratio_leakage <= saturate(leakage_llr_r9);
  end

endmodule
