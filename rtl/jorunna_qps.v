// Queue-pair scheduler top

module jorunna_qps #(
  parameter GRANT_FIFO_DEPTH = 6
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         axi_clk,
  input  wire         axi_rst_n,
  input  wire         db_valid,
  output wire         db_ready,
  input  wire [10:0]  db_conn,
  input  wire [111:0] db_desc,
  output wire         gnt0_valid,
  input  wire         gnt0_ready,
  output wire [130:0] gnt0_data,
  input  wire         cpl0_valid,
  input  wire [23:0]  cpl0_data,
  output wire         gnt1_valid,
  input  wire         gnt1_ready,
  output wire [130:0] gnt1_data,
  input  wire         cpl1_valid,
  input  wire [23:0]  cpl1_data,
  output wire         gnt2_valid,
  input  wire         gnt2_ready,
  output wire [130:0] gnt2_data,
  input  wire         cpl2_valid,
  input  wire [23:0]  cpl2_data,
  output wire         gnt3_valid,
  input  wire         gnt3_ready,
  output wire [130:0] gnt3_data,
  input  wire         cpl3_valid,
  input  wire [23:0]  cpl3_data,
  output wire         gnt4_valid,
  input  wire         gnt4_ready,
  output wire [130:0] gnt4_data,
  input  wire         cpl4_valid,
  input  wire [23:0]  cpl4_data,
  output wire         gnt5_valid,
  input  wire         gnt5_ready,
  output wire [130:0] gnt5_data,
  input  wire         cpl5_valid,
  input  wire [23:0]  cpl5_data,
  output wire         gnt6_valid,
  input  wire         gnt6_ready,
  output wire [130:0] gnt6_data,
  input  wire         cpl6_valid,
  input  wire [23:0]  cpl6_data,
  output wire         gnt7_valid,
  input  wire         gnt7_ready,
  output wire [130:0] gnt7_data,
  input  wire         cpl7_valid,
  input  wire [23:0]  cpl7_data,
  input  wire         s_axi_awvalid,
  output wire         s_axi_awready,
  input  wire [15:0]  s_axi_awaddr,
  input  wire         s_axi_wvalid,
  output wire         s_axi_wready,
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  output wire         s_axi_bvalid,
  input  wire         s_axi_bready,
  output wire [1:0]   s_axi_bresp,
  input  wire         s_axi_arvalid,
  output wire         s_axi_arready,
  input  wire [15:0]  s_axi_araddr,
  output wire         s_axi_rvalid,
  input  wire         s_axi_rready,
  output wire [31:0]  s_axi_rdata,
  output wire [1:0]   s_axi_rresp,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // Resets
  wire         core_rst_n;
  wire         axi_rst_sync_n;
  wire         core_reinit;
  wire         unit_rst_n;

  // Configuration and status
  wire         cfg_intake_enable;
  wire         cfg_grant_enable;
  wire [4:0]   cfg_default_limit;
  reg          core_ready;
  reg          core_idle;
  wire         core_idle_now;
  wire [10:0]  free_slots;
  wire [8:0]   free_tags;
  wire         intake_idle;
  wire         qm_idle;
  wire         sched_idle;
  wire         cpl_idle;
  wire         qm_sweep_done;
  wire         sched_sweep_done;

  // Events
  wire         ev_db_accepted;
  wire         ev_db_pi_drop;
  wire         ev_grant;
  wire         ev_cpl_credit;
  wire         ev_cpl_check_drop;
  wire         ev_cpl_zero_drop;
  wire [3:0]   ev_cpl_overrun;
  wire [3:0]   ev_cpl_ignored;

  // Limit access
  wire         lim_req;
  wire         lim_write;
  wire [10:0]  lim_conn;
  wire [4:0]   lim_value;
  wire         lim_ack;
  wire [1:0]   lim_rdata_state;
  wire [5:0]   lim_rdata_outstanding;
  wire [4:0]   lim_rdata_limit;

  // BIST control and bus
  wire         bist_start_req;
  wire         bist_start_ack;
  wire         bist_start_err;
  wire         bist_busy;
  wire         bist_starting;
  wire         bist_done;
  wire         bist_pass;
  wire [8:0]   bist_fail;
  wire         bist_en;
  wire         bist_ce;
  wire         bist_we;
  wire [10:0]  bist_addr;
  wire         bist_data;
  wire         bist_cmp;
  wire         bist_clear;
  wire [0:0]   intake_bist_fail;
  wire [4:0]   qm_bist_fail;
  wire [0:0]   sched_bist_fail;
  wire [1:0]   cpl_bist_fail;

  // Enqueue
  wire         enq_valid;
  wire         enq_ready;
  wire [10:0]  enq_conn;
  wire [111:0] enq_desc;

  // Queue manager to scheduler
  wire         act_valid;
  wire         act_ready;
  wire [10:0]  act_conn;
  wire [9:0]   act_slot;
  wire         deq_valid;
  wire [10:0]  deq_conn;
  wire [9:0]   deq_slot;
  wire         deq_resp_valid;
  wire [111:0] deq_resp_desc;
  wire [9:0]   deq_resp_next;
  wire         deq_resp_empty;

  // Tags and credit
  wire         tag_avail;
  wire [7:0]   tag_next;
  wire         tag_take;
  wire [10:0]  tag_take_conn;
  wire [2:0]   tag_take_port;
  wire [15:0]  tag_take_pi;
  wire         cr_valid;
  wire [10:0]  cr_conn;
  wire         cr_ready;
  wire         tag_release;

  // Grant ports
  wire [7:0]    gnt_push;
  wire [130:0]  gnt_push_data;
  wire [7:0]    gnt_pop;
  wire [7:0]    gnt_empty;
  wire [7:0]    gnt_valid;
  wire [7:0]    gnt_ready;
  wire [1047:0] gnt_data;

  // Completion ports
  wire [7:0]   cpl_valid;
  wire [191:0] cpl_data;

  // Synchronize both resets
  qps_clock_reset u_clock_reset (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .test_mode      (test_mode),
    .core_rst_n     (core_rst_n),
    .axi_rst_sync_n (axi_rst_sync_n)
  );

  // Reset the core units again after every March
  assign unit_rst_n = core_rst_n & ~core_reinit;

  // Report core status
  assign core_idle_now = intake_idle & qm_idle & sched_idle & cpl_idle & (&gnt_empty);

  always @(posedge clk) begin
    if (!unit_rst_n) begin
      core_ready <= 1'b0;
      core_idle <= 1'b0;
    end else begin
      core_ready <= qm_sweep_done & sched_sweep_done;
      core_idle <= core_idle_now;
    end
  end

  // Doorbell intake
  qps_intake u_intake (
    .clk               (clk),
    .rst_n             (unit_rst_n),
    .scan_en           (scan_en),
    .cfg_intake_enable (cfg_intake_enable),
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
    .ev_db_accepted    (ev_db_accepted),
    .idle              (intake_idle),
    .bist_en           (bist_en),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_cmp          (bist_cmp),
    .bist_clear        (bist_clear),
    .bist_fail         (intake_bist_fail)
  );

  // Queue manager
  qps_queue_mgr u_qm (
    .clk            (clk),
    .rst_n          (unit_rst_n),
    .scan_en        (scan_en),
    .enq_valid      (enq_valid),
    .enq_ready      (enq_ready),
    .enq_conn       (enq_conn),
    .enq_desc       (enq_desc),
    .act_valid      (act_valid),
    .act_ready      (act_ready),
    .act_conn       (act_conn),
    .act_slot       (act_slot),
    .deq_valid      (deq_valid),
    .deq_conn       (deq_conn),
    .deq_slot       (deq_slot),
    .deq_resp_valid (deq_resp_valid),
    .deq_resp_desc  (deq_resp_desc),
    .deq_resp_next  (deq_resp_next),
    .deq_resp_empty (deq_resp_empty),
    .bist_busy      (bist_busy),
    .bist_en        (bist_en),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_cmp       (bist_cmp),
    .bist_clear     (bist_clear),
    .bist_fail      (qm_bist_fail),
    .free_slots     (free_slots),
    .ev_db_pi_drop  (ev_db_pi_drop),
    .sweep_done     (qm_sweep_done),
    .idle           (qm_idle)
  );

  // Active-ring scheduler
  qps_scheduler #(
    .GRANT_FIFO_DEPTH (GRANT_FIFO_DEPTH)
  ) u_sched (
    .clk                   (clk),
    .rst_n                 (unit_rst_n),
    .scan_en               (scan_en),
    .cfg_grant_enable      (cfg_grant_enable),
    .cfg_default_limit     (cfg_default_limit),
    .act_valid             (act_valid),
    .act_ready             (act_ready),
    .act_conn              (act_conn),
    .act_slot              (act_slot),
    .deq_valid             (deq_valid),
    .deq_conn              (deq_conn),
    .deq_slot              (deq_slot),
    .deq_resp_valid        (deq_resp_valid),
    .deq_resp_desc         (deq_resp_desc),
    .deq_resp_next         (deq_resp_next),
    .deq_resp_empty        (deq_resp_empty),
    .tag_avail             (tag_avail),
    .tag_release           (tag_release),
    .tag_next              (tag_next),
    .tag_take              (tag_take),
    .tag_take_conn         (tag_take_conn),
    .tag_take_port         (tag_take_port),
    .tag_take_pi           (tag_take_pi),
    .cr_valid              (cr_valid),
    .cr_conn               (cr_conn),
    .cr_ready              (cr_ready),
    .gnt_push              (gnt_push),
    .gnt_push_data         (gnt_push_data),
    .gnt_pop               (gnt_pop),
    .lim_req               (lim_req),
    .lim_write             (lim_write),
    .lim_conn              (lim_conn),
    .lim_value             (lim_value),
    .lim_ack               (lim_ack),
    .lim_rdata_state       (lim_rdata_state),
    .lim_rdata_outstanding (lim_rdata_outstanding),
    .lim_rdata_limit       (lim_rdata_limit),
    .bist_busy             (bist_busy),
    .bist_en               (bist_en),
    .bist_ce               (bist_ce),
    .bist_we               (bist_we),
    .bist_addr             (bist_addr),
    .bist_data             (bist_data),
    .bist_cmp              (bist_cmp),
    .bist_clear            (bist_clear),
    .bist_fail             (sched_bist_fail),
    .ev_grant              (ev_grant),
    .ev_cpl_credit         (ev_cpl_credit),
    .ev_cpl_zero_drop      (ev_cpl_zero_drop),
    .sweep_done            (sched_sweep_done),
    .idle                  (sched_idle)
  );

  // Grant ports along the south edge
  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : g_grant
      qps_grant_port #(
        .DEPTH (GRANT_FIFO_DEPTH)
      ) u_port (
        .clk       (clk),
        .rst_n     (unit_rst_n),
        .scan_en   (scan_en),
        .push      (gnt_push[e]),
        .push_data (gnt_push_data),
        .pop       (gnt_pop[e]),
        .empty     (gnt_empty[e]),
        .gnt_valid (gnt_valid[e]),
        .gnt_ready (gnt_ready[e]),
        .gnt_data  (gnt_data[e*131 +: 131])
      );
    end
  endgenerate

  assign gnt0_valid = gnt_valid[0];
  assign gnt1_valid = gnt_valid[1];
  assign gnt2_valid = gnt_valid[2];
  assign gnt3_valid = gnt_valid[3];
  assign gnt4_valid = gnt_valid[4];
  assign gnt5_valid = gnt_valid[5];
  assign gnt6_valid = gnt_valid[6];
  assign gnt7_valid = gnt_valid[7];
  assign gnt0_data = gnt_data[130:0];
  assign gnt1_data = gnt_data[261:131];
  assign gnt2_data = gnt_data[392:262];
  assign gnt3_data = gnt_data[523:393];
  assign gnt4_data = gnt_data[654:524];
  assign gnt5_data = gnt_data[785:655];
  assign gnt6_data = gnt_data[916:786];
  assign gnt7_data = gnt_data[1047:917];
  assign gnt_ready = {gnt7_ready, gnt6_ready, gnt5_ready, gnt4_ready, gnt3_ready, gnt2_ready, gnt1_ready, gnt0_ready};

  // Completion ports
  assign cpl_valid = {cpl7_valid, cpl6_valid, cpl5_valid, cpl4_valid, cpl3_valid, cpl2_valid, cpl1_valid, cpl0_valid};
  assign cpl_data = {cpl7_data, cpl6_data, cpl5_data, cpl4_data, cpl3_data, cpl2_data, cpl1_data, cpl0_data};

  qps_completion u_cpl (
    .clk            (clk),
    .rst_n          (unit_rst_n),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .bist_busy      (bist_busy),
    .bist_starting  (bist_starting),
    .cpl_valid      (cpl_valid),
    .cpl_data       (cpl_data),
    .cr_valid       (cr_valid),
    .cr_conn        (cr_conn),
    .cr_ready       (cr_ready),
    .tag_avail      (tag_avail),
    .tag_next       (tag_next),
    .tag_take       (tag_take),
    .tag_take_conn  (tag_take_conn),
    .tag_take_port  (tag_take_port),
    .tag_take_pi    (tag_take_pi),
    .free_tags      (free_tags),
    .tag_release    (tag_release),
    .ev_cpl_drop    (ev_cpl_check_drop),
    .ev_cpl_overrun (ev_cpl_overrun),
    .ev_cpl_ignored (ev_cpl_ignored),
    .idle           (cpl_idle),
    .bist_en        (bist_en),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_cmp       (bist_cmp),
    .bist_clear     (bist_clear),
    .bist_fail      (cpl_bist_fail)
  );

  // Register block
  qps_csr u_csr (
    .clk                   (clk),
    .axi_clk               (axi_clk),
    .axi_rst_n             (axi_rst_sync_n),
    .scan_en               (scan_en),
    .s_axi_awvalid         (s_axi_awvalid),
    .s_axi_awready         (s_axi_awready),
    .s_axi_awaddr          (s_axi_awaddr),
    .s_axi_wvalid          (s_axi_wvalid),
    .s_axi_wready          (s_axi_wready),
    .s_axi_wdata           (s_axi_wdata),
    .s_axi_wstrb           (s_axi_wstrb),
    .s_axi_bvalid          (s_axi_bvalid),
    .s_axi_bready          (s_axi_bready),
    .s_axi_bresp           (s_axi_bresp),
    .s_axi_arvalid         (s_axi_arvalid),
    .s_axi_arready         (s_axi_arready),
    .s_axi_araddr          (s_axi_araddr),
    .s_axi_rvalid          (s_axi_rvalid),
    .s_axi_rready          (s_axi_rready),
    .s_axi_rdata           (s_axi_rdata),
    .s_axi_rresp           (s_axi_rresp),
    .cfg_intake_enable     (cfg_intake_enable),
    .cfg_grant_enable      (cfg_grant_enable),
    .cfg_default_limit     (cfg_default_limit),
    .lim_req               (lim_req),
    .lim_write             (lim_write),
    .lim_conn              (lim_conn),
    .lim_value             (lim_value),
    .lim_ack               (lim_ack),
    .lim_rdata_state       (lim_rdata_state),
    .lim_rdata_outstanding (lim_rdata_outstanding),
    .lim_rdata_limit       (lim_rdata_limit),
    .bist_start_req        (bist_start_req),
    .bist_start_ack        (bist_start_ack),
    .bist_start_err        (bist_start_err),
    .bist_busy             (bist_busy),
    .bist_done             (bist_done),
    .bist_pass             (bist_pass),
    .bist_fail             (bist_fail),
    .core_ready            (core_ready),
    .core_idle             (core_idle),
    .free_slots            (free_slots),
    .free_tags             (free_tags),
    .ev_db_accepted        (ev_db_accepted),
    .ev_db_pi_drop         (ev_db_pi_drop),
    .ev_grant              (ev_grant),
    .ev_cpl_credit         (ev_cpl_credit),
    .ev_cpl_drop           ({ev_cpl_zero_drop, ev_cpl_check_drop}),
    .ev_cpl_overrun        (ev_cpl_overrun),
    .ev_cpl_ignored        (ev_cpl_ignored)
  );

  // Memory BIST, kept out of the core reinitialization it requests. It checks
  // the idle terms of this cycle, since the registered copy lags by one.
  qps_mbist u_mbist (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .bist_start_req    (bist_start_req),
    .bist_start_ack    (bist_start_ack),
    .bist_start_err    (bist_start_err),
    .core_idle         (core_idle_now),
    .core_ready        (core_ready),
    .cfg_intake_enable (cfg_intake_enable),
    .bist_en           (bist_en),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_cmp          (bist_cmp),
    .bist_clear        (bist_clear),
    .macro_fail        ({cpl_bist_fail[1], intake_bist_fail[0], cpl_bist_fail[0], qm_bist_fail[4:1], sched_bist_fail[0], qm_bist_fail[0]}),
    .bist_starting     (bist_starting),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .bist_fail         (bist_fail),
    .core_reinit       (core_reinit)
  );

  // Tie the scan outputs until the chains are stitched
  assign scan_out = 16'd0;

endmodule
