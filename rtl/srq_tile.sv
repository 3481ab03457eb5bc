module srq_tile
  import srq_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        iq_valid,
  input  logic [QUBIT_BITS-1:0]       iq_qubit,
  input  logic [SAMPLE_BITS-1:0]      iq_i,
  input  logic [SAMPLE_BITS-1:0]      iq_q,
  output logic                        llr_valid,
  output logic [QUBIT_BITS-1:0]       llr_qubit,
  output logic [LLR_EXCITED_BITS-1:0] llr_excited,
  output logic [LLR_LEAKAGE_BITS-1:0] llr_leakage,
  input  logic                        round_end,
  input  logic                        round_end_discard,
  input  logic                        upd_valid,
  input  logic [QUBIT_BITS-1:0]       upd_qubit,
  input  logic [1:0]                  upd_class,
  input  logic                        upd_last,
  input  logic [WORD_BITS-1:0]        upd_data,
  input  logic [SCALE_BITS-1:0]       upd_scale,
  input  logic                        shot_req,
  output logic                        shot_valid,
  output logic [SHOT_BITS-1:0]        shot_data,
  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int INDEX_BITS = $clog2(QUBITS_PER_TILE);
  localparam int RECORD_BITS = 2 * SAMPLE_BITS + CLASSES * RESP_BITS + INDEX_BITS + 1;

  // sizes held to QUBITS_PER_TILE
  if ($bits(iq_qubit) != INDEX_BITS) begin : g_check_iq_qubit
    $error("iq_qubit width does not match QUBITS_PER_TILE");
  end

  if ($bits(upd_qubit) != INDEX_BITS) begin : g_check_upd_qubit
    $error("upd_qubit width does not match QUBITS_PER_TILE");
  end

  if ($bits(llr_qubit) != INDEX_BITS) begin : g_check_llr_qubit
    $error("llr_qubit width does not match QUBITS_PER_TILE");
  end

  if ($bits(shot_data) != RECORD_BITS) begin : g_check_shot_data
    $error("shot_data width does not match QUBITS_PER_TILE");
  end

  if (SHOT_RECORDS != QUBITS_PER_TILE) begin : g_check_shot_records
    $error("shot record count does not match QUBITS_PER_TILE");
  end

  // chains are stitched by the flow
  assign scan_out = '0;

  // stage control
  logic [13:1] stage_valid;
  logic [10:1] stage_marker;
  logic [10:1] stage_discard;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage_valid <= '0;
      stage_marker <= '0;
      stage_discard <= '0;
    end else begin
      stage_valid <= {stage_valid[12:1], iq_valid};
      stage_marker <= {stage_marker[9:1], round_end};
      stage_discard <= {stage_discard[9:1], round_end_discard};
    end
  end

  // R1 input register
  logic                                  r1_clk;
  logic [CLASSES:0][QUBIT_BITS-1:0]      read_qubit_r1;
  logic [SAMPLE_BITS-1:0]                sample_i_r1;
  logic [SAMPLE_BITS-1:0]                sample_q_r1;

  srq_clock_gate r1_gate (
    .clk       (core_clk),
    .enable    (iq_valid),
    .scan_en   (scan_en),
    .gated_clk (r1_clk)
  );

  // the index is held in four copies to split the fanout of the record read, and keep stops synthesis from merging them
  (* keep *) always_ff @(posedge r1_clk) begin
    read_qubit_r1 <= {(CLASSES + 1){iq_qubit}};
  end

  always_ff @(posedge r1_clk) begin
    sample_i_r1 <= iq_i;
    sample_q_r1 <= iq_q;
  end

  // parameter file
  logic [CLASSES-1:0][WORD_BITS-1:0] class_word;
  logic [SCALE_BITS-1:0]             read_scale;

  srq_param_file param_file (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .upd_valid  (upd_valid),
    .upd_qubit  (upd_qubit),
    .upd_class  (upd_class),
    .upd_last   (upd_last),
    .upd_data   (upd_data),
    .upd_scale  (upd_scale),
    .read_qubit (read_qubit_r1),
    .read_word  (class_word),
    .read_scale (read_scale)
  );

  // The R13 registers load zero unless R12 holds a valid point, and their
  // gates also open in the cycle after a valid point and in reset, so that
  // the LLR slices are zero whenever llr_valid is.
  logic llr_enable;
  logic llr_load;

  assign llr_enable = stage_valid[12] | stage_valid[13] | ~core_rst_n;
  assign llr_load = stage_valid[12] & core_rst_n;

  // fields carried beside the point
  logic [QUBIT_BITS-1:0]  qubit_carry [1:13];
  logic [SAMPLE_BITS-1:0] sample_i_carry [1:10];
  logic [SAMPLE_BITS-1:0] sample_q_carry [1:10];
  logic [SCALE_BITS-1:0]  scale_carry [1:10];

  assign qubit_carry[1] = read_qubit_r1[CLASSES];
  assign sample_i_carry[1] = sample_i_r1;
  assign sample_q_carry[1] = sample_q_r1;
  assign scale_carry[1] = read_scale;

  for (genvar stage = 2; stage <= 13; stage++) begin : g_carry
    logic                  carry_enable;
    logic                  carry_clk;
    logic [QUBIT_BITS-1:0] qubit;

    if (stage == 13) begin : g_output
      assign carry_enable = llr_enable;

      always_ff @(posedge carry_clk) begin
        qubit <= llr_load ? qubit_carry[stage-1] : '0;
      end
    end else begin : g_inner
      assign carry_enable = stage_valid[stage-1];

      always_ff @(posedge carry_clk) begin
        qubit <= qubit_carry[stage-1];
      end
    end

    srq_clock_gate gate (
      .clk       (core_clk),
      .enable    (carry_enable),
      .scan_en   (scan_en),
      .gated_clk (carry_clk)
    );

    assign qubit_carry[stage] = qubit;

    if (stage <= 10) begin : g_sample
      logic [SAMPLE_BITS-1:0] sample_i;
      logic [SAMPLE_BITS-1:0] sample_q;
      logic [SCALE_BITS-1:0]  scale;

      always_ff @(posedge carry_clk) begin
        sample_i <= sample_i_carry[stage-1];
        sample_q <= sample_q_carry[stage-1];
        scale <= scale_carry[stage-1];
      end

      assign sample_i_carry[stage] = sample_i;
      assign sample_q_carry[stage] = sample_q;
      assign scale_carry[stage] = scale;
    end
  end

  // R2 to R7 evaluator lanes, one per class
  logic [CLASSES-1:0][SCORE_BITS-1:0] score;

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_lane
    srq_qf_eval lane (
      .core_clk    (core_clk),
      .scan_en     (scan_en),
      .stage_valid (stage_valid[6:1]),
      .sample_i    (sample_i_r1),
      .sample_q    (sample_q_r1),
      .class_word  (class_word[class_index]),
      .score       (score[class_index])
    );
  end

  // R8 to R10 log-sum-exp and responsibilities
  logic [RESP_BITS-1:0]  resp_ground;
  logic [RESP_BITS-1:0]  resp_excited;
  logic [RESP_BITS-1:0]  resp_leakage;
  logic [RATIO_BITS-1:0] ratio_excited;
  logic [RATIO_BITS-1:0] ratio_leakage;

  srq_lse lse (
    .core_clk      (core_clk),
    .scan_en       (scan_en),
    .stage_valid   (stage_valid[9:7]),
    .score_ground  (score[0]),
    .score_excited (score[1]),
    .score_leakage (score[2]),
    .resp_ground   (resp_ground),
    .resp_excited  (resp_excited),
    .resp_leakage  (resp_leakage),
    .ratio_excited (ratio_excited),
    .ratio_leakage (ratio_leakage)
  );

  // R11 to R13 quantizer
  srq_quantizer quantizer (
    .core_clk      (core_clk),
    .scan_en       (scan_en),
    .stage_valid   (stage_valid[12:10]),
    .output_enable (llr_enable),
    .output_load   (llr_load),
    .ratio_excited (ratio_excited),
    .ratio_leakage (ratio_leakage),
    .scale         (scale_carry[10]),
    .llr_excited   (llr_excited),
    .llr_leakage   (llr_leakage)
  );

  assign llr_valid = stage_valid[13];
  assign llr_qubit = qubit_carry[13];

  // shot buffer, written from R10
  srq_shot_buffer shot_buffer (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .point_valid   (stage_valid[10]),
    .round_marker  (stage_marker[10]),
    .round_discard (stage_discard[10]),
    .point_qubit   (qubit_carry[10]),
    .point_i       (sample_i_carry[10]),
    .point_q       (sample_q_carry[10]),
    .resp_ground   (resp_ground),
    .resp_excited  (resp_excited),
    .resp_leakage  (resp_leakage),
    .shot_req      (shot_req),
    .shot_valid    (shot_valid),
    .shot_data     (shot_data)
  );

endmodule
