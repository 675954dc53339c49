// Metal-programmable bit

module qps_metal_bit #(
  parameter VALUE = 0
) (
  output wire value
);

  wire high;
  wire low;

  // Keep both cells, so that a change in metal and vias alone can move the bit's net to the other
  (* keep *)
  TIEHIx1_ASAP7_75t_L u_tie_high (
    .H (high)
  );

  (* keep *)
  TIELOx1_ASAP7_75t_L u_tie_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule
