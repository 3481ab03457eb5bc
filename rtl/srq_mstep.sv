module srq_mstep
  import srq_pkg::*;
  import srq_top_pkg::*;
  import srq_mstep_tables::*;
(
  input  logic                                     core_clk,
  input  logic                                     core_rst_n,
  input  logic                                     scan_en,
  input  logic                                     start,
  output logic                                     done,
  input  logic [15:0]                              wfloor,
  input  logic [15:0]                              vfloor,

  output logic [STATS_MEMORIES-1:0]                stats_read_enable,
  output logic [SRAM_ADDR_BITS-1:0]                stats_read_address,
  input  logic [STATS_MEMORIES-1:0][WORD_BITS-1:0] stats_data,
  output logic [CLASSES-1:0]                       param_read_enable,
  output logic [SRAM_ADDR_BITS-1:0]                param_read_address,
  input  logic [CLASSES-1:0][WORD_BITS-1:0]        param_data,
  output logic [GLOBAL_QUBIT_BITS-1:0]             scale_address,

  output logic                                     record_valid,
  output logic [GLOBAL_QUBIT_BITS-1:0]             record_qubit,
  output logic [1:0]                               record_class,
  output logic [WORD_BITS-1:0]                     record
);

  localparam int LAST = MSTEP_STAGES;
  localparam int READ_STAGE = LAST - 2;
  localparam int SCALE_STAGE = LAST - 1;
  localparam int WORD_B_STAGE = 5;
  localparam logic [GLOBAL_QUBIT_BITS-1:0] LAST_QUBIT = GLOBAL_QUBIT_BITS'(QUBITS - 1);
  localparam logic [1:0] LAST_CLASS = 2'(CLASSES - 1);

  // A record enters every second cycle and never stalls, so a register of
  // stage s holds its record while that record is at stage s and at s + 1. A
  // multiplier serves two products of one record in consecutive cycles, and
  // its operand, pair and lane registers load in both of them.

  // leading one of a positive value, with the fifteen bits below it, by
  // counting the leading zeros in halving steps
  function automatic logic [20:0] normalize(input logic [47:0] value);
    logic [63:0] shifted;
    logic [5:0]  zeros;
    shifted = {value, 16'd0};
    zeros[5] = shifted[63:32] == '0;
    shifted = zeros[5] ? shifted << 32 : shifted;
    zeros[4] = shifted[63:48] == '0;
    shifted = zeros[4] ? shifted << 16 : shifted;
    zeros[3] = shifted[63:56] == '0;
    shifted = zeros[3] ? shifted << 8 : shifted;
    zeros[2] = shifted[63:60] == '0;
    shifted = zeros[2] ? shifted << 4 : shifted;
    zeros[1] = shifted[63:62] == '0;
    shifted = zeros[1] ? shifted << 2 : shifted;
    zeros[0] = ~shifted[63];
    shifted = zeros[0] ? shifted << 1 : shifted;
    return {6'd47 - zeros, shifted[62:48]};
  endfunction

  // issue, one class record every second cycle, qubit-major
  logic                         issuing;
  logic                         issue_gap;
  logic                         issue_now;
  logic [GLOBAL_QUBIT_BITS-1:0] issue_qubit;
  logic [1:0]                   issue_class;
  logic                         issue_last;

  assign issue_now = issuing & ~issue_gap;
  assign issue_last = (issue_qubit == LAST_QUBIT) & (issue_class == LAST_CLASS);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      issuing <= 1'b0;
      issue_gap <= 1'b0;
      issue_qubit <= '0;
      issue_class <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      issue_gap <= 1'b0;
      issue_qubit <= '0;
      issue_class <= '0;
    end else if (issuing) begin
      issue_gap <= ~issue_gap;
      if (issue_now) begin
        issuing <= ~issue_last;
        if (issue_class == LAST_CLASS) begin
          issue_class <= '0;
          issue_qubit <= issue_qubit + 1'b1;
        end else begin
          issue_class <= issue_class + 2'd1;
        end
      end
    end
  end

  // stage valid bits and clocks
  logic [1:0]    read_valid;
  logic [1:0]    read_class [2];
  logic [LAST:0] valid;
  logic [LAST:1] stage_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid <= '0;
      valid[LAST:1] <= '0;
    end else begin
      read_valid <= {read_valid[0], issue_now};
      valid[LAST:1] <= valid[LAST-1:0];
    end
  end

  always_ff @(posedge core_clk) begin
    read_class[0] <= issue_class;
    read_class[1] <= read_class[0];
  end

  assign valid[0] = read_valid[1];

  for (genvar stage = 1; stage <= LAST; stage++) begin : g_gate
    srq_clock_gate gate (
      .clk       (core_clk),
      .enable    (valid[stage-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // shared registers load for two records in a row, one cycle apart
  localparam logic [LAST:0] SHARED = (LAST + 1)'(((64'd1 << 18) - (64'd1 << 8)) | ((64'd1 << 26) - (64'd1 << 21)));

  logic [25:8] shared_clk;
  logic        newton_operand_clk;
  logic        newton_pair_clk;

  for (genvar stage = 8; stage <= 25; stage++) begin : g_shared_gate
    if (SHARED[stage]) begin : g_gate
      srq_clock_gate gate (
        .clk       (core_clk),
        .enable    (valid[stage-1] | valid[stage]),
        .scan_en   (scan_en),
        .gated_clk (shared_clk[stage])
      );
    end else begin : g_none
      assign shared_clk[stage] = 1'b0;
    end
  end

  // the Newton products are three stages apart
  srq_clock_gate newton_operand_gate (
    .clk       (core_clk),
    .enable    (valid[2] | valid[5]),
    .scan_en   (scan_en),
    .gated_clk (newton_operand_clk)
  );

  srq_clock_gate newton_pair_gate (
    .clk       (core_clk),
    .enable    (valid[3] | valid[6]),
    .scan_en   (scan_en),
    .gated_clk (newton_pair_clk)
  );

  // word A of every class for the weights, and of class k again with its word
  // B for the first sums, so that the sums are not carried to stage 8
  for (genvar k = 0; k < CLASSES; k++) begin : g_read
    assign stats_read_enable[k] = issue_now | stats_read_enable[CLASSES + k];
  end

  // word B of class k, read on the odd cycle that the issue leaves free
  logic [GLOBAL_QUBIT_BITS-1:0] word_b_qubit;
  logic [1:0]                   word_b_class;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      word_b_qubit <= '0;
      word_b_class <= '0;
    end else if (start) begin
      word_b_qubit <= '0;
      word_b_class <= '0;
    end else if (valid[WORD_B_STAGE]) begin
      if (word_b_class == LAST_CLASS) begin
        word_b_class <= '0;
        word_b_qubit <= word_b_qubit + 1'b1;
      end else begin
        word_b_class <= word_b_class + 2'd1;
      end
    end
  end

  for (genvar k = 0; k < CLASSES; k++) begin : g_read_b
    assign stats_read_enable[CLASSES + k] = valid[WORD_B_STAGE] & (word_b_class == 2'(k));
  end

  assign stats_read_address = valid[WORD_B_STAGE] ? word_b_qubit : issue_qubit;

  // 1, weight, total weight, weight floor
  logic [1:0]              klass;
  logic [WEIGHT_BITS-1:0]  weight;
  logic                    light;
  logic [WEIGHT_BITS-1:0]  weight1;
  logic [WEIGHT_BITS+1:0]  total1;
  logic [1:0]              klass1;

  assign klass = read_class[1];
  assign weight = (klass == 2'd0) ? stats_data[0][0 +: WEIGHT_BITS] : (klass == 2'd1) ? stats_data[1][0 +: WEIGHT_BITS]
                : stats_data[2][0 +: WEIGHT_BITS];
  assign light = (weight == '0) | (16'(weight[WEIGHT_BITS-1:WEIGHT_FRACTION_BITS]) < wfloor);

  always_ff @(posedge stage_clk[1]) begin
    weight1 <= weight;
    total1 <= (WEIGHT_BITS + 2)'(stats_data[0][0 +: WEIGHT_BITS])
            + (WEIGHT_BITS + 2)'(stats_data[1][0 +: WEIGHT_BITS])
            + (WEIGHT_BITS + 2)'(stats_data[2][0 +: WEIGHT_BITS]);
    klass1 <= klass;
  end

  // 2, normalize the weight to 2^15 <= M < 2^16, and the total for its logarithm
  logic [20:0] weight_norm;
  logic [20:0] total_norm;
  logic [4:0]  weight_msb2;
  logic [14:0] mantissa2;
  logic [4:0]  total_msb2;
  logic [5:0]  total_fraction2;

  assign weight_norm = normalize(48'(weight1));
  assign total_norm = normalize(48'(total1));

  always_ff @(posedge stage_clk[2]) begin
    weight_msb2 <= weight_norm[19:15];
    mantissa2 <= weight_norm[14:0];
    total_msb2 <= total_norm[19:15];
    total_fraction2 <= total_norm[14:9];
  end

  // 3, first reciprocal, -M, and the log-weight ratio
  logic [15:0]             y0;
  logic [16:0]             negated_mantissa;
  logic [10:0]             weight_log;
  logic [10:0]             total_log;
  logic signed [11:0]      ratio3;
  logic [1:0]              klass3;

  assign y0 = recip(mantissa2[14:8]);
  assign negated_mantissa = 17'd0 - {2'b01, mantissa2};
  assign weight_log = 11'(e64(weight_msb2)) + 11'(lt64(mantissa2[14:9]));
  assign total_log = 11'(e64(total_msb2)) + 11'(lt64(total_fraction2));

  always_ff @(posedge stage_clk[3]) begin
    ratio3 <= $signed({1'b0, weight_log}) - $signed({1'b0, total_log});
    klass3 <= klass1;
  end

  // 4 to 8, Newton step: -M x y0 gives 2^32 - M x y0, and that times y0 gives y1
  logic [32:0] newton_x;
  logic [15:0] newton_y;
  logic [47:0] newton_sum;
  logic [47:0] newton_carry;
  logic [47:0] newton_pair [2];
  logic [15:0] y0_4;
  logic [31:0] error5;
  logic [47:0] refined;
  logic [23:0] y1_8;

  always_ff @(posedge newton_operand_clk) begin
    newton_x <= valid[5] ? {1'b0, error5} : {{16{negated_mantissa[16]}}, negated_mantissa};
    newton_y <= valid[5] ? y0_4 : y0;
  end

  srq_booth_multiplier #(
    .MULTIPLICAND_BITS   (33),
    .MULTIPLICAND_SIGNED (1'b1),
    .MULTIPLIER_BITS     (16),
    .MULTIPLIER_SIGNED   (1'b0),
    .PRODUCT_BITS        (48),
    .ADDEND_ROW          (1'b0)
  ) newton (
    .multiplicand (newton_x),
    .multiplier   (newton_y),
    .addend       ('0),
    .sum          (newton_sum),
    .carry        (newton_carry)
  );

  always_ff @(posedge newton_pair_clk) begin
    newton_pair[0] <= newton_sum;
    newton_pair[1] <= newton_carry;
  end

  always_ff @(posedge stage_clk[4]) begin
    y0_4 <= newton_y;
  end

  always_ff @(posedge stage_clk[5]) begin
    error5 <= newton_pair[0][31:0] + newton_pair[1][31:0];
  end

  // y1 is the weight's reciprocal as y1 x 2^-(24 + n), from 2^23 to 2^24
  assign refined = newton_pair[0] + newton_pair[1];

  always_ff @(posedge stage_clk[8]) begin
    y1_8 <= refined[46:23];
  end

  // the weight's exponent: one-hot for the rounding, binary for the shifts and
  // as a mask of the bits above the clamp, which are checked beside the shift
  logic [4:0]  weight_msb4;
  logic [4:0]  weight_msb6;
  logic [4:0]  weight_msb8;
  logic [19:0] weight_onehot8;
  logic [4:0]  weight_msb10;
  logic [19:0] weight_mask10;
  logic [4:0]  weight_msb12;
  logic [19:0] weight_mask12;

  always_ff @(posedge stage_clk[4]) begin
    weight_msb4 <= weight_msb2;
  end

  always_ff @(posedge stage_clk[6]) begin
    weight_msb6 <= weight_msb4;
  end

  always_ff @(posedge stage_clk[8]) begin
    weight_msb8 <= weight_msb6;
    weight_onehot8 <= 20'(1) << weight_msb6;
  end

  always_ff @(posedge stage_clk[10]) begin
    weight_msb10 <= weight_msb8;
    weight_mask10 <= '1 << weight_msb8;
  end

  always_ff @(posedge stage_clk[12]) begin
    weight_msb12 <= weight_msb10;
    weight_mask12 <= weight_mask10;
  end

  // carried to the products of the sums
  logic [1:0] klass5;
  logic [1:0] klass7;

  always_ff @(posedge stage_clk[5]) begin
    klass5 <= klass3;
  end

  always_ff @(posedge stage_clk[7]) begin
    klass7 <= klass5;
  end

  // 8, operands: S_I then S_Q, S_II then S_QQ, and S_IQ, both words read at stage 5
  // The next issue replaces word A in its read register, so S_Q is held here
  // for the second cycle. Word B stays in its read register for both.
  logic [2*FIRST_BITS-1:0]      sums7;
  logic [WORD_BITS-1:0]         word_b;
  logic signed [FIRST_BITS-1:0] sum_q8;
  logic signed [FIRST_BITS-1:0] mean_operand;
  logic [SQUARE_BITS-1:0]       moment_operand;
  logic signed [CROSS_BITS-1:0] cross_operand;

  assign sums7 = (klass7 == 2'd0) ? stats_data[0][WEIGHT_BITS +: 2 * FIRST_BITS]
               : (klass7 == 2'd1) ? stats_data[1][WEIGHT_BITS +: 2 * FIRST_BITS]
               : stats_data[2][WEIGHT_BITS +: 2 * FIRST_BITS];
  assign word_b = (klass7 == 2'd0) ? stats_data[CLASSES] : (klass7 == 2'd1) ? stats_data[CLASSES + 1]
                : stats_data[CLASSES + 2];

  always_ff @(posedge stage_clk[8]) begin
    sum_q8 <= sums7[FIRST_BITS +: FIRST_BITS];
  end

  always_ff @(posedge shared_clk[8]) begin
    mean_operand <= valid[8] ? sum_q8 : sums7[0 +: FIRST_BITS];
    moment_operand <= valid[8] ? word_b[SQUARE_BITS + CROSS_BITS +: SQUARE_BITS] : word_b[0 +: SQUARE_BITS];
  end

  always_ff @(posedge stage_clk[8]) begin
    cross_operand <= word_b[SQUARE_BITS +: CROSS_BITS];
  end

  // 9, y1 times the sums, with the rounding one below the final shift, as carry-save pairs
  logic [45:0] mean_sum;
  logic [45:0] mean_carry;
  logic [45:0] moment_sum;
  logic [45:0] moment_carry;
  logic [45:0] cross_sum;
  logic [45:0] cross_carry;
  logic [45:0] mean_pair [2];
  logic [45:0] moment_pair [2];
  logic [45:0] cross_pair [2];

  srq_booth_multiplier #(
    .MULTIPLICAND_BITS   (24),
    .MULTIPLICAND_SIGNED (1'b0),
    .MULTIPLIER_BITS     (FIRST_BITS),
    .MULTIPLIER_SIGNED   (1'b1),
    .PRODUCT_BITS        (46),
    .ADDEND_ROW          (1'b1)
  ) mean_product (
    .multiplicand (y1_8),
    .multiplier   (mean_operand),
    .addend       (46'({weight_onehot8, 5'd0})),
    .sum          (mean_sum),
    .carry        (mean_carry)
  );

  srq_booth_multiplier #(
    .MULTIPLICAND_BITS   (24),
    .MULTIPLICAND_SIGNED (1'b0),
    .MULTIPLIER_BITS     (SQUARE_BITS),
    .MULTIPLIER_SIGNED   (1'b0),
    .PRODUCT_BITS        (46),
    .ADDEND_ROW          (1'b1)
  ) moment_product (
    .multiplicand (y1_8),
    .multiplier   (moment_operand),
    .addend       (46'({weight_onehot8, 2'd0})),
    .sum          (moment_sum),
    .carry        (moment_carry)
  );

  always_ff @(posedge shared_clk[9]) begin
    mean_pair[0] <= mean_sum;
    mean_pair[1] <= mean_carry;
    moment_pair[0] <= moment_sum;
    moment_pair[1] <= moment_carry;
  end

  always_ff @(posedge stage_clk[9]) begin
    cross_pair[0] <= cross_sum;
    cross_pair[1] <= cross_carry;
  end

  // 10 and 11, the sums, S_IQ a cycle later
  logic [45:0] mean_full10;
  logic [45:0] moment_full10;
  logic [45:0] cross_full11;

  always_ff @(posedge shared_clk[10]) begin
    mean_full10 <= mean_pair[0] + mean_pair[1];
    moment_full10 <= moment_pair[0] + moment_pair[1];
  end

  always_ff @(posedge stage_clk[11]) begin
    cross_full11 <= cross_pair[0] + cross_pair[1];
  end

  // 11, shift by the weight's exponent and clamp: x_I then x_Q, m_II then m_QQ
  logic signed [19:0] mean_shifted;
  logic [23:0]        moment_shifted;
  logic               mean_over;
  logic               moment_over;
  logic signed [19:0] fine11;
  logic [23:0]        moment11;
  logic signed [19:0] fine_q12;

  assign mean_shifted = 20'($signed(mean_full10[45:6]) >>> weight_msb10);
  assign moment_shifted = 24'(moment_full10[45:3] >> weight_msb10);
  assign mean_over = |((mean_full10[44:25] ^ {20{mean_full10[45]}}) & weight_mask10);
  assign moment_over = |(moment_full10[45:27] & weight_mask10[18:0]);

  always_ff @(posedge shared_clk[11]) begin
    if (mean_over) begin
      fine11 <= mean_full10[45] ? 20'sh8_0000 : 20'sh7_ffff;
    end else begin
      fine11 <= mean_shifted;
    end
    moment11 <= moment_over ? 24'hff_ffff : moment_shifted;
  end

  // x_Q again for x_I x_Q, so that the square's operand has fewer loads
  always_ff @(posedge stage_clk[12]) begin
    if (mean_over) begin
      fine_q12 <= mean_full10[45] ? 20'sh8_0000 : 20'sh7_ffff;
    end else begin
      fine_q12 <= mean_shifted;
    end
  end

  // 13, m_IQ, shifted and clamped a cycle after the others
  logic signed [23:0] cross_shifted;
  logic               cross_over;
  logic signed [23:0] cross_moment13;

  assign cross_shifted = 24'($signed(cross_full11[45:3]) >>> weight_msb12);
  assign cross_over = |((cross_full11[44:26] ^ {19{cross_full11[45]}}) & weight_mask12[18:0]);

  always_ff @(posedge stage_clk[13]) begin
    if (cross_over) begin
      cross_moment13 <= cross_full11[45] ? 24'sh80_0000 : 24'sh7f_ffff;
    end else begin
      cross_moment13 <= cross_shifted;
    end
  end

  // 12 and 13, second moments with the variance floor, held a cycle more, and the means
  logic [24:0]                 floored12;
  logic [24:0]                 floored13;
  logic signed [20:0]          coarse;
  logic signed [MEAN_BITS-1:0] mean;
  logic [MEAN_BITS-1:0]        mean_i12;
  logic signed [19:0]          fine_i12;
  logic [2*MEAN_BITS-1:0]      means13;

  always_ff @(posedge shared_clk[12]) begin
    floored12 <= 25'(moment11) + 25'(vfloor);
  end

  always_ff @(posedge shared_clk[13]) begin
    floored13 <= floored12;
  end

  assign coarse = (21'(fine11) + 21'sd128) >>> 8;
  assign mean = (coarse > 21'sd2047) ? 12'sd2047 : 12'(coarse);

  always_ff @(posedge stage_clk[12]) begin
    mean_i12 <= mean;
    fine_i12 <= fine11;
  end

  always_ff @(posedge stage_clk[13]) begin
    means13 <= {mean, mean_i12};
  end

  // 12 and 13, x_I^2 then x_Q^2 with the rounding 2^15, and x_I x_Q
  logic [41:0] square_sum;
  logic [41:0] square_carry;
  logic [41:0] mixed_sum;
  logic [41:0] mixed_carry;
  logic [41:0] square_pair [2];
  logic [41:0] mixed_pair [2];

  srq_booth_multiplier #(
    .MULTIPLICAND_BITS   (20),
    .MULTIPLICAND_SIGNED (1'b1),
    .MULTIPLIER_BITS     (20),
    .MULTIPLIER_SIGNED   (1'b1),
    .PRODUCT_BITS        (42),
    .ADDEND_ROW          (1'b1)
  ) square_product (
    .multiplicand (fine11),
    .multiplier   (fine11),
    .addend       (42'h8000),
    .sum          (square_sum),
    .carry        (square_carry)
  );

  srq_booth_multiplier #(
    .MULTIPLICAND_BITS   (20),
    .MULTIPLICAND_SIGNED (1'b1),
    .MULTIPLIER_BITS     (20),
    .MULTIPLIER_SIGNED   (1'b1),
    .PRODUCT_BITS        (42),
    .ADDEND_ROW          (1'b1)
  ) mixed_product (
    .multiplicand (fine_i12),
    .multiplier   (fine_q12),
    .addend       (42'h8000),
    .sum          (mixed_sum),
    .carry        (mixed_carry)
  );

  always_ff @(posedge shared_clk[12]) begin
    square_pair[0] <= square_sum;
    square_pair[1] <= square_carry;
  end

  always_ff @(posedge stage_clk[13]) begin
    mixed_pair[0] <= mixed_sum;
    mixed_pair[1] <= mixed_carry;
  end

  // 13 and 14, (x^2 + 2^15) >> 16 and (x_I x_Q + 2^15) >>> 16
  logic [41:0]        square_full;
  logic [41:0]        mixed_full;
  logic [22:0]        square13;
  logic signed [23:0] mixed14;

  assign square_full = square_pair[0] + square_pair[1];
  assign mixed_full = mixed_pair[0] + mixed_pair[1];

  always_ff @(posedge shared_clk[13]) begin
    square13 <= square_full[38:16];
  end

  always_ff @(posedge stage_clk[14]) begin
    mixed14 <= mixed_full[39:16];
  end

  // 14 and 15, v_I then v_Q with the floor and clamp, cov and -cov
  logic signed [25:0] spread;
  logic [23:0]        variance;
  logic [23:0]        variance14;
  logic signed [24:0] covariance15;
  logic signed [24:0] negated15;

  assign spread = $signed({1'b0, floored13}) - $signed({3'b000, square13});
  assign variance = (spread[25] | (spread == '0)) ? 24'd1 : spread[24] ? 24'hff_ffff : spread[23:0];

  always_ff @(posedge shared_clk[14]) begin
    variance14 <= variance;
  end

  always_ff @(posedge stage_clk[15]) begin
    covariance15 <= 25'(cross_moment13) - 25'(mixed14);
    negated15 <= 25'(mixed14) - 25'(cross_moment13);
  end

  // 15 to 19, D = v_I x v_Q - cov^2, with -|cov| x |cov| as the second
  // product, so that D is the plain sum of the two
  logic signed [24:0] det_x;
  logic [23:0]        det_y;
  logic [48:0]        det_sum;
  logic [48:0]        det_carry;
  logic [48:0]        det_pair [2];
  logic [48:0]        det_product17;
  logic [47:0]        variance_product18;
  logic signed [48:0] det19;

  always_ff @(posedge shared_clk[15]) begin
    if (valid[15]) begin
      det_x <= covariance15[24] ? covariance15 : negated15;
      det_y <= covariance15[24] ? negated15[23:0] : covariance15[23:0];
    end else begin
      det_x <= $signed({1'b0, variance14});
      det_y <= variance;
    end
  end

  srq_booth_multiplier #(
    .MULTIPLICAND_BITS   (25),
    .MULTIPLICAND_SIGNED (1'b1),
    .MULTIPLIER_BITS     (24),
    .MULTIPLIER_SIGNED   (1'b0),
    .PRODUCT_BITS        (49),
    .ADDEND_ROW          (1'b0)
  ) det_product (
    .multiplicand (det_x),
    .multiplier   (det_y),
    .addend       ('0),
    .sum          (det_sum),
    .carry        (det_carry)
  );

  always_ff @(posedge shared_clk[16]) begin
    det_pair[0] <= det_sum;
    det_pair[1] <= det_carry;
  end

  always_ff @(posedge shared_clk[17]) begin
    det_product17 <= det_pair[0] + det_pair[1];
  end

  always_ff @(posedge stage_clk[18]) begin
    variance_product18 <= det_product17[47:0];
  end

  always_ff @(posedge stage_clk[19]) begin
    det19 <= $signed({1'b0, variance_product18}) + $signed(det_product17);
  end

  // 20, normalize the determinant
  logic [20:0] det_norm;
  logic        det_positive;
  logic [5:0]  det_msb20;
  logic [6:0]  det_fraction20;

  assign det_norm = normalize(det19[47:0]);
  assign det_positive = ~det19[48] & (det19 != '0);

  always_ff @(posedge stage_clk[20]) begin
    det_msb20 <= det_norm[20:15];
    det_fraction20 <= det_norm[14:8];
  end

  // carried to the inverse products
  logic [23:0]        variance_i15;
  logic [23:0]        variance_i17;
  logic [23:0]        variance_i19;
  logic [23:0]        variance_i21;
  logic [23:0]        variance_q16;
  logic [23:0]        variance_q18;
  logic [23:0]        variance_q20;
  logic signed [24:0] negated17;
  logic signed [24:0] negated19;
  logic signed [24:0] negated21;

  always_ff @(posedge stage_clk[15]) begin
    variance_i15 <= variance14;
  end

  always_ff @(posedge stage_clk[16]) begin
    variance_q16 <= variance14;
  end

  always_ff @(posedge stage_clk[17]) begin
    variance_i17 <= variance_i15;
    negated17 <= negated15;
  end

  always_ff @(posedge stage_clk[18]) begin
    variance_q18 <= variance_q16;
  end

  always_ff @(posedge stage_clk[19]) begin
    variance_i19 <= variance_i17;
    negated19 <= negated17;
  end

  always_ff @(posedge stage_clk[20]) begin
    variance_q20 <= variance_q18;
  end

  always_ff @(posedge stage_clk[21]) begin
    variance_i21 <= variance_i19;
    negated21 <= negated19;
  end

  // 21, reciprocal of the determinant, once for each multiplier, and the operand v_Q then v_I
  logic [15:0] recip21;
  logic [15:0] recip_b21;
  logic [23:0] inverse_operand;

  always_ff @(posedge shared_clk[21]) begin
    recip21 <= recip(det_fraction20);
    inverse_operand <= valid[21] ? variance_i21 : variance_q20;
  end

  always_ff @(posedge stage_clk[21]) begin
    recip_b21 <= recip(det_fraction20);
  end

  // the exponent of D for the scaling, and as a mask of the bits above its range
  logic [5:0]  det_msb22;
  logic [5:0]  det_msb23;
  logic [35:0] det_mask23;

  always_ff @(posedge stage_clk[22]) begin
    det_msb22 <= det_msb20;
  end

  always_ff @(posedge stage_clk[23]) begin
    det_msb23 <= det_msb22;
    det_mask23 <= '1 << det_msb22;
  end

  // 22, v_Q x rD then v_I x rD, and -cov x rD on the multiplier of S_IQ
  logic [45:0] inverse_sum;
  logic [45:0] inverse_carry;
  logic [45:0] inverse_pair [2];
  logic [45:0] negated_pair [2];

  srq_booth_multiplier #(
    .MULTIPLICAND_BITS   (24),
    .MULTIPLICAND_SIGNED (1'b0),
    .MULTIPLIER_BITS     (16),
    .MULTIPLIER_SIGNED   (1'b0),
    .PRODUCT_BITS        (46),
    .ADDEND_ROW          (1'b0)
  ) inverse_product (
    .multiplicand (inverse_operand),
    .multiplier   (recip21),
    .addend       ('0),
    .sum          (inverse_sum),
    .carry        (inverse_carry)
  );

  // S_IQ x y1 at stage 9 and -cov x rD at stage 22 share one multiplier,
  // because 13 stages apart they never fall in the same cycle
  logic signed [24:0]           shared_x;
  logic signed [CROSS_BITS-1:0] shared_y;
  logic [45:0]                  shared_addend;

  assign shared_x = valid[21] ? negated21 : $signed({1'b0, y1_8});
  assign shared_y = valid[21] ? $signed(CROSS_BITS'(recip_b21)) : cross_operand;
  assign shared_addend = valid[21] ? '0 : 46'({weight_onehot8, 2'd0});

  srq_booth_multiplier #(
    .MULTIPLICAND_BITS   (25),
    .MULTIPLICAND_SIGNED (1'b1),
    .MULTIPLIER_BITS     (CROSS_BITS),
    .MULTIPLIER_SIGNED   (1'b1),
    .PRODUCT_BITS        (46),
    .ADDEND_ROW          (1'b1)
  ) cross_product (
    .multiplicand (shared_x),
    .multiplier   (shared_y),
    .addend       (shared_addend),
    .sum          (cross_sum),
    .carry        (cross_carry)
  );

  always_ff @(posedge shared_clk[22]) begin
    inverse_pair[0] <= inverse_sum;
    inverse_pair[1] <= inverse_carry;
  end

  always_ff @(posedge stage_clk[22]) begin
    negated_pair[0] <= cross_sum;
    negated_pair[1] <= cross_carry;
  end

  // 23, the products z x rD
  logic [45:0] inverse_full23;
  logic [45:0] negated_full23;

  always_ff @(posedge shared_clk[23]) begin
    inverse_full23 <= inverse_pair[0] + inverse_pair[1];
  end

  always_ff @(posedge stage_clk[23]) begin
    negated_full23 <= negated_pair[0] + negated_pair[1];
  end

  // 24, R(z) = ((8 z rD >>> m) + 1) >>> 1 for every m, then the range: a then c, and b
  logic signed [12:0]  inverse_quotient;
  logic signed [12:0]  negated_quotient;
  logic                inverse_over;
  logic                negated_over;
  logic signed [12:0]  inverse_rounded;
  logic signed [12:0]  negated_rounded;
  logic                inverse_fits;
  logic                negated_fits;
  logic [INV_BITS-1:0] inverse24;
  logic [INV_BITS-1:0] inverse_b24;

  assign inverse_quotient = 13'($signed({inverse_full23, 3'b000}) >>> det_msb23);
  assign negated_quotient = 13'($signed({negated_full23, 3'b000}) >>> det_msb23);
  assign inverse_over = |((inverse_full23[44:9] ^ {36{inverse_full23[45]}}) & det_mask23);
  assign negated_over = |((negated_full23[44:9] ^ {36{negated_full23[45]}}) & det_mask23);
  assign inverse_rounded = 13'((14'(inverse_quotient) + 14'sd1) >>> 1);
  assign negated_rounded = 13'((14'(negated_quotient) + 14'sd1) >>> 1);
  assign inverse_fits = ~inverse_over & (inverse_rounded >= 13'sd1) & (inverse_rounded <= 13'sd1023);
  assign negated_fits = ~negated_over & (negated_rounded >= -13'sd512) & (negated_rounded <= 13'sd511);

  always_ff @(posedge shared_clk[24]) begin
    inverse24 <= inverse_rounded[INV_BITS-1:0];
  end

  always_ff @(posedge stage_clk[24]) begin
    inverse_b24 <= negated_rounded[INV_BITS-1:0];
  end

  // 25 and 26, b^2 then a x c, b being ready a cycle before c
  logic [INV_BITS-1:0] inverse_a25;
  logic [10:0]         form_x;
  logic [10:0]         form_y;
  logic [20:0]         form_sum;
  logic [20:0]         form_carry;
  logic [20:0]         form_pair [2];

  always_ff @(posedge stage_clk[25]) begin
    inverse_a25 <= inverse24;
  end

  assign form_x = valid[25] ? {1'b0, inverse_a25} : {inverse_b24[INV_BITS-1], inverse_b24};
  assign form_y = valid[25] ? {1'b0, inverse24} : {inverse_b24[INV_BITS-1], inverse_b24};

  srq_booth_multiplier #(
    .MULTIPLICAND_BITS   (11),
    .MULTIPLICAND_SIGNED (1'b1),
    .MULTIPLIER_BITS     (11),
    .MULTIPLIER_SIGNED   (1'b1),
    .PRODUCT_BITS        (21),
    .ADDEND_ROW          (1'b0)
  ) form_product (
    .multiplicand (form_x),
    .multiplier   (form_y),
    .addend       ('0),
    .sum          (form_sum),
    .carry        (form_carry)
  );

  always_ff @(posedge shared_clk[25]) begin
    form_pair[0] <= form_sum;
    form_pair[1] <= form_carry;
  end

  // 26 and 27, E = a x c - b^2
  logic [20:0]           square_b26;
  logic [2*INV_BITS-1:0] inverses26;
  logic [20:0]           form_majority;
  logic signed [20:0]    form;
  logic [3*INV_BITS-1:0] inverses27;
  logic signed [20:0]    form27;

  always_ff @(posedge stage_clk[26]) begin
    square_b26 <= form_pair[0] + form_pair[1];
    inverses26 <= {inverse24, inverse_b24};
  end

  assign form_majority = (form_pair[0] & form_pair[1]) | (form_pair[0] & ~square_b26) | (form_pair[1] & ~square_b26);
  assign form = (form_pair[0] ^ form_pair[1] ^ ~square_b26) + 21'({form_majority, 1'b1});

  always_ff @(posedge stage_clk[27]) begin
    inverses27 <= {inverses26, inverse_a25};
    form27 <= form;
  end

  // 28, normalize the form's determinant
  logic [20:0] form_norm;
  logic [4:0]  form_msb28;
  logic [5:0]  form_fraction28;

  assign form_norm = normalize(48'(form27[19:0]));

  always_ff @(posedge stage_clk[28]) begin
    form_msb28 <= form_norm[19:15];
    form_fraction28 <= form_norm[14:9];
  end

  // carried to the record: log-weight ratio and means, one register every second stage
  logic signed [11:0]     ratio [13];
  logic [2*MEAN_BITS-1:0] means [8];

  assign ratio[0] = ratio3;
  assign means[0] = means13;

  for (genvar hop = 1; hop < 13; hop++) begin : g_carry_ratio
    logic signed [11:0] value;

    always_ff @(posedge stage_clk[3 + 2 * hop]) begin
      value <= ratio[hop-1];
    end

    assign ratio[hop] = value;
  end

  for (genvar hop = 1; hop < 8; hop++) begin : g_carry_means
    logic [2*MEAN_BITS-1:0] value;

    always_ff @(posedge stage_clk[13 + 2 * hop]) begin
      value <= means[hop-1];
    end

    assign means[hop] = value;
  end

  // 29, constant term and the new record, the constant always fits its field
  logic signed [13:0]           constant_sum;
  logic signed [CONST_BITS-1:0] constant_term;
  logic [WORD_BITS-1:0]         refit29;

  assign constant_sum = (14'(ratio[12]) <<< 1) + 14'(e64(form_msb28)) + 14'(lt64(form_fraction28)) + 14'sd2;
  assign constant_term = CONST_BITS'(constant_sum >>> 2);

  always_ff @(posedge stage_clk[29]) begin
    refit29 <= {constant_term, inverses27, means[7]};
  end

  // a record that fails a check keeps the previous one
  logic [LAST:1] keep;

  for (genvar stage = 1; stage <= LAST; stage++) begin : g_keep
    logic fail;
    logic value;

    if (stage == 1) begin : g_weight
      assign fail = light;
    end else if (stage == 20) begin : g_det
      assign fail = ~det_positive;
    end else if (stage == 24) begin : g_range_ab
      assign fail = ~inverse_fits | ~negated_fits;
    end else if (stage == 25) begin : g_range_c
      assign fail = ~inverse_fits;
    end else if (stage == 28) begin : g_form
      assign fail = form27[20] | (form27 == '0);
    end else begin : g_pass
      assign fail = 1'b0;
    end

    if (stage == 1) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        value <= fail;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        value <= keep[stage-1] | fail;
      end
    end

    assign keep[stage] = value;
  end

  // bits that a stage does not use
  logic unused_bits;

  assign unused_bits = ^{weight_norm[20], total_norm[20], total_norm[8:0], det_norm[7:0], form_norm[20],
                         form_norm[8:0], refined[47], refined[22:0], mean_full10[5:0], moment_full10[2:0],
                         cross_full11[2:0], square_full[41:39], square_full[15:0], mixed_full[41:40],
                         mixed_full[15:0], det_product17[48], inverse_rounded[12:10], negated_rounded[12:10],
                         weight_mask12[19], shared_clk[20:18]};

  // previous record and scale, read so that they arrive with the result
  logic [GLOBAL_QUBIT_BITS-1:0] read_qubit;
  logic [1:0]                   read_klass;
  logic [GLOBAL_QUBIT_BITS-1:0] scale_qubit;
  logic [1:0]                   scale_klass;
  logic [WORD_BITS-1:0]         kept;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_qubit <= '0;
      read_klass <= '0;
    end else if (start) begin
      read_qubit <= '0;
      read_klass <= '0;
    end else if (valid[READ_STAGE]) begin
      if (read_klass == LAST_CLASS) begin
        read_klass <= '0;
        read_qubit <= read_qubit + 1'b1;
      end else begin
        read_klass <= read_klass + 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (valid[READ_STAGE]) begin
      scale_qubit <= read_qubit;
      scale_klass <= read_klass;
    end
  end

  assign scale_address = scale_qubit;

  for (genvar k = 0; k < CLASSES; k++) begin : g_param_read
    assign param_read_enable[k] = valid[SCALE_STAGE] & (scale_klass == 2'(k));
  end

  assign param_read_address = scale_qubit;

  always_ff @(posedge core_clk) begin
    if (valid[SCALE_STAGE]) begin
      record_qubit <= scale_qubit;
      record_class <= scale_klass;
    end
  end

  assign record_valid = valid[LAST];
  assign kept = (record_class == 2'd0) ? param_data[0] : (record_class == 2'd1) ? param_data[1] : param_data[2];
  assign record = keep[LAST] ? kept : refit29;
  assign done = record_valid & (record_qubit == LAST_QUBIT) & (record_class == LAST_CLASS);

endmodule
