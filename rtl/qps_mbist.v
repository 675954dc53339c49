// Memory BIST controller

module qps_mbist (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        bist_start_req,
  output reg         bist_start_ack,
  output reg         bist_start_err,
  input  wire        core_idle,
  input  wire        core_ready,
  input  wire        cfg_intake_enable,
  output reg         bist_en,
  output reg         bist_ce,
  output reg         bist_we,
  output reg  [10:0] bist_addr,
  output reg         bist_data,
  output reg         bist_cmp,
  output reg         bist_clear,
  input  wire [8:0]  macro_fail,
  output wire        bist_starting,
  output reg         bist_busy,
  output reg         bist_done,
  output reg         bist_pass,
  output reg  [8:0]  bist_fail,
  output reg         core_reinit
);

  reg  [2:0]  element;
  reg         second_op;
  reg  [1:0]  drain;

  wire        start_new;
  wire        start_allowed;
  wire        start;
  wire        two_ops;
  wire        descending;
  wire        address_last;
  wire        address_done;
  wire        element_done;
  wire        march_done;
  wire        hold_address;
  wire        next_second_op;
  wire        next_write;
  wire        next_data;
  wire        next_element_reads_one;
  wire        continuing;

  // Answer a start request once per request
  assign start_new = bist_start_req & ~bist_start_ack;
  assign start_allowed = core_idle & core_ready & ~cfg_intake_enable & ~bist_busy;
  assign start = start_new & start_allowed;
  assign bist_starting = start;

  always @(posedge clk) begin
    if (!rst_n) begin
      bist_start_ack <= 1'b0;
      bist_start_err <= 1'b0;
    end else begin
      bist_start_ack <= bist_start_req;
      if (start_new) begin
        bist_start_err <= ~start_allowed;
      end
    end
  end

  // Decode the element (w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 down)
  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4) | (element == 3'd5);
  assign address_last = descending ? ~(|bist_addr) : (&bist_addr);
  assign address_done = ~two_ops | second_op;
  assign element_done = address_done & address_last;
  assign march_done = element_done & (element == 3'd5);

  // Keep the address where the sweep turns from up to down
  assign hold_address = ~address_done | (element_done & (element == 3'd2));

  // Decode the next operation
  assign continuing = ~march_done;
  assign next_second_op = two_ops & ~second_op;
  assign next_write = next_second_op | ((element == 3'd0) & ~element_done);
  assign next_element_reads_one = (element == 3'd1) | (element == 3'd3);
  assign next_data = element_done ? next_element_reads_one : (next_second_op ^ ((element == 3'd2) | (element == 3'd4)));

  // Step the March
  always @(posedge clk) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_data <= 1'b0;
      bist_cmp <= 1'b0;
      bist_addr <= 11'd0;
      element <= 3'd0;
      second_op <= 1'b0;
    end else if (start) begin
      bist_en <= 1'b1;
      bist_ce <= 1'b1;
      bist_we <= 1'b1;
      bist_data <= 1'b0;
      bist_cmp <= 1'b0;
      bist_addr <= 11'd0;
      element <= 3'd0;
      second_op <= 1'b0;
    end else if (bist_en) begin
      bist_en <= continuing;
      bist_ce <= continuing;
      bist_we <= continuing & next_write;
      bist_data <= continuing & next_data;
      bist_cmp <= continuing & ~next_write;
      second_op <= next_second_op;
      if (element_done) begin
        element <= element + 3'd1;
      end
      if (!hold_address) begin
        if (descending) begin
          bist_addr <= bist_addr - 11'd1;
        end else begin
          bist_addr <= bist_addr + 11'd1;
        end
      end
    end
  end

  // Wait for the last compare to reach the fail flags
  always @(posedge clk) begin
    if (!rst_n) begin
      drain <= 2'd0;
    end else begin
      drain <= {drain[0], bist_en & march_done};
    end
  end

  // Hold the wrapper fail flags clear during reset and at a start
  always @(posedge clk) begin
    if (!rst_n) begin
      bist_clear <= 1'b1;
    end else begin
      bist_clear <= start;
    end
  end

  // Report the result and reinitialize the core
  always @(posedge clk) begin
    if (!rst_n) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      bist_fail <= 9'd0;
      core_reinit <= 1'b0;
    end else begin
      core_reinit <= drain[1];
      if (start) begin
        bist_busy <= 1'b1;
      end else if (core_reinit) begin
        bist_busy <= 1'b0;
      end
      if (drain[1]) begin
        bist_done <= 1'b1;
        bist_pass <= ~(|macro_fail);
        bist_fail <= macro_fail;
      end
    end
  end

endmodule
