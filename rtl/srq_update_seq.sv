module srq_update_seq
  import srq_pkg::*;
  import srq_top_pkg::*;
(
  input  logic                                     core_clk,
  input  logic                                     core_rst_n,
  input  logic                                     scan_en,

  input  logic                                     round_end,
  output logic                                     round_strobe,
  output logic                                     round_discard,

  input  logic                                     suspend,
  input  logic [2:0]                               decay,
  input  logic [15:0]                              wfloor,
  input  logic [15:0]                              vfloor,
  input  logic                                     cmd_push,
  input  logic                                     cmd_clear,
  input  logic                                     window_busy,
  output logic                                     round_accepted,
  output logic                                     refresh_active,
  output logic                                     push_active,
  output logic                                     clear_active,
  output logic                                     overrun_count,
  output logic                                     refresh_done,

  output logic [TILE_COUNT-1:0]                    shot_request,
  input  logic                                     shot_valid,
  input  logic [SHOT_BITS-1:0]                     shot_data,

  output logic                                     upd_valid,
  output logic [TILE_BITS-1:0]                     upd_tile,
  output logic [QUBIT_BITS-1:0]                    upd_qubit,
  output logic [1:0]                               upd_class,
  output logic                                     upd_last,
  output logic [WORD_BITS-1:0]                     upd_data,
  output logic [SCALE_BITS-1:0]                    upd_scale,

  output logic [CLASSES-1:0]                       job_param_enable,
  output logic [CLASSES-1:0]                       job_param_write,
  output logic [CLASSES-1:0][SRAM_ADDR_BITS-1:0]   job_param_address,
  output logic [WORD_BITS-1:0]                     job_param_write_data,
  output logic [STATS_MEMORIES-1:0]                job_stats_read_enable,
  output logic [SRAM_ADDR_BITS-1:0]                job_stats_read_address,
  output logic [STATS_MEMORIES-1:0]                job_stats_write_enable,
  output logic [SRAM_ADDR_BITS-1:0]                job_stats_write_address,
  output logic [STATS_MEMORIES-1:0][WORD_BITS-1:0] job_stats_write_data,
  output logic [GLOBAL_QUBIT_BITS-1:0]             job_scale_address,
  input  logic [CLASSES-1:0][WORD_BITS-1:0]        param_data,
  input  logic [STATS_MEMORIES-1:0][WORD_BITS-1:0] stats_data,
  input  logic [SCALE_BITS-1:0]                    scale_data
);

  localparam int WAIT_BITS = $clog2(SHOT_START_DELAY + 1);
  localparam logic [GLOBAL_QUBIT_BITS-1:0] LAST_QUBIT = GLOBAL_QUBIT_BITS'(QUBITS - 1);
  localparam logic [1:0] LAST_CLASS = 2'(CLASSES - 1);

  typedef enum logic [1:0] {
    REFRESH_IDLE,
    REFRESH_WAIT,
    REFRESH_COLLECT,
    REFRESH_MSTEP
  } refresh_t;

  refresh_t refresh_state;

  // round strobe, counted on its rising edge
  logic round_sample;
  logic round_previous;
  logic round_edge;
  logic running;
  logic accepted;

  // the detector resets high, so a strobe held through a reset is not a round end
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      round_sample <= 1'b1;
      round_previous <= 1'b1;
    end else begin
      round_sample <= round_end;
      round_previous <= round_sample;
    end
  end

  // A command taken in the cycle before shows as a pulse on cmd_push or
  // cmd_clear, one cycle ahead of its job, and counts as running.
  assign round_edge = round_sample & ~round_previous;
  assign running = refresh_active | push_active | clear_active | cmd_push | cmd_clear;
  assign accepted = round_edge & ~running & ~suspend;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      round_strobe <= 1'b0;
      round_discard <= 1'b0;
      overrun_count <= 1'b0;
    end else begin
      round_strobe <= round_edge;
      round_discard <= round_edge & ~accepted;
      overrun_count <= round_edge & running & ~suspend;
    end
  end

  // refresh sequence
  logic [WAIT_BITS-1:0]         wait_count;
  logic [TILE_BITS-1:0]         request_tile;
  logic [QUBIT_BITS-1:0]        request_timer;
  logic                         requests_done;
  logic [GLOBAL_QUBIT_BITS-1:0] record_count;
  logic                         records_done;
  logic                         collect_start;
  logic                         collect_done;
  logic                         mstep_start;
  logic                         mstep_done;
  logic                         estep_read_pending;
  logic                         record_valid;

  // The M-step starts once the E-step has read the statistics of the last
  // record, so their reads never meet. It reads qubit 0 first, long after
  // the E-step has written it.
  assign collect_start = (refresh_state == REFRESH_WAIT) & (wait_count == WAIT_BITS'(SHOT_START_DELAY - 1))
                       & ~window_busy;
  assign collect_done = (refresh_state == REFRESH_COLLECT) & records_done & ~estep_read_pending;
  assign mstep_start = collect_done;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      refresh_state <= REFRESH_IDLE;
      wait_count <= '0;
      refresh_done <= 1'b0;
    end else begin
      refresh_done <= 1'b0;
      case (refresh_state)
        REFRESH_IDLE: begin
          wait_count <= '0;
          if (accepted) begin
            refresh_state <= REFRESH_WAIT;
          end
        end
        REFRESH_WAIT: begin
          if (wait_count != WAIT_BITS'(SHOT_START_DELAY - 1)) begin
            wait_count <= wait_count + 1'b1;
          end
          if (collect_start) begin
            refresh_state <= REFRESH_COLLECT;
          end
        end
        REFRESH_COLLECT: begin
          if (collect_done) begin
            refresh_state <= REFRESH_MSTEP;
          end
        end
        REFRESH_MSTEP: begin
          if (mstep_done) begin
            refresh_state <= REFRESH_IDLE;
            refresh_done <= 1'b1;
          end
        end
        default: begin
          refresh_state <= REFRESH_IDLE;
        end
      endcase
    end
  end

  assign refresh_active = refresh_state != REFRESH_IDLE;
  assign round_accepted = accepted;

  // shot requests, one tile every Q cycles
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_tile <= '0;
      request_timer <= '0;
      requests_done <= 1'b1;
      shot_request <= '0;
    end else begin
      shot_request <= '0;
      if (collect_start) begin
        request_tile <= '0;
        request_timer <= '0;
        requests_done <= 1'b0;
      end else if (!requests_done) begin
        request_timer <= request_timer + 1'b1;
        if (request_timer == '0) begin
          shot_request[request_tile] <= 1'b1;
        end
        if (request_timer == QUBIT_BITS'(QUBITS_PER_TILE - 1)) begin
          request_tile <= request_tile + 1'b1;
          requests_done <= request_tile == TILE_BITS'(TILE_COUNT - 1);
        end
      end
    end
  end

  // records arrive one a cycle, qubit-major
  logic                         record_clk;
  logic [SHOT_BITS-1:0]         record;
  logic [GLOBAL_QUBIT_BITS-1:0] record_qubit;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      record_valid <= 1'b0;
      record_count <= '0;
      records_done <= 1'b0;
    end else begin
      record_valid <= shot_valid & (refresh_state == REFRESH_COLLECT);
      if (collect_start) begin
        record_count <= '0;
        records_done <= 1'b0;
      end else if (record_valid) begin
        record_count <= record_count + 1'b1;
        records_done <= record_count == LAST_QUBIT;
      end
    end
  end

  srq_clock_gate record_gate (
    .clk       (core_clk),
    .enable    (shot_valid),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= shot_data;
  end

  assign record_qubit = {record_count[GLOBAL_QUBIT_BITS-1:QUBIT_BITS], record[SHOT_QUBIT_LSB +: QUBIT_BITS]};

  // E-step
  logic                                     estep_read;
  logic [SRAM_ADDR_BITS-1:0]                estep_read_address;
  logic                                     estep_write;
  logic [SRAM_ADDR_BITS-1:0]                estep_write_address;
  logic [STATS_MEMORIES-1:0][WORD_BITS-1:0] estep_write_data;

  srq_stats_update stats_update (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .decay         (decay),
    .record_valid  (record_valid),
    .record_qubit  (record_qubit),
    .record        (record),
    .read_enable   (estep_read),
    .read_address  (estep_read_address),
    .stats_data    (stats_data),
    .write_enable  (estep_write),
    .write_address (estep_write_address),
    .write_data    (estep_write_data),
    .read_pending  (estep_read_pending)
  );

  // M-step
  logic [STATS_MEMORIES-1:0]    mstep_stats_read;
  logic [SRAM_ADDR_BITS-1:0]    mstep_stats_address;
  logic [CLASSES-1:0]           mstep_param_read;
  logic [SRAM_ADDR_BITS-1:0]    mstep_param_address;
  logic [GLOBAL_QUBIT_BITS-1:0] mstep_scale_address;
  logic                         mstep_valid;
  logic [GLOBAL_QUBIT_BITS-1:0] mstep_qubit;
  logic [1:0]                   mstep_class;
  logic [WORD_BITS-1:0]         mstep_record;

  srq_mstep mstep (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .start              (mstep_start),
    .done               (mstep_done),
    .wfloor             (wfloor),
    .vfloor             (vfloor),
    .stats_read_enable  (mstep_stats_read),
    .stats_read_address (mstep_stats_address),
    .stats_data         (stats_data),
    .param_read_enable  (mstep_param_read),
    .param_read_address (mstep_param_address),
    .param_data         (param_data),
    .scale_address      (mstep_scale_address),
    .record_valid       (mstep_valid),
    .record_qubit       (mstep_qubit),
    .record_class       (mstep_class),
    .record             (mstep_record)
  );

  // push of the master copy
  logic                         push_issuing;
  logic [GLOBAL_QUBIT_BITS-1:0] push_qubit;
  logic [1:0]                   push_class;
  logic [1:0]                   push_valid;
  logic [GLOBAL_QUBIT_BITS-1:0] push_qubit_delay [2];
  logic [1:0]                   push_class_delay [2];
  logic                         push_beat;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      push_active <= 1'b0;
      push_issuing <= 1'b0;
      push_qubit <= '0;
      push_class <= '0;
      push_valid <= '0;
    end else begin
      push_valid <= {push_valid[0], push_issuing};
      if (cmd_push) begin
        push_active <= 1'b1;
        push_issuing <= 1'b1;
        push_qubit <= '0;
        push_class <= '0;
      end else begin
        if (push_issuing) begin
          if (push_class == LAST_CLASS) begin
            push_class <= '0;
            push_qubit <= push_qubit + 1'b1;
            push_issuing <= push_qubit != LAST_QUBIT;
          end else begin
            push_class <= push_class + 2'd1;
          end
        end
        if (push_beat & (push_qubit_delay[1] == LAST_QUBIT) & (push_class_delay[1] == LAST_CLASS)) begin
          push_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    push_qubit_delay[0] <= push_qubit;
    push_class_delay[0] <= push_class;
    push_qubit_delay[1] <= push_qubit_delay[0];
    push_class_delay[1] <= push_class_delay[0];
  end

  assign push_beat = push_valid[1];

  // statistics clear
  logic [SRAM_ADDR_BITS-1:0] clear_address;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_active <= 1'b0;
      clear_address <= '0;
    end else if (cmd_clear) begin
      clear_active <= 1'b1;
      clear_address <= '0;
    end else if (clear_active) begin
      clear_address <= clear_address + 1'b1;
      clear_active <= clear_address != SRAM_ADDR_BITS'(SRAM_WORDS - 1);
    end
  end

  // memory ports, one job at a time
  // a push reads its word a cycle after the issue, for the beat to take it
  // from the memory
  logic [CLASSES-1:0] mstep_write;

  for (genvar k = 0; k < CLASSES; k++) begin : g_param_port
    assign mstep_write[k] = mstep_valid & (mstep_class == 2'(k));
    assign job_param_enable[k] = (push_valid[0] & (push_class_delay[0] == 2'(k))) | mstep_param_read[k]
                               | mstep_write[k];
    assign job_param_write[k] = mstep_write[k];
    assign job_param_address[k] = mstep_write[k] ? mstep_qubit
                                : mstep_param_read[k] ? mstep_param_address
                                : push_qubit_delay[0];
  end

  assign job_param_write_data = mstep_record;

  assign job_stats_read_enable = estep_read ? '1 : mstep_stats_read;
  assign job_stats_read_address = estep_read ? estep_read_address : mstep_stats_address;
  assign job_stats_write_enable = {STATS_MEMORIES{estep_write | clear_active}};
  assign job_stats_write_address = clear_active ? clear_address : estep_write_address;
  assign job_stats_write_data = clear_active ? '0 : estep_write_data;

  assign job_scale_address = (refresh_state == REFRESH_MSTEP) ? mstep_scale_address : push_qubit_delay[0];

  // update beat toward the spine, scale on every beat
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= push_beat | mstep_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (push_beat) begin
      upd_tile <= push_qubit_delay[1][GLOBAL_QUBIT_BITS-1:QUBIT_BITS];
      upd_qubit <= push_qubit_delay[1][QUBIT_BITS-1:0];
      upd_class <= push_class_delay[1];
      upd_last <= push_class_delay[1] == LAST_CLASS;
      upd_data <= param_data[push_class_delay[1]];
    end else begin
      upd_tile <= mstep_qubit[GLOBAL_QUBIT_BITS-1:QUBIT_BITS];
      upd_qubit <= mstep_qubit[QUBIT_BITS-1:0];
      upd_class <= mstep_class;
      upd_last <= mstep_class == LAST_CLASS;
      upd_data <= mstep_record;
    end
    upd_scale <= scale_data;
  end

endmodule
