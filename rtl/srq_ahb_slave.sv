module srq_ahb_slave
  import srq_pkg::*;
  import srq_top_pkg::*;
(
  input  logic                        fabric_clk,
  input  logic                        fabric_rst_n,
  input  logic                        core_rst_n,

  input  logic                        ahb_hsel,
  input  logic [15:0]                 ahb_haddr,
  input  logic [1:0]                  ahb_htrans,
  input  logic                        ahb_hwrite,
  input  logic [2:0]                  ahb_hsize,
  input  logic [31:0]                 ahb_hwdata,
  input  logic                        ahb_hready,
  output logic                        ahb_hreadyout,
  output logic                        ahb_hresp,
  output logic [31:0]                 ahb_hrdata,

  output logic                        req,
  output logic [MAP_ADDRESS_BITS-1:0] req_address,
  output logic                        req_write,
  output logic [WORD_BITS-1:0]        req_wdata,
  input  logic                        ack,
  input  logic [WORD_BITS-1:0]        resp_rdata,
  input  logic                        resp_error
);

  localparam int KEY_BITS = MAP_ADDRESS_BITS - 1;
  localparam logic [31:0] ID_VALUE = {ID_MAGIC, 8'(TILE_COUNT), 8'(QUBITS_PER_TILE)};

  typedef enum logic [2:0] {
    IDLE,
    ERROR,
    START,
    HOLD,
    WAIT
  } state_t;

  state_t state;

  logic                stage_valid;
  logic                stage_load;
  logic [KEY_BITS-1:0] stage_key;
  logic [31:0]         stage_data;
  logic                kept_valid;
  logic                kept_load;
  logic [KEY_BITS-1:0] kept_key;
  logic [31:0]         kept_data;
  logic                transfer_wide;
  logic                transfer_high;
  logic                transfer_keep;
  logic                transfer_param_write;
  logic [KEY_BITS-1:0] transfer_key;
  logic                transfer_okay;

  // release number, one tie cell a bit
  logic [15:0] revision;

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_revision
    srq_tie_cell #(
      .VALUE (REVISION_VALUE[bit_index])
    ) tie (
      .tie (revision[bit_index])
    );
  end

  // other side of the crossing
  logic ack_seen;
  logic core_seen_n;

  srq_sync ack_sync (
    .clk (fabric_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  srq_reset_sync core_reset_view (
    .clk       (fabric_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_seen_n)
  );

  // address phase decode, IDLE and BUSY get the default OKAY
  logic                        unused_trans;
  logic                        taken;
  logic [MAP_ADDRESS_BITS-1:0] word;
  logic [KEY_BITS-1:0]         key;
  logic                        well_formed;
  logic                        is_register;
  logic                        is_id;
  logic                        is_revision;
  logic                        is_read_only;
  logic                        is_param;
  logic                        is_stats;
  logic                        is_scale;
  logic                        is_wide;
  logic                        is_high;
  logic                        stage_hit;
  logic                        kept_hit;
  logic                        bad;
  logic                        serve_id;
  logic                        serve_revision;
  logic                        serve_stage;
  logic                        serve_kept;
  logic                        crossing;
  logic                        param_write;

  assign taken = ahb_hsel & ahb_hready & ahb_htrans[1] & (state == IDLE);
  assign unused_trans = ahb_htrans[0];
  assign word = ahb_haddr[13:2];
  assign key = word[MAP_ADDRESS_BITS-1:1];
  assign well_formed = (ahb_haddr[15:14] == 2'b00) & (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);

  assign is_register = word[11:3] == 9'd0;
  assign is_id = is_register & (word[2:0] == REG_ID);
  assign is_revision = word == REG_REVISION;
  assign is_read_only = is_register & ((word[2:0] == REG_ID) | (word[2:0] == REG_STATUS) | (word[2:0] == REG_REFRESHES));
  assign is_param = (word[11:10] == 2'b01) & (word[9:8] != 2'b11);
  assign is_stats = word[11] & ~(word[10] & word[9]);
  assign is_scale = word[11:7] == 5'b11100;
  assign is_wide = is_param | is_stats;
  assign is_high = word[0];

  assign stage_hit = stage_valid & (stage_key == key);
  assign kept_hit = kept_valid & (kept_key == key);
  assign param_write = well_formed & is_param & ahb_hwrite;

  assign bad = ~well_formed
             | ~(is_register | is_revision | is_param | is_stats | is_scale)
             | (ahb_hwrite & (is_read_only | is_revision | is_stats))
             | (param_write & is_high & ~stage_hit);
  assign serve_id = ~ahb_hwrite & is_id;
  assign serve_revision = ~ahb_hwrite & is_revision;
  assign serve_stage = ahb_hwrite & is_param & ~is_high;
  assign serve_kept = ~ahb_hwrite & is_wide & is_high & kept_hit;
  assign crossing = ~bad & ~serve_id & ~serve_revision & ~serve_stage & ~serve_kept;

  // transfer sequence and response
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      state <= IDLE;
      req <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          ahb_hrdata <= '0;
          if (taken) begin
            if (bad | (crossing & ~core_seen_n)) begin
              state <= ERROR;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end else if (crossing) begin
              state <= START;
              ahb_hreadyout <= 1'b0;
            end else if (serve_id) begin
              ahb_hrdata <= ID_VALUE;
            end else if (serve_revision) begin
              ahb_hrdata <= {16'h0000, revision};
            end else if (serve_kept) begin
              ahb_hrdata <= kept_data;
            end
          end
        end
        ERROR: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
        START, HOLD: begin
          if (!core_seen_n) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (!ack_seen) begin
            state <= WAIT;
            req <= 1'b1;
          end else begin
            state <= HOLD;
          end
        end
        WAIT: begin
          // the core reset wins over an acknowledge in the same cycle
          if (!core_seen_n) begin
            state <= ERROR;
            req <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (ack_seen) begin
            req <= 1'b0;
            if (resp_error) begin
              state <= ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              state <= IDLE;
              ahb_hreadyout <= 1'b1;
              if (!req_write) begin
                ahb_hrdata <= (transfer_wide & transfer_high) ? resp_rdata[63:32] : resp_rdata[31:0];
              end
            end
          end
        end
        default: begin
          state <= IDLE;
          req <= 1'b0;
        end
      endcase
    end
  end

  // request held stable while req is high
  always_ff @(posedge fabric_clk) begin
    if (taken & crossing) begin
      req_address <= word;
      req_write <= ahb_hwrite;
      transfer_wide <= is_wide;
      transfer_high <= is_high;
      transfer_keep <= ~ahb_hwrite & is_wide & ~is_high;
      transfer_param_write <= param_write & is_high;
      transfer_key <= key;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (state == START) begin
      req_wdata <= transfer_param_write ? {ahb_hwdata, stage_data} : {32'd0, ahb_hwdata};
    end
  end

  // effects of a transfer that ends with OKAY
  assign transfer_okay = (state == WAIT) & core_seen_n & ack_seen & ~resp_error;

  // low half staging, cleared by the high half or by a high half that does not match it
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      stage_valid <= 1'b0;
      stage_load <= 1'b0;
    end else begin
      stage_load <= taken & serve_stage & ~bad;
      if (taken & serve_stage & ~bad) begin
        stage_valid <= 1'b1;
      end else if (taken & param_write & is_high & ~stage_hit) begin
        stage_valid <= 1'b0;
      end else if (transfer_okay & transfer_param_write) begin
        stage_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (taken & serve_stage & ~bad) begin
      stage_key <= key;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (stage_load) begin
      stage_data <= ahb_hwdata;
    end
  end

  // high half kept from a low half read, cleared by every write that gets OKAY
  assign kept_load = transfer_okay & transfer_keep;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      kept_valid <= 1'b0;
    end else if ((taken & serve_stage & ~bad) | (transfer_okay & req_write)) begin
      kept_valid <= 1'b0;
    end else if (kept_load) begin
      kept_valid <= 1'b1;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (kept_load) begin
      kept_key <= transfer_key;
      kept_data <= resp_rdata[63:32];
    end
  end

endmodule
