module srq_quantizer
  import srq_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               scan_en,
  input  logic [12:10]                       stage_valid,
  input  logic                               output_enable,
  input  logic                               output_load,
  input  logic signed [RATIO_BITS-1:0]       ratio_excited,
  input  logic signed [RATIO_BITS-1:0]       ratio_leakage,
  input  logic [SCALE_BITS-1:0]              scale,
  output logic [LLR_EXCITED_BITS-1:0]        llr_excited,
  output logic [LLR_LEAKAGE_BITS-1:0]        llr_leakage
);

  localparam int SCALED_BITS = RATIO_BITS + SCALE_BITS;
  localparam int ROUND_SHIFT = 8;
  localparam int LEVEL_BITS = SCALED_BITS - ROUND_SHIFT;
  localparam int EXCITED_LIMIT = (1 << (LLR_EXCITED_BITS - 1)) - 1;
  localparam int LEAKAGE_LIMIT = (1 << (LLR_LEAKAGE_BITS - 1)) - 1;

  logic [12:10] stage_clk;

  for (genvar stage = 10; stage <= 12; stage++) begin : g_gate
    logic enable;

    if (stage == 12) begin : g_output
      assign enable = output_enable;
    end else begin : g_inner
      assign enable = stage_valid[stage];
    end

    srq_clock_gate gate (
      .clk       (core_clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // round half away from zero, then saturate to +-limit
  function automatic logic [LLR_EXCITED_BITS-1:0] quantize(input logic signed [SCALED_BITS-1:0] scaled, input logic [LEVEL_BITS-1:0] limit);
    logic                   negative;
    logic [SCALED_BITS-1:0] magnitude;
    logic [LEVEL_BITS-1:0]  level;
    logic [LLR_EXCITED_BITS-1:0] clipped;
    negative = scaled[SCALED_BITS-1];
    magnitude = negative ? -scaled : scaled;
    level = LEVEL_BITS'((magnitude + SCALED_BITS'(1 << (ROUND_SHIFT - 1))) >> ROUND_SHIFT);
    clipped = (level > limit) ? limit[LLR_EXCITED_BITS-1:0] : level[LLR_EXCITED_BITS-1:0];
    quantize = negative ? -clipped : clipped;
  endfunction

  // R11 product with the scale
  logic signed [SCALE_BITS:0]       scale_signed;
  logic signed [SCALED_BITS-1:0]    scaled_excited_r11;
  logic signed [SCALED_BITS-1:0]    scaled_leakage_r11;

  assign scale_signed = {1'b0, scale};

  always_ff @(posedge stage_clk[10]) begin
    scaled_excited_r11 <= SCALED_BITS'(ratio_excited * scale_signed);
    scaled_leakage_r11 <= SCALED_BITS'(ratio_leakage * scale_signed);
  end

  // R12 rounding and saturation
  logic [LLR_EXCITED_BITS-1:0] excited_r12;
  logic [LLR_LEAKAGE_BITS-1:0] leakage_r12;

  always_ff @(posedge stage_clk[11]) begin
    excited_r12 <= quantize(scaled_excited_r11, LEVEL_BITS'(EXCITED_LIMIT));
    leakage_r12 <= LLR_LEAKAGE_BITS'(quantize(scaled_leakage_r11, LEVEL_BITS'(LEAKAGE_LIMIT)));
  end

  // R13 output register, cleared without a valid point
  always_ff @(posedge stage_clk[12]) begin
    llr_excited <= output_load ? excited_r12 : '0;
    llr_leakage <= output_load ? leakage_r12 : '0;
  end

endmodule
