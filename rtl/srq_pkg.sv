package srq_pkg;

  // sizing
  localparam int QUBITS = 128;
  localparam int QUBITS_PER_TILE = 8;
  localparam int TILE_COUNT = (QUBITS + QUBITS_PER_TILE - 1) / QUBITS_PER_TILE;
  localparam int TILE_ROWS = (TILE_COUNT + 1) / 2;
  localparam int QUBIT_BITS = $clog2(QUBITS_PER_TILE);
  localparam int GLOBAL_QUBIT_BITS = $clog2(QUBITS);
  localparam int TILE_BITS = $clog2(TILE_COUNT);
  localparam int CLASSES = 3;

  // point and result widths
  localparam int SAMPLE_BITS = 12;
  localparam int DIFF_BITS = 13;
  localparam int LLR_EXCITED_BITS = 4;
  localparam int LLR_LEAKAGE_BITS = 3;
  localparam int RESP_BITS = 4;
  localparam int SCALE_BITS = 6;

  // tile datapath
  localparam int SCORE_BITS = 20;
  localparam int RATIO_BITS = 12;
  localparam int SHOT_RECORDS = QUBITS_PER_TILE;

  // class record fields, least significant first
  localparam int WORD_BITS = 64;
  localparam int MEAN_BITS = 12;
  localparam int INV_BITS = 10;
  localparam int CONST_BITS = 10;
  localparam int MEAN_I_LSB = 0;
  localparam int MEAN_Q_LSB = 12;
  localparam int INV_A_LSB = 24;
  localparam int INV_B_LSB = 34;
  localparam int INV_C_LSB = 44;
  localparam int CONST_LSB = 54;

  // shot record, least significant first
  localparam int SHOT_I_LSB = 0;
  localparam int SHOT_Q_LSB = 12;
  localparam int SHOT_RESP_LSB = 24;
  localparam int SHOT_QUBIT_LSB = 36;
  localparam int SHOT_SEEN_BIT = SHOT_QUBIT_LSB + QUBIT_BITS;
  localparam int SHOT_BITS = SHOT_SEEN_BIT + 1;

  // memories
  localparam int SRAM_WORDS = 128;
  localparam int SRAM_ADDR_BITS = 7;

  // scan
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_CORE_SCAN_CHAINS = 3;
  localparam int TOP_FABRIC_SCAN_CHAINS = 1;
  localparam int TOP_SCAN_CHAINS = TILE_SCAN_CHAINS * 4 + TOP_CORE_SCAN_CHAINS + TOP_FABRIC_SCAN_CHAINS;

endpackage
