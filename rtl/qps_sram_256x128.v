// Pool bank memory wrapper

module qps_sram_256x128 (
  input  wire         clk,
  input  wire         ce,
  input  wire         we,
  input  wire [7:0]   addr,
  input  wire [127:0] wdata,
  output wire [127:0] rdata,
  input  wire         bist_en,
  input  wire         bist_ce,
  input  wire         bist_we,
  input  wire [10:0]  bist_addr,
  input  wire         bist_data,
  input  wire         bist_cmp,
  input  wire         bist_clear,
  output reg          bist_fail
);

  wire         bist_access;
  wire         macro_ce;
  wire         macro_we;
  wire [7:0]   macro_addr;
  wire [127:0] macro_wdata;
  wire [127:0] macro_rdata;
  wire         mismatch;
  reg          compare_pending;
  reg          compare_expected;

  // Suppress BIST accesses beyond the depth
  assign bist_access = bist_ce & ~(|bist_addr[10:8]);

  // Select functional or BIST access
  assign macro_ce = bist_en ? bist_access : ce;
  assign macro_we = bist_en ? bist_we : we;
  assign macro_addr = bist_en ? bist_addr[7:0] : addr;
  assign macro_wdata = bist_en ? {128{bist_data}} : wdata;

  fakeram_256x128 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  assign rdata = macro_rdata;

  // Mark BIST reads for comparison
  always @(posedge clk) begin
    compare_pending <= bist_en & bist_access & ~bist_we & bist_cmp;
    compare_expected <= bist_data;
  end

  // Compare read data with the background
  assign mismatch = compare_pending & (|(macro_rdata ^ {128{compare_expected}}));

  // Hold the fail flag until cleared
  always @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
