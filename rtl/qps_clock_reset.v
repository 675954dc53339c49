// Clock domain resets

module qps_clock_reset (
  input  wire clk,
  input  wire axi_clk,
  input  wire rst_n,
  input  wire axi_rst_n,
  input  wire test_mode,
  output wire core_rst_n,
  output wire axi_rst_sync_n
);

  // Core reset
  qps_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // Register block reset
  qps_reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .test_mode (test_mode),
    .rst_out_n (axi_rst_sync_n)
  );

endmodule
