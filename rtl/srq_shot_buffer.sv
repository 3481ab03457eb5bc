module srq_shot_buffer
  import srq_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,
  input  logic                          point_valid,
  input  logic                          round_marker,
  input  logic                          round_discard,
  input  logic [QUBIT_BITS-1:0]         point_qubit,
  input  logic [SAMPLE_BITS-1:0]        point_i,
  input  logic [SAMPLE_BITS-1:0]        point_q,
  input  logic [RESP_BITS-1:0]          resp_ground,
  input  logic [RESP_BITS-1:0]          resp_excited,
  input  logic [RESP_BITS-1:0]          resp_leakage,
  input  logic                          shot_req,
  output logic                          shot_valid,
  output logic [SHOT_BITS-1:0]          shot_data
);

  localparam int RECORD_BITS = SHOT_QUBIT_LSB;

  logic [RECORD_BITS-1:0]        point_record;
  logic [SHOT_RECORDS-1:0]       hit;
  logic [SHOT_RECORDS-1:0]       live_clk;
  logic [RECORD_BITS-1:0]        live_record [SHOT_RECORDS];
  logic [SHOT_RECORDS-1:0]       live_seen;
  logic                          send_load;
  logic                          send_clk;
  logic [RECORD_BITS-1:0]        send_record [SHOT_RECORDS];
  logic [SHOT_RECORDS-1:0]       send_seen;
  logic                          send_full;

  assign point_record[SHOT_I_LSB +: SAMPLE_BITS] = point_i;
  assign point_record[SHOT_Q_LSB +: SAMPLE_BITS] = point_q;
  assign point_record[SHOT_RESP_LSB +: RESP_BITS] = resp_ground;
  assign point_record[SHOT_RESP_LSB + RESP_BITS +: RESP_BITS] = resp_excited;
  assign point_record[SHOT_RESP_LSB + 2 * RESP_BITS +: RESP_BITS] = resp_leakage;

  for (genvar qubit = 0; qubit < SHOT_RECORDS; qubit++) begin : g_hit
    assign hit[qubit] = point_valid & (point_qubit == QUBIT_BITS'(qubit));
  end

  // live set, one gate per record
  for (genvar qubit = 0; qubit < SHOT_RECORDS; qubit++) begin : g_live
    logic [RECORD_BITS-1:0] record;

    srq_clock_gate gate (
      .clk       (core_clk),
      .enable    (hit[qubit]),
      .scan_en   (scan_en),
      .gated_clk (live_clk[qubit])
    );

    always_ff @(posedge live_clk[qubit]) begin
      record <= point_record;
    end

    assign live_record[qubit] = record;
  end

  // send set, loaded with this cycle's write merged in
  // a send is in progress from its request cycle on, and the set stays as it is until the send ends
  assign send_load = round_marker & ~round_discard & ~send_full & ~shot_req & ~shot_valid;

  srq_clock_gate send_gate (
    .clk       (core_clk),
    .enable    (send_load),
    .scan_en   (scan_en),
    .gated_clk (send_clk)
  );

  for (genvar qubit = 0; qubit < SHOT_RECORDS; qubit++) begin : g_send
    logic [RECORD_BITS-1:0] record;

    always_ff @(posedge send_clk) begin
      record <= hit[qubit] ? point_record : live_record[qubit];
    end

    assign send_record[qubit] = record;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      live_seen <= '0;
    end else if (round_marker) begin
      live_seen <= '0;
    end else begin
      live_seen <= live_seen | hit;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      send_seen <= '0;
    end else if (send_load) begin
      send_seen <= live_seen | hit;
    end
  end

  // record sequencer
  logic                          start;
  logic                          last;
  logic                          record_load;
  logic [QUBIT_BITS-1:0]         send_index;
  logic [QUBIT_BITS-1:0]         following_index;
  logic                          record_clk;
  logic [RECORD_BITS-1:0]        shot_record;
  logic                          shot_seen;

  assign start = shot_req & ~shot_valid;
  assign last = shot_valid & (send_index == QUBIT_BITS'(SHOT_RECORDS - 1));
  assign record_load = start | (shot_valid & ~last);
  assign following_index = send_index + 1'b1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      shot_valid <= 1'b0;
    end else if (start) begin
      shot_valid <= 1'b1;
    end else if (last) begin
      shot_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      send_index <= '0;
      shot_seen <= 1'b0;
    end else if (start) begin
      send_index <= '0;
      shot_seen <= send_seen[0] & send_full;
    end else if (record_load) begin
      send_index <= following_index;
      shot_seen <= send_seen[following_index] & send_full;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      send_full <= 1'b0;
    end else if (send_load) begin
      send_full <= 1'b1;
    end else if (last) begin
      send_full <= 1'b0;
    end
  end

  srq_clock_gate record_gate (
    .clk       (core_clk),
    .enable    (record_load),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  // the request pin only picks between record 0 and the following one, to keep it off the read mux
  always_ff @(posedge record_clk) begin
    shot_record <= start ? send_record[0] : send_record[following_index];
  end

  // zero outside a send, so the spine can OR the tiles together
  // an unseen record is sent with zero fields, because its live copy may never have been written since power-up
  assign shot_data[RECORD_BITS-1:0] = (shot_valid & shot_seen) ? shot_record : '0;
  assign shot_data[SHOT_QUBIT_LSB +: QUBIT_BITS] = shot_valid ? send_index : '0;
  assign shot_data[SHOT_SEEN_BIT] = shot_valid & shot_seen;

endmodule
