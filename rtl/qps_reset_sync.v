// Reset synchronizer

module qps_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
);

  wire synced_n;

  // Assert and release on the clock
  qps_sync u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (synced_n)
  );

  // Use the port reset directly for scan capture
  assign rst_out_n = test_mode ? rst_in_n : synced_n;

endmodule
