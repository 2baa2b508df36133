// One bit of the revision field, held by a tie-high and tie-low pair that a metal edit can swap.
module mcr_revision_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic tie_high;
  logic tie_low;

  // Both cells stay in the layout, so that the bit can move to the other one
  // by a change of metal alone.
  (* keep *) sg13g2_tiehi u_tie_high (
    .L_HI(tie_high)
  );

  (* keep *) sg13g2_tielo u_tie_low (
    .L_LO(tie_low)
  );

  assign value = VALUE ? tie_high : tie_low;

endmodule
