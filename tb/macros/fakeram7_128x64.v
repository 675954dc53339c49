// Single-port memory model 128 x 64

module fakeram7_128x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [6:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] memory [0:127];
  integer i;
  wire [63:0] stuck_mask;

  // Read one bit as 1 at one address when the bench injects a fault
  assign stuck_mask = (qps_macro_fault_pkg::stuck_enable[4] && addr_in == qps_macro_fault_pkg::stuck_address) ?
                      (64'd1 << qps_macro_fault_pkg::stuck_bit) : 64'd0;

  // Read or replace one word a cycle
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {64{1'bx}};
    end else if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        // Set the coupled word's bits where zeros are written to the aggressor
        if (qps_macro_fault_pkg::couple_enable[4] && addr_in == qps_macro_fault_pkg::couple_from) begin
          memory[qps_macro_fault_pkg::couple_to] <= memory[qps_macro_fault_pkg::couple_to] | ~wd_in;
        end
      end
      rd_out <= memory[addr_in] | stuck_mask;
    end else begin
      // Lose the whole array when an unknown enable or address may write
      if (we_in !== 1'b0) begin
        for (i = 0; i < 128; i = i + 1) begin
          memory[i] <= {64{1'bx}};
        end
      end
      rd_out <= {64{1'bx}};
    end
  end

endmodule
