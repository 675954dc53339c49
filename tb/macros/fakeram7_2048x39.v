// Single-port memory model 2048 x 39

module fakeram7_2048x39 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [38:0] rd_out;
  input      [10:0] addr_in;
  input             we_in;
  input      [38:0] wd_in;
  input             clk;
  input             ce_in;

  reg [38:0] memory [0:2047];
  integer i;
  wire [38:0] stuck_mask;

  // Read one bit as 1 at one address when the bench injects a fault
  assign stuck_mask = (qps_macro_fault_pkg::stuck_enable[0] && addr_in == qps_macro_fault_pkg::stuck_address) ?
                      (39'd1 << qps_macro_fault_pkg::stuck_bit) : 39'd0;

  // Read or replace one word a cycle
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {39{1'bx}};
    end else if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        // Set the coupled word's bits where zeros are written to the aggressor
        if (qps_macro_fault_pkg::couple_enable[0] && addr_in == qps_macro_fault_pkg::couple_from) begin
          memory[qps_macro_fault_pkg::couple_to] <= memory[qps_macro_fault_pkg::couple_to] | ~wd_in;
        end
      end
      rd_out <= memory[addr_in] | stuck_mask;
    end else begin
      // Lose the whole array when an unknown enable or address may write
      if (we_in !== 1'b0) begin
        for (i = 0; i < 2048; i = i + 1) begin
          memory[i] <= {39{1'bx}};
        end
      end
      rd_out <= {39{1'bx}};
    end
  end

endmodule
