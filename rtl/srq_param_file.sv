module srq_param_file
  import srq_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_n,
  input  logic                               scan_en,
  input  logic                               upd_valid,
  input  logic [QUBIT_BITS-1:0]              upd_qubit,
  input  logic [1:0]                         upd_class,
  input  logic                               upd_last,
  input  logic [WORD_BITS-1:0]               upd_data,
  input  logic [SCALE_BITS-1:0]              upd_scale,
  input  logic [CLASSES:0][QUBIT_BITS-1:0]   read_qubit,
  output logic [CLASSES-1:0][WORD_BITS-1:0]  read_word,
  output logic [SCALE_BITS-1:0]              read_scale
);

  localparam int STAGED_CLASSES = CLASSES - 1;

  logic                                beat;
  logic                                commit;
  logic [STAGED_CLASSES-1:0]           staging_enable;
  logic [STAGED_CLASSES-1:0]           staging_clk;
  logic [WORD_BITS-1:0]                staging [STAGED_CLASSES];
  logic [QUBITS_PER_TILE-1:0]          record_enable;
  logic [QUBITS_PER_TILE-1:0]          record_clk;
  logic [WORD_BITS-1:0]                record_word [CLASSES][QUBITS_PER_TILE];
  logic [SCALE_BITS-1:0]               record_scale [QUBITS_PER_TILE];

  // beats are refused while the tile is in reset
  assign beat = upd_valid & core_rst_n;
  assign commit = beat & upd_last;

  // staging slots of classes 0 and 1
  for (genvar slot = 0; slot < STAGED_CLASSES; slot++) begin : g_staging
    logic [WORD_BITS-1:0] word;

    assign staging_enable[slot] = beat & ~upd_last & (upd_class == 2'(slot));

    srq_clock_gate gate (
      .clk       (core_clk),
      .enable    (staging_enable[slot]),
      .scan_en   (scan_en),
      .gated_clk (staging_clk[slot])
    );

    always_ff @(posedge staging_clk[slot]) begin
      word <= upd_data;
    end

    assign staging[slot] = word;
  end

  // one record per qubit, written whole on the last beat
  for (genvar qubit = 0; qubit < QUBITS_PER_TILE; qubit++) begin : g_record
    logic [CLASSES-1:0][WORD_BITS-1:0] word;
    logic [SCALE_BITS-1:0]             scale;

    assign record_enable[qubit] = commit & (upd_qubit == QUBIT_BITS'(qubit));

    srq_clock_gate gate (
      .clk       (core_clk),
      .enable    (record_enable[qubit]),
      .scan_en   (scan_en),
      .gated_clk (record_clk[qubit])
    );

    always_ff @(posedge record_clk[qubit]) begin
      word <= {upd_data, staging[1], staging[0]};
      scale <= upd_scale;
    end

    for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_class
      assign record_word[class_index][qubit] = word[class_index];
    end

    assign record_scale[qubit] = scale;
  end

  // read ports, one copy of the qubit index each
  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_read
    assign read_word[class_index] = record_word[class_index][read_qubit[class_index]];
  end

  assign read_scale = record_scale[read_qubit[CLASSES]];

endmodule
