module srq_core_regs
  import srq_pkg::*;
  import srq_top_pkg::*;
(
  input  logic                                            core_clk,
  input  logic                                            core_rst_n,
  input  logic                                            fabric_rst_n,
  input  logic                                            scan_en,

  input  logic                                            req,
  input  logic [MAP_ADDRESS_BITS-1:0]                     req_address,
  input  logic                                            req_write,
  input  logic [WORD_BITS-1:0]                            req_wdata,
  output logic                                            ack,
  output logic [WORD_BITS-1:0]                            resp_rdata,
  output logic                                            resp_error,

  output logic                                            suspend,
  output logic [2:0]                                      decay,
  output logic [15:0]                                     wfloor,
  output logic [15:0]                                     vfloor,
  output logic                                            cmd_push,
  output logic                                            cmd_clear,
  output logic                                            window_busy,
  input  logic                                            round_accepted,
  input  logic                                            refresh_active,
  input  logic                                            push_active,
  input  logic                                            clear_active,
  input  logic                                            overrun_count,
  input  logic                                            refresh_done,

  input  logic [CLASSES-1:0]                              job_param_enable,
  input  logic [CLASSES-1:0]                              job_param_write,
  input  logic [CLASSES-1:0][SRAM_ADDR_BITS-1:0]          job_param_address,
  input  logic [WORD_BITS-1:0]                            job_param_write_data,
  input  logic [STATS_MEMORIES-1:0]                       job_stats_read_enable,
  input  logic [SRAM_ADDR_BITS-1:0]                       job_stats_read_address,
  input  logic [STATS_MEMORIES-1:0]                       job_stats_write_enable,
  input  logic [SRAM_ADDR_BITS-1:0]                       job_stats_write_address,
  input  logic [STATS_MEMORIES-1:0][WORD_BITS-1:0]        job_stats_write_data,
  input  logic [GLOBAL_QUBIT_BITS-1:0]                    job_scale_address,
  output logic [CLASSES-1:0][WORD_BITS-1:0]               param_data,
  output logic [STATS_MEMORIES-1:0][WORD_BITS-1:0]        stats_data,
  output logic [SCALE_BITS-1:0]                           scale_data,

  output logic [CLASSES-1:0]                              param_enable,
  output logic [CLASSES-1:0]                              param_write,
  output logic [CLASSES-1:0][SRAM_ADDR_BITS-1:0]          param_address,
  output logic [WORD_BITS-1:0]                            param_write_data,
  input  logic [CLASSES-1:0][WORD_BITS-1:0]               param_read_data,
  output logic [STATS_MEMORIES-1:0]                       stats_read_enable,
  output logic [SRAM_ADDR_BITS-1:0]                       stats_read_address,
  input  logic [STATS_MEMORIES-1:0][WORD_BITS-1:0]        stats_read_data,
  output logic [STATS_MEMORIES-1:0]                       stats_write_enable,
  output logic [SRAM_ADDR_BITS-1:0]                       stats_write_address,
  output logic [STATS_MEMORIES-1:0][WORD_BITS-1:0]        stats_write_data
);

  typedef enum logic [2:0] {
    DRAIN,
    IDLE,
    PEND,
    READ,
    ACK
  } state_t;

  state_t                      state;
  logic                        step;
  logic                        req_seen;
  logic                        fabric_seen_n;
  logic                        accept;
  logic                        live;
  logic                        window_issue;
  logic                        respond;
  logic                        held_clk;
  logic                        response_clk;
  logic [MAP_ADDRESS_BITS-1:0] held_address;
  logic                        held_write;
  logic [WORD_BITS-1:0]        held_wdata;
  logic [WORD_BITS-1:0]        response;
  logic                        response_error;

  // fabric side seen from the core
  srq_sync req_sync (
    .clk (core_clk),
    .d   (req),
    .q   (req_seen)
  );

  srq_reset_sync fabric_reset_view (
    .clk       (core_clk),
    .rst_in_n  (fabric_rst_n),
    .rst_out_n (fabric_seen_n)
  );

  // request decode
  logic                         is_register;
  logic                         is_param;
  logic                         is_stats;
  logic                         is_scale;
  logic [2:0]                   register_index;
  logic [1:0]                   param_class;
  logic [2:0]                   stats_index;
  logic [SRAM_ADDR_BITS-1:0]    word_qubit;
  logic [GLOBAL_QUBIT_BITS-1:0] scale_qubit;
  logic                         push_bit;
  logic                         clear_bit;
  logic                         command_error;
  logic                         read_done;

  assign is_register = held_address[11:3] == 9'd0;
  assign is_param = held_address[11:10] == 2'b01;
  assign is_stats = held_address[11] & ~(held_address[10] & held_address[9]);
  assign is_scale = held_address[11] & held_address[10] & held_address[9];
  assign register_index = held_address[2:0];
  assign param_class = held_address[9:8];
  assign stats_index = held_address[8] ? 3'(CLASSES) + 3'(held_address[10:9]) : 3'(held_address[10:9]);
  assign word_qubit = held_address[7:1];
  assign scale_qubit = held_address[GLOBAL_QUBIT_BITS-1:0];

  // Each job counts from the cycle in which it is taken: an accepted round
  // end one cycle before refresh_active, a command pulse one cycle before
  // push_active or clear_active. A command taken with any of them is refused.
  logic refresh_status;
  logic push_status;
  logic clear_status;
  logic job_busy;
  logic job_running;

  assign refresh_status = refresh_active | round_accepted;
  assign push_status = push_active | cmd_push;
  assign clear_status = clear_active | cmd_clear;
  assign job_busy = refresh_status | push_status | clear_status;
  assign job_running = refresh_active | push_status | clear_status;

  assign push_bit = held_wdata[0];
  assign clear_bit = held_wdata[1];
  assign command_error = (push_bit & clear_bit) | ((push_bit | clear_bit) & job_busy);

  assign read_done = is_scale | step;

  // handshake, core side, an access is carried out only while req is seen high
  assign accept = (state == IDLE) & req_seen & fabric_seen_n;
  assign live = (state == PEND) & req_seen & fabric_seen_n;
  // A round end accepted in this cycle does not hold a window access back:
  // the refresh touches no memory before its collection starts, and that
  // start waits for the access.
  assign window_issue = live & ~is_register & ~job_running;
  assign respond = (live & is_register) | (window_issue & held_write) | ((state == READ) & read_done);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= DRAIN;
      step <= '0;
      ack <= 1'b0;
    end else begin
      case (state)
        DRAIN: begin
          if (!req_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (accept) begin
            state <= PEND;
          end
        end
        PEND: begin
          // a request that req no longer asks for is dropped before it starts
          if (!live) begin
            state <= DRAIN;
          end else if (respond) begin
            state <= ACK;
            ack <= 1'b1;
          end else if (window_issue) begin
            state <= READ;
            step <= 1'b0;
          end
        end
        READ: begin
          step <= 1'b1;
          if (respond) begin
            state <= ACK;
            ack <= 1'b1;
          end
        end
        ACK: begin
          if (!req_seen) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
        default: begin
          state <= DRAIN;
          ack <= 1'b0;
        end
      endcase
    end
  end

  assign window_busy = window_issue | (state == READ);

  srq_clock_gate held_gate (
    .clk       (core_clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_address <= req_address;
    held_write <= req_write;
    held_wdata <= req_wdata;
  end

  // register file
  logic [15:0] overrun;
  logic [15:0] refreshes;
  logic        register_write;

  assign register_write = live & is_register & held_write;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      suspend <= SUSPEND_RESET;
      decay <= DECAY_RESET;
      wfloor <= WFLOOR_RESET;
      vfloor <= VFLOOR_RESET;
      cmd_push <= 1'b0;
      cmd_clear <= 1'b0;
    end else begin
      cmd_push <= 1'b0;
      cmd_clear <= 1'b0;
      if (register_write) begin
        case (register_index)
          REG_CTRL: begin
            suspend <= held_wdata[0];
            decay <= (held_wdata[6:4] > DECAY_MAX) ? DECAY_MAX : held_wdata[6:4];
          end
          REG_CMD: begin
            cmd_push <= push_bit & ~command_error;
            cmd_clear <= clear_bit & ~command_error;
          end
          REG_WFLOOR: begin
            wfloor <= held_wdata[15:0];
          end
          REG_VFLOOR: begin
            vfloor <= held_wdata[15:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // a write in the cycle of an overrun wins
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      overrun <= '0;
    end else if (register_write & (register_index == REG_OVERRUN)) begin
      overrun <= '0;
    end else if (overrun_count & (overrun != 16'hffff)) begin
      overrun <= overrun + 16'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      refreshes <= '0;
    end else if (refresh_done) begin
      refreshes <= refreshes + 16'd1;
    end
  end

  // response, held while ack is high
  logic [31:0] register_value;

  always_comb begin
    case (register_index)
      REG_CTRL: register_value = {25'd0, decay, 3'd0, suspend};
      REG_STATUS: register_value = {27'd0, suspend, clear_status, push_status, refresh_status, job_busy};
      REG_OVERRUN: register_value = {16'd0, overrun};
      REG_REFRESHES: register_value = {16'd0, refreshes};
      REG_WFLOOR: register_value = {16'd0, wfloor};
      REG_VFLOOR: register_value = {16'd0, vfloor};
      default: register_value = '0;
    endcase
  end

  srq_clock_gate response_gate (
    .clk       (core_clk),
    .enable    (respond),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (is_register) begin
      response <= {32'd0, register_value};
      response_error <= held_write & (register_index == REG_CMD) & command_error;
    end else begin
      response <= is_scale ? {{(WORD_BITS - SCALE_BITS){1'b0}}, scale_data}
                : is_stats ? stats_data[stats_index]
                : param_data[param_class];
      response_error <= 1'b0;
    end
  end

  assign resp_rdata = response;
  assign resp_error = response_error;

  // window access
  logic [CLASSES-1:0]        window_param_enable;
  logic [STATS_MEMORIES-1:0] window_stats_enable;
  logic                      window_scale_write;

  for (genvar k = 0; k < CLASSES; k++) begin : g_window_param
    assign window_param_enable[k] = window_issue & is_param & (param_class == 2'(k));
  end

  for (genvar s = 0; s < STATS_MEMORIES; s++) begin : g_window_stats
    assign window_stats_enable[s] = window_issue & is_stats & (stats_index == 3'(s));
  end

  assign window_scale_write = window_issue & is_scale & held_write;

  // memory ports, the job owns them outside a window access
  for (genvar k = 0; k < CLASSES; k++) begin : g_param_port
    assign param_enable[k] = window_issue ? window_param_enable[k] : job_param_enable[k];
    assign param_write[k] = window_issue ? (window_param_enable[k] & held_write) : job_param_write[k];
    assign param_address[k] = window_issue ? word_qubit : job_param_address[k];
  end

  assign param_write_data = window_issue ? held_wdata : job_param_write_data;

  assign stats_read_enable = window_issue ? window_stats_enable : job_stats_read_enable;
  assign stats_read_address = window_issue ? word_qubit : job_stats_read_address;
  assign stats_write_enable = job_stats_write_enable;
  assign stats_write_address = job_stats_write_address;
  assign stats_write_data = job_stats_write_data;

  // Parameter words go to their users unregistered. Each memory holds its
  // output until its next access, so the push, the M-step and the window
  // response take the word straight from the memory.
  assign param_data = param_read_data;

  // statistics read data registered beside each memory
  for (genvar s = 0; s < STATS_MEMORIES; s++) begin : g_stats_data
    logic                 pending;
    logic                 data_clk;
    logic [WORD_BITS-1:0] data;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        pending <= 1'b0;
      end else begin
        pending <= stats_read_enable[s];
      end
    end

    srq_clock_gate gate (
      .clk       (core_clk),
      .enable    (pending),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= stats_read_data[s];
    end

    assign stats_data[s] = data;
  end

  // LLR scale file, one gate per qubit
  logic [QUBITS-1:0][SCALE_BITS-1:0] scale_file;
  logic [GLOBAL_QUBIT_BITS-1:0]       scale_read_address;

  for (genvar n = 0; n < QUBITS; n++) begin : g_scale
    logic                  scale_clk;
    logic [SCALE_BITS-1:0] scale;

    srq_clock_gate gate (
      .clk       (core_clk),
      .enable    (window_scale_write & (scale_qubit == GLOBAL_QUBIT_BITS'(n))),
      .scan_en   (scan_en),
      .gated_clk (scale_clk)
    );

    always_ff @(posedge scale_clk) begin
      scale <= held_wdata[SCALE_BITS-1:0];
    end

    assign scale_file[n] = scale;
  end

  assign scale_read_address = window_issue ? scale_qubit : job_scale_address;

  always_ff @(posedge core_clk) begin
    scale_data <= scale_file[scale_read_address];
  end

endmodule
