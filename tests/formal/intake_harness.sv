// Intake pair-move proof harness

module intake_harness (
  input wire clk
);

  // Release reset after two cycles
  reg [3:0] age = 4'd0;
  always @(posedge clk) begin
    if (age != 4'd15)
      age <= age + 4'd1;
  end
  wire rst_n = (age > 4'd1);

  // Leave every input free
  (* anyseq *) wire         db_valid;
  (* anyseq *) wire [10:0]  db_conn;
  (* anyseq *) wire [111:0] db_desc;
  (* anyseq *) wire         enq_ready;
  (* anyseq *) wire         intake_enable;
  (* anyseq *) wire         core_ready;
  (* anyseq *) wire         bist_busy;
  wire         db_ready;
  wire         enq_valid;
  wire         idle;
  wire         accepted;
  wire [10:0]  enq_conn;
  wire [111:0] enq_desc;
  wire         bist_fail;

  qps_intake dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .cfg_intake_enable (intake_enable),
    .core_ready        (core_ready),
    .bist_busy         (bist_busy),
    .db_valid          (db_valid),
    .db_ready          (db_ready),
    .db_conn           (db_conn),
    .db_desc           (db_desc),
    .enq_valid         (enq_valid),
    .enq_ready         (enq_ready),
    .enq_conn          (enq_conn),
    .enq_desc          (enq_desc),
    .ev_db_accepted    (accepted),
    .idle              (idle),
    .bist_en           (1'b0),
    .bist_ce           (1'b0),
    .bist_we           (1'b0),
    .bist_addr         (11'd0),
    .bist_data         (1'b0),
    .bist_cmp          (1'b0),
    .bist_clear        (1'b0),
    .bist_fail         (bist_fail)
  );

  // Take no enqueue in the cycle after a take
  // In the queue manager a take sets enq_stage_valid for the next cycle, and enq_stage_valid closes
  // enq_open and so enq_ready. Without this assumption the proof fails at once.
  reg took = 1'b0;
  always @(posedge clk) begin
    took <= enq_valid & enq_ready & rst_n;
  end
  always @(*) begin
    assume (!(took && enq_ready));
  end

endmodule
