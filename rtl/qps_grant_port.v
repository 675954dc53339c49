// Grant port

module qps_grant_port #(
  parameter DEPTH = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         push,
  input  wire [130:0] push_data,
  output reg          pop,
  output wire         empty,
  output wire         gnt_valid,
  input  wire         gnt_ready,
  output wire [130:0] gnt_data
);

  localparam [2:0]     LAST = DEPTH[2:0] - 3'd1;

  reg  [2:0]           head;
  reg  [2:0]           tail;
  reg  [3:0]           count;
  reg                  out_valid;
  reg  [130:0]         out_data;
  wire [DEPTH*131-1:0] entries;
  reg  [130:0]         head_data;
  wire                 fifo_empty;
  wire                 load;
  wire                 bypass;
  wire                 fifo_push;
  wire                 fifo_pop;
  wire                 out_load;
  wire                 out_clk;
  wire                 pointer_load;
  wire                 pointer_clk;
  integer              n;

  // Take the output register whenever it is free or handed over
  assign fifo_empty = (count == 4'd0);
  assign load = ~out_valid | gnt_ready;
  assign bypass = push & fifo_empty & load;
  assign fifo_push = push & ~bypass;
  assign fifo_pop = load & ~fifo_empty;
  assign out_load = load & (push | ~fifo_empty);

  // Store entries behind their clock gates
  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      wire         entry_clk;
      reg  [130:0] data;

      qps_clock_gate u_gate (
        .clk     (clk),
        .en      (fifo_push & (tail == i)),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= push_data;
      end

      assign entries[i*131 +: 131] = data;
    end
  endgenerate

  // Select the head entry without reading past the last one
  always @(*) begin
    head_data = 131'd0;
    for (n = 0; n < DEPTH; n = n + 1) begin
      head_data = head_data | ({131{head == n[2:0]}} & entries[n*131 +: 131]);
    end
  end

  // Gate the pointers' clock, since the FIFO is used only while the output register is held
  assign pointer_load = ~rst_n | fifo_push | fifo_pop;

  qps_clock_gate u_pointer_gate (
    .clk     (clk),
    .en      (pointer_load),
    .test_en (scan_en),
    .gclk    (pointer_clk)
  );

  // Advance the pointers
  always @(posedge pointer_clk) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 4'd0;
    end else begin
      if (fifo_push) begin
        tail <= (tail == LAST) ? 3'd0 : tail + 3'd1;
      end
      if (fifo_pop) begin
        head <= (head == LAST) ? 3'd0 : head + 3'd1;
      end
      count <= count + {3'd0, fifo_push} - {3'd0, fifo_pop};
    end
  end

  // Load the output register from the queue or the push
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= push | ~fifo_empty;
    end
  end

  // Gate the output data clock so that the engine's ready drives one enable, not 131 data muxes
  qps_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always @(posedge out_clk) begin
    out_data <= fifo_empty ? push_data : head_data;
  end

  // Return a credit for every grant handed over
  always @(posedge clk) begin
    if (!rst_n) begin
      pop <= 1'b0;
    end else begin
      pop <= gnt_valid & gnt_ready;
    end
  end

  assign gnt_valid = out_valid & rst_n;
  assign gnt_data = out_data;
  assign empty = fifo_empty & ~out_valid;

endmodule
