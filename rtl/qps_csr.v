// Register block

module qps_csr (
  input  wire        clk,
  input  wire        axi_clk,
  input  wire        axi_rst_n,
  input  wire        scan_en,

  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [15:0] s_axi_awaddr,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  output wire [1:0]  s_axi_bresp,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  input  wire [15:0] s_axi_araddr,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,
  output wire [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,

  output reg         cfg_intake_enable,
  output reg         cfg_grant_enable,
  output reg  [4:0]  cfg_default_limit,

  output reg         lim_req,
  output reg         lim_write,
  output wire [10:0] lim_conn,
  output reg  [4:0]  lim_value,
  input  wire        lim_ack,
  input  wire [1:0]  lim_rdata_state,
  input  wire [5:0]  lim_rdata_outstanding,
  input  wire [4:0]  lim_rdata_limit,

  output reg         bist_start_req,
  input  wire        bist_start_ack,
  input  wire        bist_start_err,
  input  wire        bist_busy,
  input  wire        bist_done,
  input  wire        bist_pass,
  input  wire [8:0]  bist_fail,

  input  wire        core_ready,
  input  wire        core_idle,
  input  wire [10:0] free_slots,
  input  wire [8:0]  free_tags,

  input  wire        ev_db_accepted,
  input  wire        ev_db_pi_drop,
  input  wire        ev_grant,
  input  wire        ev_cpl_credit,
  input  wire [1:0]  ev_cpl_drop,
  input  wire [3:0]  ev_cpl_overrun,
  input  wire [3:0]  ev_cpl_ignored
);

  localparam [13:0] WORD_ID = 14'd0;
  localparam [13:0] WORD_CTRL = 14'd1;
  localparam [13:0] WORD_STATUS = 14'd2;
  localparam [13:0] WORD_DEFAULT_LIMIT = 14'd3;
  localparam [13:0] WORD_LIMIT_SEL = 14'd4;
  localparam [13:0] WORD_LIMIT = 14'd5;
  localparam [13:0] WORD_BIST_CTRL = 14'd6;
  localparam [13:0] WORD_BIST_FAIL = 14'd7;
  localparam [13:0] WORD_FREE_SLOTS = 14'd15;
  localparam [13:0] WORD_FREE_TAGS = 14'd16;
  localparam [13:0] WORD_REVISION = 14'd17;
  localparam [31:0] ID_VALUE = 32'h4A515053;

  // Revision of the base layers, and of the metal layers on them
  localparam [7:0]  BASE_REVISION = 8'd3;
  localparam [3:0]  METAL_REVISION = 4'd0;
  localparam        COUNTERS = 7;

  // Error counters that stop once bit 31 is set
  localparam [COUNTERS-1:0] STOPS = 7'b1110010;

  genvar c;
  genvar m;

  // AXI channel state
  reg         aw_ready;
  reg         w_ready;
  reg         ar_ready;
  reg  [13:0] aw_word;
  reg  [10:0] w_data;
  reg  [1:0]  w_strb;
  reg  [13:0] ar_word;
  reg         b_valid;
  reg         b_error;
  reg         r_valid;
  reg         r_error;
  reg  [31:0] r_data;
  reg         read_first;
  reg  [10:0] limit_select;
  reg  [6:0]  settle_count;

  // Event counting state
  reg         db_accepted_early;
  reg         db_pi_drop_early;
  reg         grant_early;
  reg         cpl_credit_early;
  reg  [1:0]  cpl_drop_early;
  reg  [3:0]  cpl_overrun_early;
  reg  [3:0]  cpl_ignored_early;
  reg  [1:0]  increment_db_accepted;
  reg  [1:0]  increment_db_pi_drop;
  reg  [1:0]  increment_grant;
  reg  [1:0]  increment_cpl_credit;
  reg  [2:0]  increment_cpl_drop;
  reg  [4:0]  increment_cpl_overrun;
  reg  [4:0]  increment_cpl_ignored;

  wire        aw_fire;
  wire        w_fire;
  wire        ar_fire;
  wire        aw_clock;
  wire        w_clock;
  wire        ar_clock;
  wire        config_clock;
  wire        read_data_clock;
  wire        config_enable;
  wire        read_data_enable;

  wire        core_blocked;
  wire        core_free;
  wire        write_core;
  wire        read_core;
  wire        waiting;
  wire        write_pending;
  wire        read_pending;
  wire        do_write;
  wire        do_read;

  wire        write_mapped;
  wire        write_ctrl;
  wire        write_default_limit;
  wire        write_limit_sel;
  wire        write_limit;
  wire        write_bist_ctrl;
  wire        write_counter;
  wire [2:0]  write_counter_index;
  wire        write_value_ok;
  wire [4:0]  write_value_minus_one;
  wire        write_error;
  wire        issue_limit_write;
  wire        issue_bist_start;
  wire        write_now;

  wire        read_mapped;
  wire        read_limit;
  wire        read_bist_ctrl;
  wire        read_counter;
  wire [2:0]  read_counter_index;
  wire        read_error;
  wire        issue_limit_read;
  wire        read_now;
  reg  [31:0] read_value;

  wire        limit_done;
  wire        limit_abort;
  wire        bist_answer;
  wire        bist_abort;
  wire        write_finish;
  wire        write_finish_error;
  wire        read_finish;
  wire [31:0] read_finish_data;
  wire [31:0] limit_word;
  wire [5:0]  default_limit_value;
  wire [5:0]  limit_value_read;

  wire [COUNTERS-1:0] counter_clear;
  wire [COUNTERS*5-1:0] counter_increment;
  wire [COUNTERS*32-1:0] counter_values;
  wire [8*32-1:0]        counter_words;
  wire [31:0] counter_read;
  wire [3:0]  metal_revision;

  // Take each metal revision bit from a pair of tie cells
  generate
    for (m = 0; m < 4; m = m + 1) begin : g_metal
      qps_metal_bit #(
        .VALUE (METAL_REVISION[m])
      ) u_cell (
        .value (metal_revision[m])
      );
    end
  endgenerate

  // Accept addresses and data
  assign aw_fire = s_axi_awvalid & s_axi_awready;
  assign w_fire = s_axi_wvalid & s_axi_wready;
  assign ar_fire = s_axi_arvalid & s_axi_arready;

  qps_clock_gate u_aw_gate (
    .clk     (axi_clk),
    .en      (aw_fire),
    .test_en (scan_en),
    .gclk    (aw_clock)
  );

  qps_clock_gate u_w_gate (
    .clk     (axi_clk),
    .en      (w_fire),
    .test_en (scan_en),
    .gclk    (w_clock)
  );

  qps_clock_gate u_ar_gate (
    .clk     (axi_clk),
    .en      (ar_fire),
    .test_en (scan_en),
    .gclk    (ar_clock)
  );

  always @(posedge aw_clock) begin
    aw_word <= s_axi_awaddr[15:2];
  end

  always @(posedge w_clock) begin
    w_data <= s_axi_wdata[10:0];
    w_strb <= s_axi_wstrb[1:0];
  end

  always @(posedge ar_clock) begin
    ar_word <= s_axi_araddr[15:2];
  end

  // Pick the next access
  assign core_blocked = ~core_ready | bist_busy;
  assign core_free = ~lim_ack & ~bist_start_ack & settle_count[6];
  assign waiting = lim_req | bist_start_req;
  assign write_core = write_limit | write_bist_ctrl;
  assign read_core = read_limit | read_bist_ctrl;
  assign write_pending = ~aw_ready & ~w_ready & ~b_valid & ~waiting & (core_free | ~write_core);
  assign read_pending = ~ar_ready & ~r_valid & ~waiting & (core_free | ~read_core);
  assign do_write = write_pending & ~(read_pending & read_first);
  assign do_read = read_pending & ~(write_pending & ~read_first);

  // Decode the write
  assign write_mapped = (aw_word <= WORD_REVISION);
  assign write_ctrl = (aw_word == WORD_CTRL);
  assign write_default_limit = (aw_word == WORD_DEFAULT_LIMIT);
  assign write_limit_sel = (aw_word == WORD_LIMIT_SEL);
  assign write_limit = (aw_word == WORD_LIMIT);
  assign write_bist_ctrl = (aw_word == WORD_BIST_CTRL);
  assign write_counter = (aw_word[13:3] == 11'd1) & (aw_word[2:0] != 3'd7);
  assign write_counter_index = aw_word[2:0];
  assign write_value_ok = (|w_data[5:0]) & ~(w_data[5] & (|w_data[4:0]));
  assign write_value_minus_one = w_data[4:0] - 5'd1;
  assign write_error = ~write_mapped | ((write_limit | write_bist_ctrl) & core_blocked) | ((write_limit | write_default_limit) & w_strb[0] & ~write_value_ok);
  assign issue_limit_write = do_write & write_limit & ~write_error & w_strb[0];
  assign issue_bist_start = do_write & write_bist_ctrl & ~write_error & w_strb[0] & w_data[0];
  assign write_now = do_write & ~issue_limit_write & ~issue_bist_start;

  // Decode the read
  assign read_mapped = (ar_word <= WORD_REVISION);
  assign read_limit = (ar_word == WORD_LIMIT);
  assign read_bist_ctrl = (ar_word == WORD_BIST_CTRL);
  assign read_counter = (ar_word[13:3] == 11'd1) & (ar_word[2:0] != 3'd7);
  assign read_counter_index = ar_word[2:0];
  assign read_error = ~read_mapped | ((read_limit | read_bist_ctrl) & core_blocked);
  assign issue_limit_read = do_read & read_limit & ~read_error;
  assign read_now = do_read & ~issue_limit_read;

  // Select read data
  assign default_limit_value = {1'b0, cfg_default_limit} + 6'd1;

  // Pad the counter words to eight so that every index selects inside the vector
  assign counter_words = {32'd0, counter_values};
  assign counter_read = counter_words[read_counter_index*32 +: 32];

  always @(*) begin
    case (ar_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CTRL: read_value = {30'd0, cfg_grant_enable, cfg_intake_enable};
      WORD_STATUS: read_value = {27'd0, bist_pass, bist_done, bist_busy, core_idle, ~core_blocked};
      WORD_DEFAULT_LIMIT: read_value = {26'd0, default_limit_value};
      WORD_LIMIT_SEL: read_value = {21'd0, limit_select};
      WORD_BIST_FAIL: read_value = {23'd0, bist_fail};
      WORD_FREE_SLOTS: read_value = {21'd0, free_slots};
      WORD_FREE_TAGS: read_value = {23'd0, free_tags};
      WORD_REVISION: read_value = {16'd0, BASE_REVISION, 4'd0, metal_revision};
      default: read_value = read_counter ? counter_read : 32'd0;
    endcase
  end

  // Finish the access or wait for the core
  assign limit_done = lim_req & lim_ack;
  assign limit_abort = lim_req & ~lim_ack & core_blocked;
  assign bist_answer = bist_start_req & bist_start_ack;
  assign bist_abort = bist_start_req & ~bist_start_ack & core_blocked;
  assign write_finish = write_now | ((limit_done | limit_abort) & lim_write) | bist_answer | bist_abort;
  assign write_finish_error = write_now ? write_error : ((limit_abort & lim_write) | bist_abort | (bist_answer & bist_start_err));
  assign read_finish = read_now | ((limit_done | limit_abort) & ~lim_write);
  assign limit_value_read = {1'b0, lim_rdata_limit} + 6'd1;
  assign limit_word = {14'd0, lim_rdata_state, 2'd0, lim_rdata_outstanding, 2'd0, limit_value_read};
  assign read_finish_data = read_now ? (read_error ? 32'd0 : read_value) : (limit_done ? limit_word : 32'd0);

  // Hold core accesses for 128 core cycles after reset
  // A limit access that the core took before this reset may still be running, and its late lim_ack must not answer a new request.
  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      settle_count <= 7'd0;
    end else if (!settle_count[6]) begin
      settle_count <= settle_count + 7'd1;
    end
  end

  // Hand accesses to the core
  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      lim_req <= 1'b0;
      lim_write <= 1'b0;
      lim_value <= 5'd0;
      bist_start_req <= 1'b0;
    end else begin
      if (issue_limit_write | issue_limit_read) begin
        lim_req <= 1'b1;
        lim_write <= issue_limit_write;
      end else if (limit_done | limit_abort) begin
        lim_req <= 1'b0;
      end
      if (issue_limit_write) begin
        lim_value <= write_value_minus_one;
      end
      if (issue_bist_start) begin
        bist_start_req <= 1'b1;
      end else if (bist_answer | bist_abort) begin
        bist_start_req <= 1'b0;
      end
    end
  end

  assign lim_conn = limit_select;

  // Track the channels
  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_ready <= 1'b1;
      w_ready <= 1'b1;
      ar_ready <= 1'b1;
      b_valid <= 1'b0;
      b_error <= 1'b0;
      r_valid <= 1'b0;
      read_first <= 1'b0;
    end else begin
      if (aw_fire) begin
        aw_ready <= 1'b0;
      end else if (write_finish) begin
        aw_ready <= 1'b1;
      end
      if (w_fire) begin
        w_ready <= 1'b0;
      end else if (write_finish) begin
        w_ready <= 1'b1;
      end
      if (ar_fire) begin
        ar_ready <= 1'b0;
      end else if (read_finish) begin
        ar_ready <= 1'b1;
      end
      if (write_finish) begin
        b_valid <= 1'b1;
        b_error <= write_finish_error;
      end else if (s_axi_bready) begin
        b_valid <= 1'b0;
      end
      if (read_finish) begin
        r_valid <= 1'b1;
      end else if (s_axi_rready) begin
        r_valid <= 1'b0;
      end
      if (do_write) begin
        read_first <= 1'b1;
      end else if (do_read) begin
        read_first <= 1'b0;
      end
    end
  end

  // Capture read data
  assign read_data_enable = read_finish | ~axi_rst_n;

  qps_clock_gate u_read_data_gate (
    .clk     (axi_clk),
    .en      (read_data_enable),
    .test_en (scan_en),
    .gclk    (read_data_clock)
  );

  always @(posedge read_data_clock) begin
    if (!axi_rst_n) begin
      r_data <= 32'd0;
      r_error <= 1'b0;
    end else begin
      r_data <= read_finish_data;
      r_error <= read_now ? read_error : limit_abort;
    end
  end

  // Drive the AXI outputs
  assign s_axi_awready = aw_ready & axi_rst_n;
  assign s_axi_wready = w_ready & axi_rst_n;
  assign s_axi_arready = ar_ready & axi_rst_n;
  assign s_axi_bvalid = b_valid & axi_rst_n;
  assign s_axi_bresp = {b_error, 1'b0};
  assign s_axi_rvalid = r_valid & axi_rst_n;
  assign s_axi_rdata = r_data;
  assign s_axi_rresp = {r_error, 1'b0};

  // Write configuration registers
  assign config_enable = ~axi_rst_n | (do_write & (write_ctrl | write_default_limit | write_limit_sel));

  qps_clock_gate u_config_gate (
    .clk     (axi_clk),
    .en      (config_enable),
    .test_en (scan_en),
    .gclk    (config_clock)
  );

  always @(posedge config_clock) begin
    if (!axi_rst_n) begin
      cfg_intake_enable <= 1'b1;
      cfg_grant_enable <= 1'b1;
      cfg_default_limit <= 5'd31;
      limit_select <= 11'd0;
    end else begin
      if (write_ctrl & w_strb[0]) begin
        cfg_intake_enable <= w_data[0];
        cfg_grant_enable <= w_data[1];
      end
      if (write_default_limit & w_strb[0] & write_value_ok) begin
        cfg_default_limit <= write_value_minus_one;
      end
      if (write_limit_sel & w_strb[0]) begin
        limit_select[7:0] <= w_data[7:0];
      end
      if (write_limit_sel & w_strb[1]) begin
        limit_select[10:8] <= w_data[10:8];
      end
    end
  end

  // Delay core events by one core cycle
  // Each register-clock edge then sees both core cycles of its period.
  always @(posedge clk) begin
    db_accepted_early <= ev_db_accepted;
    db_pi_drop_early <= ev_db_pi_drop;
    grant_early <= ev_grant;
    cpl_credit_early <= ev_cpl_credit;
    cpl_drop_early <= ev_cpl_drop;
    cpl_overrun_early <= ev_cpl_overrun;
    cpl_ignored_early <= ev_cpl_ignored;
  end

  // Sum events of both core cycles
  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      increment_db_accepted <= 2'd0;
      increment_db_pi_drop <= 2'd0;
      increment_grant <= 2'd0;
      increment_cpl_credit <= 2'd0;
      increment_cpl_drop <= 3'd0;
      increment_cpl_overrun <= 5'd0;
      increment_cpl_ignored <= 5'd0;
    end else begin
      increment_db_accepted <= {1'b0, ev_db_accepted} + {1'b0, db_accepted_early};
      increment_db_pi_drop <= {1'b0, ev_db_pi_drop} + {1'b0, db_pi_drop_early};
      increment_grant <= {1'b0, ev_grant} + {1'b0, grant_early};
      increment_cpl_credit <= {1'b0, ev_cpl_credit} + {1'b0, cpl_credit_early};
      increment_cpl_drop <= {2'd0, ev_cpl_drop[0]} + {2'd0, ev_cpl_drop[1]} + {2'd0, cpl_drop_early[0]} + {2'd0, cpl_drop_early[1]};
      increment_cpl_overrun <= {1'b0, ev_cpl_overrun} + {1'b0, cpl_overrun_early};
      increment_cpl_ignored <= {1'b0, ev_cpl_ignored} + {1'b0, cpl_ignored_early};
    end
  end

  assign counter_increment = {increment_cpl_ignored, increment_cpl_overrun, 2'd0, increment_cpl_drop, 3'd0, increment_cpl_credit, 3'd0, increment_grant, 3'd0, increment_db_pi_drop, 3'd0, increment_db_accepted};

  // Count events
  generate
    for (c = 0; c < COUNTERS; c = c + 1) begin : g_counter
      wire        counter_clock;
      wire        counter_enable;
      wire [4:0]  increment;
      reg  [31:0] value;

      assign increment = counter_increment[c*5 +: 5];
      assign counter_clear[c] = do_write & write_counter & (write_counter_index == c);
      assign counter_enable = ~axi_rst_n | counter_clear[c] | ((|increment) & ~(STOPS[c] & value[31]));

      qps_clock_gate u_gate (
        .clk     (axi_clk),
        .en      (counter_enable),
        .test_en (scan_en),
        .gclk    (counter_clock)
      );

      // Keep events of the clearing cycle
      always @(posedge counter_clock) begin
        if (!axi_rst_n) begin
          value <= 32'd0;
        end else if (counter_clear[c]) begin
          value <= {27'd0, increment};
        end else begin
          value <= value + {27'd0, increment};
        end
      end

      assign counter_values[c*32 +: 32] = value;
    end
  endgenerate

endmodule
