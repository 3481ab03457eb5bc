module srq_stats_update
  import srq_pkg::*;
  import srq_top_pkg::*;
(
  input  logic                                     core_clk,
  input  logic                                     core_rst_n,
  input  logic                                     scan_en,
  input  logic [2:0]                               decay,

  input  logic                                     record_valid,
  input  logic [GLOBAL_QUBIT_BITS-1:0]             record_qubit,
  input  logic [SHOT_BITS-1:0]                     record,

  output logic                                     read_enable,
  output logic [SRAM_ADDR_BITS-1:0]                read_address,
  input  logic [STATS_MEMORIES-1:0][WORD_BITS-1:0] stats_data,
  output logic                                     write_enable,
  output logic [SRAM_ADDR_BITS-1:0]                write_address,
  output logic [STATS_MEMORIES-1:0][WORD_BITS-1:0] write_data,
  output logic                                     idle
);

  localparam int FIRST_TERM_BITS = SAMPLE_BITS + RESP_BITS + 1;
  localparam int TERM_BITS = 16;

  // Products are built from unsigned nibble products as in the M-step, with the
  // sign of I or Q corrected by one more term of the sum.
  logic [5:1] valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:1], record_valid};
    end
  end

  assign idle = ~(record_valid | (|valid));

  // 1, nibble products of the point and of the responsibilities
  logic [SAMPLE_BITS-1:0]            sample_i;
  logic [SAMPLE_BITS-1:0]            sample_q;
  logic [CLASSES-1:0][RESP_BITS-1:0] resp;

  assign sample_i = record[SHOT_I_LSB +: SAMPLE_BITS];
  assign sample_q = record[SHOT_Q_LSB +: SAMPLE_BITS];

  // an unseen record adds nothing, only the decay
  assign resp = record[SHOT_SEEN_BIT] ? record[SHOT_RESP_LSB +: CLASSES * RESP_BITS] : '0;

  logic                              stage1_clk;
  logic [SAMPLE_BITS-1:0]            sample_i1;
  logic [SAMPLE_BITS-1:0]            sample_q1;
  logic [CLASSES-1:0][RESP_BITS-1:0] resp1;
  logic [2:0][15:0]                  square_i1;
  logic [2:0][15:0]                  square_q1;
  logic [2:0][15:0]                  cross1;
  logic [CLASSES-1:0][15:0]          first_i1;
  logic [CLASSES-1:0][15:0]          first_q1;
  logic [GLOBAL_QUBIT_BITS-1:0]      qubit1;

  srq_clock_gate stage1_gate (
    .clk       (core_clk),
    .enable    (record_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    sample_i1 <= sample_i;
    sample_q1 <= sample_q;
    resp1 <= resp;
    for (int j = 0; j < 3; j++) begin
      square_i1[j] <= sample_i * sample_i[4 * j +: 4];
      square_q1[j] <= sample_q * sample_q[4 * j +: 4];
      cross1[j] <= sample_i * sample_q[4 * j +: 4];
    end
    for (int k = 0; k < CLASSES; k++) begin
      first_i1[k] <= sample_i * resp[k];
      first_q1[k] <= sample_q * resp[k];
    end
    qubit1 <= record_qubit;
  end

  // the statistics words are read so that they arrive for stage 4
  assign read_enable = valid[1];
  assign read_address = qubit1;

  // 2, squares and product of the point, first terms
  // for a 12-bit I, I^2 = u^2 - s (u << 13) and I Q = u v - s (v << 12) - t (u << 12), modulo 2^24
  logic                                    stage2_clk;
  logic [23:0]                             square_i2;
  logic [23:0]                             square_q2;
  logic [23:0]                             cross2;
  logic [CLASSES-1:0][RESP_BITS-1:0]       resp2;
  logic [CLASSES-1:0][FIRST_TERM_BITS-1:0] term_i2;
  logic [CLASSES-1:0][FIRST_TERM_BITS-1:0] term_q2;
  logic [GLOBAL_QUBIT_BITS-1:0]            qubit2;

  srq_clock_gate stage2_gate (
    .clk       (core_clk),
    .enable    (valid[1]),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    square_i2 <= 24'(square_i1[0]) + (24'(square_i1[1]) << 4) + (24'(square_i1[2]) << 8)
               - (sample_i1[SAMPLE_BITS-1] ? (24'(sample_i1) << 13) : 24'd0);
    square_q2 <= 24'(square_q1[0]) + (24'(square_q1[1]) << 4) + (24'(square_q1[2]) << 8)
               - (sample_q1[SAMPLE_BITS-1] ? (24'(sample_q1) << 13) : 24'd0);
    cross2 <= 24'(cross1[0]) + (24'(cross1[1]) << 4) + (24'(cross1[2]) << 8)
            - (sample_i1[SAMPLE_BITS-1] ? (24'(sample_q1) << 12) : 24'd0)
            - (sample_q1[SAMPLE_BITS-1] ? (24'(sample_i1) << 12) : 24'd0);
    for (int k = 0; k < CLASSES; k++) begin
      term_i2[k] <= FIRST_TERM_BITS'(first_i1[k]) - (sample_i1[SAMPLE_BITS-1] ? FIRST_TERM_BITS'({resp1[k], 12'd0}) : '0);
      term_q2[k] <= FIRST_TERM_BITS'(first_q1[k]) - (sample_q1[SAMPLE_BITS-1] ? FIRST_TERM_BITS'({resp1[k], 12'd0}) : '0);
    end
    resp2 <= resp1;
    qubit2 <= qubit1;
  end


  // 3, responsibilities times the squares and the product
  logic                                    stage3_clk;
  logic [CLASSES-1:0][27:0]                weighted_ii3;
  logic [CLASSES-1:0][27:0]                weighted_iq3;
  logic [CLASSES-1:0][27:0]                weighted_qq3;
  logic                                    cross_negative3;
  logic [CLASSES-1:0][RESP_BITS-1:0]       resp3;
  logic [CLASSES-1:0][FIRST_TERM_BITS-1:0] term_i3;
  logic [CLASSES-1:0][FIRST_TERM_BITS-1:0] term_q3;
  logic [GLOBAL_QUBIT_BITS-1:0]            qubit3;

  srq_clock_gate stage3_gate (
    .clk       (core_clk),
    .enable    (valid[2]),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    for (int k = 0; k < CLASSES; k++) begin
      weighted_ii3[k] <= square_i2 * resp2[k];
      weighted_iq3[k] <= cross2 * resp2[k];
      weighted_qq3[k] <= square_q2 * resp2[k];
    end
    cross_negative3 <= cross2[23];
    resp3 <= resp2;
    term_i3 <= term_i2;
    term_q3 <= term_q2;
    qubit3 <= qubit2;
  end

  // 4, second terms rounded, with the sign correction -(r << 24) of I Q
  logic                                    stage4_clk;
  logic [CLASSES-1:0][RESP_BITS-1:0]       term_w4;
  logic [CLASSES-1:0][FIRST_TERM_BITS-1:0] term_i4;
  logic [CLASSES-1:0][FIRST_TERM_BITS-1:0] term_q4;
  logic [CLASSES-1:0][TERM_BITS-1:0]       term_ii4;
  logic [CLASSES-1:0][TERM_BITS-1:0]       term_iq4;
  logic [CLASSES-1:0][TERM_BITS-1:0]       term_qq4;
  logic [GLOBAL_QUBIT_BITS-1:0]            qubit4;

  srq_clock_gate stage4_gate (
    .clk       (core_clk),
    .enable    (valid[3]),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  for (genvar k = 0; k < CLASSES; k++) begin : g_term
    logic [28:0] rounded_ii;
    logic [28:0] rounded_iq;
    logic [28:0] rounded_qq;

    assign rounded_ii = 29'(weighted_ii3[k]) + 29'd1024;
    assign rounded_iq = 29'(weighted_iq3[k]) + 29'd1024 - (cross_negative3 ? 29'({resp3[k], 24'd0}) : 29'd0);
    assign rounded_qq = 29'(weighted_qq3[k]) + 29'd1024;

    always_ff @(posedge stage4_clk) begin
      term_ii4[k] <= TERM_BITS'(rounded_ii >> 11);
      term_iq4[k] <= TERM_BITS'(rounded_iq >> 11);
      term_qq4[k] <= TERM_BITS'(rounded_qq >> 11);
    end
  end

  always_ff @(posedge stage4_clk) begin
    term_w4 <= resp3;
    term_i4 <= term_i3;
    term_q4 <= term_q3;
    qubit4 <= qubit3;
  end

  // 4, decay rounded to nearest, the sums wrap at their field widths
  logic [2:0] shift;
  logic [4:0] round_index;

  // a local copy of the decay shift, so that its fanout starts here
  always_ff @(posedge core_clk) begin
    shift <= decay;
  end

  assign round_index = (shift == '0) ? '0 : 5'(shift - 3'd1);

  // (X + 2^(s-1)) >>> s is (X >>> s) plus bit s - 1 of X, so the decayed field is
  // X plus the inverted shift and a carry in. For s = 0 it is zero, and the field
  // becomes its term.
  logic [CLASSES-1:0][WEIGHT_BITS-1:0] decayed_weight4;
  logic [CLASSES-1:0][FIRST_BITS-1:0]  decayed_i4;
  logic [CLASSES-1:0][FIRST_BITS-1:0]  decayed_q4;
  logic [CLASSES-1:0][SQUARE_BITS-1:0] decayed_ii4;
  logic [CLASSES-1:0][CROSS_BITS-1:0]  decayed_iq4;
  logic [CLASSES-1:0][SQUARE_BITS-1:0] decayed_qq4;

  for (genvar k = 0; k < CLASSES; k++) begin : g_decay
    logic [WEIGHT_BITS-1:0]        weight;
    logic signed [FIRST_BITS-1:0]  sum_i;
    logic signed [FIRST_BITS-1:0]  sum_q;
    logic [SQUARE_BITS-1:0]        sum_ii;
    logic signed [CROSS_BITS-1:0]  sum_iq;
    logic [SQUARE_BITS-1:0]        sum_qq;
    logic [5:0]                    keep_round;

    assign weight = stats_data[k][0 +: WEIGHT_BITS];
    assign sum_i = stats_data[k][WEIGHT_BITS +: FIRST_BITS];
    assign sum_q = stats_data[k][WEIGHT_BITS + FIRST_BITS +: FIRST_BITS];
    assign sum_ii = stats_data[CLASSES + k][0 +: SQUARE_BITS];
    assign sum_iq = stats_data[CLASSES + k][SQUARE_BITS +: CROSS_BITS];
    assign sum_qq = stats_data[CLASSES + k][SQUARE_BITS + CROSS_BITS +: SQUARE_BITS];

    assign keep_round[0] = (shift == '0) | ~weight[round_index];
    assign keep_round[1] = (shift == '0) | ~sum_i[round_index];
    assign keep_round[2] = (shift == '0) | ~sum_q[round_index];
    assign keep_round[3] = (shift == '0) | ~sum_ii[round_index];
    assign keep_round[4] = (shift == '0) | ~sum_iq[round_index];
    assign keep_round[5] = (shift == '0) | ~sum_qq[round_index];

    always_ff @(posedge stage4_clk) begin
      decayed_weight4[k] <= weight + ~(weight >> shift) + WEIGHT_BITS'(keep_round[0]);
      decayed_i4[k] <= sum_i + ~(sum_i >>> shift) + FIRST_BITS'($signed({1'b0, keep_round[1]}));
      decayed_q4[k] <= sum_q + ~(sum_q >>> shift) + FIRST_BITS'($signed({1'b0, keep_round[2]}));
      decayed_ii4[k] <= sum_ii + ~(sum_ii >> shift) + SQUARE_BITS'(keep_round[3]);
      decayed_iq4[k] <= sum_iq + ~(sum_iq >>> shift) + CROSS_BITS'($signed({1'b0, keep_round[4]}));
      decayed_qq4[k] <= sum_qq + ~(sum_qq >> shift) + SQUARE_BITS'(keep_round[5]);
    end
  end

  // 5, accumulate
  logic                                     stage5_clk;
  logic [STATS_MEMORIES-1:0][WORD_BITS-1:0] word5;
  logic [GLOBAL_QUBIT_BITS-1:0]             qubit5;

  srq_clock_gate stage5_gate (
    .clk       (core_clk),
    .enable    (valid[4]),
    .scan_en   (scan_en),
    .gated_clk (stage5_clk)
  );

  for (genvar k = 0; k < CLASSES; k++) begin : g_accumulate
    logic [WEIGHT_BITS-1:0] next_weight;
    logic [FIRST_BITS-1:0]  next_i;
    logic [FIRST_BITS-1:0]  next_q;
    logic [SQUARE_BITS-1:0] next_ii;
    logic [CROSS_BITS-1:0]  next_iq;
    logic [SQUARE_BITS-1:0] next_qq;

    assign next_weight = decayed_weight4[k] + WEIGHT_BITS'({term_w4[k], {WEIGHT_FRACTION_BITS{1'b0}}});
    assign next_i = decayed_i4[k] + FIRST_BITS'($signed(term_i4[k]));
    assign next_q = decayed_q4[k] + FIRST_BITS'($signed(term_q4[k]));
    assign next_ii = decayed_ii4[k] + SQUARE_BITS'(term_ii4[k]);
    assign next_iq = decayed_iq4[k] + CROSS_BITS'($signed(term_iq4[k]));
    assign next_qq = decayed_qq4[k] + SQUARE_BITS'(term_qq4[k]);

    always_ff @(posedge stage5_clk) begin
      word5[k] <= {next_q, next_i, next_weight};
      word5[CLASSES + k] <= {next_qq, next_iq, next_ii};
    end
  end

  always_ff @(posedge stage5_clk) begin
    qubit5 <= qubit4;
  end

  // 6, write back
  assign write_enable = valid[5];
  assign write_address = qubit5;
  assign write_data = word5;

endmodule
