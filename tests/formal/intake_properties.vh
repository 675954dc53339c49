// Intake invariants, included at the end of a copy of qps_intake
`ifdef FORMAL
  always @(*) begin
    if (rst_n) begin
      assert (!move_pair);
      assert (front_count <= 4);
      assert (pair_count <= 4);
      assert (word_count <= 64);
      assert (fill == {5'd0, pair_count} + {word_count, 1'b0} + {6'd0, read_pending, 1'b0} + {5'd0, front_count});
      assert (!(read_pending && word_count == 0 && front_count > 2));
    end
  end
`endif
