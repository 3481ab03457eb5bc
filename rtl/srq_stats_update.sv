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
  output logic                                     read_pending
);

  localparam int PAIR_BITS = 2 * SAMPLE_BITS + 2;
  localparam int PRODUCT_BITS = 2 * SAMPLE_BITS + RESP_BITS;
  localparam int FIRST_TERM_BITS = SAMPLE_BITS + RESP_BITS;
  localparam int TERM_BITS = PRODUCT_BITS - 11;

  // field widths of one class, word A then word B
  function automatic int field_width(input int field);
    case (field)
      0: return WEIGHT_BITS;
      1, 2: return FIRST_BITS;
      4: return CROSS_BITS;
      default: return SQUARE_BITS;
    endcase
  endfunction

  function automatic int field_lsb(input int field);
    case (field)
      1: return WEIGHT_BITS;
      2: return WEIGHT_BITS + FIRST_BITS;
      4: return SQUARE_BITS;
      5: return SQUARE_BITS + CROSS_BITS;
      default: return 0;
    endcase
  endfunction

  logic [4:0] valid;
  logic [4:1] stage_clk;

  assign valid[0] = record_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid[4:1] <= '0;
    end else begin
      valid[4:1] <= valid[3:0];
    end
  end

  for (genvar stage = 1; stage <= 4; stage++) begin : g_gate
    srq_clock_gate gate (
      .clk       (core_clk),
      .enable    (valid[stage-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // the statistics are read at stage 1 for the decay at stage 4
  assign read_pending = record_valid;

  // 1, the point and its responsibilities, zero for an unseen record
  logic signed [SAMPLE_BITS-1:0]     sample_i1;
  logic signed [SAMPLE_BITS-1:0]     sample_q1;
  logic [CLASSES-1:0][RESP_BITS-1:0] resp1;
  logic [GLOBAL_QUBIT_BITS-1:0]      qubit1;

  assign read_enable = valid[1];
  assign read_address = qubit1;

  always_ff @(posedge stage_clk[1]) begin
    sample_i1 <= record[SHOT_I_LSB +: SAMPLE_BITS];
    sample_q1 <= record[SHOT_Q_LSB +: SAMPLE_BITS];
    resp1 <= record[SHOT_SEEN_BIT] ? record[SHOT_RESP_LSB +: CLASSES * RESP_BITS] : '0;
    qubit1 <= record_qubit;
  end

  // 2, I^2, I Q and Q^2 as carry-save pairs, wide enough for three times each
  logic [PAIR_BITS-1:0]              square_sum [3];
  logic [PAIR_BITS-1:0]              square_carry [3];
  logic [PAIR_BITS-1:0]              square_pair [3][2];
  logic signed [SAMPLE_BITS-1:0]     sample_i2;
  logic signed [SAMPLE_BITS-1:0]     sample_q2;
  logic [CLASSES-1:0][RESP_BITS-1:0] resp2;
  logic [GLOBAL_QUBIT_BITS-1:0]      qubit2;

  srq_booth_multiplier #(
    .MULTIPLICAND_BITS   (SAMPLE_BITS),
    .MULTIPLICAND_SIGNED (1'b1),
    .MULTIPLIER_BITS     (SAMPLE_BITS),
    .MULTIPLIER_SIGNED   (1'b1),
    .PRODUCT_BITS        (PAIR_BITS),
    .ADDEND_ROW          (1'b0)
  ) square_ii (
    .multiplicand (sample_i1),
    .multiplier   (sample_i1),
    .addend       ('0),
    .sum          (square_sum[0]),
    .carry        (square_carry[0])
  );

  srq_booth_multiplier #(
    .MULTIPLICAND_BITS   (SAMPLE_BITS),
    .MULTIPLICAND_SIGNED (1'b1),
    .MULTIPLIER_BITS     (SAMPLE_BITS),
    .MULTIPLIER_SIGNED   (1'b1),
    .PRODUCT_BITS        (PAIR_BITS),
    .ADDEND_ROW          (1'b0)
  ) product_iq (
    .multiplicand (sample_i1),
    .multiplier   (sample_q1),
    .addend       ('0),
    .sum          (square_sum[1]),
    .carry        (square_carry[1])
  );

  srq_booth_multiplier #(
    .MULTIPLICAND_BITS   (SAMPLE_BITS),
    .MULTIPLICAND_SIGNED (1'b1),
    .MULTIPLIER_BITS     (SAMPLE_BITS),
    .MULTIPLIER_SIGNED   (1'b1),
    .PRODUCT_BITS        (PAIR_BITS),
    .ADDEND_ROW          (1'b0)
  ) square_qq (
    .multiplicand (sample_q1),
    .multiplier   (sample_q1),
    .addend       ('0),
    .sum          (square_sum[2]),
    .carry        (square_carry[2])
  );

  always_ff @(posedge stage_clk[2]) begin
    for (int p = 0; p < 3; p++) begin
      square_pair[p][0] <= square_sum[p];
      square_pair[p][1] <= square_carry[p];
    end
    sample_i2 <= sample_i1;
    sample_q2 <= sample_q1;
    resp2 <= resp1;
    qubit2 <= qubit1;
  end


  // 3, each product and three times it, the point and three times it, and
  // the responsibilities as base-4 digits, each digit one-hot over 1, 2 and 3
  logic [2:0][PAIR_BITS-3:0]         single3;
  logic [2:0][PAIR_BITS-2:0]         triple3;
  logic signed [SAMPLE_BITS-1:0]     sample3 [2];
  logic signed [SAMPLE_BITS+1:0]     sample_triple3 [2];
  logic [CLASSES-1:0][RESP_BITS-1:0] resp3;
  logic [CLASSES-1:0][1:0][2:0]      digit;
  logic [CLASSES-1:0][1:0][2:0]      digit3;
  logic [GLOBAL_QUBIT_BITS-1:0]      qubit3;

  for (genvar p = 0; p < 3; p++) begin : g_triple
    logic [PAIR_BITS-1:0] rows [4];
    logic [PAIR_BITS-1:0] sum1;
    logic [PAIR_BITS-1:0] carry1;
    logic [PAIR_BITS-1:0] sum2;
    logic [PAIR_BITS-1:0] carry2;

    assign rows[0] = square_pair[p][0];
    assign rows[1] = square_pair[p][1];
    assign rows[2] = square_pair[p][0] << 1;
    assign rows[3] = square_pair[p][1] << 1;
    assign sum1 = rows[0] ^ rows[1] ^ rows[2];
    assign carry1 = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    assign sum2 = sum1 ^ carry1 ^ rows[3];
    assign carry2 = ((sum1 & carry1) | (sum1 & rows[3]) | (carry1 & rows[3])) << 1;

    always_ff @(posedge stage_clk[3]) begin
      single3[p] <= (PAIR_BITS - 2)'(square_pair[p][0] + square_pair[p][1]);
      triple3[p] <= (PAIR_BITS - 1)'(sum2 + carry2);
    end
  end

  for (genvar k = 0; k < CLASSES; k++) begin : g_digit
    for (genvar d = 0; d < 2; d++) begin : g_place
      assign digit[k][d] = {resp2[k][2*d +: 2] == 2'd3, resp2[k][2*d +: 2] == 2'd2, resp2[k][2*d +: 2] == 2'd1};
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    sample3[0] <= sample_i2;
    sample3[1] <= sample_q2;
    sample_triple3[0] <= (SAMPLE_BITS + 2)'(sample_i2) + ((SAMPLE_BITS + 2)'(sample_i2) <<< 1);
    sample_triple3[1] <= (SAMPLE_BITS + 2)'(sample_q2) + ((SAMPLE_BITS + 2)'(sample_q2) <<< 1);
    resp3 <= resp2;
    digit3 <= digit;
    qubit3 <= qubit2;
  end

  // 4, the terms from two base-4 rows of r, one carry-propagate add each
  // r x I^2, r x I Q and r x Q^2 are below 2^26 in magnitude and keep bit 10 for the rounding
  logic [CLASSES-1:0][RESP_BITS-1:0] resp4;
  logic [CLASSES-1:0][FIRST_TERM_BITS-1:0] term_i4;
  logic [CLASSES-1:0][FIRST_TERM_BITS-1:0] term_q4;
  logic [CLASSES-1:0][2:0][TERM_BITS-1:0]  term4;
  logic [GLOBAL_QUBIT_BITS-1:0]      qubit4;

  for (genvar k = 0; k < CLASSES; k++) begin : g_terms
    for (genvar p = 0; p < 3; p++) begin : g_square
      logic [PRODUCT_BITS-1:0] once;
      logic [PRODUCT_BITS-1:0] triple;
      logic [PRODUCT_BITS-1:0] rows [2];
      logic [PRODUCT_BITS-1:0] product;

      assign once = PRODUCT_BITS'($signed(single3[p]));
      assign triple = PRODUCT_BITS'($signed(triple3[p]));

      for (genvar d = 0; d < 2; d++) begin : g_row
        assign rows[d] = (({PRODUCT_BITS{digit3[k][d][0]}} & once) | ({PRODUCT_BITS{digit3[k][d][1]}} & (once << 1))
                         | ({PRODUCT_BITS{digit3[k][d][2]}} & triple)) << (2 * d);
      end

      assign product = rows[0] + rows[1];

      always_ff @(posedge stage_clk[4]) begin
        term4[k][p] <= TERM_BITS'(product >> 10);
      end
    end

    for (genvar s = 0; s < 2; s++) begin : g_first
      logic [FIRST_TERM_BITS-1:0] once;
      logic [FIRST_TERM_BITS-1:0] triple;
      logic [FIRST_TERM_BITS-1:0] rows [2];
      logic [FIRST_TERM_BITS-1:0] product;

      assign once = FIRST_TERM_BITS'(sample3[s]);
      assign triple = FIRST_TERM_BITS'(sample_triple3[s]);

      for (genvar d = 0; d < 2; d++) begin : g_row
        assign rows[d] = (({FIRST_TERM_BITS{digit3[k][d][0]}} & once)
                         | ({FIRST_TERM_BITS{digit3[k][d][1]}} & (once << 1))
                         | ({FIRST_TERM_BITS{digit3[k][d][2]}} & triple)) << (2 * d);
      end

      assign product = rows[0] + rows[1];

      if (s == 0) begin : g_i
        always_ff @(posedge stage_clk[4]) begin
          term_i4[k] <= product;
        end
      end else begin : g_q
        always_ff @(posedge stage_clk[4]) begin
          term_q4[k] <= product;
        end
      end
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    resp4 <= resp3;
    qubit4 <= qubit3;
  end

  // 4, decay rounded to nearest, from the statistics read at stage 1

  // One copy of the decay shift and its bit index s - 1 for each class, each
  // behind a gate of its own, so that synthesis keeps the copies and every
  // copy drives a third of the shifters.
  logic [CLASSES-1:0][2:0] shift;
  logic [CLASSES-1:0][2:0] round_index;

  for (genvar k = 0; k < CLASSES; k++) begin : g_shift
    logic shift_clk;

    srq_clock_gate gate (
      .clk       (core_clk),
      .enable    (valid[2]),
      .scan_en   (scan_en),
      .gated_clk (shift_clk)
    );

    always_ff @(posedge shift_clk) begin
      shift[k] <= decay;
      round_index[k] <= decay - 3'd1;
    end
  end

  // (X + 2^(s-1)) >> s is (X >> s) plus bit s - 1 of X, so the decayed field
  // is X + ~(X >> s) with a carry-in of 1 - X[s-1]. For s = 0 that is
  // X + ~X + 1 = 0, and the field becomes its term.
  logic [CLASSES-1:0][5:0][FIRST_BITS-1:0] decayed4;

  for (genvar k = 0; k < CLASSES; k++) begin : g_decay
    for (genvar f = 0; f < 6; f++) begin : g_field
      localparam int W = field_width(f);

      logic [W-1:0] field;
      logic [W-1:0] shifted;
      logic         keep_round;
      logic [W:0]   total;

      assign field = stats_data[(f < 3) ? k : CLASSES + k][field_lsb(f) +: W];

      if ((f == 1) || (f == 2) || (f == 4)) begin : g_signed
        assign shifted = W'($signed(field) >>> shift[k]);
      end else begin : g_unsigned
        assign shifted = field >> shift[k];
      end

      assign keep_round = (shift[k] == '0) | ~field[5'(round_index[k])];
      assign total = {field, keep_round} + {~shifted, keep_round};

      always_ff @(posedge stage_clk[4]) begin
        decayed4[k][f] <= FIRST_BITS'(total >> 1);
      end
    end
  end

  // write back, accumulated straight into the write data
  // The adders drive the SRAM write pins without a register, so the write
  // goes out in the cycle after the decay. The sums wrap at their field
  // widths, and the rounding bit of a second-order term enters as the carry-in.

  for (genvar k = 0; k < CLASSES; k++) begin : g_accumulate
    logic [5:0][FIRST_BITS-1:0] next;

    for (genvar f = 0; f < 6; f++) begin : g_field
      localparam int W = field_width(f);

      logic [W-1:0] term;
      logic         round_bit;
      logic [W:0]   total;

      if (f == 0) begin : g_weight
        assign term = W'({resp4[k], {WEIGHT_FRACTION_BITS{1'b0}}});
        assign round_bit = 1'b0;
      end else if (f < 3) begin : g_first
        assign term = W'($signed((f == 1) ? term_i4[k] : term_q4[k]));
        assign round_bit = 1'b0;
      end else if (f == 4) begin : g_cross
        assign term = W'($signed(term4[k][f-3][TERM_BITS-1:1]));
        assign round_bit = term4[k][f-3][0];
      end else begin : g_square
        assign term = W'(term4[k][f-3][TERM_BITS-1:1]);
        assign round_bit = term4[k][f-3][0];
      end

      assign total = {decayed4[k][f][W-1:0], round_bit} + {term, round_bit};
      assign next[f] = FIRST_BITS'(total >> 1);
    end

    assign write_data[k] = {next[2], next[1], next[0][WEIGHT_BITS-1:0]};
    assign write_data[CLASSES + k] = {next[5][SQUARE_BITS-1:0], next[4], next[3][SQUARE_BITS-1:0]};
  end

  assign write_enable = valid[4];
  assign write_address = qubit4;

endmodule
