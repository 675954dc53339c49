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

  // Read or replace one word a cycle
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {64{1'bx}};
    end else if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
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
