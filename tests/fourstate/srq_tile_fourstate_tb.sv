`timescale 1ns/1ps

module srq_tile_fourstate_tb;
  import srq_pkg::*;

  logic                        core_clk = 1'b0;
  logic                        core_rst_n = 1'b0;
  logic                        llr_valid;
  logic [QUBIT_BITS-1:0]       llr_qubit;
  logic [LLR_EXCITED_BITS-1:0] llr_excited;
  logic [LLR_LEAKAGE_BITS-1:0] llr_leakage;
  logic                        shot_valid;
  logic [SHOT_BITS-1:0]        shot_data;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;
  integer                      errors = 0;

  // no traffic at all, through reset and after it
  srq_tile dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .iq_valid          (1'b0),
    .iq_qubit          ('0),
    .iq_i              ('0),
    .iq_q              ('0),
    .llr_valid         (llr_valid),
    .llr_qubit         (llr_qubit),
    .llr_excited       (llr_excited),
    .llr_leakage       (llr_leakage),
    .round_end         (1'b0),
    .round_end_discard (1'b0),
    .upd_valid         (1'b0),
    .upd_qubit         ('0),
    .upd_class         ('0),
    .upd_last          (1'b0),
    .upd_data          ('0),
    .upd_scale         ('0),
    .shot_req          (1'b0),
    .shot_valid        (shot_valid),
    .shot_data         (shot_data),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  always #0.4705 core_clk = ~core_clk;

  // a reset of one cycle acts on every register that has one
  initial begin
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (200) begin
      @(negedge core_clk);
      // a reduction xor is x when any bit is x or z
      // the LLR slices are zero, not unknown, without llr_valid
      if ((^{llr_valid, llr_qubit, llr_excited, llr_leakage, shot_valid, shot_data, scan_out}) === 1'bx ||
          (llr_valid !== 1'b0) || ({llr_qubit, llr_excited, llr_leakage} !== '0) || (shot_valid !== 1'b0) ||
          (shot_data !== '0)) begin
        $display("FOURSTATE FAIL srq_tile at %0t: llr_valid %b llr_qubit %b llr_excited %b llr_leakage %b shot_valid %b shot_data %h scan_out %b",
                 $time, llr_valid, llr_qubit, llr_excited, llr_leakage, shot_valid, shot_data, scan_out);
        errors = errors + 1;
      end
    end
    if (errors == 0) $display("FOURSTATE PASS srq_tile");
    $finish;
  end
endmodule
