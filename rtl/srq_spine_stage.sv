module srq_spine_stage
  import srq_pkg::*;
  import srq_top_pkg::*;
#(
  parameter int COLUMN = 0,
  parameter int ROW = 0
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  input  logic                    reset_in_n,
  input  logic                    round_end_in,
  input  logic                    round_end_discard_in,
  output logic                    tile_rst_n,
  output logic                    tile_round_end,
  output logic                    tile_round_end_discard,

  input  logic                    upd_valid_in,
  input  logic [TILE_BITS-1:0]    upd_tile_in,
  input  logic [QUBIT_BITS-1:0]   upd_qubit_in,
  input  logic [1:0]              upd_class_in,
  input  logic                    upd_last_in,
  input  logic [WORD_BITS-1:0]    upd_data_in,
  input  logic [SCALE_BITS-1:0]   upd_scale_in,
  output logic                    upd_valid_out,
  output logic [TILE_BITS-1:0]    upd_tile_out,
  output logic [QUBIT_BITS-1:0]   upd_qubit_out,
  output logic [1:0]              upd_class_out,
  output logic                    upd_last_out,
  output logic [WORD_BITS-1:0]    upd_data_out,
  output logic [SCALE_BITS-1:0]   upd_scale_out,
  output logic                    tile_upd_valid,

  input  logic                    shot_req_in,
  output logic                    tile_shot_req,
  input  logic                    tile_shot_valid,
  input  logic [SHOT_BITS-1:0]    tile_shot_data,
  input  logic                    shot_valid_in,
  input  logic [SHOT_BITS-1:0]    shot_data_in,
  output logic                    shot_valid_out,
  output logic [SHOT_BITS-1:0]    shot_data_out
);

  // near rows wait longer, so every request returns after the same number of cycles
  localparam int REQUEST_DEPTH = TILE_ROWS - ROW;

  logic [REQUEST_DEPTH-1:0] request_line;

  // tile reset, no reset of its own
  always_ff @(posedge core_clk) begin
    tile_rst_n <= reset_in_n;
  end

  // strobe and request toward the tile
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tile_round_end <= 1'b0;
      tile_round_end_discard <= 1'b0;
      request_line <= '0;
    end else begin
      tile_round_end <= round_end_in;
      tile_round_end_discard <= round_end_discard_in;
      request_line <= REQUEST_DEPTH'({request_line, shot_req_in});
    end
  end

  assign tile_shot_req = request_line[REQUEST_DEPTH-1];

  // update bus, the same register drives the tile pins and the next row
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      upd_valid_out <= 1'b0;
      tile_upd_valid <= 1'b0;
    end else begin
      upd_valid_out <= upd_valid_in;
      tile_upd_valid <= upd_valid_in & (upd_tile_in == TILE_BITS'(COLUMN * TILE_ROWS + ROW));
    end
  end

  always_ff @(posedge core_clk) begin
    upd_tile_out <= upd_tile_in;
    upd_qubit_out <= upd_qubit_in;
    upd_class_out <= upd_class_in;
    upd_last_out <= upd_last_in;
    upd_data_out <= upd_data_in;
    upd_scale_out <= upd_scale_in;
  end

  // shot bus, an OR chain toward row 0
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      shot_valid_out <= 1'b0;
    end else begin
      shot_valid_out <= shot_valid_in | tile_shot_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    shot_data_out <= shot_data_in | (tile_shot_data & {SHOT_BITS{tile_shot_valid}});
  end

  // A tile's record is zero without its shot_valid, and one that is not seen
  // carries its qubit index alone. The chain masks the first and the E-step
  // ignores the second, so no port of the top would show either.
  tile_record_zero: assert property (@(posedge core_clk) disable iff (!tile_rst_n)
    tile_shot_valid ? (tile_shot_data[SHOT_SEEN_BIT] || tile_shot_data[SHOT_QUBIT_LSB-1:0] == '0)
                    : tile_shot_data == '0);

  if (REQUEST_DEPTH < 1) begin : g_check_row
    $error("spine stage row outside the column");
  end

endmodule
