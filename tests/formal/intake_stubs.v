// Stand-ins for the intake proof

// The gated registers hold entry data alone, which no property reads, so the gate passes every edge.
module qps_clock_gate (
  input  wire clk,
  input  wire en,
  input  wire test_en,
  output wire gclk
);
  assign gclk = clk;
endmodule

// The macro's read data is free in every cycle.
module qps_sram_64x256 (
  input  wire         clk,
  input  wire         ce,
  input  wire         we,
  input  wire [5:0]   addr,
  input  wire [255:0] wdata,
  output wire [255:0] rdata,
  input  wire         bist_en,
  input  wire         bist_ce,
  input  wire         bist_we,
  input  wire [10:0]  bist_addr,
  input  wire         bist_data,
  input  wire         bist_cmp,
  input  wire         bist_clear,
  output reg          bist_fail
);
  (* anyseq *) wire [255:0] any_data;
  assign rdata = any_data;
  initial bist_fail = 1'b0;
  always @(posedge clk) begin
    bist_fail <= 1'b0;
  end
endmodule
