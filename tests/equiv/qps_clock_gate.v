// Clock gate, proof copy

// Keep each gate as a cell, so that the rewrite finds the flops behind it.
// The latch opens while the clock is low, so a flop behind the gate takes its edge exactly when
// en or test_en was high just before the rising edge, which is an enable flop on the ungated clock.
(* keep_hierarchy *)
module qps_clock_gate (
  input  wire clk,
  input  wire en,
  input  wire test_en,
  output wire gclk
);

  reg open_latch;

  always @(*) begin
    if (!clk) begin
      open_latch = en | test_en;
    end
  end

  assign gclk = clk & open_latch;

endmodule
