module srq_top
  import srq_pkg::*;
  import srq_top_pkg::*;
(
  input  logic                                     core_clk,
  input  logic                                     core_rst_n,
  input  logic                                     fabric_clk,
  input  logic                                     fabric_rst_n,

  input  logic [TILE_COUNT-1:0]                    iq_valid,
  input  logic [TILE_COUNT*QUBIT_BITS-1:0]         iq_qubit,
  input  logic [TILE_COUNT*SAMPLE_BITS-1:0]        iq_i,
  input  logic [TILE_COUNT*SAMPLE_BITS-1:0]        iq_q,
  output logic [TILE_COUNT-1:0]                    llr_valid,
  output logic [TILE_COUNT*QUBIT_BITS-1:0]         llr_qubit,
  output logic [TILE_COUNT*LLR_EXCITED_BITS-1:0]   llr_excited,
  output logic [TILE_COUNT*LLR_LEAKAGE_BITS-1:0]   llr_leakage,
  input  logic                                     round_end,

  input  logic                                     ahb_hsel,
  input  logic [15:0]                              ahb_haddr,
  input  logic [1:0]                               ahb_htrans,
  input  logic                                     ahb_hwrite,
  input  logic [2:0]                               ahb_hsize,
  input  logic [2:0]                               ahb_hburst,
  input  logic [3:0]                               ahb_hprot,
  input  logic [31:0]                              ahb_hwdata,
  input  logic                                     ahb_hready,
  output logic                                     ahb_hreadyout,
  output logic                                     ahb_hresp,
  output logic [31:0]                              ahb_hrdata,

  input  logic                                     scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]               scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]               scan_out
);

  localparam int COLUMNS = 2;
  localparam int TILE_CHAINS = TILE_SCAN_CHAINS * 2 * COLUMNS;
  localparam int CHAIN_TILES = TILE_ROWS / 2;

  if (TILE_COUNT != COLUMNS * TILE_ROWS) begin : g_check_columns
    $error("tiles do not fill two columns");
  end

  if ((QUBITS_PER_TILE != 2 ** QUBIT_BITS) || (TILE_COUNT * QUBITS_PER_TILE != QUBITS)) begin : g_check_qubits
    $error("global qubit index is not the tile index joined to the qubit index");
  end

  // hburst and hprot are not used, and the top's own chains are stitched by the flow
  logic unused_inputs;

  assign unused_inputs = ^{ahb_hburst, ahb_hprot, scan_in[TOP_SCAN_CHAINS-1:TILE_CHAINS]};

  assign scan_out[TOP_SCAN_CHAINS-1:TILE_CHAINS] = '0;

  // resets
  logic core_sync_n;
  logic fabric_sync_n;

  srq_reset_sync core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_sync_n)
  );

  srq_reset_sync fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .rst_out_n (fabric_sync_n)
  );

  // AHB-Lite slave and the crossing
  logic                        req;
  logic [MAP_ADDRESS_BITS-1:0] req_address;
  logic                        req_write;
  logic [WORD_BITS-1:0]        req_wdata;
  logic                        ack;
  logic [WORD_BITS-1:0]        resp_rdata;
  logic                        resp_error;

  srq_ahb_slave ahb_slave (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_sync_n),
    .core_rst_n    (core_sync_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .req           (req),
    .req_address   (req_address),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .resp_rdata    (resp_rdata),
    .resp_error    (resp_error)
  );

  // core registers, scale file and memory ports
  logic                                     suspend;
  logic [2:0]                               decay;
  logic [15:0]                              wfloor;
  logic [15:0]                              vfloor;
  logic                                     cmd_push;
  logic                                     cmd_clear;
  logic                                     window_busy;
  logic                                     round_accepted;
  logic                                     refresh_active;
  logic                                     push_active;
  logic                                     clear_active;
  logic                                     overrun_count;
  logic                                     refresh_done;
  logic [CLASSES-1:0]                       job_param_enable;
  logic [CLASSES-1:0]                       job_param_write;
  logic [CLASSES-1:0][SRAM_ADDR_BITS-1:0]   job_param_address;
  logic [WORD_BITS-1:0]                     job_param_write_data;
  logic [STATS_MEMORIES-1:0]                job_stats_read_enable;
  logic [SRAM_ADDR_BITS-1:0]                job_stats_read_address;
  logic [STATS_MEMORIES-1:0]                job_stats_write_enable;
  logic [SRAM_ADDR_BITS-1:0]                job_stats_write_address;
  logic [STATS_MEMORIES-1:0][WORD_BITS-1:0] job_stats_write_data;
  logic [GLOBAL_QUBIT_BITS-1:0]             job_scale_address;
  logic [CLASSES-1:0][WORD_BITS-1:0]        param_data;
  logic [STATS_MEMORIES-1:0][WORD_BITS-1:0] stats_data;
  logic [SCALE_BITS-1:0]                    scale_data;
  logic [CLASSES-1:0]                       param_enable;
  logic [CLASSES-1:0]                       param_write;
  logic [CLASSES-1:0][SRAM_ADDR_BITS-1:0]   param_address;
  logic [WORD_BITS-1:0]                     param_write_data;
  logic [CLASSES-1:0][WORD_BITS-1:0]        param_read_data;
  logic [STATS_MEMORIES-1:0]                stats_read_enable;
  logic [SRAM_ADDR_BITS-1:0]                stats_read_address;
  logic [STATS_MEMORIES-1:0][WORD_BITS-1:0] stats_read_data;
  logic [STATS_MEMORIES-1:0]                stats_write_enable;
  logic [SRAM_ADDR_BITS-1:0]                stats_write_address;
  logic [STATS_MEMORIES-1:0][WORD_BITS-1:0] stats_write_data;

  srq_core_regs core_regs (
    .core_clk                (core_clk),
    .core_rst_n              (core_sync_n),
    .fabric_rst_n            (fabric_rst_n),
    .scan_en                 (scan_en),
    .req                     (req),
    .req_address             (req_address),
    .req_write               (req_write),
    .req_wdata               (req_wdata),
    .ack                     (ack),
    .resp_rdata              (resp_rdata),
    .resp_error              (resp_error),
    .suspend                 (suspend),
    .decay                   (decay),
    .wfloor                  (wfloor),
    .vfloor                  (vfloor),
    .cmd_push                (cmd_push),
    .cmd_clear               (cmd_clear),
    .window_busy             (window_busy),
    .round_accepted          (round_accepted),
    .refresh_active          (refresh_active),
    .push_active             (push_active),
    .clear_active            (clear_active),
    .overrun_count           (overrun_count),
    .refresh_done            (refresh_done),
    .job_param_enable        (job_param_enable),
    .job_param_write         (job_param_write),
    .job_param_address       (job_param_address),
    .job_param_write_data    (job_param_write_data),
    .job_stats_read_enable   (job_stats_read_enable),
    .job_stats_read_address  (job_stats_read_address),
    .job_stats_write_enable  (job_stats_write_enable),
    .job_stats_write_address (job_stats_write_address),
    .job_stats_write_data    (job_stats_write_data),
    .job_scale_address       (job_scale_address),
    .param_data              (param_data),
    .stats_data              (stats_data),
    .scale_data              (scale_data),
    .param_enable            (param_enable),
    .param_write             (param_write),
    .param_address           (param_address),
    .param_write_data        (param_write_data),
    .param_read_data         (param_read_data),
    .stats_read_enable       (stats_read_enable),
    .stats_read_address      (stats_read_address),
    .stats_read_data         (stats_read_data),
    .stats_write_enable      (stats_write_enable),
    .stats_write_address     (stats_write_address),
    .stats_write_data        (stats_write_data)
  );

  // parameter master copy, one memory per class
  for (genvar k = 0; k < CLASSES; k++) begin : g_param_sram
    srq_sram_sp_128x64 sram (
      .clk        (core_clk),
      .enable     (param_enable[k]),
      .write      (param_write[k]),
      .address    (param_address[k]),
      .write_data (param_write_data),
      .read_data  (param_read_data[k])
    );
  end

  // statistics, word A of classes 0 to 2 then word B
  for (genvar s = 0; s < STATS_MEMORIES; s++) begin : g_stats_sram
    srq_sram_1r1w_128x64 sram (
      .clk           (core_clk),
      .read_enable   (stats_read_enable[s]),
      .read_address  (stats_read_address),
      .read_data     (stats_read_data[s]),
      .write_enable  (stats_write_enable[s]),
      .write_address (stats_write_address),
      .write_data    (stats_write_data[s])
    );
  end

  // sequencer
  logic                   round_strobe;
  logic                   round_discard;
  logic [TILE_COUNT-1:0]  shot_request;
  logic                   shot_valid;
  logic [SHOT_BITS-1:0]   shot_data;
  logic                   upd_valid;
  logic [TILE_BITS-1:0]   upd_tile;
  logic [QUBIT_BITS-1:0]  upd_qubit;
  logic [1:0]             upd_class;
  logic                   upd_last;
  logic [WORD_BITS-1:0]   upd_data;
  logic [SCALE_BITS-1:0]  upd_scale;

  srq_update_seq update_seq (
    .core_clk                (core_clk),
    .core_rst_n              (core_sync_n),
    .scan_en                 (scan_en),
    .round_end               (round_end),
    .round_strobe            (round_strobe),
    .round_discard           (round_discard),
    .suspend                 (suspend),
    .decay                   (decay),
    .wfloor                  (wfloor),
    .vfloor                  (vfloor),
    .cmd_push                (cmd_push),
    .cmd_clear               (cmd_clear),
    .window_busy             (window_busy),
    .round_accepted          (round_accepted),
    .refresh_active          (refresh_active),
    .push_active             (push_active),
    .clear_active            (clear_active),
    .overrun_count           (overrun_count),
    .refresh_done            (refresh_done),
    .shot_request            (shot_request),
    .shot_valid              (shot_valid),
    .shot_data               (shot_data),
    .upd_valid               (upd_valid),
    .upd_tile                (upd_tile),
    .upd_qubit               (upd_qubit),
    .upd_class               (upd_class),
    .upd_last                (upd_last),
    .upd_data                (upd_data),
    .upd_scale               (upd_scale),
    .job_param_enable        (job_param_enable),
    .job_param_write         (job_param_write),
    .job_param_address       (job_param_address),
    .job_param_write_data    (job_param_write_data),
    .job_stats_read_enable   (job_stats_read_enable),
    .job_stats_read_address  (job_stats_read_address),
    .job_stats_write_enable  (job_stats_write_enable),
    .job_stats_write_address (job_stats_write_address),
    .job_stats_write_data    (job_stats_write_data),
    .job_scale_address       (job_scale_address),
    .param_data              (param_data),
    .stats_data              (stats_data),
    .scale_data              (scale_data)
  );

  // one register per column ahead of the spine stages, so that the strobe and
  // the reset reach every tile with the same depth
  logic [COLUMNS-1:0] column_reset_n;
  logic [COLUMNS-1:0] column_round_end;
  logic [COLUMNS-1:0] column_discard;

  always_ff @(posedge core_clk) begin
    column_reset_n <= {COLUMNS{core_sync_n}};
  end

  always_ff @(posedge core_clk) begin
    if (!core_sync_n) begin
      column_round_end <= '0;
      column_discard <= '0;
    end else begin
      column_round_end <= {COLUMNS{round_strobe}};
      column_discard <= {COLUMNS{round_discard}};
    end
  end

  // spine, the update bus runs up both columns from row 0 and the shot bus down to row 0
  logic [COLUMNS-1:0][TILE_ROWS:0]                  chain_upd_valid;
  logic [COLUMNS-1:0][TILE_ROWS:0][TILE_BITS-1:0]   chain_upd_tile;
  logic [COLUMNS-1:0][TILE_ROWS:0][QUBIT_BITS-1:0]  chain_upd_qubit;
  logic [COLUMNS-1:0][TILE_ROWS:0][1:0]             chain_upd_class;
  logic [COLUMNS-1:0][TILE_ROWS:0]                  chain_upd_last;
  logic [COLUMNS-1:0][TILE_ROWS:0][WORD_BITS-1:0]   chain_upd_data;
  logic [COLUMNS-1:0][TILE_ROWS:0][SCALE_BITS-1:0]  chain_upd_scale;
  logic [COLUMNS-1:0][TILE_ROWS:0]                  chain_shot_valid;
  logic [COLUMNS-1:0][TILE_ROWS:0][SHOT_BITS-1:0]   chain_shot_data;

  // tile pins
  logic [TILE_COUNT-1:0]                            tile_rst_n;
  logic [TILE_COUNT-1:0]                            tile_round_end;
  logic [TILE_COUNT-1:0]                            tile_round_end_discard;
  logic [TILE_COUNT-1:0]                            tile_upd_valid;
  logic [TILE_COUNT-1:0]                            tile_shot_req;
  logic [TILE_COUNT-1:0]                            tile_shot_valid;
  logic [TILE_COUNT-1:0][SHOT_BITS-1:0]             tile_shot_data;
  logic [TILE_COUNT-1:0][TILE_SCAN_CHAINS-1:0]      tile_scan_in;
  logic [TILE_COUNT-1:0][TILE_SCAN_CHAINS-1:0]      tile_scan_out;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    assign chain_upd_valid[column][0] = upd_valid;
    assign chain_upd_tile[column][0] = upd_tile;
    assign chain_upd_qubit[column][0] = upd_qubit;
    assign chain_upd_class[column][0] = upd_class;
    assign chain_upd_last[column][0] = upd_last;
    assign chain_upd_data[column][0] = upd_data;
    assign chain_upd_scale[column][0] = upd_scale;
    assign chain_shot_valid[column][TILE_ROWS] = 1'b0;
    assign chain_shot_data[column][TILE_ROWS] = '0;

    for (genvar row = 0; row < TILE_ROWS; row++) begin : g_row
      localparam int TILE = column * TILE_ROWS + row;

      srq_spine_stage #(
        .COLUMN (column),
        .ROW    (row)
      ) stage (
        .core_clk               (core_clk),
        .core_rst_n             (core_sync_n),
        .reset_in_n             (column_reset_n[column]),
        .round_end_in           (column_round_end[column]),
        .round_end_discard_in   (column_discard[column]),
        .tile_rst_n             (tile_rst_n[TILE]),
        .tile_round_end         (tile_round_end[TILE]),
        .tile_round_end_discard (tile_round_end_discard[TILE]),
        .upd_valid_in           (chain_upd_valid[column][row]),
        .upd_tile_in            (chain_upd_tile[column][row]),
        .upd_qubit_in           (chain_upd_qubit[column][row]),
        .upd_class_in           (chain_upd_class[column][row]),
        .upd_last_in            (chain_upd_last[column][row]),
        .upd_data_in            (chain_upd_data[column][row]),
        .upd_scale_in           (chain_upd_scale[column][row]),
        .upd_valid_out          (chain_upd_valid[column][row+1]),
        .upd_tile_out           (chain_upd_tile[column][row+1]),
        .upd_qubit_out          (chain_upd_qubit[column][row+1]),
        .upd_class_out          (chain_upd_class[column][row+1]),
        .upd_last_out           (chain_upd_last[column][row+1]),
        .upd_data_out           (chain_upd_data[column][row+1]),
        .upd_scale_out          (chain_upd_scale[column][row+1]),
        .tile_upd_valid         (tile_upd_valid[TILE]),
        .shot_req_in            (shot_request[TILE]),
        .tile_shot_req          (tile_shot_req[TILE]),
        .tile_shot_valid        (tile_shot_valid[TILE]),
        .tile_shot_data         (tile_shot_data[TILE]),
        .shot_valid_in          (chain_shot_valid[column][row+1]),
        .shot_data_in           (chain_shot_data[column][row+1]),
        .shot_valid_out         (chain_shot_valid[column][row]),
        .shot_data_out          (chain_shot_data[column][row])
      );

      srq_tile tile (
        .core_clk          (core_clk),
        .core_rst_n        (tile_rst_n[TILE]),
        .iq_valid          (iq_valid[TILE]),
        .iq_qubit          (iq_qubit[TILE*QUBIT_BITS +: QUBIT_BITS]),
        .iq_i              (iq_i[TILE*SAMPLE_BITS +: SAMPLE_BITS]),
        .iq_q              (iq_q[TILE*SAMPLE_BITS +: SAMPLE_BITS]),
        .llr_valid         (llr_valid[TILE]),
        .llr_qubit         (llr_qubit[TILE*QUBIT_BITS +: QUBIT_BITS]),
        .llr_excited       (llr_excited[TILE*LLR_EXCITED_BITS +: LLR_EXCITED_BITS]),
        .llr_leakage       (llr_leakage[TILE*LLR_LEAKAGE_BITS +: LLR_LEAKAGE_BITS]),
        .round_end         (tile_round_end[TILE]),
        .round_end_discard (tile_round_end_discard[TILE]),
        .upd_valid         (tile_upd_valid[TILE]),
        .upd_qubit         (chain_upd_qubit[column][row+1]),
        .upd_class         (chain_upd_class[column][row+1]),
        .upd_last          (chain_upd_last[column][row+1]),
        .upd_data          (chain_upd_data[column][row+1]),
        .upd_scale         (chain_upd_scale[column][row+1]),
        .shot_req          (tile_shot_req[TILE]),
        .shot_valid        (tile_shot_valid[TILE]),
        .shot_data         (tile_shot_data[TILE]),
        .scan_en           (scan_en),
        .scan_in           (tile_scan_in[TILE]),
        .scan_out          (tile_scan_out[TILE])
      );
    end
  end

  assign shot_valid = chain_shot_valid[0][0] | chain_shot_valid[1][0];
  assign shot_data = chain_shot_data[0][0] | chain_shot_data[1][0];

  // tile chains, joined by half-column: the lower half-column from row 0 up
  // to row 3 and the upper from row 7 down to row 4, so that every chain ends
  // at the tile nearest its port on the south edge
  for (genvar tile = 0; tile < TILE_COUNT; tile++) begin : g_scan
    localparam int HALF = tile / CHAIN_TILES;
    localparam bit UPPER = (tile % TILE_ROWS) >= CHAIN_TILES;
    localparam int FIRST = UPPER ? HALF*CHAIN_TILES + CHAIN_TILES - 1 : HALF*CHAIN_TILES;
    localparam int LAST = UPPER ? HALF*CHAIN_TILES : HALF*CHAIN_TILES + CHAIN_TILES - 1;
    localparam int PREVIOUS = UPPER ? tile + 1 : tile - 1;

    if (tile == FIRST) begin : g_first
      assign tile_scan_in[tile] = scan_in[HALF*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS];
    end else begin : g_next
      assign tile_scan_in[tile] = tile_scan_out[PREVIOUS];
    end

    if (tile == LAST) begin : g_last
      assign scan_out[HALF*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS] = tile_scan_out[tile];
    end
  end

endmodule
