// Tie cells, proof copy

module TIEHIx1_ASAP7_75t_L (
  output wire H
);

  assign H = 1'b1;

endmodule

module TIELOx1_ASAP7_75t_L (
  output wire L
);

  assign L = 1'b0;

endmodule
