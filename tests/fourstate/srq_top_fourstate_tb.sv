`timescale 1ns/1ps

module srq_top_fourstate_tb;
  import srq_pkg::*;

  logic                                   core_clk = 1'b0;
  logic                                   fabric_clk = 1'b0;
  logic                                   core_rst_n = 1'b0;
  logic                                   fabric_rst_n = 1'b0;
  logic [TILE_COUNT-1:0]                  llr_valid;
  logic [TILE_COUNT*QUBIT_BITS-1:0]       llr_qubit;
  logic [TILE_COUNT*LLR_EXCITED_BITS-1:0] llr_excited;
  logic [TILE_COUNT*LLR_LEAKAGE_BITS-1:0] llr_leakage;
  logic                                   ahb_hreadyout;
  logic                                   ahb_hresp;
  logic [31:0]                            ahb_hrdata;
  logic [TOP_SCAN_CHAINS-1:0]             scan_out;
  integer                                 errors = 0;

  // no traffic and an idle bus, through both resets and after them
  srq_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .iq_valid      ('0),
    .iq_qubit      ('0),
    .iq_i          ('0),
    .iq_q          ('0),
    .llr_valid     (llr_valid),
    .llr_qubit     (llr_qubit),
    .llr_excited   (llr_excited),
    .llr_leakage   (llr_leakage),
    .round_end     (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  always #0.4705 core_clk = ~core_clk;
  always #2.0 fabric_clk = ~fabric_clk;

  // each reset held for its minimum length
  initial begin
    repeat (16) @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (4) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
  end

  // checked once both resets have taken effect at every register
  initial begin
    repeat (12) @(negedge fabric_clk);
    repeat (400) begin
      @(negedge core_clk);
      // a reduction xor is x when any bit is x or z
      // the LLR slices are zero, not unknown, without llr_valid
      if ((^{llr_valid, llr_qubit, llr_excited, llr_leakage, ahb_hreadyout, ahb_hresp, ahb_hrdata, scan_out}) === 1'bx ||
          (llr_valid !== '0) || ({llr_qubit, llr_excited, llr_leakage} !== '0) || (ahb_hreadyout !== 1'b1) ||
          (ahb_hresp !== 1'b0) || (ahb_hrdata !== '0)) begin
        $display("FOURSTATE FAIL srq_top at %0t: llr_valid %h llr_qubit %h llr_excited %h llr_leakage %h hreadyout %b hresp %b hrdata %h scan_out %h",
                 $time, llr_valid, llr_qubit, llr_excited, llr_leakage, ahb_hreadyout, ahb_hresp, ahb_hrdata, scan_out);
        errors = errors + 1;
      end
    end
    if (errors == 0) $display("FOURSTATE PASS srq_top");
    $finish;
  end
endmodule
