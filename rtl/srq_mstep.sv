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
  localparam int SUMS = 5;
  localparam int SUM_BITS = 22;

  // Every product is built from unsigned nibble products, one stage for the
  // nibbles and one or two for their sum, because a wider partial product does
  // not fit a cycle at SS. A signed operand enters as its two's complement
  // pattern, and its sign is corrected by one more term of the sum.

  // leading one of a positive value, with the fifteen bits below it
  function automatic logic [20:0] normalize(input logic [47:0] value);
    logic [47:0] seen;
    logic [47:0] lead;
    logic [5:0]  index;
    logic [14:0] fraction;
    seen = value;
    for (int step = 1; step < 48; step = 2 * step) begin
      seen = seen | (seen >> step);
    end
    lead = seen & ~(seen >> 1);
    index = '0;
    fraction = '0;
    for (int p = 0; p < 48; p++) begin
      index = index | ({6{lead[p]}} & 6'(p));
      for (int j = 0; j < 15; j++) begin
        if (p > j) begin
          fraction[14 - j] = fraction[14 - j] | (lead[p] & value[p - 1 - j]);
        end
      end
    end
    return {index, fraction};
  endfunction

  // issue, one class record a cycle, qubit-major
  logic                         issuing;
  logic [GLOBAL_QUBIT_BITS-1:0] issue_qubit;
  logic [1:0]                   issue_class;
  logic                         issue_last;

  assign issue_last = (issue_qubit == GLOBAL_QUBIT_BITS'(QUBITS - 1)) & (issue_class == 2'(CLASSES - 1));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      issuing <= 1'b0;
      issue_qubit <= '0;
      issue_class <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      issue_qubit <= '0;
      issue_class <= '0;
    end else if (issuing) begin
      issuing <= ~issue_last;
      if (issue_class == 2'(CLASSES - 1)) begin
        issue_class <= '0;
        issue_qubit <= issue_qubit + 1'b1;
      end else begin
        issue_class <= issue_class + 2'd1;
      end
    end
  end

  // word A of every class and word B of this class
  for (genvar k = 0; k < CLASSES; k++) begin : g_read
    assign stats_read_enable[k] = issuing;
    assign stats_read_enable[CLASSES + k] = issuing & (issue_class == 2'(k));
  end

  assign stats_read_address = issue_qubit;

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
      read_valid <= {read_valid[0], issuing};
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

  // fields carried beside the stages, indexed by stage
  logic [SUMS*SUM_BITS-1:0]      sums [1:9];
  logic [4:0]                    weight_msb [2:12];
  logic [15:0]                   y0 [3:6];
  logic signed [11:0]            log_ratio [4:33];
  logic [71:0]                   moments [14:17];
  logic [2*MEAN_BITS-1:0]        means [15:33];
  logic [23:0]                   variance_i [18:24];
  logic [23:0]                   variance_q [18:24];
  logic [24:0]                   negated [18:24];
  logic [5:0]                    det_msb [23:27];
  logic [3*INV_BITS-1:0]         inverses [29:33];
  logic [LAST:1]                 keep;
  logic                          unused_bits;

  // 1, select the class, total weight, weight floor
  logic [1:0]                    klass;
  logic [WORD_BITS-1:0]          word_a;
  logic [WORD_BITS-1:0]          word_b;
  logic [WEIGHT_BITS-1:0]        weight1;
  logic [WEIGHT_BITS+1:0]        total1;
  logic [SUMS*SUM_BITS-1:0]      sums1;
  logic                          keep1;

  assign klass = read_class[1];
  assign word_a = stats_data[klass];
  assign word_b = stats_data[3'(CLASSES) + 3'(klass)];

  // sums in the order S_I, S_Q, S_II, S_IQ, S_QQ, each as a 22-bit pattern
  always_ff @(posedge stage_clk[1]) begin
    weight1 <= word_a[0 +: WEIGHT_BITS];
    total1 <= (WEIGHT_BITS + 2)'(stats_data[0][0 +: WEIGHT_BITS])
            + (WEIGHT_BITS + 2)'(stats_data[1][0 +: WEIGHT_BITS])
            + (WEIGHT_BITS + 2)'(stats_data[2][0 +: WEIGHT_BITS]);
    sums1 <= {1'b0, word_b[SQUARE_BITS + CROSS_BITS +: SQUARE_BITS],
              word_b[SQUARE_BITS +: CROSS_BITS],
              1'b0, word_b[0 +: SQUARE_BITS],
              word_a[WEIGHT_BITS + FIRST_BITS +: FIRST_BITS],
              word_a[WEIGHT_BITS +: FIRST_BITS]};
    keep1 <= (word_a[0 +: WEIGHT_BITS] == '0)
           | (16'(word_a[WEIGHT_FRACTION_BITS +: WEIGHT_BITS - WEIGHT_FRACTION_BITS]) < wfloor);
  end

  assign sums[1] = sums1;
  assign keep[1] = keep1;

  // 2, normalize the weight to 2^15 <= M < 2^16, and the total for its logarithm
  logic [20:0]                   weight_norm;
  logic [20:0]                   total_norm;
  logic [4:0]                    weight_msb2;
  logic [15:0]                   mantissa2;
  logic [4:0]                    total_msb2;
  logic [5:0]                    total_fraction2;

  assign weight_norm = normalize(48'(weight1));
  assign total_norm = normalize(48'(total1));

  always_ff @(posedge stage_clk[2]) begin
    weight_msb2 <= weight_norm[19:15];
    mantissa2 <= {1'b1, weight_norm[14:0]};
    total_msb2 <= total_norm[19:15];
    total_fraction2 <= total_norm[14:9];
  end

  assign weight_msb[2] = weight_msb2;

  // 3, first reciprocal and the logarithms by table
  logic [15:0]                   y0_3;
  logic [15:0]                   mantissa3;
  logic [10:0]                   weight_log3;
  logic [10:0]                   total_log3;

  always_ff @(posedge stage_clk[3]) begin
    y0_3 <= recip(mantissa2[14:8]);
    mantissa3 <= mantissa2;
    weight_log3 <= 11'(e64(weight_msb[2])) + 11'(lt64(mantissa2[14:9]));
    total_log3 <= 11'(e64(total_msb2)) + 11'(lt64(total_fraction2));
  end

  assign y0[3] = y0_3;

  // 4, Newton step, nibble products of M x y0
  logic [3:0][19:0]              newton4;
  logic signed [11:0]            log_ratio4;

  always_ff @(posedge stage_clk[4]) begin
    for (int j = 0; j < 4; j++) begin
      newton4[j] <= mantissa3 * y0[3][4 * j +: 4];
    end
    log_ratio4 <= $signed({1'b0, weight_log3}) - $signed({1'b0, total_log3});
  end

  assign log_ratio[4] = log_ratio4;

  // 5, M x y0, below 2^32
  logic [31:0]                   newton5;

  always_ff @(posedge stage_clk[5]) begin
    newton5 <= 32'(newton4[0]) + (32'(newton4[1]) << 4) + (32'(newton4[2]) << 8) + (32'(newton4[3]) << 12);
  end

  // 6, 2^32 - M x y0, which is positive and below 2^32
  logic [31:0]                   error6;

  always_ff @(posedge stage_clk[6]) begin
    error6 <= 32'd0 - newton5;
  end

  // 7, nibble products of (2^32 - M x y0) x y0
  logic [3:0][35:0]              refine7;

  always_ff @(posedge stage_clk[7]) begin
    for (int j = 0; j < 4; j++) begin
      refine7[j] <= error6 * y0[6][4 * j +: 4];
    end
  end

  // 8, pairs of nibble products
  logic [1:0][39:0]              refine8;

  always_ff @(posedge stage_clk[8]) begin
    for (int j = 0; j < 2; j++) begin
      refine8[j] <= 40'(refine7[2 * j]) + (40'(refine7[2 * j + 1]) << 4);
    end
  end

  // 9, y1, the weight's reciprocal as y1 x 2^-(24 + n), below 2^24
  logic [47:0]                   refined;
  logic [23:0]                   y1_9;

  assign refined = 48'(refine8[0]) + (48'(refine8[1]) << 8);

  always_ff @(posedge stage_clk[9]) begin
    y1_9 <= 24'(refined >> 23);
  end

  // 10 to 12, products of the sums and y1, two's complement in 46 bits
  logic [SUMS-1:0][SUM_BITS-1:0] sum9;
  logic [SUMS-1:0]               sum_negative9;
  logic [23:0]                   y1_10;
  logic [SUMS-1:0][45:0]         product12;

  assign sum9 = sums[9];
  assign sum_negative9 = {1'b0, sum9[3][SUM_BITS-1], 1'b0, sum9[1][SUM_BITS-1], sum9[0][SUM_BITS-1]};

  always_ff @(posedge stage_clk[10]) begin
    y1_10 <= y1_9;
  end

  for (genvar s = 0; s < SUMS; s++) begin : g_scaled
    logic [5:0][25:0] nibble10;
    logic             negative10;
    logic [1:0][33:0] triple11;
    logic [45:0]      product;

    always_ff @(posedge stage_clk[10]) begin
      for (int j = 0; j < 6; j++) begin
        nibble10[j] <= sum9[s] * y1_9[4 * j +: 4];
      end
      negative10 <= sum_negative9[s];
    end

    // the upper three take the sign correction -(y1 << 22)
    always_ff @(posedge stage_clk[11]) begin
      triple11[0] <= 34'(nibble10[0]) + (34'(nibble10[1]) << 4) + (34'(nibble10[2]) << 8);
      triple11[1] <= 34'(nibble10[3]) + (34'(nibble10[4]) << 4) + (34'(nibble10[5]) << 8)
                   - (negative10 ? (34'(y1_10) << 10) : 34'd0);
    end

    always_ff @(posedge stage_clk[12]) begin
      product <= 46'(triple11[0]) + (46'(triple11[1]) << 12);
    end

    assign product12[s] = product;
  end

  // 13, scale by the weight's exponent one bit above the rounding point, saturated
  logic signed [45:0]            shifted_i;
  logic signed [45:0]            shifted_q;
  logic [44:0]                   shifted_ii;
  logic signed [45:0]            shifted_iq;
  logic [44:0]                   shifted_qq;
  logic signed [21:0]            scaled_i13;
  logic signed [21:0]            scaled_q13;
  logic [25:0]                   scaled_ii13;
  logic signed [25:0]            scaled_iq13;
  logic [25:0]                   scaled_qq13;

  assign shifted_i = ($signed(product12[0]) >>> 5) >>> weight_msb[12];
  assign shifted_q = ($signed(product12[1]) >>> 5) >>> weight_msb[12];
  assign shifted_ii = (45'(product12[2]) >> 2) >> weight_msb[12];
  assign shifted_iq = ($signed(product12[3]) >>> 2) >>> weight_msb[12];
  assign shifted_qq = (45'(product12[4]) >> 2) >> weight_msb[12];

  always_ff @(posedge stage_clk[13]) begin
    scaled_i13 <= (shifted_i > 46'sh1f_ffff) ? 22'sh1f_ffff : (shifted_i < -46'sh20_0000) ? -22'sh20_0000 : 22'(shifted_i);
    scaled_q13 <= (shifted_q > 46'sh1f_ffff) ? 22'sh1f_ffff : (shifted_q < -46'sh20_0000) ? -22'sh20_0000 : 22'(shifted_q);
    scaled_ii13 <= (shifted_ii > 45'h3ff_ffff) ? 26'h3ff_ffff : 26'(shifted_ii);
    scaled_iq13 <= (shifted_iq > 46'sh1ff_ffff) ? 26'sh1ff_ffff : (shifted_iq < -46'sh200_0000) ? -26'sh200_0000 : 26'(shifted_iq);
    scaled_qq13 <= (shifted_qq > 45'h3ff_ffff) ? 26'h3ff_ffff : 26'(shifted_qq);
  end

  // 14, round and clamp: means with eight fraction bits, second moments
  logic signed [21:0]            rounded_i;
  logic signed [21:0]            rounded_q;
  logic [25:0]                   rounded_ii;
  logic signed [25:0]            rounded_iq;
  logic [25:0]                   rounded_qq;
  logic signed [19:0]            fine_i14;
  logic signed [19:0]            fine_q14;
  logic [23:0]                   moment_ii14;
  logic [23:0]                   moment_iq14;
  logic [23:0]                   moment_qq14;

  assign rounded_i = 22'((23'(scaled_i13) + 23'sd1) >>> 1);
  assign rounded_q = 22'((23'(scaled_q13) + 23'sd1) >>> 1);
  assign rounded_ii = 26'((27'(scaled_ii13) + 27'd1) >> 1);
  assign rounded_iq = 26'((27'(scaled_iq13) + 27'sd1) >>> 1);
  assign rounded_qq = 26'((27'(scaled_qq13) + 27'd1) >> 1);

  always_ff @(posedge stage_clk[14]) begin
    fine_i14 <= (rounded_i > 22'sh7_ffff) ? 20'sh7_ffff : (rounded_i < -22'sh8_0000) ? -20'sh8_0000 : 20'(rounded_i);
    fine_q14 <= (rounded_q > 22'sh7_ffff) ? 20'sh7_ffff : (rounded_q < -22'sh8_0000) ? -20'sh8_0000 : 20'(rounded_q);
    moment_ii14 <= (rounded_ii > 26'hff_ffff) ? 24'hff_ffff : 24'(rounded_ii);
    moment_iq14 <= (rounded_iq > 26'sh7f_ffff) ? 24'h7f_ffff : (rounded_iq < -26'sh80_0000) ? 24'h80_0000 : 24'(rounded_iq);
    moment_qq14 <= (rounded_qq > 26'hff_ffff) ? 24'hff_ffff : 24'(rounded_qq);
  end

  assign moments[14] = {moment_qq14, moment_iq14, moment_ii14};

  // 15, means, nibble products of the fine means
  logic signed [20:0]            coarse_i;
  logic signed [20:0]            coarse_q;
  logic signed [MEAN_BITS-1:0]   mean_i;
  logic signed [MEAN_BITS-1:0]   mean_q;
  logic [2*MEAN_BITS-1:0]        means15;
  logic [4:0][23:0]              square_i15;
  logic [4:0][23:0]              square_q15;
  logic [4:0][23:0]              cross15;
  logic [19:0]                   fine_i15;
  logic [19:0]                   fine_q15;

  assign coarse_i = (21'(fine_i14) + 21'sd128) >>> 8;
  assign coarse_q = (21'(fine_q14) + 21'sd128) >>> 8;
  assign mean_i = (coarse_i > 21'sd2047) ? 12'sd2047 : 12'(coarse_i);
  assign mean_q = (coarse_q > 21'sd2047) ? 12'sd2047 : 12'(coarse_q);

  always_ff @(posedge stage_clk[15]) begin
    means15 <= {mean_q, mean_i};
    for (int j = 0; j < 5; j++) begin
      square_i15[j] <= $unsigned(fine_i14) * fine_i14[4 * j +: 4];
      square_q15[j] <= $unsigned(fine_q14) * fine_q14[4 * j +: 4];
      cross15[j] <= $unsigned(fine_i14) * fine_q14[4 * j +: 4];
    end
    fine_i15 <= fine_i14;
    fine_q15 <= fine_q14;
  end

  assign means[15] = means15;

  // 16, nibble products in two groups, with the rounding 2^15 and the sign corrections
  logic [1:0][32:0]              square_i16;
  logic [1:0][32:0]              square_q16;
  logic [1:0][32:0]              cross16;

  // for a 20-bit x, x^2 = u^2 - s (u << 21) and x y = u v - s (v << 20) - t (u << 20), modulo 2^40
  always_ff @(posedge stage_clk[16]) begin
    square_i16[0] <= 33'(square_i15[0]) + (33'(square_i15[1]) << 4) + (33'(square_i15[2]) << 8) + 33'd32768;
    square_i16[1] <= 33'(square_i15[3]) + (33'(square_i15[4]) << 4) - (fine_i15[19] ? (33'(fine_i15) << 9) : 33'd0);
    square_q16[0] <= 33'(square_q15[0]) + (33'(square_q15[1]) << 4) + (33'(square_q15[2]) << 8) + 33'd32768;
    square_q16[1] <= 33'(square_q15[3]) + (33'(square_q15[4]) << 4) - (fine_q15[19] ? (33'(fine_q15) << 9) : 33'd0);
    cross16[0] <= 33'(cross15[0]) + (33'(cross15[1]) << 4) + (33'(cross15[2]) << 8) + 33'd32768;
    cross16[1] <= 33'(cross15[3]) + (33'(cross15[4]) << 4) - (fine_i15[19] ? (33'(fine_q15) << 8) : 33'd0)
                - (fine_q15[19] ? (33'(fine_i15) << 8) : 33'd0);
  end

  // 17, squares and product of the means, rounded to whole LSB^2
  logic [39:0]                   square_i;
  logic [39:0]                   square_q;
  logic [39:0]                   cross_product;
  logic [22:0]                   square_i17;
  logic [22:0]                   square_q17;
  logic [23:0]                   cross17;

  assign square_i = 40'(square_i16[0]) + (40'(square_i16[1]) << 12);
  assign square_q = 40'(square_q16[0]) + (40'(square_q16[1]) << 12);
  assign cross_product = 40'(cross16[0]) + (40'(cross16[1]) << 12);

  always_ff @(posedge stage_clk[17]) begin
    square_i17 <= 23'(square_i >> 16);
    square_q17 <= 23'(square_q >> 16);
    cross17 <= 24'(cross_product >> 16);
  end

  // 18, variances with the floor, covariance
  logic [23:0]                   moment_ii17;
  logic signed [23:0]            moment_iq17;
  logic [23:0]                   moment_qq17;
  logic signed [25:0]            spread_i;
  logic signed [25:0]            spread_q;
  logic signed [24:0]            covariance;
  logic signed [24:0]            covariance_negated;
  logic [23:0]                   variance_i18;
  logic [23:0]                   variance_q18;
  logic [24:0]                   negated18;
  logic [23:0]                   magnitude18;

  assign {moment_qq17, moment_iq17, moment_ii17} = moments[17];
  assign spread_i = $signed({2'b00, moment_ii17}) - $signed({3'b000, square_i17}) + $signed({10'd0, vfloor});
  assign spread_q = $signed({2'b00, moment_qq17}) - $signed({3'b000, square_q17}) + $signed({10'd0, vfloor});
  assign covariance = 25'(moment_iq17) - 25'($signed(cross17));
  assign covariance_negated = 25'($signed(cross17)) - 25'(moment_iq17);

  always_ff @(posedge stage_clk[18]) begin
    variance_i18 <= (spread_i < 26'sd1) ? 24'd1 : (spread_i > 26'sh0ff_ffff) ? 24'hff_ffff : 24'(spread_i);
    variance_q18 <= (spread_q < 26'sd1) ? 24'd1 : (spread_q > 26'sh0ff_ffff) ? 24'hff_ffff : 24'(spread_q);
    negated18 <= covariance_negated;
    magnitude18 <= covariance[24] ? 24'(covariance_negated) : 24'(covariance);
  end

  assign variance_i[18] = variance_i18;
  assign variance_q[18] = variance_q18;
  assign negated[18] = negated18;

  // 19, nibble products of the determinant
  logic [5:0][27:0]              det_v19;
  logic [5:0][27:0]              det_c19;

  always_ff @(posedge stage_clk[19]) begin
    for (int j = 0; j < 6; j++) begin
      det_v19[j] <= variance_i18 * variance_q18[4 * j +: 4];
      det_c19[j] <= magnitude18 * magnitude18[4 * j +: 4];
    end
  end

  // 20, nibble products in two groups
  logic [1:0][35:0]              det_v20;
  logic [1:0][35:0]              det_c20;

  always_ff @(posedge stage_clk[20]) begin
    for (int j = 0; j < 2; j++) begin
      det_v20[j] <= 36'(det_v19[3 * j]) + (36'(det_v19[3 * j + 1]) << 4) + (36'(det_v19[3 * j + 2]) << 8);
      det_c20[j] <= 36'(det_c19[3 * j]) + (36'(det_c19[3 * j + 1]) << 4) + (36'(det_c19[3 * j + 2]) << 8);
    end
  end

  // 21, v_I x v_Q and cov^2
  logic [47:0]                   det_v21;
  logic [47:0]                   det_c21;

  always_ff @(posedge stage_clk[21]) begin
    det_v21 <= 48'(det_v20[0]) + (48'(det_v20[1]) << 12);
    det_c21 <= 48'(det_c20[0]) + (48'(det_c20[1]) << 12);
  end

  // 22, determinant
  logic signed [48:0]            det22;

  always_ff @(posedge stage_clk[22]) begin
    det22 <= $signed({1'b0, det_v21}) - $signed({1'b0, det_c21});
  end

  // 23, normalize the determinant
  logic [20:0]                   det_norm;
  logic [5:0]                    det_msb23;
  logic [6:0]                    det_fraction23;
  logic                          det_positive23;

  assign det_norm = normalize(det22[47:0]);

  always_ff @(posedge stage_clk[23]) begin
    det_msb23 <= det_norm[20:15];
    det_fraction23 <= det_norm[14:8];
    det_positive23 <= ~det22[48] & (det22 != '0);
  end

  assign det_msb[23] = det_msb23;

  // 24, reciprocal of the determinant
  logic [15:0]                   recip24;

  always_ff @(posedge stage_clk[24]) begin
    recip24 <= recip(det_fraction23);
  end

  // 25, nibble products of the inverse terms
  logic [3:0][27:0]              inverse_a25;
  logic [3:0][27:0]              inverse_c25;
  logic [3:0][28:0]              inverse_b25;
  logic [15:0]                   recip25;
  logic                          negated_negative25;

  always_ff @(posedge stage_clk[25]) begin
    for (int j = 0; j < 4; j++) begin
      inverse_a25[j] <= variance_q[24] * recip24[4 * j +: 4];
      inverse_c25[j] <= variance_i[24] * recip24[4 * j +: 4];
      inverse_b25[j] <= negated[24] * recip24[4 * j +: 4];
    end
    recip25 <= recip24;
    negated_negative25 <= negated[24][24];
  end

  // 26, pairs, with the sign correction -(rD << 25) of -cov
  logic [1:0][31:0]              inverse_a26;
  logic [1:0][31:0]              inverse_c26;
  logic [1:0][32:0]              inverse_b26;

  always_ff @(posedge stage_clk[26]) begin
    for (int j = 0; j < 2; j++) begin
      inverse_a26[j] <= 32'(inverse_a25[2 * j]) + (32'(inverse_a25[2 * j + 1]) << 4);
      inverse_c26[j] <= 32'(inverse_c25[2 * j]) + (32'(inverse_c25[2 * j + 1]) << 4);
    end
    inverse_b26[0] <= 33'(inverse_b25[0]) + (33'(inverse_b25[1]) << 4);
    inverse_b26[1] <= 33'(inverse_b25[2]) + (33'(inverse_b25[3]) << 4)
                    - (negated_negative25 ? (33'(recip25) << 17) : 33'd0);
  end

  // 27, inverse terms before scaling, two's complement in 41 bits
  logic [40:0]                   unscaled_a27;
  logic [40:0]                   unscaled_b27;
  logic [40:0]                   unscaled_c27;

  always_ff @(posedge stage_clk[27]) begin
    unscaled_a27 <= 41'(inverse_a26[0]) + (41'(inverse_a26[1]) << 8);
    unscaled_b27 <= 41'(inverse_b26[0]) + (41'(inverse_b26[1]) << 8);
    unscaled_c27 <= 41'(inverse_c26[0]) + (41'(inverse_c26[1]) << 8);
  end

  // 28, scale by 2^(3 - m), kept to 13 bits with a flag for the values that do not fit
  logic signed [43:0]            shifted_a;
  logic signed [43:0]            shifted_b;
  logic signed [43:0]            shifted_c;
  logic signed [12:0]            term_a28;
  logic signed [12:0]            term_b28;
  logic signed [12:0]            term_c28;
  logic                          round28;
  logic                          overflow28;

  assign shifted_a = $signed({unscaled_a27, 3'b000}) >>> det_msb[27];
  assign shifted_b = $signed({unscaled_b27, 3'b000}) >>> det_msb[27];
  assign shifted_c = $signed({unscaled_c27, 3'b000}) >>> det_msb[27];

  always_ff @(posedge stage_clk[28]) begin
    term_a28 <= shifted_a[12:0];
    term_b28 <= shifted_b[12:0];
    term_c28 <= shifted_c[12:0];
    round28 <= det_msb[27] >= 6'd3;
    overflow28 <= ((shifted_a[43:12] != '0) & (shifted_a[43:12] != '1))
                | ((shifted_b[43:12] != '0) & (shifted_b[43:12] != '1))
                | ((shifted_c[43:12] != '0) & (shifted_c[43:12] != '1));
  end

  // 29, round and range of the inverse terms
  logic signed [12:0]            inverse_a;
  logic signed [12:0]            inverse_b;
  logic signed [12:0]            inverse_c;
  logic [3*INV_BITS-1:0]         inverses29;
  logic                          in_range29;

  assign inverse_a = 13'((14'(term_a28) + $signed({13'd0, round28})) >>> 1);
  assign inverse_b = 13'((14'(term_b28) + $signed({13'd0, round28})) >>> 1);
  assign inverse_c = 13'((14'(term_c28) + $signed({13'd0, round28})) >>> 1);

  always_ff @(posedge stage_clk[29]) begin
    inverses29 <= {inverse_c[INV_BITS-1:0], inverse_b[INV_BITS-1:0], inverse_a[INV_BITS-1:0]};
    in_range29 <= ~overflow28
                & (inverse_a >= 13'sd1) & (inverse_a <= 13'sd1023)
                & (inverse_c >= 13'sd1) & (inverse_c <= 13'sd1023)
                & (inverse_b >= -13'sd512) & (inverse_b <= 13'sd511);
  end

  assign inverses[29] = inverses29;

  // 30, products of the inverse terms, b as its pattern with its sign correction
  logic [INV_BITS-1:0]           inverse_a29;
  logic [INV_BITS-1:0]           inverse_b29;
  logic [INV_BITS-1:0]           inverse_c29;
  logic [19:0]                   product_ac30;
  logic [19:0]                   product_bb30;
  logic [20:0]                   correction_bb30;

  assign {inverse_c29, inverse_b29, inverse_a29} = inverses[29];

  // for a 10-bit b, b^2 = u^2 - (u[8:0] << 11) when b is negative
  always_ff @(posedge stage_clk[30]) begin
    product_ac30 <= inverse_a29 * inverse_c29;
    product_bb30 <= inverse_b29 * inverse_b29;
    correction_bb30 <= inverse_b29[INV_BITS-1] ? 21'({inverse_b29[INV_BITS-2:0], 11'd0}) : 21'd0;
  end

  // 31, determinant of the form
  logic signed [20:0]            form;
  logic [19:0]                   form31;
  logic                          form_positive31;

  assign form = $signed({1'b0, product_ac30}) - $signed({1'b0, product_bb30}) + $signed(correction_bb30);

  always_ff @(posedge stage_clk[31]) begin
    form31 <= form[19:0];
    form_positive31 <= form > 21'sd0;
  end

  // 32, normalize the form's determinant
  logic [20:0]                   form_norm;
  logic [4:0]                    form_msb32;
  logic [5:0]                    form_fraction32;

  assign form_norm = normalize(48'(form31));

  always_ff @(posedge stage_clk[32]) begin
    form_msb32 <= form_norm[19:15];
    form_fraction32 <= form_norm[14:9];
  end

  // 33, its logarithm
  logic [10:0]                   form_log33;

  always_ff @(posedge stage_clk[33]) begin
    form_log33 <= 11'(e64(form_msb32)) + 11'(lt64(form_fraction32));
  end

  // 34, constant term and the new record, the constant always fits its field
  logic signed [13:0]            constant_sum;
  logic signed [CONST_BITS-1:0]  constant_term;
  logic [WORD_BITS-1:0]          refit34;

  assign constant_sum = (14'(log_ratio[33]) <<< 1) + $signed({3'b000, form_log33}) + 14'sd2;
  assign constant_term = CONST_BITS'(constant_sum >>> 2);

  always_ff @(posedge stage_clk[34]) begin
    refit34 <= {constant_term, inverses[33], means[33]};
  end

  // normalized bits that a stage does not use
  assign unused_bits = ^{weight_norm[20], total_norm[20], total_norm[8:0], det_norm[7:0], form_norm[20], form_norm[8:0]};

  // a record that fails a check keeps the previous one
  for (genvar stage = 2; stage <= LAST; stage++) begin : g_keep
    logic fail;
    logic value;

    if (stage == 24) begin : g_det
      assign fail = ~det_positive23;
    end else if (stage == 30) begin : g_range
      assign fail = ~in_range29;
    end else if (stage == 32) begin : g_form
      assign fail = ~form_positive31;
    end else begin : g_pass
      assign fail = 1'b0;
    end

    always_ff @(posedge stage_clk[stage]) begin
      value <= keep[stage-1] | fail;
    end

    assign keep[stage] = value;
  end

  // carried fields
  for (genvar stage = 2; stage <= 9; stage++) begin : g_carry_sums
    logic [SUMS*SUM_BITS-1:0] value;

    always_ff @(posedge stage_clk[stage]) begin
      value <= sums[stage-1];
    end

    assign sums[stage] = value;
  end

  for (genvar stage = 3; stage <= 12; stage++) begin : g_carry_weight_msb
    logic [4:0] value;

    always_ff @(posedge stage_clk[stage]) begin
      value <= weight_msb[stage-1];
    end

    assign weight_msb[stage] = value;
  end

  for (genvar stage = 4; stage <= 6; stage++) begin : g_carry_y0
    logic [15:0] value;

    always_ff @(posedge stage_clk[stage]) begin
      value <= y0[stage-1];
    end

    assign y0[stage] = value;
  end

  for (genvar stage = 5; stage <= 33; stage++) begin : g_carry_log_ratio
    logic signed [11:0] value;

    always_ff @(posedge stage_clk[stage]) begin
      value <= log_ratio[stage-1];
    end

    assign log_ratio[stage] = value;
  end

  for (genvar stage = 15; stage <= 17; stage++) begin : g_carry_moments
    logic [71:0] value;

    always_ff @(posedge stage_clk[stage]) begin
      value <= moments[stage-1];
    end

    assign moments[stage] = value;
  end

  for (genvar stage = 16; stage <= 33; stage++) begin : g_carry_means
    logic [2*MEAN_BITS-1:0] value;

    always_ff @(posedge stage_clk[stage]) begin
      value <= means[stage-1];
    end

    assign means[stage] = value;
  end

  for (genvar stage = 19; stage <= 24; stage++) begin : g_carry_variance
    logic [23:0] value_i;
    logic [23:0] value_q;
    logic [24:0] value_negated;

    always_ff @(posedge stage_clk[stage]) begin
      value_i <= variance_i[stage-1];
      value_q <= variance_q[stage-1];
      value_negated <= negated[stage-1];
    end

    assign variance_i[stage] = value_i;
    assign variance_q[stage] = value_q;
    assign negated[stage] = value_negated;
  end

  for (genvar stage = 24; stage <= 27; stage++) begin : g_carry_det_msb
    logic [5:0] value;

    always_ff @(posedge stage_clk[stage]) begin
      value <= det_msb[stage-1];
    end

    assign det_msb[stage] = value;
  end

  for (genvar stage = 30; stage <= 33; stage++) begin : g_carry_inverses
    logic [3*INV_BITS-1:0] value;

    always_ff @(posedge stage_clk[stage]) begin
      value <= inverses[stage-1];
    end

    assign inverses[stage] = value;
  end

  // previous record and scale, read so that they arrive with the result
  logic [GLOBAL_QUBIT_BITS-1:0] read_qubit;
  logic [1:0]                   read_klass;
  logic [GLOBAL_QUBIT_BITS-1:0] scale_qubit;
  logic [1:0]                   scale_klass;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_qubit <= '0;
      read_klass <= '0;
    end else if (start) begin
      read_qubit <= '0;
      read_klass <= '0;
    end else if (valid[READ_STAGE]) begin
      if (read_klass == 2'(CLASSES - 1)) begin
        read_klass <= '0;
        read_qubit <= read_qubit + 1'b1;
      end else begin
        read_klass <= read_klass + 2'd1;
      end
    end
  end

  for (genvar k = 0; k < CLASSES; k++) begin : g_param_read
    assign param_read_enable[k] = valid[READ_STAGE] & (read_klass == 2'(k));
  end

  assign param_read_address = read_qubit;

  always_ff @(posedge core_clk) begin
    if (valid[READ_STAGE]) begin
      scale_qubit <= read_qubit;
      scale_klass <= read_klass;
    end
  end

  assign scale_address = scale_qubit;

  always_ff @(posedge core_clk) begin
    if (valid[SCALE_STAGE]) begin
      record_qubit <= scale_qubit;
      record_class <= scale_klass;
    end
  end

  assign record_valid = valid[LAST];
  assign record = keep[LAST] ? param_data[record_class] : refit34;
  assign done = record_valid & (record_qubit == GLOBAL_QUBIT_BITS'(QUBITS - 1)) & (record_class == 2'(CLASSES - 1));

endmodule
