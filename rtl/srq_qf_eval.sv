module srq_qf_eval
  import srq_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          scan_en,
  input  logic [6:1]                    stage_valid,
  input  logic signed [SAMPLE_BITS-1:0] sample_i,
  input  logic signed [SAMPLE_BITS-1:0] sample_q,
  input  logic [WORD_BITS-1:0]          class_word,
  output logic signed [SCORE_BITS-1:0]  score
);

  // offsets split 7 + 6, ut and vt split 9 + 9
  localparam int DELTA_LOW_BITS = 7;
  localparam int DELTA_HIGH_BITS = DIFF_BITS - DELTA_LOW_BITS;
  localparam int U_BITS = 24;
  localparam int U_SHIFT = 6;
  localparam int UT_BITS = U_BITS - U_SHIFT;
  localparam int UT_LOW_BITS = 9;
  localparam int UT_HIGH_BITS = UT_BITS - UT_LOW_BITS;
  // products are sized to their value ranges, because a zero-extended low part adds no bit and |ut| < 2^17
  localparam int FIRST_LOW_BITS = 18;
  localparam int FIRST_HIGH_BITS = 16;
  localparam int SECOND_LOW_BITS = DIFF_BITS + UT_LOW_BITS;
  localparam int SECOND_HIGH_BITS = DIFF_BITS + UT_HIGH_BITS - 1;
  localparam int PRODUCT_BITS = 32;
  localparam int PRODUCT_SHIFT = 8;
  localparam int QUOTIENT_BITS = PRODUCT_BITS - PRODUCT_SHIFT;
  localparam int CLAMP_BITS = 19;

  logic [6:1] stage_clk;

  for (genvar stage = 1; stage <= 6; stage++) begin : g_gate
    srq_clock_gate gate (
      .clk       (core_clk),
      .enable    (stage_valid[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // record fields
  logic signed [MEAN_BITS-1:0]  mean_i;
  logic signed [MEAN_BITS-1:0]  mean_q;
  logic [INV_BITS-1:0]          inv_a;
  logic signed [INV_BITS-1:0]   inv_b;
  logic [INV_BITS-1:0]          inv_c;
  logic signed [CONST_BITS-1:0] constant;

  assign mean_i = class_word[MEAN_I_LSB +: MEAN_BITS];
  assign mean_q = class_word[MEAN_Q_LSB +: MEAN_BITS];
  assign inv_a = class_word[INV_A_LSB +: INV_BITS];
  assign inv_b = class_word[INV_B_LSB +: INV_BITS];
  assign inv_c = class_word[INV_C_LSB +: INV_BITS];
  assign constant = class_word[CONST_LSB +: CONST_BITS];

  // R2 offsets from the mean
  logic signed [DIFF_BITS-1:0]  delta_i;
  logic signed [DIFF_BITS-1:0]  delta_q;

  assign delta_i = DIFF_BITS'(sample_i) - DIFF_BITS'(mean_i);
  assign delta_q = DIFF_BITS'(sample_q) - DIFF_BITS'(mean_q);

  logic [1:0][DIFF_BITS-1:0]    delta_i_r2;
  logic [1:0][DIFF_BITS-1:0]    delta_q_r2;
  logic [1:0][INV_BITS-1:0]     inv_a_r2;
  logic [1:0][INV_BITS-1:0]     inv_b_r2;
  logic [1:0][INV_BITS-1:0]     inv_c_r2;
  logic signed [CONST_BITS-1:0] constant_r2;

  always_ff @(posedge stage_clk[1]) begin
    constant_r2 <= constant;
  end

  // each register that feeds more than one product is held in two copies to halve its fanout, and keep stops synthesis from merging them
  // copy 0 of an offset feeds u and copy 1 feeds v, while copy 0 of an inverse term feeds the low products and copy 1 the high ones
  (* keep *) always_ff @(posedge stage_clk[1]) begin
    delta_i_r2 <= {2{delta_i}};
    delta_q_r2 <= {2{delta_q}};
    inv_a_r2 <= {2{inv_a}};
    inv_b_r2 <= {2{inv_b}};
    inv_c_r2 <= {2{inv_c}};
  end

  // R3 partial products of u and v
  logic signed [INV_BITS:0]             factor_a_low;
  logic signed [INV_BITS:0]             factor_a_high;
  logic signed [INV_BITS:0]             factor_b_low;
  logic signed [INV_BITS:0]             factor_b_high;
  logic signed [INV_BITS:0]             factor_c_low;
  logic signed [INV_BITS:0]             factor_c_high;
  logic [1:0][DELTA_LOW_BITS:0]         delta_i_low;
  logic [1:0][DELTA_LOW_BITS:0]         delta_q_low;
  logic [1:0][DELTA_HIGH_BITS-1:0]      delta_i_high;
  logic [1:0][DELTA_HIGH_BITS-1:0]      delta_q_high;

  assign factor_a_low = {1'b0, inv_a_r2[0]};
  assign factor_a_high = {1'b0, inv_a_r2[1]};
  assign factor_b_low = {inv_b_r2[0][INV_BITS-1], inv_b_r2[0]};
  assign factor_b_high = {inv_b_r2[1][INV_BITS-1], inv_b_r2[1]};
  assign factor_c_low = {1'b0, inv_c_r2[0]};
  assign factor_c_high = {1'b0, inv_c_r2[1]};

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    assign delta_i_low[copy] = {1'b0, delta_i_r2[copy][DELTA_LOW_BITS-1:0]};
    assign delta_q_low[copy] = {1'b0, delta_q_r2[copy][DELTA_LOW_BITS-1:0]};
    assign delta_i_high[copy] = delta_i_r2[copy][DIFF_BITS-1:DELTA_LOW_BITS];
    assign delta_q_high[copy] = delta_q_r2[copy][DIFF_BITS-1:DELTA_LOW_BITS];
  end

  logic signed [FIRST_LOW_BITS-1:0]  u_low_i_r3;
  logic signed [FIRST_LOW_BITS-1:0]  u_low_q_r3;
  logic signed [FIRST_HIGH_BITS-1:0] u_high_i_r3;
  logic signed [FIRST_HIGH_BITS-1:0] u_high_q_r3;
  logic signed [FIRST_LOW_BITS-1:0]  v_low_i_r3;
  logic signed [FIRST_LOW_BITS-1:0]  v_low_q_r3;
  logic signed [FIRST_HIGH_BITS-1:0] v_high_i_r3;
  logic signed [FIRST_HIGH_BITS-1:0] v_high_q_r3;
  logic signed [DIFF_BITS-1:0]       delta_i_r3;
  logic signed [DIFF_BITS-1:0]       delta_q_r3;
  logic signed [CONST_BITS-1:0]      constant_r3;

  always_ff @(posedge stage_clk[2]) begin
    u_low_i_r3 <= FIRST_LOW_BITS'(factor_a_low * $signed(delta_i_low[0]));
    u_low_q_r3 <= FIRST_LOW_BITS'(factor_b_low * $signed(delta_q_low[0]));
    u_high_i_r3 <= FIRST_HIGH_BITS'(factor_a_high * $signed(delta_i_high[0]));
    u_high_q_r3 <= FIRST_HIGH_BITS'(factor_b_high * $signed(delta_q_high[0]));
    v_low_i_r3 <= FIRST_LOW_BITS'(factor_b_low * $signed(delta_i_low[1]));
    v_low_q_r3 <= FIRST_LOW_BITS'(factor_c_low * $signed(delta_q_low[1]));
    v_high_i_r3 <= FIRST_HIGH_BITS'(factor_b_high * $signed(delta_i_high[1]));
    v_high_q_r3 <= FIRST_HIGH_BITS'(factor_c_high * $signed(delta_q_high[1]));
    delta_i_r3 <= delta_i_r2[0];
    delta_q_r3 <= delta_q_r2[0];
    constant_r3 <= constant_r2;
  end

  // R4 u and v, truncated
  logic signed [U_BITS-1:0] sum_u;
  logic signed [U_BITS-1:0] sum_v;

  assign sum_u = ((U_BITS'(u_high_i_r3) + U_BITS'(u_high_q_r3)) <<< DELTA_LOW_BITS) + U_BITS'(u_low_i_r3) + U_BITS'(u_low_q_r3);
  assign sum_v = ((U_BITS'(v_high_i_r3) + U_BITS'(v_high_q_r3)) <<< DELTA_LOW_BITS) + U_BITS'(v_low_i_r3) + U_BITS'(v_low_q_r3);

  logic signed [UT_BITS-1:0]    ut_r4;
  logic signed [UT_BITS-1:0]    vt_r4;
  logic [1:0][DIFF_BITS-1:0]    delta_i_r4;
  logic [1:0][DIFF_BITS-1:0]    delta_q_r4;
  logic signed [CONST_BITS-1:0] constant_r4;

  always_ff @(posedge stage_clk[3]) begin
    ut_r4 <= UT_BITS'(sum_u >>> U_SHIFT);
    vt_r4 <= UT_BITS'(sum_v >>> U_SHIFT);
    constant_r4 <= constant_r3;
  end

  // the offsets are held in two copies in the same way, copy 0 for the low products
  (* keep *) always_ff @(posedge stage_clk[3]) begin
    delta_i_r4 <= {2{delta_i_r3}};
    delta_q_r4 <= {2{delta_q_r3}};
  end

  // R5 partial products of dI x ut and dQ x vt
  logic signed [UT_LOW_BITS:0]      ut_low;
  logic signed [UT_LOW_BITS:0]      vt_low;
  logic signed [UT_HIGH_BITS-1:0]   ut_high;
  logic signed [UT_HIGH_BITS-1:0]   vt_high;

  assign ut_low = {1'b0, ut_r4[UT_LOW_BITS-1:0]};
  assign vt_low = {1'b0, vt_r4[UT_LOW_BITS-1:0]};
  assign ut_high = ut_r4[UT_BITS-1:UT_LOW_BITS];
  assign vt_high = vt_r4[UT_BITS-1:UT_LOW_BITS];

  logic signed [SECOND_LOW_BITS-1:0]  p_low_i_r5;
  logic signed [SECOND_LOW_BITS-1:0]  p_low_q_r5;
  logic signed [SECOND_HIGH_BITS-1:0] p_high_i_r5;
  logic signed [SECOND_HIGH_BITS-1:0] p_high_q_r5;
  logic signed [CONST_BITS-1:0]       constant_r5;

  always_ff @(posedge stage_clk[4]) begin
    p_low_i_r5 <= SECOND_LOW_BITS'($signed(delta_i_r4[0]) * ut_low);
    p_low_q_r5 <= SECOND_LOW_BITS'($signed(delta_q_r4[0]) * vt_low);
    p_high_i_r5 <= SECOND_HIGH_BITS'($signed(delta_i_r4[1]) * ut_high);
    p_high_q_r5 <= SECOND_HIGH_BITS'($signed(delta_q_r4[1]) * vt_high);
    constant_r5 <= constant_r4;
  end

  // R6 p, kept without the bits that q drops
  logic signed [PRODUCT_BITS-1:0] product;

  assign product = ((PRODUCT_BITS'(p_high_i_r5) + PRODUCT_BITS'(p_high_q_r5)) <<< UT_LOW_BITS) + PRODUCT_BITS'(p_low_i_r5) + PRODUCT_BITS'(p_low_q_r5);

  logic [QUOTIENT_BITS-1:0]     quotient_r6;
  logic signed [CONST_BITS-1:0] constant_r6;

  always_ff @(posedge stage_clk[5]) begin
    quotient_r6 <= QUOTIENT_BITS'(product >>> PRODUCT_SHIFT);
    constant_r6 <= constant_r5;
  end

  // R7 clamp and score
  logic                          in_range;
  logic signed [CLAMP_BITS-1:0]  clamped;

  assign in_range = (quotient_r6[QUOTIENT_BITS-1:CLAMP_BITS-1] == '0) | (quotient_r6[QUOTIENT_BITS-1:CLAMP_BITS-1] == '1);
  assign clamped = in_range ? quotient_r6[CLAMP_BITS-1:0] : {quotient_r6[QUOTIENT_BITS-1], {(CLAMP_BITS-1){~quotient_r6[QUOTIENT_BITS-1]}}};

  always_ff @(posedge stage_clk[6]) begin
    score <= SCORE_BITS'(constant_r6) - SCORE_BITS'(clamped);
  end

endmodule
