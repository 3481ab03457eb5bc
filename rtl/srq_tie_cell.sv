module srq_tie_cell #(
  parameter logic VALUE = 1'b0
) (
  output logic tie
);

  // a kit tie cell, kept through synthesis so that a metal fix can change it
  if (VALUE) begin : g_high
    (* keep *) TIEHIx1_ASAP7_75t_R tie_high (
      .H (tie)
    );
  end else begin : g_low
    (* keep *) TIELOx1_ASAP7_75t_R tie_low (
      .L (tie)
    );
  end

endmodule
