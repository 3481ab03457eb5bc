module srq_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // no asynchronous reset, because the scan flops of the kit have none
  logic meta;

  always_ff @(posedge clk) begin
    meta <= rst_in_n;
    rst_out_n <= meta;
  end

endmodule
