// Two-flop synchronizer

module qps_sync (
  input  wire clk,
  input  wire d,
  output reg  q
);

  reg first;

  always @(posedge clk) begin
    first <= d;
    q <= first;
  end

endmodule
