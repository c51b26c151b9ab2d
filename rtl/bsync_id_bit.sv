`default_nettype none

// One bit of the ID's version field, from a tie cell with a tie cell of the other kind beside it

module bsync_id_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic bit_value
);

  // Both cells stay through synthesis and layout, and only one of them drives the bit. A change
  // of metal alone sets the bit to the other value by moving its wire to the other cell.
  /* verilator lint_off UNUSEDSIGNAL */
  (* dont_touch = "true" *) logic high;
  (* dont_touch = "true" *) logic low;
  /* verilator lint_on UNUSEDSIGNAL */

  (* dont_touch = "true" *)
  TIEHIx1_ASAP7_75t_L u_tie_high (
    .H (high)
  );

  (* dont_touch = "true" *)
  TIELOx1_ASAP7_75t_L u_tie_low (
    .L (low)
  );

  assign bit_value = VALUE ? high : low;

endmodule
