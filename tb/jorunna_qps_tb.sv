// Queue-pair scheduler testbench

`timescale 1ns/1ps

module jorunna_qps_tb;

  import qps_ref_pkg::*;

  // clocks
  real period_ns = 1.000;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  bit axi_phase = 1'b0;

  // Raise axi_clk with every other clk rising edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_phase = ~axi_phase;
      axi_clk = axi_phase;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // design ports
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic db_valid = 1'b0;
  wire db_ready;
  logic [10:0] db_conn = '0;
  logic [111:0] db_desc = '0;
  wire [7:0] gnt_valid;
  logic [7:0] gnt_ready = '0;
  wire [130:0] gnt_data [0:7];
  logic [7:0] cpl_valid = '0;
  logic [23:0] cpl_data [0:7];
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  initial begin
    for (int e = 0; e < 8; e++)
      cpl_data[e] = '0;
  end

  jorunna_qps dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .db_valid(db_valid),
    .db_ready(db_ready),
    .db_conn(db_conn),
    .db_desc(db_desc),
    .gnt0_valid(gnt_valid[0]),
    .gnt0_ready(gnt_ready[0]),
    .gnt0_data(gnt_data[0]),
    .cpl0_valid(cpl_valid[0]),
    .cpl0_data(cpl_data[0]),
    .gnt1_valid(gnt_valid[1]),
    .gnt1_ready(gnt_ready[1]),
    .gnt1_data(gnt_data[1]),
    .cpl1_valid(cpl_valid[1]),
    .cpl1_data(cpl_data[1]),
    .gnt2_valid(gnt_valid[2]),
    .gnt2_ready(gnt_ready[2]),
    .gnt2_data(gnt_data[2]),
    .cpl2_valid(cpl_valid[2]),
    .cpl2_data(cpl_data[2]),
    .gnt3_valid(gnt_valid[3]),
    .gnt3_ready(gnt_ready[3]),
    .gnt3_data(gnt_data[3]),
    .cpl3_valid(cpl_valid[3]),
    .cpl3_data(cpl_data[3]),
    .gnt4_valid(gnt_valid[4]),
    .gnt4_ready(gnt_ready[4]),
    .gnt4_data(gnt_data[4]),
    .cpl4_valid(cpl_valid[4]),
    .cpl4_data(cpl_data[4]),
    .gnt5_valid(gnt_valid[5]),
    .gnt5_ready(gnt_ready[5]),
    .gnt5_data(gnt_data[5]),
    .cpl5_valid(cpl_valid[5]),
    .cpl5_data(cpl_data[5]),
    .gnt6_valid(gnt_valid[6]),
    .gnt6_ready(gnt_ready[6]),
    .gnt6_data(gnt_data[6]),
    .cpl6_valid(cpl_valid[6]),
    .cpl6_data(cpl_data[6]),
    .gnt7_valid(gnt_valid[7]),
    .gnt7_ready(gnt_ready[7]),
    .gnt7_data(gnt_data[7]),
    .cpl7_valid(cpl_valid[7]),
    .cpl7_data(cpl_data[7]),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  QpsRefModel model;
  string test_name = "workload";
  int seed = 1;
  longint cycle = 0;
  longint max_cycles = 60000;
  int bench_errors = 0;
  bit finished = 1'b0;

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 60)
      $display("ERROR [cycle %0d] %s", cycle, text);
  endfunction

  function automatic void phase(string text);
    $display("PHASE [cycle %0d] %s: %s", cycle, test_name, text);
  endfunction

  task automatic finish_run();
    int total;
    if (finished)
      return;
    finished = 1'b1;
    total = bench_errors + model.errors;
    $display("SUMMARY test %s: %0d cycles, %0d grants, %0d descriptors accepted, %0d errors",
             test_name, cycle, grant_total, accepted_total, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("test %s failed with %0d errors", test_name, total);
    end
    $finish;
  endtask

  // cycle count and the expected reset synchronizers (two flops each)
  bit core_sync1 = 1'b0;
  bit core_sync2 = 1'b0;
  longint core_release_edge = 0;
  longint sweep_guard_until = 0;
  int core_reset_count = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_sync1 <= rst_n;
    core_sync2 <= core_sync1;
  end

  // Record where the logic behind the clk ports leaves reset
  always @(posedge clk) begin
    if (core_sync2 == 1'b0 && core_sync1 == 1'b1) begin
      core_release_edge = cycle + 1;
      sweep_guard_until = cycle + 1 + 2048;
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > max_cycles && !finished) begin
      fail($sformatf("watchdog: run passed %0d cycles", max_cycles));
      finish_run();
    end
  end

  // Judge reset gating only once the reset has reached the port gates
  // From an arbitrary power-up state the design's two synchronizer stages hold unknown values
  // until rst_n has been sampled twice, so the first two clk edges (and axi_clk edges) are not judged.
  wire reset_known = (cycle >= 2);
  wire axi_reset_known = (cycle >= 6);

  // port checks at the clk edges
  bit grant_guard = 1'b0;
  bit bist_guard = 1'b0;

  always @(posedge clk) begin
    if (core_sync2 == 1'b0 && reset_known) begin
      if (db_valid && db_ready === 1'b1)
        fail("doorbell transfer at an edge where the core is in reset");
    end
    if (core_sync2 && cycle < sweep_guard_until && db_ready === 1'b1)
      fail($sformatf("db_ready high %0d cycles after core reset release, inside the 2048-cycle sweep", cycle - core_release_edge));
    if (bist_guard && db_ready === 1'b1)
      fail("db_ready high while BIST runs");
    if (core_sync2 && core_sync1 && cycle > core_release_edge + 2) begin
      if ($isunknown(db_ready))
        fail("db_ready unknown after reset");
      if ($isunknown(gnt_valid))
        fail($sformatf("gnt_valid unknown after reset: %b", gnt_valid));
    end
  end

  // expected reset synchronizers of axi_clk
  bit axi_sync1 = 1'b0;
  bit axi_sync2 = 1'b0;
  int axi_epoch = 0;
  longint axi_release_edge = 0;
  bit axi_bvalid_hold = 1'b0;
  bit axi_rvalid_hold = 1'b0;
  logic [1:0] axi_bresp_hold;
  logic [33:0] axi_r_hold;

  always @(posedge axi_clk) begin
    if (axi_sync2 == 1'b0 && axi_reset_known) begin
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        fail("AW handshake at an edge where the register block is in reset");
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        fail("W handshake at an edge where the register block is in reset");
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        fail("AR handshake at an edge where the register block is in reset");
      if (s_axi_bvalid === 1'b1 && s_axi_bready)
        fail("B handshake at an edge where the register block is in reset");
      if (s_axi_rvalid === 1'b1 && s_axi_rready)
        fail("R handshake at an edge where the register block is in reset");
    end
    if (axi_sync2 == 1'b1 && axi_sync1 == 1'b0)
      axi_epoch++;
    if (axi_sync2 == 1'b0 && axi_sync1 == 1'b1)
      axi_release_edge = cycle;

    // Check that a response holds until it is taken
    if (axi_sync2 && axi_sync1) begin
      if (axi_bvalid_hold && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== axi_bresp_hold))
        fail("B response changed or dropped before its handshake");
      if (axi_rvalid_hold && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== axi_r_hold))
        fail("R response changed or dropped before its handshake");
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("AXI ready or valid unknown after reset");
    end
    axi_bvalid_hold = (s_axi_bvalid === 1'b1) && !s_axi_bready && axi_sync2 && axi_sync1;
    axi_bresp_hold = s_axi_bresp;
    axi_rvalid_hold = (s_axi_rvalid === 1'b1) && !s_axi_rready && axi_sync2 && axi_sync1;
    axi_r_hold = {s_axi_rresp, s_axi_rdata};

    axi_sync1 <= axi_rst_n;
    axi_sync2 <= axi_sync1;
  end

  // host

  typedef struct {
    bit [10:0] conn;
    bit [111:0] desc;
  } host_item_t;

  host_item_t host_q [$];
  int host_gap_pct = 0;
  bit host_presenting = 1'b0;
  longint accepted_total = 0;
  int host_inflight [CONNECTIONS];
  bit [15:0] host_pi [CONNECTIONS];
  longint last_db_edge [CONNECTIONS];
  longint db_ready_low_since = 0;

  initial begin
    for (int c = 0; c < CONNECTIONS; c++) begin
      host_inflight[c] = 0;
      host_pi[c] = 16'(c * 977 + 16'h1F00);
      last_db_edge[c] = -1;
    end
  end

  // Post a descriptor with an explicit producer index
  function automatic void post_raw(int conn, bit [15:0] pi);
    host_item_t item;
    item.conn = 11'(conn);
    item.desc = {$urandom, $urandom, $urandom, pi};
    host_q.push_back(item);
    host_inflight[conn]++;
  endfunction

  // Post descriptors with the next producer indexes
  function automatic void post(int conn, int count);
    for (int i = 0; i < count; i++) begin
      post_raw(conn, host_pi[conn]);
      host_pi[conn]++;
    end
  endfunction

  always @(posedge clk) begin
    model.now = cycle;
    if (db_ready !== 1'b1)
      db_ready_low_since = (db_ready_low_since == 0) ? cycle : db_ready_low_since;
    else
      db_ready_low_since = 0;

    if (host_presenting && db_ready === 1'b1) begin
      if (core_sync2) begin
        void'(model.doorbell(db_conn, db_desc));
        accepted_total++;
        last_db_edge[db_conn] = cycle;
      end
      host_inflight[db_conn]--;
      void'(host_q.pop_front());
      host_presenting = 1'b0;
    end

    if (!host_presenting) begin
      if (host_q.size() > 0 && ($urandom % 100) >= host_gap_pct) begin
        db_valid <= 1'b1;
        db_conn <= host_q[0].conn;
        db_desc <= host_q[0].desc;
        host_presenting = 1'b1;
      end else begin
        db_valid <= 1'b0;
      end
    end
  end

  // engines

  typedef struct {
    bit [23:0] word;
    longint due;
    int kind;
    bit ignore_rate;
  } cpl_item_t;

  localparam int READY_HIGH = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STALL = 3;

  cpl_item_t cpl_pending [8][$];
  cpl_item_t cpl_inject [8][$];
  bit [23:0] held [8][$];
  cpl_item_t stale_cpl [$];
  bit keep_stale = 1'b0;
  int ready_mode [8];
  int ready_pct = 75;
  bit hold_mode [8];
  bit cpl_stop = 1'b0;
  int cpl_delay_min = 8;
  int cpl_delay_max = 40;
  longint last_cpl_edge [8];
  longint cpl_present_edge [8];
  longint gnt_seen_edge [8];
  bit gnt_valid_prev [8];
  bit gnt_wait_prev [8];
  bit [130:0] gnt_data_prev [8];
  longint grant_total = 0;
  longint grant_port_count [8];
  int grants_seen [CONNECTIONS];
  longint cpl_presented_total = 0;
  int cpl_outcome_count [4];
  bit engine_in_reset = 1'b0;
  bit [15:0] port_grant_conn_mask = '0;

  // grant log
  int grant_log_conn [$];
  int grant_log_port [$];
  longint grant_log_edge [$];

  initial begin
    for (int e = 0; e < 8; e++) begin
      ready_mode[e] = READY_HIGH;
      hold_mode[e] = 1'b0;
      last_cpl_edge[e] = -100;
      cpl_present_edge[e] = -1;
      gnt_seen_edge[e] = -1;
      gnt_valid_prev[e] = 1'b0;
      gnt_wait_prev[e] = 1'b0;
      grant_port_count[e] = 0;
    end
    for (int c = 0; c < CONNECTIONS; c++)
      grants_seen[c] = 0;
    for (int k = 0; k < 4; k++)
      cpl_outcome_count[k] = 0;
  end

  function automatic int pick_delay();
    return cpl_delay_min + ($urandom % (cpl_delay_max - cpl_delay_min + 1));
  endfunction

  function automatic void present(int e, cpl_item_t item);
    int outcome;
    cpl_valid[e] <= 1'b1;
    cpl_data[e] <= item.word;
    outcome = model.completion(e, item.word, item.kind);
    cpl_outcome_count[outcome]++;
    cpl_presented_total++;
    last_cpl_edge[e] = cycle;
    cpl_present_edge[e] = cycle;
  endfunction

  always @(posedge clk) begin
    bit ready_next;
    bit presented;
    bit [130:0] word;
    bit [23:0] cpl_word;
    int conn;
    int pick;
    cpl_item_t item;

    model.now = cycle;

    // Reset the engines with the core, keeping stale completions on request
    if (!core_sync2 && !engine_in_reset) begin
      engine_in_reset = 1'b1;
      core_reset_count++;
      for (int e = 0; e < 8; e++) begin
        if (keep_stale) begin
          foreach (cpl_pending[e][i])
            stale_cpl.push_back(cpl_pending[e][i]);
          foreach (held[e][i]) begin
            item.word = held[e][i];
            item.due = 0;
            item.kind = KIND_NORMAL;
            item.ignore_rate = 1'b0;
            stale_cpl.push_back(item);
          end
        end
        cpl_pending[e].delete();
        held[e].delete();
        cpl_inject[e].delete();
      end
      model.core_reset();
    end
    if (core_sync2)
      engine_in_reset = 1'b0;

    for (int e = 0; e < 8; e++) begin
      // Take a grant
      if (gnt_valid[e] === 1'b1 && gnt_ready[e]) begin
        word = gnt_data[e];
        if (!core_sync2 && reset_known) begin
          fail($sformatf("grant transfer on port %0d at an edge where the core is in reset", e));
        end else if (!core_sync2) begin
          // a power-up state that the reset has not reached yet
        end else begin
          model.grant(e, word);
          conn = word[122:112];
          grant_total++;
          grant_port_count[e]++;
          grants_seen[conn]++;
          gnt_seen_edge[e] = cycle;
          grant_log_conn.push_back(conn);
          grant_log_port.push_back(e);
          grant_log_edge.push_back(cycle);
          cpl_word = {5'($urandom), word[122:112], word[130:123]};
          if (hold_mode[e]) begin
            held[e].push_back(cpl_word);
          end else begin
            item.word = cpl_word;
            item.due = cycle + pick_delay();
            item.kind = KIND_NORMAL;
            item.ignore_rate = 1'b0;
            cpl_pending[e].push_back(item);
          end
        end
      end

      // Check that a waiting grant holds its data
      if (gnt_wait_prev[e] && core_sync2 && core_sync1) begin
        if (gnt_valid[e] !== 1'b1)
          fail($sformatf("gnt%0d_valid dropped before its transfer", e));
        else if (gnt_data[e] !== gnt_data_prev[e])
          fail($sformatf("gnt%0d_data changed before its transfer", e));
      end
      gnt_wait_prev[e] = (gnt_valid[e] === 1'b1) && !gnt_ready[e];
      gnt_data_prev[e] = gnt_data[e];
      gnt_valid_prev[e] = (gnt_valid[e] === 1'b1);

      // Drive ready
      case (ready_mode[e])
        READY_HIGH: ready_next = 1'b1;
        READY_TOGGLE: ready_next = cycle[0];
        READY_RANDOM: ready_next = ($urandom % 100) < ready_pct;
        default: ready_next = 1'b0;
      endcase
      gnt_ready[e] <= ready_next;

      // Present a completion
      presented = 1'b0;
      cpl_valid[e] <= 1'b0;
      if (core_sync2 && core_sync1) begin
        if (cpl_inject[e].size() > 0 && cpl_inject[e][0].due <= cycle
            && (cpl_inject[e][0].ignore_rate || cycle - last_cpl_edge[e] >= 8)) begin
          item = cpl_inject[e].pop_front();
          present(e, item);
          presented = 1'b1;
        end
        if (!presented && !cpl_stop && cycle - last_cpl_edge[e] >= 8) begin
          pick = -1;
          for (int i = 0; i < 4 && i < cpl_pending[e].size(); i++)
            if (pick < 0 && cpl_pending[e][i].due <= cycle)
              pick = i;
          if (pick >= 0) begin
            item = cpl_pending[e][pick];
            cpl_pending[e].delete(pick);
            present(e, item);
          end
        end
      end
    end
  end

  // Release held completions to the engines' normal schedule
  function automatic void release_held(int e);
    cpl_item_t item;
    while (held[e].size() > 0) begin
      item.word = held[e].pop_front();
      item.due = cycle;
      item.kind = KIND_NORMAL;
      item.ignore_rate = 1'b0;
      cpl_pending[e].push_back(item);
    end
  endfunction

  // Release the oldest held completion of a connection
  function automatic bit release_conn(int conn, longint due);
    cpl_item_t item;
    int e;
    e = conn % 8;
    foreach (held[e][i]) begin
      if (held[e][i][18:8] == conn) begin
        item.word = held[e][i];
        item.due = due;
        item.kind = KIND_NORMAL;
        item.ignore_rate = 1'b0;
        held[e].delete(i);
        cpl_inject[e].push_back(item);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void inject(int e, bit [23:0] word, longint due, int kind, bit ignore_rate);
    cpl_item_t item;
    item.word = word;
    item.due = due;
    item.kind = kind;
    item.ignore_rate = ignore_rate;
    cpl_inject[e].push_back(item);
  endfunction

  function automatic int engine_backlog();
    int total;
    total = 0;
    for (int e = 0; e < 8; e++)
      total += cpl_pending[e].size() + cpl_inject[e].size() + held[e].size();
    return total;
  endfunction

  function automatic void set_ready_all(int mode);
    for (int e = 0; e < 8; e++)
      ready_mode[e] = mode;
  endfunction

  // AXI master

  localparam bit [1:0] RESP_ABORTED = 2'b11;

  // Drive task outputs a quarter period after the edge. In Verilator a nonblocking
  // write from a task at a clock edge can reach the design at that same edge.
  real drive_delay = 0.294;
  localparam int AXI_TIMEOUT = 3000;

  typedef struct {
    bit [15:0] addr;
    bit [31:0] data;
    bit [3:0] strb;
  } axi_request_t;

  // Two master processes, one a channel, take requests in order
  axi_request_t write_requests [$];
  axi_request_t read_requests [$];
  int write_issued = 0;
  int write_completed = 0;
  int read_issued = 0;
  int read_completed = 0;
  bit [1:0] write_resps [int];
  bit [1:0] read_resps [int];
  bit [31:0] read_datas [int];
  bit write_busy = 1'b0;
  bit read_busy = 1'b0;
  bit axi_probe = 1'b0;
  bit limit_lock = 1'b0;

  initial begin
    axi_request_t request;
    bit aw_done;
    bit w_done;
    bit b_taken;
    bit [1:0] resp;
    int waited;
    int epoch;
    forever begin
      @(posedge axi_clk);
      if (write_requests.size() == 0 || axi_probe)
        continue;
      write_busy = 1'b1;
      request = write_requests.pop_front();
      #(drive_delay);
      epoch = axi_epoch;
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = request.addr;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = request.data;
      s_axi_wstrb = request.strb;
      s_axi_bready = 1'b1;
      aw_done = 1'b0;
      w_done = 1'b0;
      waited = 0;
      resp = RESP_ABORTED;
      forever begin
        @(posedge axi_clk);
        waited++;
        b_taken = 1'b0;
        if (!aw_done && s_axi_awvalid && s_axi_awready === 1'b1)
          aw_done = 1'b1;
        if (!w_done && s_axi_wvalid && s_axi_wready === 1'b1)
          w_done = 1'b1;
        if (aw_done && w_done && s_axi_bvalid === 1'b1 && s_axi_bready) begin
          resp = s_axi_bresp;
          b_taken = 1'b1;
        end
        #(drive_delay);
        if (aw_done)
          s_axi_awvalid = 1'b0;
        if (w_done)
          s_axi_wvalid = 1'b0;
        if (b_taken)
          break;
        if (axi_epoch != epoch) begin
          resp = RESP_ABORTED;
          break;
        end
        if (waited > AXI_TIMEOUT) begin
          fail($sformatf("AXI write to %04h timed out", request.addr));
          break;
        end
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      write_resps[write_completed] = resp;
      write_completed++;
      write_busy = 1'b0;
    end
  end

  initial begin
    axi_request_t request;
    bit ar_done;
    bit r_taken;
    bit [1:0] resp;
    bit [31:0] data;
    int waited;
    int epoch;
    forever begin
      @(posedge axi_clk);
      if (read_requests.size() == 0 || axi_probe)
        continue;
      read_busy = 1'b1;
      request = read_requests.pop_front();
      #(drive_delay);
      epoch = axi_epoch;
      s_axi_arvalid = 1'b1;
      s_axi_araddr = request.addr;
      s_axi_rready = 1'b1;
      ar_done = 1'b0;
      waited = 0;
      resp = RESP_ABORTED;
      data = '0;
      forever begin
        @(posedge axi_clk);
        waited++;
        r_taken = 1'b0;
        if (!ar_done && s_axi_arvalid && s_axi_arready === 1'b1)
          ar_done = 1'b1;
        if (ar_done && s_axi_rvalid === 1'b1 && s_axi_rready) begin
          resp = s_axi_rresp;
          data = s_axi_rdata;
          r_taken = 1'b1;
        end
        #(drive_delay);
        if (ar_done)
          s_axi_arvalid = 1'b0;
        if (r_taken)
          break;
        if (axi_epoch != epoch) begin
          resp = RESP_ABORTED;
          break;
        end
        if (waited > AXI_TIMEOUT) begin
          fail($sformatf("AXI read of %04h timed out", request.addr));
          break;
        end
      end
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
      read_resps[read_completed] = resp;
      read_datas[read_completed] = data;
      read_completed++;
      read_busy = 1'b0;
    end
  end

  task automatic axi_write(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strb, output bit [1:0] resp);
    axi_request_t request;
    int id;
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    id = write_issued;
    write_issued++;
    write_requests.push_back(request);
    while (write_completed <= id)
      @(posedge axi_clk);
    resp = write_resps[id];
    write_resps.delete(id);
  endtask

  task automatic axi_read(input bit [15:0] addr, output bit [31:0] data, output bit [1:0] resp);
    axi_request_t request;
    int id;
    request.addr = addr;
    request.data = 0;
    request.strb = 0;
    id = read_issued;
    read_issued++;
    read_requests.push_back(request);
    while (read_completed <= id)
      @(posedge axi_clk);
    resp = read_resps[id];
    data = read_datas[id];
    read_resps.delete(id);
    read_datas.delete(id);
  endtask

  function automatic string resp_name(bit [1:0] resp);
    case (resp)
      RESP_OKAY: return "OKAY";
      RESP_SLVERR: return "SLVERR";
      RESP_ABORTED: return "no response (reset)";
      default: return "EXOKAY";
    endcase
  endfunction

  task automatic csr_write(input bit [15:0] addr, input bit [31:0] data, input bit [1:0] expected, input string what);
    bit [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp != expected)
      fail($sformatf("%s: write %08h to %04h answered %s, expected %s", what, data, addr, resp_name(resp), resp_name(expected)));
  endtask

  task automatic csr_read_check(input bit [15:0] addr, input bit [31:0] expected, input bit [31:0] mask,
                                input bit [1:0] expected_resp, input string what);
    bit [31:0] data;
    bit [1:0] resp;
    axi_read(addr, data, resp);
    if (resp != expected_resp)
      fail($sformatf("%s: read of %04h answered %s, expected %s", what, addr, resp_name(resp), resp_name(expected_resp)));
    else if ((data & mask) != (expected & mask))
      fail($sformatf("%s: read of %04h gave %08h, expected %08h (mask %08h)", what, addr, data, expected, mask));
  endtask

  task automatic read_reg(input bit [15:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    axi_read(addr, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("read of %04h answered %s", addr, resp_name(resp)));
  endtask

  task automatic read_status(output bit [31:0] status);
    read_reg(REG_STATUS, status);
  endtask

  // revision

  // Expected REVISION fields of this release
  // A metal-only trial changes EXPECTED_METAL_REVISION alone, so each value stays on its own line.
  localparam bit [7:0] EXPECTED_BASE_REVISION = 8'h01;
  localparam bit [3:0] EXPECTED_METAL_REVISION = 4'h0;
  localparam bit [31:0] EXPECTED_REVISION = {16'h0, EXPECTED_BASE_REVISION, 4'h0, EXPECTED_METAL_REVISION};

  // Leave REVISION alone with +no_revision
  // The lockstep gating test runs a release without the register beside the RTL, and an access
  // to 0x44 would part the two.
  bit revision_absent;

  // Judge a REVISION answer field by field, with unknown bits as faults
  function automatic void check_revision(string what, logic [31:0] data, logic [1:0] resp);
    if (resp !== RESP_OKAY) begin
      fail($sformatf("%s: REVISION read answered %s (data %08h), expected OKAY", what,
                     $isunknown(resp) ? "unknown" : resp_name(resp), data));
      return;
    end
    if (data[15:8] !== EXPECTED_BASE_REVISION)
      fail($sformatf("%s: REVISION base reads %h, expected %h", what, data[15:8], EXPECTED_BASE_REVISION));
    if (data[3:0] !== EXPECTED_METAL_REVISION)
      fail($sformatf("%s: REVISION metal reads %h, expected %h", what, data[3:0], EXPECTED_METAL_REVISION));
    if ({data[31:16], data[7:4]} !== 20'h0)
      fail($sformatf("%s: REVISION reads %08h, expected 0 outside the base and metal fields", what, data));
  endfunction

  // Read REVISION through the master
  task automatic revision_read(input string what, input bit [15:0] addr = REG_REVISION);
    bit [31:0] data;
    bit [1:0] resp;
    if (revision_absent)
      return;
    axi_read(addr, data, resp);
    check_revision(what, data, resp);
  endtask

  // Check REVISION at any byte offset, and that a write answers OKAY and changes no register
  // CTRL, DEFAULT_LIMIT and LIMIT_SEL must still hold their reset values.
  task automatic revision_register();
    if (revision_absent)
      return;
    phase("REVISION reads its fields at any byte offset and a write changes nothing");
    revision_read("REVISION");
    revision_read("REVISION at byte 3", REG_REVISION | 16'h3);
    csr_write(REG_REVISION, 32'hFFFF_FFFF, RESP_OKAY, "REVISION write");
    revision_read("REVISION after a write");
    csr_read_check(REG_CTRL, 32'h3, 32'h3, RESP_OKAY, "CTRL after a REVISION write");
    csr_read_check(REG_DEFAULT_LIMIT, 32'd32, 32'h3F, RESP_OKAY, "DEFAULT_LIMIT after a REVISION write");
    csr_read_check(REG_LIMIT_SEL, 32'd0, 32'h7FF, RESP_OKAY, "LIMIT_SEL after a REVISION write");
  endtask

  // Read REVISION while the core alone is in reset, and present a second read in the first cycle after it
  // A limit write cut by the reset holds the first read until after the reset ends, so the second read
  // waits behind it with its address already valid.
  task automatic revision_across_core_reset(input string what);
    longint reset_edge;
    longint ar_edges [2];
    logic [31:0] datas [2];
    logic [1:0] resps [2];
    int taken;
    int answered;
    int waited;
    if (revision_absent)
      return;
    wait (rst_n == 1'b0);
    reset_edge = cycle;
    axi_probe = 1'b1;
    while (read_busy)
      @(posedge axi_clk);
    ar_edges = '{-1, -1};
    taken = 0;
    answered = 0;
    fork
      begin
        @(posedge axi_clk);
        #(drive_delay);
        s_axi_arvalid = 1'b1;
        s_axi_araddr = REG_REVISION;
        s_axi_rready = 1'b1;
        wait (core_sync2 == 1'b0);
        wait (core_sync2 == 1'b1);
        #(drive_delay);
        if (taken == 0)
          fail($sformatf("%s: the REVISION read in core reset was not taken before the reset ended", what));
        s_axi_arvalid = 1'b1;
      end
      begin
        bit ar_taken;
        waited = 0;
        while (answered < 2 && waited < 400) begin
          @(posedge axi_clk);
          waited++;
          ar_taken = 1'b0;
          if (s_axi_rvalid === 1'b1 && s_axi_rready && answered < taken) begin
            datas[answered] = s_axi_rdata;
            resps[answered] = s_axi_rresp;
            answered++;
          end
          if (s_axi_arvalid && s_axi_arready === 1'b1) begin
            ar_edges[taken] = cycle;
            taken++;
            ar_taken = 1'b1;
          end
          #(drive_delay);
          if (ar_taken)
            s_axi_arvalid = 1'b0;
        end
      end
    join
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    if (answered < 2) begin
      fail($sformatf("%s: %0d of two REVISION reads around the core reset answered", what, answered));
    end else begin
      check_revision({what, ": REVISION in core reset"}, datas[0], resps[0]);
      check_revision({what, ": REVISION from the first cycle after core reset"}, datas[1], resps[1]);
    end
    if (ar_edges[0] < reset_edge || ar_edges[0] >= core_release_edge)
      fail($sformatf("%s: the REVISION read in core reset was taken at cycle %0d, outside the reset (%0d to %0d)",
                     what, ar_edges[0], reset_edge, core_release_edge));
    phase($sformatf("%s: REVISION reads taken %0d cycles after rst_n fell and %0d cycles after the core left reset",
                    what, ar_edges[0] - reset_edge, ar_edges[1] - core_release_edge));
    axi_probe = 1'b0;
  endtask

  // Write a connection's limit through LIMIT_SEL and LIMIT
  task automatic set_limit(input int conn, input int value, input bit update_model, output bit [1:0] resp);
    while (limit_lock)
      @(posedge axi_clk);
    limit_lock = 1'b1;
    axi_write(REG_LIMIT_SEL, 32'(conn), 4'hF, resp);
    if (resp == RESP_OKAY) begin
      model.limit_sel = 11'(conn);
      if (update_model)
        model.limit_write_begin(conn, value);
      axi_write(REG_LIMIT, 32'(value), 4'hF, resp);
      if (update_model)
        model.limit_write_end(conn, value, resp == RESP_OKAY);
    end else begin
      fail($sformatf("LIMIT_SEL write answered %s", resp_name(resp)));
    end
    limit_lock = 1'b0;
  endtask

  task automatic limit(input int conn, input int value);
    bit [1:0] resp;
    set_limit(conn, value, 1'b1, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("limit %0d for connection %0d answered %s", value, conn, resp_name(resp)));
  endtask

  task automatic read_limit(input int conn, output bit [31:0] data, output bit [1:0] resp);
    while (limit_lock)
      @(posedge axi_clk);
    limit_lock = 1'b1;
    axi_write(REG_LIMIT_SEL, 32'(conn), 4'hF, resp);
    if (resp == RESP_OKAY) begin
      model.limit_sel = 11'(conn);
      axi_read(REG_LIMIT, data, resp);
    end
    limit_lock = 1'b0;
  endtask

  // Check a connection at rest: state, outstanding and limit
  task automatic check_conn_rest(input int conn, input string what);
    bit [31:0] data;
    bit [1:0] resp;
    int state;
    read_limit(conn, data, resp);
    if (resp != RESP_OKAY) begin
      fail($sformatf("%s: LIMIT read of connection %0d answered %s", what, conn, resp_name(resp)));
      return;
    end
    if (data[5:0] != 6'(model.limit_of[conn]))
      fail($sformatf("%s: connection %0d limit reads %0d, expected %0d", what, conn, data[5:0], model.limit_of[conn]));
    if (data[13:8] != 6'(model.outstanding[conn]))
      fail($sformatf("%s: connection %0d outstanding reads %0d, expected %0d", what, conn, data[13:8], model.outstanding[conn]));
    state = model.rest_state(conn);
    if (state >= 0 && data[17:16] != 2'(state))
      fail($sformatf("%s: connection %0d state reads %0d, expected %0d (depth %0d, outstanding %0d, limit %0d)",
                     what, conn, data[17:16], state, model.depth(conn), model.outstanding[conn], model.limit_of[conn]));
    if (state < 0 && data[17:16] != 2'(STATE_PENDING) && data[17:16] != 2'(STATE_RING))
      fail($sformatf("%s: connection %0d state reads %0d, expected pending or ring", what, conn, data[17:16]));
  endtask

  task automatic check_counters(input string what);
    bit [31:0] data;
    read_reg(REG_DB_ACCEPTED, data);
    if (data != model.db_accepted)
      fail($sformatf("%s: DB_ACCEPTED %0d, expected %0d", what, data, model.db_accepted));
    read_reg(REG_DB_PI_DROPPED, data);
    if (!model.error_count_agrees(data, model.db_pi_dropped, STEP_DB_PI_DROPPED))
      fail($sformatf("%s: DB_PI_DROPPED %0d, expected %0d", what, data, model.db_pi_dropped));
    read_reg(REG_GRANTS, data);
    if (data != model.grants)
      fail($sformatf("%s: GRANTS %0d, expected %0d", what, data, model.grants));
    read_reg(REG_CPL_CREDITED, data);
    if (data != model.cpl_credited)
      fail($sformatf("%s: CPL_CREDITED %0d, expected %0d", what, data, model.cpl_credited));
    read_reg(REG_CPL_DROPPED, data);
    if (!model.error_count_agrees(data, model.cpl_dropped, STEP_CPL_DROPPED))
      fail($sformatf("%s: CPL_DROPPED %0d, expected %0d", what, data, model.cpl_dropped));
    read_reg(REG_CPL_OVERRUN, data);
    if (!model.error_count_agrees(data, model.cpl_overrun, STEP_CPL_OVERRUN))
      fail($sformatf("%s: CPL_OVERRUN %0d, expected %0d", what, data, model.cpl_overrun));
    read_reg(REG_CPL_IGNORED, data);
    if (!model.error_count_agrees(data, model.cpl_ignored, STEP_CPL_IGNORED))
      fail($sformatf("%s: CPL_IGNORED %0d, expected %0d", what, data, model.cpl_ignored));
    $display("COUNTERS [cycle %0d] %s: accepted %0d, pi dropped %0d, grants %0d, credited %0d, dropped %0d, overrun %0d, ignored %0d",
             cycle, what, model.db_accepted, model.db_pi_dropped, model.grants, model.cpl_credited,
             model.cpl_dropped, model.cpl_overrun, model.cpl_ignored);
  endtask

  task automatic clear_counters();
    bit [1:0] resp;
    for (int a = REG_DB_ACCEPTED; a <= REG_CPL_IGNORED; a += 4) begin
      axi_write(16'(a), 32'h0, 4'hF, resp);
      if (resp != RESP_OKAY)
        fail($sformatf("counter clear at %04h answered %s", a, resp_name(resp)));
    end
    model.clear_counters();
  endtask

  task automatic check_free(input string what);
    bit [31:0] data;
    read_reg(REG_FREE_SLOTS, data);
    if (data[10:0] != 11'(POOL_SLOTS - model.queued_total))
      fail($sformatf("%s: FREE_SLOTS %0d, expected %0d", what, data[10:0], POOL_SLOTS - model.queued_total));
    read_reg(REG_FREE_TAGS, data);
    if (data[8:0] != 9'(TAGS - model.busy_tags))
      fail($sformatf("%s: FREE_TAGS %0d, expected %0d", what, data[8:0], TAGS - model.busy_tags));
  endtask

  // sequences

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_core_ready(input string what);
    bit [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_status(status);
      if (status[0])
        break;
      if (cycle - start > 30000) begin
        fail($sformatf("%s: STATUS.core_ready still 0 after %0d cycles", what, cycle - start));
        finish_run();
      end
      wait_cycles(32);
    end
    phase($sformatf("%s: core ready %0d cycles after reset release", what, cycle - core_release_edge));
  endtask

  // Reset both domains and wait for the sweep
  task automatic start_system();
    phase("reset both domains");
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(8);
    @(posedge axi_clk);
    #(drive_delay);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(4);
    model.reset_axi();
    model.core_reset();
    csr_read_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, RESP_OKAY, "ID after reset");
    wait_core_ready("initial sweep");
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(posedge clk);
    #(drive_delay);
    rst_n = 1'b0;
    wait_cycles(cycles);
    #(drive_delay);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset_pulse(input int axi_cycles);
    @(negedge clk);
    @(posedge axi_clk);
    #(drive_delay);
    axi_rst_n = 1'b0;
    repeat (axi_cycles)
      @(posedge axi_clk);
    #(drive_delay);
    axi_rst_n = 1'b1;
  endtask

  // Wait until every posted descriptor is granted and completed
  task automatic drain(input int timeout, input string what);
    longint start;
    int shown;
    start = cycle;
    for (int e = 0; e < 8; e++) begin
      hold_mode[e] = 1'b0;
      release_held(e);
    end
    forever begin
      if (host_q.size() == 0 && !host_presenting && model.queued_total == 0 && model.busy_tags == 0 && engine_backlog() == 0)
        break;
      if (cycle - start > timeout) begin
        fail($sformatf("%s: not drained after %0d cycles: %0d posted, %0d queued, %0d tags held, %0d completions at engines",
                       what, timeout, host_q.size(), model.queued_total, model.busy_tags, engine_backlog()));
        shown = 0;
        for (int c = 0; c < CONNECTIONS; c++)
          if ((model.depth(c) > 0 || model.outstanding[c] > 0) && shown < 12) begin
            shown++;
            $display("  connection %0d: depth %0d, outstanding %0d, limit %0d, grants %0d",
                     c, model.depth(c), model.outstanding[c], model.limit_of[c], grants_seen[c]);
          end
        break;
      end
      @(posedge clk);
    end
    wait_idle(what);
  endtask

  // Wait until the design reports every queue, tag and pipeline empty
  task automatic wait_idle(input string what);
    bit [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_status(status);
      if (status[1])
        break;
      if (cycle - start > 4000) begin
        fail($sformatf("%s: STATUS.core_idle still 0 %0d cycles after the last completion", what, cycle - start));
        break;
      end
      wait_cycles(16);
    end
    wait_cycles(16);
  endtask

  // traffic generator

  int traffic_deep [$];
  int traffic_single [$];
  int traffic_limit1 [$];
  int deep_target = 12;
  bit traffic_run = 1'b0;
  int traffic_turn = 0;

  task automatic generator();
    int c;
    while (traffic_run) begin
      @(posedge clk);
      if (host_q.size() < 6) begin
        traffic_turn++;
        case (traffic_turn % 3)
          0: if (traffic_deep.size() > 0) begin
               c = traffic_deep[$urandom % traffic_deep.size()];
               if (model.depth(c) + host_inflight[c] < deep_target)
                 post(c, 1 + $urandom % 3);
             end
          1: if (traffic_single.size() > 0) begin
               c = traffic_single[$urandom % traffic_single.size()];
               if (model.depth(c) == 0 && host_inflight[c] == 0)
                 post(c, 1);
             end
          default: if (traffic_limit1.size() > 0) begin
               c = traffic_limit1[$urandom % traffic_limit1.size()];
               if (model.depth(c) == 0 && host_inflight[c] == 0)
                 post(c, 1);
             end
        endcase
      end
    end
  endtask

  // Pick connections of the three traffic kinds and set their limits
  task automatic setup_mixed_traffic(input int deep_per_port, input int single_per_port, input int limit1_per_port);
    int c;
    traffic_deep.delete();
    traffic_single.delete();
    traffic_limit1.delete();
    for (int e = 0; e < 8; e++) begin
      for (int k = 0; k < deep_per_port; k++) begin
        c = 8 * (1 + k) + e;
        traffic_deep.push_back(c);
        limit(c, 4 + $urandom % 29);
      end
      for (int k = 0; k < single_per_port; k++) begin
        c = 8 * (40 + 7 * k) + e;
        traffic_single.push_back(c);
        limit(c, 1 + $urandom % 32);
      end
      for (int k = 0; k < limit1_per_port; k++) begin
        c = 8 * (200 + 3 * k) + e;
        traffic_limit1.push_back(c);
        limit(c, 1);
      end
    end
  endtask

  // Change limits of busy connections while traffic runs
  bit limit_churn_run = 1'b0;
  int limit_churn_count = 0;
  longint limit_write_worst = 0;

  task automatic limit_churn();
    int c;
    int value;
    bit [31:0] data;
    bit [1:0] resp;
    longint started;
    while (limit_churn_run) begin
      wait_cycles(150 + $urandom % 200);
      if (!limit_churn_run)
        break;
      if ($urandom % 2 == 0 && traffic_deep.size() > 0)
        c = traffic_deep[$urandom % traffic_deep.size()];
      else if (traffic_single.size() > 0)
        c = traffic_single[$urandom % traffic_single.size()];
      else
        continue;
      value = 1 + $urandom % 32;
      started = cycle;
      limit(c, value);
      limit_churn_count++;
      if (cycle - started > limit_write_worst)
        limit_write_worst = cycle - started;
      if (cycle - started > 200)
        fail($sformatf("limit write priority: limit write to connection %0d under load took %0d cycles", c, cycle - started));
      read_limit(c, data, resp);
      if (resp != RESP_OKAY)
        fail($sformatf("LIMIT read of connection %0d answered %s", c, resp_name(resp)));
      else if (data[5:0] != 6'(value))
        fail($sformatf("LIMIT read of connection %0d gave limit %0d after writing %0d", c, data[5:0], value));
    end
  endtask

  // workload

  task automatic test_workload();
    longint window_start;
    longint window_cycles;
    longint accepted_start;
    longint grants_start;
    real enqueue_cycles;
    real grant_cycles;
    longint burst_start;
    longint presented_start;
    int expected_burst;

    max_cycles = 40000;
    start_system();

    phase("set limits 1 to 32 on deep, single-descriptor and limit-1 connections");
    setup_mixed_traffic(2, 3, 1);
    ready_mode[0] = READY_HIGH;
    ready_mode[1] = READY_HIGH;
    ready_mode[2] = READY_HIGH;
    ready_mode[3] = READY_TOGGLE;
    ready_mode[4] = READY_TOGGLE;
    ready_mode[5] = READY_RANDOM;
    ready_mode[6] = READY_RANDOM;
    ready_mode[7] = READY_HIGH;
    cpl_delay_min = 8;
    cpl_delay_max = 40;

    phase("start traffic");
    traffic_run = 1'b1;
    fork
      generator();
    join_none
    wait_cycles(1000);

    phase("measure window with limit writes");
    limit_churn_run = 1'b1;
    fork
      limit_churn();
    join_none
    window_start = cycle;
    accepted_start = accepted_total;
    grants_start = grant_total;
    wait_cycles(8000);
    window_cycles = cycle - window_start;
    limit_churn_run = 1'b0;
    enqueue_cycles = real'(window_cycles) / real'(accepted_total - accepted_start + 1e-9);
    grant_cycles = real'(window_cycles) / real'(grant_total - grants_start + 1e-9);
    $display("FIGURE enqueue_cycles %0.3f", enqueue_cycles);
    $display("FIGURE grant_cycles %0.3f", grant_cycles);
    phase($sformatf("window of %0d cycles: %0d descriptors accepted, %0d grants, %0d limit writes (longest %0d cycles)",
                    window_cycles, accepted_total - accepted_start, grant_total - grants_start, limit_churn_count, limit_write_worst));
    if (grant_total - grants_start < window_cycles / 5 - 1)
      fail($sformatf("sustained grant rate below one per 5 cycles: %0.3f cycles per grant", grant_cycles));
    if (accepted_total - accepted_start < window_cycles / 5 - 1)
      fail($sformatf("sustained enqueue rate below one per 5 cycles: %0.3f cycles per descriptor", enqueue_cycles));

    phase("hold completions, then all eight engines complete at one per 8 cycles");
    for (int e = 0; e < 8; e++) begin
      ready_mode[e] = READY_HIGH;
      hold_mode[e] = 1'b1;
    end
    wait_cycles(600);
    expected_burst = 0;
    for (int e = 0; e < 8; e++) begin
      expected_burst += (held[e].size() < 40) ? held[e].size() : 40;
      hold_mode[e] = 1'b0;
      release_held(e);
    end
    burst_start = cycle;
    presented_start = cpl_presented_total;
    wait_cycles(320);
    phase($sformatf("burst: %0d completions in %0d cycles, %0d expected at one per 8 cycles on each port",
                    cpl_presented_total - presented_start, cycle - burst_start, expected_burst));
    if (cpl_presented_total - presented_start < expected_burst - 8)
      fail($sformatf("burst did not keep the engines at the highest completion rate (%0d completions)",
                     cpl_presented_total - presented_start));

    phase("drain");
    traffic_run = 1'b0;
    wait_cycles(500);
    drain(20000, "workload drain");
    check_counters("workload end");
    check_free("workload end");
    for (int i = 0; i < 6; i++) begin
      check_conn_rest(traffic_deep[i], "workload end");
      check_conn_rest(traffic_single[i], "workload end");
    end
    check_conn_rest(traffic_limit1[0], "workload end");
  endtask

  // latency

  task automatic test_latency();
    int conn;
    int worst;
    int latency;
    longint start;
    max_cycles = 20000;
    start_system();
    worst = 0;
    for (int e = 0; e < 8; e++) begin
      ready_mode[e] = READY_HIGH;
      hold_mode[e] = 1'b1;
    end
    for (int e = 0; e < 8; e++) begin
      conn = 8 * (11 + 5 * e) + e;
      limit(conn, 1);
      phase($sformatf("connection %0d on port %0d, limit 1, three descriptors", conn, e));
      post(conn, 3);
      start = cycle;
      while (grants_seen[conn] < 1 && cycle - start < 2000)
        @(posedge clk);
      if (grants_seen[conn] < 1) begin
        fail($sformatf("no first grant for connection %0d", conn));
        continue;
      end
      for (int k = 1; k < 3; k++) begin
        wait_cycles(60);
        if (grants_seen[conn] != k)
          fail($sformatf("connection %0d at limit 1 got grant %0d before its completion", conn, grants_seen[conn]));
        void'(release_conn(conn, cycle));
        start = cycle;
        while (grants_seen[conn] < k + 1 && cycle - start < 500)
          @(posedge clk);
        if (grants_seen[conn] < k + 1) begin
          fail($sformatf("no grant %0d for connection %0d after its completion", k + 1, conn));
          break;
        end
        latency = int'(gnt_seen_edge[e] - 1 - cpl_present_edge[e]);
        $display("LATENCY connection %0d port %0d: completion in cycle %0d, next grant valid in cycle %0d: %0d cycles",
                 conn, e, cpl_present_edge[e], gnt_seen_edge[e] - 1, latency);
        if (latency > worst)
          worst = latency;
        if (latency > 12)
          fail($sformatf("completion to grant latency %0d cycles exceeds 12 (connection %0d)", latency, conn));
      end
    end
    $display("FIGURE completion_grant_cycles %0d", worst);
    phase("drain");
    drain(3000, "latency drain");
    check_counters("latency end");
    check_free("latency end");
  endtask

  // resets

  // Present stale completions inside the sweep and check they are counted as ignored
  task automatic stale_during_sweep(input string what);
    bit [31:0] count_before;
    bit [31:0] count_after;
    int count;
    int e;
    cpl_item_t item;
    wait_cycles(60);
    read_reg(REG_CPL_IGNORED, count_before);
    count = 0;
    model.ignoring = 1'b1;
    for (int e2 = 0; e2 < 8; e2++)
      inject(e2, {5'd3, 11'(e2 + 8), 8'(e2)}, cycle, KIND_NORMAL, 1'b0);
    count = 8;
    while (stale_cpl.size() > 0 && count < 40) begin
      item = stale_cpl.pop_front();
      e = item.word[18:8] % 8;
      inject(e, item.word, cycle, KIND_NORMAL, 1'b0);
      count++;
    end
    stale_cpl.delete();
    while (engine_backlog() > 0)
      @(posedge clk);
    if (cycle > core_release_edge + 1800)
      fail($sformatf("%s: stale completions ran past the sweep window", what));
    model.ignoring = 1'b0;
    wait_cycles(16);
    read_reg(REG_CPL_IGNORED, count_after);
    if (count_after - count_before != 32'(count))
      fail($sformatf("%s: CPL_IGNORED rose by %0d for %0d completions during the sweep", what, count_after - count_before, count));
    phase($sformatf("%s: %0d completions during the sweep counted as ignored", what, count_after - count_before));
  endtask

  // Check register accesses that need the core during the sweep
  task automatic core_access_in_sweep(input string what);
    bit [31:0] data;
    bit [1:0] resp;
    bit [31:0] status;
    read_status(status);
    if (status[0])
      fail($sformatf("%s: STATUS.core_ready is 1 during the sweep", what));
    revision_read({what, ": REVISION in the sweep"});
    axi_write(REG_LIMIT_SEL, 32'd9, 4'hF, resp);
    axi_read(REG_LIMIT, data, resp);
    if (resp != RESP_SLVERR)
      fail($sformatf("%s: LIMIT read during the sweep answered %s", what, resp_name(resp)));
    axi_write(REG_LIMIT, 32'd3, 4'hF, resp);
    if (resp != RESP_SLVERR)
      fail($sformatf("%s: LIMIT write during the sweep answered %s", what, resp_name(resp)));
    axi_write(REG_BIST_CTRL, 32'd1, 4'hF, resp);
    if (resp != RESP_SLVERR)
      fail($sformatf("%s: BIST start during the sweep answered %s", what, resp_name(resp)));
  endtask

  task automatic core_reset_case(input int align, input string what);
    bit [1:0] resp;
    phase($sformatf("%s: stall port 2 so a grant waits, keep a doorbell and a limit write in flight", what));
    ready_mode[2] = READY_STALL;
    post(8 * 33 + 5, 24);
    wait_cycles(60);
    set_ready_all(READY_HIGH);
    ready_mode[2] = READY_STALL;
    keep_stale = 1'b1;
    fork
      begin
        wait (core_sync2 == 1'b0);
        ready_mode[2] = READY_HIGH;
      end
    join_none
    axi_write(REG_LIMIT_SEL, 32'(traffic_deep[1]), 4'hF, resp);
    fork
      begin
        bit [1:0] r;
        axi_write(REG_LIMIT, 32'd5, 4'hF, r);
        phase($sformatf("%s: limit write in flight answered %s", what, resp_name(r)));
      end
    join_none
    wait_cycles(2 + 3 * align);
    phase($sformatf("%s: reset with db_valid %0d, gnt2_valid %0d, awvalid %0d", what, db_valid, gnt_valid[2], s_axi_awvalid));
    fork
      core_reset_pulse(6);
      revision_across_core_reset(what);
    join
    phase($sformatf("%s: core reset released", what));
    wait_cycles(4);
    keep_stale = 1'b0;
    core_access_in_sweep(what);
    stale_during_sweep(what);
    clear_counters();
    if (cycle > core_release_edge + 2000)
      fail($sformatf("%s: counters cleared too late in the sweep", what));
    wait_core_ready(what);
  endtask

  task automatic test_reset_core();
    max_cycles = 30000;
    start_system();
    setup_mixed_traffic(1, 1, 1);
    set_ready_all(READY_RANDOM);
    traffic_run = 1'b1;
    fork
      generator();
    join_none
    wait_cycles(1500);
    core_reset_case(0, "core reset 1");
    phase("traffic after core reset 1");
    set_ready_all(READY_RANDOM);
    wait_cycles(1500);
    core_reset_case(1, "core reset 2");
    phase("traffic after core reset 2");
    wait_cycles(1500);
    traffic_run = 1'b0;
    wait_cycles(100);
    drain(8000, "reset_core drain");
    check_counters("reset_core end");
    check_free("reset_core end");
  endtask

  // Present an access while the register block is in reset and let it complete at the first allowed edge
  task automatic probe_across_axi_reset(input string what, input bit [15:0] read_addr = REG_ID);
    longint ar_edge;
    longint aw_edge;
    bit ar_done;
    bit aw_done;
    bit w_done;
    bit r_done;
    bit b_done;
    bit r_taken;
    bit b_taken;
    int waited;
    axi_probe = 1'b1;
    while (read_busy || write_busy)
      @(posedge axi_clk);
    @(negedge clk);
    @(posedge axi_clk);
    #(drive_delay);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = read_addr;
    s_axi_rready = 1'b1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = REG_LIMIT_SEL;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'd55;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    ar_done = 0;
    aw_done = 0;
    w_done = 0;
    r_done = 0;
    b_done = 0;
    waited = 0;
    ar_edge = -1;
    aw_edge = -1;
    while (!(r_done && b_done) && waited < 400) begin
      @(posedge axi_clk);
      waited++;
      r_taken = 0;
      b_taken = 0;
      if (!ar_done && s_axi_arvalid && s_axi_arready === 1'b1) begin
        ar_done = 1;
        ar_edge = cycle;
      end
      if (!aw_done && s_axi_awvalid && s_axi_awready === 1'b1) begin
        aw_done = 1;
        aw_edge = cycle;
      end
      if (!w_done && s_axi_wvalid && s_axi_wready === 1'b1)
        w_done = 1;
      if (ar_done && !r_done && s_axi_rvalid === 1'b1 && s_axi_rready) begin
        r_taken = 1;
        if (read_addr == REG_REVISION)
          check_revision({what, ": REVISION read across the reset"}, s_axi_rdata, s_axi_rresp);
        else if (s_axi_rresp != RESP_OKAY || s_axi_rdata != ID_VALUE)
          fail($sformatf("%s: ID read across the reset gave %08h %s", what, s_axi_rdata, resp_name(s_axi_rresp)));
      end
      if (aw_done && w_done && !b_done && s_axi_bvalid === 1'b1 && s_axi_bready) begin
        b_taken = 1;
        if (s_axi_bresp != RESP_OKAY)
          fail($sformatf("%s: LIMIT_SEL write across the reset answered %s", what, resp_name(s_axi_bresp)));
        if (cycle - axi_release_edge > 24)
          fail($sformatf("%s: LIMIT_SEL write across the reset answered %0d cycles after the release edge, as if it waited for the core",
                         what, cycle - axi_release_edge));
      end
      #(drive_delay);
      if (ar_done)
        s_axi_arvalid = 1'b0;
      if (aw_done)
        s_axi_awvalid = 1'b0;
      if (w_done)
        s_axi_wvalid = 1'b0;
      if (r_taken) begin
        r_done = 1;
        s_axi_rready = 1'b0;
      end
      if (b_taken) begin
        b_done = 1;
        s_axi_bready = 1'b0;
      end
    end
    if (!(r_done && b_done))
      fail($sformatf("%s: accesses held across the reset never completed", what));
    phase($sformatf("%s: read taken %0d cycles and write %0d cycles after the reset's release edge",
                    what, ar_edge - axi_release_edge, aw_edge - axi_release_edge));
    axi_probe = 1'b0;
  endtask

  task automatic test_reset_axi();
    bit [31:0] accepted_before;
    bit [31:0] data;
    bit [1:0] resp;
    longint accepted_at_reset;
    longint grants_at_reset;
    int conn;
    int old_limit;
    max_cycles = 30000;
    start_system();
    setup_mixed_traffic(1, 1, 1);
    set_ready_all(READY_HIGH);
    traffic_run = 1'b1;
    fork
      generator();
    join_none
    wait_cycles(1200);

    phase("change registers away from their reset values");
    csr_write(REG_DEFAULT_LIMIT, 32'd7, RESP_OKAY, "DEFAULT_LIMIT");
    model.default_limit = 7;
    csr_write(REG_LIMIT_SEL, 32'd300, RESP_OKAY, "LIMIT_SEL");
    read_reg(REG_DB_ACCEPTED, accepted_before);
    if (accepted_before == 0)
      fail("DB_ACCEPTED is 0 under traffic");

    phase("axi reset 1 with a read and a write held across it");
    accepted_at_reset = accepted_total;
    grants_at_reset = grant_total;
    fork
      axi_reset_pulse(6);
      begin
        wait (axi_sync2 == 1'b0);
        @(posedge axi_clk);
        probe_across_axi_reset("axi reset 1");
      end
    join
    if (grant_total == grants_at_reset)
      fail("no grant during the axi reset: traffic stopped");
    phase($sformatf("axi reset 1: %0d grants and %0d doorbells while the register block was reset",
                    grant_total - grants_at_reset, accepted_total - accepted_at_reset));
    model.reset_axi();
    model.default_limit = 32;
    csr_read_check(REG_LIMIT_SEL, 32'd55, 32'h7FF, RESP_OKAY, "LIMIT_SEL after axi reset and held write");
    csr_read_check(REG_CTRL, 32'h3, 32'h3, RESP_OKAY, "CTRL after axi reset");
    csr_read_check(REG_DEFAULT_LIMIT, 32'd32, 32'h3F, RESP_OKAY, "DEFAULT_LIMIT after axi reset");
    read_reg(REG_DB_ACCEPTED, data);
    if (data >= accepted_before || data > 32'(accepted_total - accepted_at_reset + 4))
      fail($sformatf("DB_ACCEPTED after axi reset reads %0d (before %0d, %0d doorbells since the reset)",
                     data, accepted_before, accepted_total - accepted_at_reset));
    csr_read_check(REG_BIST_FAIL, 32'h0, 32'h1FF, RESP_OKAY, "BIST_FAIL after axi reset");

    phase("axi reset 2 while a limit write is in flight to the core");
    conn = traffic_deep[2];
    old_limit = model.limit_of[conn];
    model.limit_write_begin(conn, 3);
    fork
      begin
        bit [1:0] r;
        while (limit_lock)
          @(posedge axi_clk);
        limit_lock = 1'b1;
        axi_write(REG_LIMIT_SEL, 32'(conn), 4'hF, r);
        axi_write(REG_LIMIT, 32'd3, 4'hF, r);
        phase($sformatf("axi reset 2: limit write answered %s", resp_name(r)));
        limit_lock = 1'b0;
      end
      begin
        wait (s_axi_awvalid && s_axi_awaddr == REG_LIMIT && s_axi_awready === 1'b1);
        @(posedge axi_clk);
        axi_reset_pulse(4);
      end
    join
    wait_cycles(20);
    model.reset_axi();
    read_limit(conn, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("LIMIT read after axi reset 2 answered %s", resp_name(resp)));
    else if (data[5:0] != 6'(old_limit) && data[5:0] != 6'd3)
      fail($sformatf("limit write cut by axi reset left limit %0d (old %0d, written 3)", data[5:0], old_limit));
    else begin
      phase($sformatf("axi reset 2: limit of connection %0d is %0d (old %0d, written 3)", conn, data[5:0], old_limit));
      model.limit_write_end(conn, data[5:0], 1'b1);
    end

    phase("axi reset 3: REVISION read held across the reset, then writes to registers outside the core answer at once");
    fork
      axi_reset_pulse(4);
      begin
        wait (axi_sync2 == 1'b0);
        @(posedge axi_clk);
        probe_across_axi_reset("axi reset 3", revision_absent ? REG_ID : REG_REVISION);
      end
    join
    model.reset_axi();
    plain_write_latency(REG_LIMIT_SEL, 32'(conn), "LIMIT_SEL");
    model.limit_sel = 11'(conn);
    plain_write_latency(REG_CTRL, 32'h3, "CTRL");
    plain_write_latency(REG_DEFAULT_LIMIT, 32'd32, "DEFAULT_LIMIT");
    plain_write_latency(REG_ID, 32'h0, "ID");
    plain_write_latency(REG_FREE_TAGS, 32'h0, "FREE_TAGS");
    csr_read_check(REG_LIMIT_SEL, 32'(conn), 32'h7FF, RESP_OKAY, "LIMIT_SEL after axi reset 3");

    phase("traffic goes on, then drain and count a second burst exactly");
    wait_cycles(800);
    traffic_run = 1'b0;
    drain(8000, "reset_axi drain 1");
    check_free("reset_axi after drain");
    clear_counters();
    traffic_run = 1'b1;
    fork
      generator();
    join_none
    wait_cycles(1500);
    traffic_run = 1'b0;
    drain(8000, "reset_axi drain 2");
    check_counters("reset_axi end");
    check_free("reset_axi end");
    check_conn_rest(conn, "reset_axi end");
  endtask

  // Write a register that the core does not hold and time the response
  task automatic plain_write_latency(input bit [15:0] addr, input bit [31:0] data, input string what);
    longint start;
    start = cycle;
    csr_write(addr, data, RESP_OKAY, what);
    if (cycle - start > 24)
      fail($sformatf("%s write after an axi reset took %0d cycles, as if it waited for the core", what, cycle - start));
    else
      phase($sformatf("%s write answered in %0d cycles", what, cycle - start));
  endtask

  // errors

  task automatic wait_grants(input int conn, input int count, input int timeout, input string what);
    longint start;
    start = cycle;
    while (grants_seen[conn] < count && cycle - start < timeout)
      @(posedge clk);
    if (grants_seen[conn] < count)
      fail($sformatf("%s: connection %0d has %0d grants, expected %0d within %0d cycles", what, conn, grants_seen[conn], count, timeout));
  endtask

  task automatic expect_no_grant(input int conn, input int cycles, input string what);
    int count_before;
    count_before = grants_seen[conn];
    wait_cycles(cycles);
    if (grants_seen[conn] != count_before)
      fail($sformatf("%s: connection %0d got %0d unexpected grants", what, conn, grants_seen[conn] - count_before));
  endtask

  task automatic check_registers(input string what);
    bit [31:0] data;
    bit [1:0] resp;
    csr_read_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, RESP_OKAY, "ID");
    csr_read_check(REG_CTRL, 32'h3, 32'h3, RESP_OKAY, "CTRL reset value");
    csr_read_check(REG_DEFAULT_LIMIT, 32'd32, 32'h3F, RESP_OKAY, "DEFAULT_LIMIT reset value");
    csr_read_check(REG_LIMIT_SEL, 32'd0, 32'h7FF, RESP_OKAY, "LIMIT_SEL reset value");
    csr_read_check(REG_BIST_FAIL, 32'd0, 32'h1FF, RESP_OKAY, "BIST_FAIL reset value");

    revision_register();

    phase("unmapped addresses from 0x48 up return SLVERR and read data 0");
    for (int i = 0; i < 6; i++) begin
      bit [15:0] addr;
      case (i)
        0: addr = 16'h0048;
        1: addr = 16'h004C;
        2: addr = 16'h0080;
        3: addr = 16'h0100;
        4: addr = 16'h1000;
        default: addr = 16'hFFFC;
      endcase
      csr_read_check(addr, 32'h0, 32'hFFFF_FFFF, RESP_SLVERR, "unmapped read");
      csr_write(addr, 32'hFFFF_FFFF, RESP_SLVERR, "unmapped write");
    end

    phase("DEFAULT_LIMIT and LIMIT refuse 0 and values above 32");
    csr_write(REG_DEFAULT_LIMIT, 32'd0, RESP_SLVERR, "DEFAULT_LIMIT 0");
    csr_write(REG_DEFAULT_LIMIT, 32'd33, RESP_SLVERR, "DEFAULT_LIMIT 33");
    csr_read_check(REG_DEFAULT_LIMIT, 32'd32, 32'h3F, RESP_OKAY, "DEFAULT_LIMIT unchanged");
    csr_write(REG_DEFAULT_LIMIT, 32'd1, RESP_OKAY, "DEFAULT_LIMIT 1");
    csr_read_check(REG_DEFAULT_LIMIT, 32'd1, 32'h3F, RESP_OKAY, "DEFAULT_LIMIT 1");
    csr_write(REG_DEFAULT_LIMIT, 32'd32, RESP_OKAY, "DEFAULT_LIMIT 32");
    csr_write(REG_LIMIT_SEL, 32'd21, RESP_OKAY, "LIMIT_SEL");
    csr_write(REG_LIMIT, 32'd0, RESP_SLVERR, "LIMIT 0");
    csr_write(REG_LIMIT, 32'd33, RESP_SLVERR, "LIMIT 33");
    read_limit(21, data, resp);
    if (resp != RESP_OKAY || data[5:0] != 6'd32 || data[17:8] != 0)
      fail($sformatf("LIMIT of an idle connection reads %08h %s, expected limit 32, idle", data, resp_name(resp)));

    phase("write strobes select bytes");
    csr_write(REG_LIMIT_SEL, 32'd0, RESP_OKAY, "LIMIT_SEL 0");
    axi_write(REG_LIMIT_SEL, 32'h0000_07FF, 4'b0001, resp);
    csr_read_check(REG_LIMIT_SEL, 32'h0FF, 32'h7FF, RESP_OKAY, "LIMIT_SEL after byte 0 write");
    axi_write(REG_LIMIT_SEL, 32'h0000_0500, 4'b0010, resp);
    csr_read_check(REG_LIMIT_SEL, 32'h5FF, 32'h7FF, RESP_OKAY, "LIMIT_SEL after byte 1 write");
    axi_write(REG_CTRL, 32'h0000_0000, 4'b0000, resp);
    csr_read_check(REG_CTRL, 32'h3, 32'h3, RESP_OKAY, "CTRL after a write with no strobes");
    csr_read_check(REG_BIST_CTRL, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "BIST_CTRL reads 0");
  endtask

  task automatic errors_producer_index();
    int a;
    int b;
    int c;
    phase("producer index: baseline, gaps, repeats and wrap");
    a = 100;
    b = 101;
    c = 102;
    post_raw(a, 16'h1234);
    post_raw(a, 16'h1236);
    post_raw(a, 16'h1235);
    post_raw(a, 16'h1235);
    post_raw(a, 16'h1236);
    post_raw(b, 16'hFFFE);
    post_raw(b, 16'hFFFF);
    post_raw(b, 16'h0000);
    post_raw(b, 16'h0001);
    post_raw(b, 16'h0003);
    post_raw(c, 16'h0000);
    post_raw(c, 16'h0000);
    post_raw(c, 16'hFFFF);
    post_raw(c, 16'h0001);
    host_pi[a] = 16'h1237;
    host_pi[b] = 16'h0002;
    host_pi[c] = 16'h0002;
    post(a, 2);
    post(b, 2);
    post(c, 2);
    wait_cycles(400);
    if (model.db_pi_dropped != 5)
      fail($sformatf("model counted %0d producer-index drops, the sequence has 5", model.db_pi_dropped));
    drain(3000, "producer index drain");
    if (grants_seen[a] != 5 || grants_seen[b] != 6 || grants_seen[c] != 4)
      fail($sformatf("producer index: grants %0d %0d %0d, expected 5 6 4", grants_seen[a], grants_seen[b], grants_seen[c]));
    check_counters("producer index");
  endtask

  task automatic errors_bad_completions();
    int l;
    int tag;
    int other_tag;
    bit [23:0] good;
    int dropped_before;
    int credited_before;
    bit [31:0] data;
    bit [1:0] resp;
    phase("DR-9: wrong tag, wrong connection, wrong port, duplicate");
    l = 8 * 30 + 4;
    limit(l, 1);
    hold_mode[4] = 1'b1;
    post(l, 3);
    wait_grants(l, 1, 1000, "DR-9 first grant");
    wait_cycles(40);
    good = held[4][0];
    tag = good[7:0];
    other_tag = (tag + 77) % 256;
    credited_before = model.cpl_credited;
    dropped_before = model.cpl_dropped;

    inject(4, {5'd0, 11'(l), 8'(other_tag)}, cycle, KIND_NORMAL, 1'b0);
    expect_no_grant(l, 40, "DR-9 wrong tag");
    inject(4, {5'd1, 11'(l + 8), 8'(tag)}, cycle, KIND_NORMAL, 1'b0);
    expect_no_grant(l, 40, "DR-9 wrong connection");
    inject(5, {5'd2, 11'(l), 8'(tag)}, cycle, KIND_NORMAL, 1'b0);
    expect_no_grant(l, 40, "DR-9 wrong port");
    read_limit(l, data, resp);
    if (resp != RESP_OKAY || data[17:16] != 2'(STATE_PARKED) || data[13:8] != 6'd1)
      fail($sformatf("DR-9: connection %0d should stay parked with 1 outstanding, LIMIT reads %08h", l, data));

    phase("DR-9: the right completion, the same tag on another port one cycle later, then a late duplicate");
    held[4].delete(0);
    inject(4, good, cycle, KIND_NORMAL, 1'b0);
    wait_grants(l, 2, 200, "DR-9 grant after the right completion");
    wait_cycles(20);
    good = held[4][0];
    held[4].delete(0);
    inject(4, good, cycle, KIND_NORMAL, 1'b0);
    inject(3, good, cycle + 1, KIND_NORMAL, 1'b0);
    wait_grants(l, 3, 200, "DR-9 grant after the pair");
    wait_cycles(20);
    good = held[4][0];
    held[4].delete(0);
    inject(4, good, cycle, KIND_NORMAL, 1'b0);
    wait_cycles(8);
    inject(4, good, cycle, KIND_NORMAL, 1'b0);
    wait_cycles(60);
    if (model.cpl_credited - credited_before != 3 || model.cpl_dropped - dropped_before != 5)
      fail($sformatf("DR-9: model counts %0d credited and %0d dropped, the case has 3 and 5",
                     model.cpl_credited - credited_before, model.cpl_dropped - dropped_before));
    hold_mode[4] = 1'b0;
    drain(2000, "DR-9 drain");
    check_counters("DR-9");
    check_conn_rest(l, "DR-9");
  endtask

  task automatic errors_overrun();
    int conn;
    bit [23:0] words [8];
    longint start;
    int port;
    bit overrun_seen;
    int released;
    bit [31:0] overrun_before;
    bit [31:0] overrun_after;
    bit [31:0] dropped_before;
    bit [31:0] dropped_after;
    overrun_seen = 1'b0;
    phase("DR-1: one deliberate overrun while all eight registers are full");
    for (int e = 0; e < 8; e++) begin
      hold_mode[e] = 1'b1;
      conn = 8 * 50 + e;
      limit(conn, 32);
      post(conn, 17);
    end
    for (int e = 0; e < 8; e++)
      wait_grants(8 * 50 + e, 17, 3000, "DR-1 grants");
    wait_cycles(40);
    for (int attempt = 0; attempt < 2 && !overrun_seen; attempt++) begin
      port = (5 + attempt) % 8;
      for (int e = 0; e < 8; e++)
        words[e] = held[e].pop_front();
      read_reg(REG_CPL_OVERRUN, overrun_before);
      read_reg(REG_CPL_DROPPED, dropped_before);
      @(posedge clk);
      start = cycle + 2;
      for (int e = 0; e < 8; e++)
        inject(e, words[e], start, KIND_NORMAL, 1'b0);
      inject(port, words[port], start + 1, KIND_OVERRUN, 1'b1);
      wait_cycles(40);
      read_reg(REG_CPL_OVERRUN, overrun_after);
      read_reg(REG_CPL_DROPPED, dropped_after);
      if (overrun_after - overrun_before == 1 && dropped_after == dropped_before) begin
        overrun_seen = 1'b1;
        phase($sformatf("DR-1: second completion on port %0d one cycle after the first counted as an overrun", port));
      end else if (overrun_after == overrun_before && dropped_after - dropped_before == 1) begin
        phase($sformatf("DR-1: port %0d register was drained and refilled in one cycle; the copy was dropped as a duplicate", port));
        model.cpl_overrun--;
        model.cpl_dropped = model.count_error(model.cpl_dropped);
      end else begin
        fail($sformatf("DR-1: a second completion one cycle later on port %0d moved CPL_OVERRUN by %0d and CPL_DROPPED by %0d",
                       port, overrun_after - overrun_before, dropped_after - dropped_before));
      end
    end
    if (!overrun_seen)
      fail("DR-1: no overrun counted for a completion arriving while its port register was full");
    check_counters("DR-1 deliberate overrun");

    phase("DR-1: all eight engines complete their held grants at one per 8 cycles, no loss");
    released = engine_backlog();
    for (int e = 0; e < 8; e++) begin
      hold_mode[e] = 1'b0;
      release_held(e);
    end
    start = cycle;
    drain(2000, "DR-1 drain");
    phase($sformatf("DR-1: %0d completions at the highest rate took %0d cycles", released, cycle - start));
    check_counters("DR-1 highest rate");
  endtask

  task automatic errors_limit_writes();
    int k;
    bit [31:0] data;
    bit [1:0] resp;
    phase("DR-17: a limit raised for a parked connection, then lowered below its outstanding");
    k = 8 * 60 + 6;
    limit(k, 1);
    hold_mode[6] = 1'b1;
    post(k, 3);
    wait_grants(k, 1, 1000, "DR-17 first grant");
    expect_no_grant(k, 60, "DR-17 parked at limit 1");
    limit(k, 2);
    wait_grants(k, 2, 200, "DR-17 grant after raising the limit to 2");
    wait_cycles(30);
    read_limit(k, data, resp);
    if (data[17:16] != 2'(STATE_PARKED) || data[13:8] != 6'd2 || data[5:0] != 6'd2)
      fail($sformatf("DR-17: LIMIT reads %08h, expected parked, 2 outstanding, limit 2", data));
    limit(k, 1);
    void'(release_conn(k, cycle));
    expect_no_grant(k, 80, "DR-17 still at the lowered limit");
    void'(release_conn(k, cycle));
    wait_grants(k, 3, 200, "DR-17 grant after both completions");
    hold_mode[6] = 1'b0;
    drain(1000, "DR-17 drain");
    check_conn_rest(k, "DR-17");
  endtask

  task automatic errors_tags();
    int conn;
    longint start;
    bit [31:0] data;
    for (int round = 0; round < 3; round++) begin
      phase($sformatf("256 tags out, round %0d: 16 connections at limit 32, completions held", round));
      for (int e = 0; e < 8; e++) begin
        hold_mode[e] = 1'b1;
        for (int k = 0; k < 2; k++) begin
          conn = 8 * (70 + k) + e;
          limit(conn, 32);
          post(conn, 20);
        end
      end
      start = cycle;

      // Pause the grants part way and return one tag, then fill the tags again
      if (round > 0) begin
        while (model.busy_tags < 16 + 64 * round && cycle - start < 6000)
          @(posedge clk);
        csr_write(REG_CTRL, 32'h1, RESP_OKAY, "CTRL grants off");
        wait_cycles(60);
        phase($sformatf("grants paused with %0d tags out, one completion returns", model.busy_tags));
        void'(release_conn(8 * 70 + 3, cycle));
        wait_cycles(60);
        csr_write(REG_CTRL, 32'h3, RESP_OKAY, "CTRL grants on");
      end
      while (model.busy_tags < 256 && cycle - start < 6000)
        @(posedge clk);
      wait_cycles(300);
      if (model.busy_tags != 256)
        fail($sformatf("tags out: %0d grants held, expected exactly 256", model.busy_tags));
      read_reg(REG_FREE_TAGS, data);
      if (data[8:0] != 0)
        fail($sformatf("FREE_TAGS reads %0d with 256 grants held", data[8:0]));
      expect_no_grant(8 * 70, 100, "256 tags out");
      phase("release the held completions");
      drain(6000, "tags drain");
      check_free("tags end");
    end
  endtask

  // Read and write the limit of a connection while its grants are being resolved
  // One deep connection a port keeps the scheduler busy, so the limit access meets the
  // target at changing places in the pipeline.
  task automatic errors_limit_in_flight();
    int conns [8];
    int target;
    int value;
    bit [31:0] data;
    bit [1:0] resp;
    phase("limit accesses to a connection among a full set of connections in flight");
    for (int e = 0; e < 8; e++) begin
      conns[e] = 8 * 74 + e;
      limit(conns[e], 32);
    end
    target = conns[1];
    cpl_delay_min = 8;
    cpl_delay_max = 12;
    for (int i = 0; i < 60; i++) begin
      for (int e = 0; e < 8; e++)
        if (model.depth(conns[e]) + host_inflight[conns[e]] < 24)
          post(conns[e], 16);
      if (i == 0)
        wait_grants(target, 3, 1000, "first grants of the limit target");
      value = 26 + (i % 2) * 6 - (i % 3);
      limit(target, value);
      read_limit(target, data, resp);
      if (resp != RESP_OKAY)
        fail($sformatf("LIMIT read of connection %0d in flight answered %s", target, resp_name(resp)));
      else if (data[5:0] != 6'(value))
        fail($sformatf("LIMIT read of connection %0d in flight gave limit %0d after writing %0d", target, data[5:0], value));
    end
    drain(6000, "limit in flight drain");
    for (int e = 0; e < 8; e++)
      check_conn_rest(conns[e], "limit in flight");
    cpl_delay_max = 20;
  endtask

  // With every tag held, a completion that returns one tag lets a waiting grant take it a
  // few cycles later, and that take pushes the next completions into the queue. Each set is
  // a completion on the wrong port, a stray, and the right completion of the same tag, which
  // follows a completion that returned no credit, so it is checked and credited. Tag 127
  // goes back to a waiting grant after each set, so every other set tries it at a new offset.
  task automatic errors_duplicate_after_failure();
    int holders [12];
    int sets;
    int target_tag;
    int owner_port;
    int owner_index;
    int free_port;
    bit [23:0] owner_word;
    bit [23:0] freed_word;
    sets = 0;
    phase("duplicate after failure: all tags held; a completion on the wrong port, a stray, then the right one");
    for (int k = 0; k < 12; k++) begin
      holders[k] = 8 * (80 + k / 6) + 2 + k % 6;
      hold_mode[holders[k] % 8] = 1'b1;
      limit(holders[k], 32);
    end
    for (int n = 0; n < 26; n++)
      foreach (holders[k])
        post(holders[k], 1);
    while (model.busy_tags < 256)
      @(posedge clk);
    wait_cycles(100);
    for (int attempt = 0; attempt < 40; attempt++) begin
      target_tag = (attempt % 2 == 0) ? 127 : 64 + attempt;
      owner_port = -1;
      for (int e = 2; e < 8; e++)
        foreach (held[e][i])
          if (owner_port < 0 && held[e][i][7:0] == 8'(target_tag)) begin
            owner_port = e;
            owner_index = i;
          end
      if (owner_port < 0) begin
        wait_cycles(40);
        continue;
      end
      owner_word = held[owner_port][owner_index];
      held[owner_port].delete(owner_index);
      free_port = (owner_port == 7) ? 6 : 7;
      freed_word = held[free_port][held[free_port].size() - 1];
      held[free_port].delete(held[free_port].size() - 1);
      inject(free_port, freed_word, cycle, KIND_NORMAL, 1'b0);
      inject(0, {5'd0, owner_word[18:0]}, cycle + 2 + (attempt / 2) % 12, KIND_NORMAL, 1'b0);
      inject(1, {5'd0, 11'(8 * 79 + 1), 8'(target_tag ^ 8'h80)}, cycle + 2 + (attempt / 2) % 12, KIND_NORMAL, 1'b0);
      inject(owner_port, owner_word, cycle + 2 + (attempt / 2) % 12, KIND_NORMAL, 1'b0);
      sets++;
      wait_cycles(40);
    end
    phase($sformatf("%0d sets presented", sets));
    drain(6000, "duplicate after failure drain");
    check_counters("duplicate after failure");
    foreach (holders[k])
      check_conn_rest(holders[k], "duplicate after failure");
  endtask

  task automatic errors_stalled_pool();
    int conn;
    longint start;
    longint others_start;
    bit [31:0] data;
    phase("DR-11: engine 3 stalls, its connections fill the pool, other ports keep granting");
    ready_mode[3] = READY_STALL;
    for (int k = 0; k < 4; k++)
      limit(8 * (80 + k) + 3, 32);
    for (int e = 0; e < 8; e++)
      if (e != 3)
        limit(8 * 90 + e, 32);
    start = cycle;
    others_start = 0;
    for (int i = 0; i < 290; i++) begin
      for (int k = 0; k < 4; k++)
        post(8 * (80 + k) + 3, 1);
      if (i % 8 == 0)
        for (int e = 0; e < 8; e++)
          if (e != 3)
            post(8 * 90 + e, 1);
    end
    while (cycle - start < 12000) begin
      @(posedge clk);
      if (db_ready_low_since != 0 && cycle - db_ready_low_since > 400)
        break;
    end
    read_reg(REG_FREE_SLOTS, data);
    phase($sformatf("DR-11: db_ready low since cycle %0d, FREE_SLOTS %0d, %0d descriptors queued, %0d still posted",
                    db_ready_low_since, data[10:0], model.queued_total, host_q.size()));
    if (data[10:0] != 0)
      fail($sformatf("DR-11: db_ready dropped with %0d free pool slots", data[10:0]));
    if (db_ready_low_since == 0)
      fail("DR-11: db_ready never dropped with the pool full");
    if (model.queued_total < POOL_SLOTS)
      fail($sformatf("DR-11: only %0d descriptors accepted and not granted when the pool reads full", model.queued_total));
    for (int e = 0; e < 8; e++)
      if (e != 3 && grants_seen[8 * 90 + e] == 0)
        fail($sformatf("DR-11: port %0d got no grant while engine 3 stalled", e));
    phase("DR-11: engine 3 resumes");
    ready_mode[3] = READY_HIGH;
    drain(15000, "DR-11 drain");
    check_free("DR-11 end");
  endtask

  task automatic test_errors();
    max_cycles = 90000;
    start_system();
    check_registers("errors");
    cpl_delay_min = 8;
    cpl_delay_max = 20;
    set_ready_all(READY_HIGH);
    errors_producer_index();
    errors_bad_completions();
    errors_overrun();
    errors_limit_writes();
    errors_tags();
    errors_limit_in_flight();
    errors_duplicate_after_failure();
    errors_stalled_pool();
    check_counters("errors end");
  endtask

  // fairness

  // Compare the grant log from an index with an expected sequence
  function automatic void compare_order(int from, int expected [$], string what);
    int n;
    n = expected.size();
    if (grant_log_conn.size() - from < n) begin
      fail($sformatf("%s: %0d grants logged, %0d expected", what, grant_log_conn.size() - from, n));
      n = grant_log_conn.size() - from;
    end
    for (int i = 0; i < n; i++)
      if (grant_log_conn[from + i] != expected[i]) begin
        fail($sformatf("%s: grant %0d went to connection %0d at cycle %0d, the model expects %0d",
                       what, i, grant_log_conn[from + i], grant_log_edge[from + i], expected[i]));
        break;
      end
  endfunction

  // Check that a steady ring grants each member once per round
  function automatic void check_rounds(int from, int members, int rounds, string what);
    for (int i = from + members; i < from + members * rounds && i < grant_log_conn.size(); i++)
      if (grant_log_conn[i] != grant_log_conn[i - members]) begin
        fail($sformatf("%s: grant %0d went to connection %0d, one round earlier it went to %0d (ring of %0d)",
                       what, i - from, grant_log_conn[i], grant_log_conn[i - members], members));
        break;
      end
  endfunction

  task automatic fairness_case(input int conns [$], input int depth, input string what);
    int from;
    int expected [$];
    phase($sformatf("%s: activate %0d connections with grants disabled", what, conns.size()));
    csr_write(REG_CTRL, 32'h1, RESP_OKAY, "CTRL grants off");
    foreach (conns[i])
      post(conns[i], depth);
    while (host_q.size() > 0 || host_presenting)
      @(posedge clk);
    wait_cycles(100);
    from = grant_log_conn.size();
    csr_write(REG_CTRL, 32'h3, RESP_OKAY, "CTRL grants on");
    for (int r = 0; r < depth; r++)
      foreach (conns[i])
        expected.push_back(conns[i]);
    while (grants_seen[conns[conns.size() - 1]] < depth && cycle < max_cycles - 100)
      @(posedge clk);
    wait_cycles(50);
    compare_order(from, expected, what);
    drain(3000, what);
  endtask

  // Join one or two connections to a running ring of three and check where they enter
  task automatic late_joiner(input int trial);
    int base;
    int from;
    int first_d;
    int first_e;
    int members;
    bit second;
    base = 100 + 8 * trial;
    second = trial % 2;
    members = second ? 5 : 4;
    phase($sformatf("late joiner %0d: a ring of three, then %0d more", trial, second ? 2 : 1));
    csr_write(REG_CTRL, 32'h1, RESP_OKAY, "CTRL grants off");
    for (int i = 0; i < 3; i++)
      post(base + i, 14);
    while (host_q.size() > 0 || host_presenting)
      @(posedge clk);
    wait_cycles(100);
    from = grant_log_conn.size();
    csr_write(REG_CTRL, 32'h3, RESP_OKAY, "CTRL grants on");
    while (grants_seen[base + 2] < 1 + trial % 3)
      @(posedge clk);
    wait_cycles(3 * trial);
    post(base + 3, 6);
    if (second)
      post(base + 4, 6);
    while (grants_seen[base + 3] < 4 && cycle < max_cycles - 100)
      @(posedge clk);
    first_d = -1;
    first_e = -1;
    for (int i = from; i < grant_log_conn.size(); i++) begin
      if (grant_log_conn[i] == base + 3 && first_d < 0)
        first_d = i;
      if (grant_log_conn[i] == base + 4 && first_e < 0)
        first_e = i;
    end
    check_rounds(from, 3, 2, $sformatf("late joiner %0d: ring of three", trial));
    if (first_d < 0) begin
      fail($sformatf("late joiner %0d: connection %0d never granted", trial, base + 3));
    end else begin
      if (grant_log_conn[first_d - 1] != base + 2)
        fail($sformatf("late joiner %0d: connection %0d entered after connection %0d, not at the end of a round (after %0d)",
                       trial, base + 3, grant_log_conn[first_d - 1], base + 2));
      if (second && first_e >= 0 && grant_log_conn[first_e - 1] != base + 3 && grant_log_conn[first_e - 1] != base + 2)
        fail($sformatf("late joiner %0d: connection %0d entered after connection %0d", trial, base + 4, grant_log_conn[first_e - 1]));
      if (!second || first_e == first_d + 1)
        check_rounds(first_d - 3, members, 3, $sformatf("late joiner %0d: ring of %0d", trial, members));
    end
    drain(3000, "late joiner");
  endtask

  task automatic test_fairness();
    int conns [$];
    int from;
    int d;
    int prev;
    max_cycles = 20000;
    start_system();
    set_ready_all(READY_HIGH);
    cpl_delay_min = 8;
    cpl_delay_max = 12;

    conns = '{0, 8, 1};
    fairness_case(conns, 6, "DR-4 two connections on port 0 and one on port 1");
    conns = '{3, 12, 21, 30, 39, 48, 57};
    fairness_case(conns, 5, "seven connections on seven ports");
    conns = '{16, 24, 32, 40, 17};
    fairness_case(conns, 4, "four connections on port 0 and one on port 1");

    for (int trial = 0; trial < 6; trial++)
      late_joiner(trial);
    check_counters("fairness end");
  endtask

  // BIST

  task automatic wait_bist_done(input string what, input bit [8:0] expected_fail = 9'd0);
    bit [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_status(status);
      if (!status[2])
        break;
      if (cycle - start > 40000) begin
        fail($sformatf("%s: BIST still busy after %0d cycles", what, cycle - start));
        finish_run();
      end
      wait_cycles(64);
    end
    bist_guard = 1'b0;
    model.ignoring = 1'b0;
    model.core_reset();
    if (!status[3])
      fail($sformatf("%s: STATUS.bist_done is 0 after the March", what));
    if (status[4] != (expected_fail == 9'd0))
      fail($sformatf("%s: STATUS.bist_pass is %0d after the March, BIST_FAIL should read %03h", what, status[4], expected_fail));
    csr_read_check(REG_BIST_FAIL, 32'(expected_fail), 32'hFFFF_FFFF, RESP_OKAY, $sformatf("%s: BIST_FAIL", what));
    phase($sformatf("%s: March ended after about %0d cycles", what, cycle - start));
  endtask

  // Race the BIST start with the last grant's completion, then with a stray completion
  task automatic bist_window(input bit stray, output bit accepted);
    int conn;
    bit [1:0] resp;
    bit [1:0] limit_resp;
    bit [23:0] word;
    bit [31:0] credited_before;
    bit [31:0] ignored_before;
    bit [31:0] dropped_before;
    bit [31:0] credited_after;
    bit [31:0] ignored_after;
    bit [31:0] dropped_after;
    bit [31:0] data;
    accepted = 1'b0;
    conn = 8 * 120 + 2;
    // Step the completion from after the request to well before it
    for (int offset = 4; offset > -24 && !accepted && !stray; offset -= 2) begin
      csr_write(REG_CTRL, 32'h3, RESP_OKAY, "CTRL intake on");
      hold_mode[2] = 1'b1;
      post(conn, 1);
      wait_grants(conn, grants_seen[conn] + 1, 1000, "BIST start window grant");
      wait_cycles(20);
      csr_write(REG_CTRL, 32'h2, RESP_OKAY, "CTRL intake off");
      hold_mode[2] = 1'b0;
      read_reg(REG_CPL_CREDITED, credited_before);
      read_reg(REG_CPL_IGNORED, ignored_before);
      word = held[2].pop_front();
      if (offset < 0) begin
        @(negedge clk);
        inject(2, word, cycle, KIND_NORMAL, 1'b0);
        wait_cycles(-offset);
        axi_write(REG_BIST_CTRL, 32'h1, 4'hF, resp);
      end else begin
        fork
          begin
            wait_cycles(offset);
            inject(2, word, cycle, KIND_NORMAL, 1'b0);
          end
          axi_write(REG_BIST_CTRL, 32'h1, 4'hF, resp);
        join
      end
      if (resp == RESP_OKAY) begin
        accepted = 1'b1;
        bist_guard = 1'b1;
        phase($sformatf("BIST start window: BIST start accepted with the last completion %0d cycles after the request", offset));
        wait_cycles(100);
        read_reg(REG_CPL_CREDITED, credited_after);
        read_reg(REG_CPL_IGNORED, ignored_after);
        if (credited_after != credited_before + 1)
          fail($sformatf("BIST start window: BIST started before the last completion was credited (CPL_CREDITED %0d, before %0d, CPL_IGNORED %0d, before %0d)",
                         credited_after, credited_before, ignored_after, ignored_before));
      end else if (resp == RESP_SLVERR) begin
        phase($sformatf("BIST start window: BIST start refused with the last completion %0d cycles after the request", offset));
        wait_cycles(60);
      end else begin
        fail($sformatf("BIST start window: BIST start answered %s", resp_name(resp)));
      end
    end

    // Race the start with a completion for a free tag and a LIMIT read
    for (int offset = 5; offset < 21 && !accepted; offset++) begin
      wait_idle("BIST start window");
      read_reg(REG_CPL_DROPPED, dropped_before);
      read_reg(REG_CPL_IGNORED, ignored_before);
      word = {5'd0, 11'(conn), 8'd200};
      model.ignoring = 1'b0;
      fork
        begin
          wait_cycles(offset);
          inject(2, word, cycle, KIND_NORMAL, 1'b0);
        end
        axi_write(REG_BIST_CTRL, 32'h1, 4'hF, resp);
        begin
          wait_cycles(offset / 2);
          axi_read(REG_LIMIT, data, limit_resp);
        end
      join
      wait_cycles(60);
      read_reg(REG_CPL_DROPPED, dropped_after);
      read_reg(REG_CPL_IGNORED, ignored_after);
      if ((dropped_after - dropped_before) + (ignored_after - ignored_before) != 1)
        fail($sformatf("BIST start window: a stray completion at the BIST start moved CPL_DROPPED by %0d and CPL_IGNORED by %0d",
                       dropped_after - dropped_before, ignored_after - ignored_before));
      if (ignored_after != ignored_before) begin
        model.cpl_dropped--;
        model.cpl_ignored = model.count_error(model.cpl_ignored);
      end
      if (resp == RESP_OKAY) begin
        accepted = 1'b1;
        bist_guard = 1'b1;
        phase($sformatf("BIST start window: BIST start accepted with a stray completion %0d cycles after the request (%s), LIMIT read %s",
                        offset, ignored_after != ignored_before ? "ignored" : "dropped", resp_name(limit_resp)));
      end else if (resp == RESP_SLVERR) begin
        phase($sformatf("BIST start window: BIST start refused with a stray completion %0d cycles after the request", offset));
      end else begin
        fail($sformatf("BIST start window: BIST start answered %s", resp_name(resp)));
      end
    end
  endtask

  task automatic bist_during_march(input string what);
    bit [31:0] status;
    bit [31:0] count_before;
    bit [31:0] count_after;
    bit [1:0] resp;
    bit [31:0] data;
    read_status(status);
    if (!status[2])
      fail($sformatf("%s: STATUS.bist_busy is 0 after an accepted start", what));
    if (status[0])
      fail($sformatf("%s: STATUS.core_ready is 1 while BIST runs", what));
    axi_write(REG_BIST_CTRL, 32'h1, 4'hF, resp);
    if (resp != RESP_SLVERR)
      fail($sformatf("%s: second BIST start answered %s", what, resp_name(resp)));
    axi_write(REG_LIMIT_SEL, 32'd5, 4'hF, resp);
    axi_read(REG_LIMIT, data, resp);
    if (resp != RESP_SLVERR)
      fail($sformatf("%s: LIMIT read during BIST answered %s", what, resp_name(resp)));
    revision_read({what, ": REVISION during the March"});

    phase($sformatf("%s: enable intake, post a doorbell and present completions during the March", what));
    csr_write(REG_CTRL, 32'h3, RESP_OKAY, "CTRL intake on during BIST");
    post(8 * 121 + 1, 1);
    read_reg(REG_CPL_IGNORED, count_before);
    model.ignoring = 1'b1;
    for (int e = 0; e < 8; e++)
      inject(e, {5'd0, 11'(e), 8'(e)}, cycle, KIND_NORMAL, 1'b0);
    wait_cycles(40);
    read_reg(REG_CPL_IGNORED, count_after);
    if (count_after - count_before != 8)
      fail($sformatf("%s: CPL_IGNORED rose by %0d for 8 completions during BIST", what, count_after - count_before));
  endtask

  // Run an idle March with faults in chosen macro kinds and check BIST_FAIL per macro
  task automatic fault_march(input string what, input bit [4:0] couple, input bit [4:0] stuck, input bit [8:0] expected_fail);
    phase($sformatf("%s: coupling faults in kinds %05b, stuck bits in kinds %05b, BIST_FAIL should read %03h",
                    what, couple, stuck, expected_fail));
    csr_write(REG_CTRL, 32'h2, RESP_OKAY, "CTRL intake off");
    wait_idle(what);
    csr_write(REG_BIST_CTRL, 32'h1, RESP_OKAY, $sformatf("%s: BIST start when idle", what));
    bist_guard = 1'b1;
    qps_macro_fault_pkg::couple_enable = couple;
    qps_macro_fault_pkg::stuck_enable = stuck;
    wait_bist_done(what, expected_fail);
    qps_macro_fault_pkg::couple_enable = '0;
    qps_macro_fault_pkg::stuck_enable = '0;
    wait_core_ready($sformatf("after %s", what));
    csr_write(REG_CTRL, 32'h3, RESP_OKAY, "CTRL intake on");
  endtask

  task automatic test_bist();
    bit [1:0] resp;
    bit [31:0] status;
    bit accepted;
    max_cycles = 190000;
    start_system();
    setup_mixed_traffic(1, 1, 0);
    set_ready_all(READY_HIGH);
    cpl_delay_min = 8;
    cpl_delay_max = 30;
    traffic_run = 1'b1;
    fork
      generator();
    join_none
    wait_cycles(800);

    phase("BIST start during traffic is refused");
    axi_write(REG_BIST_CTRL, 32'h1, 4'hF, resp);
    if (resp != RESP_SLVERR)
      fail($sformatf("BIST start with intake enabled answered %s", resp_name(resp)));
    traffic_run = 1'b0;
    for (int e = 0; e < 8; e++)
      hold_mode[e] = 1'b1;
    wait_cycles(100);
    csr_write(REG_CTRL, 32'h2, RESP_OKAY, "CTRL intake off");
    read_status(status);
    if (status[1])
      fail("STATUS.core_idle is 1 with grants outstanding");
    axi_write(REG_BIST_CTRL, 32'h1, 4'hF, resp);
    if (resp != RESP_SLVERR)
      fail($sformatf("BIST start with grants outstanding answered %s", resp_name(resp)));
    read_status(status);
    if (status[2])
      fail("STATUS.bist_busy is 1 after a refused start");

    phase("drain with intake disabled");
    csr_write(REG_CTRL, 32'h3, RESP_OKAY, "CTRL intake on");
    drain(8000, "BIST drain");
    clear_counters();
    read_status(status);
    if (!status[1])
      fail("STATUS.core_idle is 0 after the drain");

    phase("BIST start window: BIST start against the last completion, then against a stray completion");
    bist_window(1'b0, accepted);
    if (!accepted) begin
      phase("idle BIST start");
      drain(2000, "BIST idle drain");
      read_status(status);
      if (!status[1])
        fail("STATUS.core_idle is 0 when drained with intake disabled");
      csr_write(REG_BIST_CTRL, 32'h1, RESP_OKAY, "BIST start when idle");
      bist_guard = 1'b1;
    end
    bist_during_march("March 1");
    wait_bist_done("March 1");
    wait_core_ready("after March 1");

    phase("traffic resumes after BIST");
    traffic_run = 1'b1;
    fork
      generator();
    join_none
    wait_cycles(1500);
    traffic_run = 1'b0;
    drain(6000, "after March 1");
    if (grants_seen[8 * 121 + 1] != 1)
      fail("doorbell posted during BIST was not granted after it");

    phase("March 2: BIST start against a stray completion, then an axi reset in the March");
    csr_write(REG_CTRL, 32'h2, RESP_OKAY, "CTRL intake off");
    clear_counters();
    bist_window(1'b1, accepted);
    if (!accepted) begin
      csr_write(REG_BIST_CTRL, 32'h1, RESP_OKAY, "BIST start when idle");
      bist_guard = 1'b1;
    end
    wait_cycles(2000);
    axi_reset_pulse(5);
    wait_cycles(10);
    model.reset_axi();
    read_status(status);
    if (!status[2])
      fail("axi reset ended the March (STATUS.bist_busy 0)");
    csr_read_check(REG_CTRL, 32'h3, 32'h3, RESP_OKAY, "CTRL after axi reset during BIST");
    wait_bist_done("March 2");
    wait_core_ready("after March 2");
    clear_counters();
    traffic_run = 1'b1;
    fork
      generator();
    join_none
    wait_cycles(1500);
    traffic_run = 1'b0;
    drain(6000, "after March 2");
    check_counters("after March 2");
    check_free("after March 2");

    fault_march("March 3", 5'b11111, 5'b00000, 9'h1FF);
    fault_march("March 4", 5'b00000, 5'b01101, 9'h0C3);
    fault_march("March 5", 5'b00000, 5'b10010, 9'h13C);

    phase("traffic resumes after the failing Marches");
    clear_counters();
    traffic_run = 1'b1;
    fork
      generator();
    join_none
    wait_cycles(1500);
    traffic_run = 1'b0;
    drain(6000, "after March 5");
    check_counters("bist end");
    check_free("bist end");
  endtask

  // backlog and stall

  task automatic test_backlog();
    int conns [$];
    longint window_start;
    longint grants_start;
    longint accepted_start;
    longint window_cycles;
    real rate;
    max_cycles = 30000;
    start_system();
    set_ready_all(READY_HIGH);
    cpl_delay_min = 8;
    cpl_delay_max = 16;
    phase("pending list full: 40 connections with one descriptor each, reposted at every grant");
    for (int i = 0; i < 40; i++)
      conns.push_back(8 * (100 + i) + i % 8);
    traffic_deep.delete();
    traffic_limit1.delete();
    traffic_single = conns;
    foreach (conns[i])
      post(conns[i], 1);
    traffic_run = 1'b1;
    fork
      generator();
    join_none
    wait_cycles(1000);
    window_start = cycle;
    grants_start = grant_total;
    accepted_start = accepted_total;
    wait_cycles(6000);
    window_cycles = cycle - window_start;
    rate = real'(window_cycles) / real'(grant_total - grants_start + 1e-9);
    phase($sformatf("pending list full: %0d grants and %0d descriptors in %0d cycles, %0.3f cycles per grant",
                    grant_total - grants_start, accepted_total - accepted_start, window_cycles, rate));
    $display("FIGURE backlog_grant_cycles %0.3f", rate);
    if (grant_total - grants_start < window_cycles / 5 - 1)
      fail($sformatf("pending list full: grant rate with 40 backlogged connections is %0.3f cycles per grant, above 5", rate));
    traffic_run = 1'b0;
    drain(6000, "backlog drain");
    check_counters("backlog end");
    check_free("backlog end");

    // Fill the ingress memory with a dense burst, then hover near the enqueue rate as it empties
    phase("doorbell trains: a dense burst, then random gaps near the enqueue rate");
    for (int train = 0; train < 6; train++) begin
      host_gap_pct = 0;
      for (int i = 0; i < 24; i++)
        post(8 * (150 + i % 15) + i % 8, 1);
      while (host_q.size() > 0)
        @(posedge clk);
      host_gap_pct = 55 + 5 * train;
      for (int i = 0; i < 100; i++)
        post(8 * (150 + (i + train) % 15) + i % 8, 1);
      while (host_q.size() > 0)
        @(posedge clk);
    end
    host_gap_pct = 0;
    drain(6000, "doorbell trains drain");

    // Queue doorbells with the grants off, so that the enqueue runs alone into the pool
    phase("grants off: doorbell trains for four connections");
    csr_write(REG_CTRL, 32'h1, RESP_OKAY, "CTRL grants off");
    for (int train = 0; train < 8; train++) begin
      host_gap_pct = 0;
      for (int i = 0; i < 12; i++)
        post(8 * 160 + i % 4, 1);
      while (host_q.size() > 0)
        @(posedge clk);
      host_gap_pct = 35 + 5 * train;
      for (int i = 0; i < 40; i++)
        post(8 * 160 + (i + train) % 4, 1);
      while (host_q.size() > 0)
        @(posedge clk);
    end
    host_gap_pct = 0;
    csr_write(REG_CTRL, 32'h3, RESP_OKAY, "CTRL grants on");
    drain(8000, "doorbell trains without grants drain");
    check_counters("doorbell bursts end");
    check_free("doorbell bursts end");
  endtask

  task automatic test_stall();
    longint access_start;
    longint access_cycles;
    longint window_start;
    longint other_start;
    longint window_cycles;
    longint others;
    real rate;
    int conn;
    max_cycles = 40000;
    start_system();
    set_ready_all(READY_HIGH);
    cpl_delay_min = 8;
    cpl_delay_max = 16;
    traffic_deep.delete();
    traffic_single.delete();
    traffic_limit1.delete();
    phase("stalled engine: engine 3 stalls with work queued for it");
    for (int e = 0; e < 8; e++)
      for (int k = 0; k < 2; k++) begin
        conn = 8 * (20 + k) + e;
        limit(conn, 32);
        if (e != 3)
          traffic_deep.push_back(conn);
      end
    ready_mode[3] = READY_STALL;
    post(8 * 20 + 3, 30);
    post(8 * 21 + 3, 30);
    deep_target = 10;
    traffic_run = 1'b1;
    fork
      generator();
    join_none
    wait_cycles(1000);
    window_start = cycle;
    other_start = grant_total - grant_port_count[3];
    wait_cycles(6000);
    window_cycles = cycle - window_start;
    others = grant_total - grant_port_count[3] - other_start;
    rate = real'(window_cycles) / real'(others + 1e-9);
    phase($sformatf("stalled engine: %0d grants on the other seven ports in %0d cycles, %0.3f cycles per grant",
                    others, window_cycles, rate));
    $display("FIGURE stall_grant_cycles %0.3f", rate);

    // Bound a limit access while the engine stalls
    // A limit write and a read to a connection of the stalled port must each be answered within
    // 100 clk cycles, because a waiting register access takes the schedule table after 32 cycles.
    access_start = cycle;
    limit(8 * 20 + 3, 16);
    access_cycles = cycle - access_start;
    phase($sformatf("stalled engine: a limit write to a waiting connection took %0d clk cycles", access_cycles));
    if (access_cycles > 100)
      fail($sformatf("stalled engine: a limit write took %0d clk cycles, above 100", access_cycles));
    access_start = cycle;
    csr_read_check(REG_LIMIT, 32'd16, 32'h3F, RESP_OKAY, "stalled engine: limit read");
    access_cycles = cycle - access_start;
    if (access_cycles > 100)
      fail($sformatf("stalled engine: a limit read took %0d clk cycles, above 100", access_cycles));
    if (others < window_cycles / 5 - 1)
      fail($sformatf("stalled engine: other engines get one grant per %0.3f cycles while engine 3 stalls, above 5", rate));
    if (grant_port_count[3] > 0 && grants_seen[8 * 20 + 3] + grants_seen[8 * 21 + 3] > 0)
      phase($sformatf("stalled engine: %0d grants were taken by port 3 before the stall", grant_port_count[3]));
    traffic_run = 1'b0;
    ready_mode[3] = READY_HIGH;
    drain(6000, "stall drain");
    check_counters("stall end");
    check_free("stall end");
    stall_wait_lists();
  endtask

  // Stall four ports with more connections than grant entries, so that passed-over
  // connections line up on each port's wait list and return one a freed entry
  task automatic stall_wait_lists();
    int ports [4] = '{7, 5, 3, 2};
    phase("wait lists: ports 7, 5, 3 and 2 stall, six connections each with the same numbers on every port");
    foreach (ports[j])
      for (int k = 0; k < 6; k++)
        limit(8 * (40 + k) + ports[j], 32);
    for (int round = 0; round < 3; round++) begin
      foreach (ports[j])
        ready_mode[ports[j]] = READY_STALL;
      wait_cycles(20);
      foreach (ports[j])
        for (int k = 0; k < 6; k++)
          post(8 * (40 + (k + round) % 6) + ports[j], 2 + (k + round + j) % 3);
      wait_cycles(700);
      foreach (ports[j])
        if (gnt_valid[ports[j]] !== 1'b1)
          fail($sformatf("wait lists: port %0d has no grant waiting while it stalls", ports[j]));
      phase($sformatf("wait lists, round %0d: the ports take grants at random while completions return", round));
      ready_pct = 25;
      foreach (ports[j])
        ready_mode[ports[j]] = READY_RANDOM;
      wait_cycles(500 + 100 * round);
    end
    ready_pct = 75;
    set_ready_all(READY_HIGH);
    drain(6000, "wait lists drain");
    check_counters("wait lists end");
    check_free("wait lists end");
    foreach (ports[j])
      for (int k = 0; k < 6; k++)
        check_conn_rest(8 * (40 + k) + ports[j], "wait lists end");
  endtask

  // directed cases

  localparam int CASE_WORDS = 256;
  bit [63:0] case_words [0:CASE_WORDS-1];
  int case_base [CONNECTIONS];

  // Case operations: [63:56] operation, [55:40] connection or port, [39:20] a, [19:0] b
  localparam bit [7:0] OP_END = 8'h00;
  localparam bit [7:0] OP_LIMIT = 8'h01;
  localparam bit [7:0] OP_POST = 8'h02;
  localparam bit [7:0] OP_HOLD = 8'h03;
  localparam bit [7:0] OP_COMPLETE = 8'h04;
  localparam bit [7:0] OP_WAIT = 8'h05;
  localparam bit [7:0] OP_WAIT_GRANTS = 8'h06;
  localparam bit [7:0] OP_NO_GRANT = 8'h07;
  localparam bit [7:0] OP_EXPECT_LIMIT = 8'h08;
  localparam bit [7:0] OP_GRANT_ENABLE = 8'h09;
  localparam bit [7:0] OP_COMPLETE_AFTER_GRANT = 8'h0A;
  localparam bit [7:0] OP_COMPLETE_AFTER_POST = 8'h0B;
  localparam bit [7:0] OP_SWEEP = 8'h0C;
  localparam bit [7:0] OP_DRAIN = 8'h0D;
  localparam bit [7:0] OP_READY = 8'h0E;
  localparam bit [7:0] OP_LIMIT_AFTER_GRANT = 8'h0F;
  localparam bit [7:0] OP_POST_AFTER_GRANT = 8'h10;
  localparam bit [7:0] OP_KEEP = 8'h11;
  localparam bit [7:0] OP_PRESENT_KEPT = 8'h12;
  localparam bit [7:0] OP_FORGE = 8'h13;
  localparam bit [7:0] OP_COUNT_MARK = 8'h14;
  localparam bit [7:0] OP_COUNT_EXPECT = 8'h15;

  bit [23:0] kept_word;
  bit [31:0] mark_credited;
  bit [31:0] mark_dropped;

  // Find the held completion of a connection at a position, 1 for the oldest
  function automatic int held_index(int conn, int position);
    int e;
    int seen;
    e = conn % 8;
    seen = 0;
    foreach (held[e][i])
      if (held[e][i][18:8] == conn) begin
        seen++;
        if (seen == position)
          return i;
      end
    return -1;
  endfunction

  function automatic longint grant_edge(int conn, int index);
    int count;
    count = 0;
    for (int i = 0; i < grant_log_conn.size(); i++)
      if (grant_log_conn[i] == conn) begin
        count++;
        if (count == case_base[conn] + index)
          return grant_log_edge[i];
      end
    return -1;
  endfunction

  task automatic run_case_once(input string name, input int sweep_value);
    bit [63:0] w;
    bit [7:0] op;
    int conn;
    int a;
    int b;
    longint start;
    longint edge_at;
    bit [31:0] data;
    bit [1:0] resp;
    int index;
    int used [$];
    for (int c = 0; c < CONNECTIONS; c++)
      case_base[c] = grants_seen[c];
    for (int pc = 0; pc < CASE_WORDS; pc++) begin
      w = case_words[pc];
      op = w[63:56];
      conn = w[55:40];
      a = w[39:20];
      b = w[19:0];
      if (a == 20'hFFFFF)
        a = sweep_value;
      if (b == 20'hFFFFF)
        b = sweep_value;
      case (op)
        OP_END: break;
        OP_SWEEP: ;
        OP_LIMIT: limit(conn, a);
        OP_POST: begin
          post(conn, a);
          used.push_back(conn);
        end
        OP_HOLD: begin
          hold_mode[conn % 8] = (a != 0);
          if (a == 0)
            release_held(conn % 8);
        end
        OP_COMPLETE: begin
          wait_cycles(a);
          if (!release_conn(conn, cycle))
            fail($sformatf("case %s line %0d: no held completion for connection %0d", name, pc, conn));
        end
        OP_WAIT: wait_cycles(a);
        OP_WAIT_GRANTS: begin
          start = cycle;
          while (grants_seen[conn] - case_base[conn] < a && cycle - start < (b == 0 ? 1000 : b))
            @(posedge clk);
          if (grants_seen[conn] - case_base[conn] < a)
            fail($sformatf("case %s (sweep %0d) line %0d: connection %0d has %0d grants, expected %0d",
                           name, sweep_value, pc, conn, grants_seen[conn] - case_base[conn], a));
        end
        OP_NO_GRANT: begin
          start = grants_seen[conn];
          wait_cycles(a);
          if (grants_seen[conn] != start)
            fail($sformatf("case %s (sweep %0d) line %0d: connection %0d got a grant it must not get",
                           name, sweep_value, pc, conn));
        end
        OP_EXPECT_LIMIT: begin
          read_limit(conn, data, resp);
          if (resp != RESP_OKAY || (data[17:0] & b) != (a & b))
            fail($sformatf("case %s (sweep %0d) line %0d: LIMIT of connection %0d reads %05h %s, expected %05h mask %05h",
                           name, sweep_value, pc, conn, data[17:0], resp_name(resp), a, b));
        end
        OP_GRANT_ENABLE: csr_write(REG_CTRL, a != 0 ? 32'h3 : 32'h1, RESP_OKAY, "CTRL");
        OP_COMPLETE_AFTER_GRANT: begin
          start = cycle;
          while (grants_seen[conn] - case_base[conn] < b && cycle - start < 1000)
            @(posedge clk);
          edge_at = grant_edge(conn, b);
          if (edge_at < 0)
            fail($sformatf("case %s line %0d: grant %0d of connection %0d never came", name, pc, b, conn));
          else if (!release_conn(conn, edge_at + a))
            fail($sformatf("case %s line %0d: no held completion for connection %0d", name, pc, conn));
        end
        OP_COMPLETE_AFTER_POST: begin
          start = cycle;
          while (host_inflight[conn] > 0 && cycle - start < 1000)
            @(posedge clk);
          if (!release_conn(conn, last_db_edge[conn] + a))
            fail($sformatf("case %s line %0d: no held completion for connection %0d", name, pc, conn));
        end
        OP_LIMIT_AFTER_GRANT: begin
          start = cycle;
          while (grants_seen[conn] - case_base[conn] < b && cycle - start < 1000)
            @(posedge clk);
          edge_at = grant_edge(conn, b);
          while (cycle < edge_at + a)
            @(posedge clk);
          limit(conn, w[19:0] == 20'hFFFFF ? 1 : 2);
        end
        OP_POST_AFTER_GRANT: begin
          start = cycle;
          while (grants_seen[conn] - case_base[conn] < b && cycle - start < 1000)
            @(posedge clk);
          edge_at = grant_edge(conn, b);
          while (cycle < edge_at + a)
            @(posedge clk);
          post(conn, 1);
        end
        OP_READY: ready_mode[conn % 8] = a;
        OP_KEEP: begin
          index = -1;
          foreach (held[conn % 8][i])
            if (held[conn % 8][i][18:8] == conn && held[conn % 8][i][7:0] == a)
              index = i;
          if (index < 0)
            fail($sformatf("case %s line %0d: connection %0d holds no completion for tag %0d", name, pc, conn, a));
          else
            kept_word = held[conn % 8][index];
        end
        OP_PRESENT_KEPT: begin
          // Present the kept completion again, with strays for free tags on the lower ports
          // in the same cycle, so that the arbiter takes it last
          for (int e = 0; e < kept_word[10:8] && b != 0; e++)
            inject(e, {5'd0, 11'(8 * 100 + e), 8'(200 + e)}, cycle + a, KIND_NORMAL, 1'b0);
          inject(kept_word[10:8], kept_word, cycle + a, KIND_NORMAL, 1'b0);
        end
        OP_FORGE: begin
          index = held_index(conn, b);
          if (index < 0)
            fail($sformatf("case %s line %0d: connection %0d has no held completion %0d", name, pc, conn, b));
          else
            inject(conn % 8, {5'h1F, held[conn % 8][index][18:0]}, cycle + a, KIND_FORGED, 1'b0);
        end
        OP_COUNT_MARK: begin
          read_reg(REG_CPL_CREDITED, mark_credited);
          read_reg(REG_CPL_DROPPED, mark_dropped);
        end
        OP_COUNT_EXPECT: begin
          read_reg(REG_CPL_CREDITED, data);
          if (data - mark_credited != 32'(a))
            fail($sformatf("case %s (sweep %0d) line %0d: CPL_CREDITED rose by %0d, expected %0d",
                           name, sweep_value, pc, data - mark_credited, a));
          read_reg(REG_CPL_DROPPED, data);
          if (data - mark_dropped != 32'(b))
            fail($sformatf("case %s (sweep %0d) line %0d: CPL_DROPPED rose by %0d, expected %0d",
                           name, sweep_value, pc, data - mark_dropped, b));
          check_counters($sformatf("case %s line %0d", name, pc));
          check_free($sformatf("case %s line %0d", name, pc));
          phase($sformatf("case %s line %0d: model counts %0d forged credits, %0d own completions dropped after them, %0d credited to a later grant",
                          name, pc, model.forged_credited, model.genuine_dropped, model.genuine_credited_later));
        end
        OP_DRAIN: begin
          drain(4000, $sformatf("case %s (sweep %0d)", name, sweep_value));
          foreach (used[i])
            check_conn_rest(used[i], $sformatf("case %s (sweep %0d)", name, sweep_value));
          used.delete();
        end
        default: fail($sformatf("case %s line %0d: unknown operation %02h", name, pc, op));
      endcase
    end
  endtask

  task automatic run_case(input string name);
    string path;
    int from;
    int to;
    for (int i = 0; i < CASE_WORDS; i++)
      case_words[i] = {8'hEE, 56'h0};
    path = {"tests/cases/", name, ".hex"};
    $readmemh(path, case_words);
    if (case_words[0][63:56] == 8'hEE) begin
      fail($sformatf("case file %s missing or empty", path));
      return;
    end
    from = 0;
    to = 0;
    if (case_words[0][63:56] == OP_SWEEP) begin
      from = case_words[0][39:20];
      to = case_words[0][19:0];
    end
    for (int v = from; v <= to; v++) begin
      if (from != to)
        phase($sformatf("case %s, sweep value %0d", name, v));
      run_case_once(name, v);
    end
  endtask

  // Measure the grant rate of one traffic pattern alone
  task automatic measure_pattern(input string what, input int kind);
    longint window_start;
    longint grants_start;
    longint window_cycles;
    real rate;
    traffic_deep.delete();
    traffic_single.delete();
    traffic_limit1.delete();
    for (int i = 0; i < 48; i++) begin
      int c;
      c = 8 * (150 + 2 * i + kind) + i % 8;
      case (kind)
        0: if (i < 16) begin
             traffic_deep.push_back(c);
             limit(c, 8);
           end
        1: begin
             traffic_single.push_back(c);
             limit(c, 32);
           end
        default: begin
             traffic_limit1.push_back(c);
             limit(c, 1);
           end
      endcase
    end
    traffic_run = 1'b1;
    fork
      generator();
    join_none
    wait_cycles(500);
    window_start = cycle;
    grants_start = grant_total;
    wait_cycles(2500);
    window_cycles = cycle - window_start;
    rate = real'(window_cycles) / real'(grant_total - grants_start + 1e-9);
    phase($sformatf("DR-3 pattern %s: %0d grants in %0d cycles, %0.3f cycles per grant",
                    what, grant_total - grants_start, window_cycles, rate));
    if (grant_total - grants_start < window_cycles / 5 - 1)
      fail($sformatf("DR-3 pattern %s: %0.3f cycles per grant, above 5", what, rate));
    traffic_run = 1'b0;
    drain(4000, {"DR-3 pattern ", what});
  endtask

  task automatic test_directed();
    string names [$];
    max_cycles = 120000;
    start_system();
    set_ready_all(READY_HIGH);
    cpl_delay_min = 8;
    cpl_delay_max = 12;
    names = '{"dr2_tail_completion", "h3_tail_after_pass_over", "dr2_pending_completion", "dr5_park_race",
              "limit_write_race", "enqueue_behind_granted_tail", "activation_during_grant_write",
              "h2_completion_during_grant_write", "queued_completion_next_free_tag", "limit_hold_fourth_in_flight",
              "vf1_forged_live_tag"};
    foreach (names[i]) begin
      phase($sformatf("case %s", names[i]));
      run_case(names[i]);
    end
    measure_pattern("deep queues", 0);
    measure_pattern("one descriptor per activation", 1);
    measure_pattern("limit 1, next descriptor before the completion", 2);
    check_counters("directed end");
    check_free("directed end");
  endtask

  // End a run at its first failed step, so that a mutant costs little time
  task automatic stop_on_errors();
    if (bench_errors + model.errors > 0)
      finish_run();
  endtask

  // wait lists

  // A stalled port holds seven grants: the six entries of its grant FIFO and the output register.
  // Its other connections then wait on the port's list. A long list gives one port 136
  // connections with one descriptor each, so 129 wait and the list length passes 128. The stride
  // of 37 is coprime with 136, which keeps neighbours in the list far apart in number.
  localparam int PORT_GRANTS = 7;
  localparam int WAIT_SET_CONNECTIONS = 6;
  localparam int WAIT_LEAST_WAITING = 3;
  localparam int WAIT_LONG_FIRST = 105;
  localparam int WAIT_LONG_CONNECTIONS = 136;
  localparam int WAIT_LONG_STRIDE = 37;
  localparam int WAIT_LONG_TRAFFIC = 15;
  localparam int WAIT_STEP_CYCLES = 4000;

  longint wait_posted [8];
  longint wait_taken_from [8];

  function automatic int wait_set_conn(int port, int set, int index);
    return 8 * (1 + 8 * set + index) + port;
  endfunction

  function automatic int wait_long_conn(int port, int index);
    return 8 * (WAIT_LONG_FIRST + (index * WAIT_LONG_STRIDE) % WAIT_LONG_CONNECTIONS) + port;
  endfunction

  function automatic int wait_long_traffic(int port, int index);
    return 8 * (WAIT_LONG_FIRST + WAIT_LONG_CONNECTIONS + index % WAIT_LONG_TRAFFIC) + port;
  endfunction

  // Descriptors posted for a port and not yet taken there
  function automatic longint wait_owed(int e);
    return wait_posted[e] - (grant_port_count[e] - wait_taken_from[e]);
  endfunction

  function automatic void wait_post(int conn);
    post(conn, 1);
    wait_posted[conn % 8]++;
  endfunction

  // Post for the stalled ports' connections in turns, with traffic for another port in between
  // The descriptors go round the connections one at a time, so that no connection takes a
  // stalled port's grant entries alone.
  task automatic wait_lists_load(input bit [7:0] stalled, input int traffic_port, input int set);
    int traffic_index;
    traffic_index = 0;
    for (int turn = 0; turn < 3; turn++)
      for (int index = 0; index < WAIT_SET_CONNECTIONS; index++) begin
        if (turn >= ((set + index) % 3 == 0 ? 2 : 3))
          continue;
        for (int p = 0; p < 8; p++)
          if (stalled[p])
            wait_post(wait_set_conn(p, set, index));
        wait_post(wait_set_conn(traffic_port, set, WAIT_SET_CONNECTIONS + traffic_index));
        traffic_index = (traffic_index + 1) % 2;
      end
    while (host_q.size() > 0 || host_presenting)
      @(posedge clk);
  endtask

  // Wait until the ports in a mask have taken every descriptor posted for them
  task automatic wait_lists_taken(input bit [7:0] ports, input string what);
    longint start;
    bit pending;
    start = cycle;
    pending = 1'b1;
    while (pending && cycle - start < WAIT_STEP_CYCLES) begin
      @(posedge clk);
      pending = 1'b0;
      for (int e = 0; e < 8; e++)
        if (ports[e] && wait_owed(e) != 0)
          pending = 1'b1;
    end
    for (int e = 0; e < 8; e++)
      if (ports[e] && wait_owed(e) != 0)
        fail($sformatf("%s: port %0d still owes %0d grants after %0d cycles", what, e, wait_owed(e), WAIT_STEP_CYCLES));
    stop_on_errors();
  endtask

  // Check the doorbell and grant counts while some ports hold grants that the model has not seen
  task automatic wait_lists_counts(input int waiting_grants, input string what);
    wait_cycles(64);
    csr_read_check(REG_DB_ACCEPTED, model.db_accepted, 32'hFFFF_FFFF, RESP_OKAY, {what, ": DB_ACCEPTED"});
    csr_read_check(REG_GRANTS, model.grants + 32'(waiting_grants), 32'hFFFF_FFFF, RESP_OKAY, {what, ": GRANTS"});
  endtask

  // Check a stalled port: a grant waiting, seven held by its connections and the others waiting
  task automatic wait_lists_stalled(input int p, input int set, input string what);
    bit [31:0] data;
    bit [1:0] resp;
    int conn;
    int outstanding;
    int waiting;
    int waiting_descriptors;
    outstanding = 0;
    waiting = 0;
    waiting_descriptors = 0;
    if (gnt_valid[p] !== 1'b1)
      fail($sformatf("%s: port %0d offers no grant while it stalls", what, p));
    for (int index = 0; index < WAIT_SET_CONNECTIONS; index++) begin
      conn = wait_set_conn(p, set, index);
      read_limit(conn, data, resp);
      if (resp != RESP_OKAY)
        fail($sformatf("%s: LIMIT read of connection %0d answered %s", what, conn, resp_name(resp)));
      outstanding += data[13:8];
      if (model.depth(conn) > data[13:8]) begin
        waiting++;
        waiting_descriptors += model.depth(conn) - data[13:8];
        if (data[17:16] != 2'(STATE_RING))
          fail($sformatf("%s: connection %0d has %0d more descriptors than grants held but reads state %0d, expected %0d",
                         what, conn, model.depth(conn) - data[13:8], data[17:16], STATE_RING));
      end
    end
    if (outstanding != PORT_GRANTS)
      fail($sformatf("%s: port %0d connections hold %0d grants, expected %0d", what, p, outstanding, PORT_GRANTS));
    if (waiting < WAIT_LEAST_WAITING)
      fail($sformatf("%s: only %0d connections of port %0d wait, expected at least %0d", what, waiting, p, WAIT_LEAST_WAITING));
    phase($sformatf("%s: port %0d holds %0d grants, %0d connections wait with %0d descriptors",
                    what, p, outstanding, waiting, waiting_descriptors));
  endtask

  // Let every grant complete, then check that the core is idle and every count agrees
  task automatic wait_lists_drained(input string what);
    drain(WAIT_STEP_CYCLES, what);
    csr_read_check(REG_STATUS, 32'h3, 32'h3, RESP_OKAY, {what, ": STATUS core_ready and core_idle"});
    check_free(what);
    check_counters(what);
    phase($sformatf("%s: drained, %0d descriptors, %0d grants, %0d completions so far",
                    what, model.db_accepted, model.grants, model.cpl_credited));
    stop_on_errors();
  endtask

  // Stall one port until its connections wait, then release it
  task automatic wait_lists_one(input int p, input int set);
    int traffic_port;
    string what;
    traffic_port = (p + 3) % 8;
    what = $sformatf("port %0d", p);
    phase($sformatf("%s stalls, %0d connections queue for it, port %0d keeps granting",
                    what, WAIT_SET_CONNECTIONS, traffic_port));
    ready_mode[p] = READY_STALL;
    wait_cycles(2);
    wait_lists_load(8'(1 << p), traffic_port, set);
    wait_lists_taken(~8'(1 << p), {what, " traffic"});
    wait_lists_counts(PORT_GRANTS, {what, " stalled"});
    wait_lists_stalled(p, set, {what, " stalled"});
    stop_on_errors();

    phase($sformatf("%s released", what));
    ready_mode[p] = READY_HIGH;
    wait_lists_taken(8'hFF, {what, " released"});
    wait_lists_drained(what);
  endtask

  // Stall two ports, release the first, then let the second take grants at random
  task automatic wait_lists_two(input int first, input int second, input int set);
    bit [7:0] both;
    int traffic_port;
    int saved_pct;
    string what;
    both = 8'((1 << first) | (1 << second));
    traffic_port = (first + 2) % 8;
    while (both[traffic_port])
      traffic_port = (traffic_port + 1) % 8;
    what = $sformatf("ports %0d and %0d", first, second);
    phase($sformatf("%s stall, port %0d keeps granting", what, traffic_port));
    ready_mode[first] = READY_STALL;
    ready_mode[second] = READY_STALL;
    wait_cycles(2);
    wait_lists_load(both, traffic_port, set);
    wait_lists_taken(~both, {what, " traffic"});
    wait_lists_counts(2 * PORT_GRANTS, {what, " stalled"});
    wait_lists_stalled(first, set, {what, " stalled"});
    wait_lists_stalled(second, set, {what, " stalled"});
    stop_on_errors();

    phase($sformatf("%s: port %0d released, port %0d still stalls", what, first, second));
    ready_mode[first] = READY_HIGH;
    wait_lists_taken(8'(1 << first), $sformatf("%s, port %0d released", what, first));
    wait_lists_counts(PORT_GRANTS, $sformatf("%s, port %0d released", what, first));
    wait_lists_stalled(second, set, $sformatf("%s, port %0d released", what, first));
    stop_on_errors();

    phase($sformatf("%s: port %0d takes grants at random", what, second));
    saved_pct = ready_pct;
    ready_pct = 50;
    ready_mode[second] = READY_RANDOM;
    wait_cycles(200);
    ready_mode[second] = READY_HIGH;
    ready_pct = saved_pct;
    wait_lists_taken(8'hFF, {what, " released"});
    wait_lists_drained(what);
  endtask

  // Check that a stalled port holds seven grants and every other connection of its long list waits
  task automatic wait_lists_long_stalled(input int p, input string what);
    bit [31:0] data;
    bit [1:0] resp;
    int conn;
    int outstanding;
    int waiting;
    outstanding = 0;
    waiting = 0;
    if (gnt_valid[p] !== 1'b1)
      fail($sformatf("%s: port %0d offers no grant while it stalls", what, p));
    for (int index = 0; index < WAIT_LONG_CONNECTIONS; index++) begin
      conn = wait_long_conn(p, index);
      read_limit(conn, data, resp);
      if (resp != RESP_OKAY)
        fail($sformatf("%s: LIMIT read of connection %0d answered %s", what, conn, resp_name(resp)));
      outstanding += data[13:8];
      if (model.depth(conn) != 1) begin
        fail($sformatf("%s: connection %0d has %0d descriptors, expected 1", what, conn, model.depth(conn)));
      end else if (data[13:8] == 0) begin
        waiting++;
        if (data[17:16] != 2'(STATE_RING))
          fail($sformatf("%s: connection %0d holds no grant for its descriptor but reads state %0d, expected %0d",
                         what, conn, data[17:16], STATE_RING));
      end
    end
    if (outstanding != PORT_GRANTS)
      fail($sformatf("%s: port %0d connections hold %0d grants, expected %0d", what, p, outstanding, PORT_GRANTS));
    if (waiting != WAIT_LONG_CONNECTIONS - PORT_GRANTS)
      fail($sformatf("%s: %0d connections of port %0d wait, expected %0d", what, waiting, p,
                     WAIT_LONG_CONNECTIONS - PORT_GRANTS));
    phase($sformatf("%s: port %0d holds %0d grants, %0d connections wait", what, p, outstanding, waiting));
  endtask

  // Stall one port until a long list waits for it, then release it
  // Each connection has one descriptor, so the port must grant them in the order of their enqueues.
  task automatic wait_lists_long(input int p);
    int traffic_port;
    int from;
    int index;
    string what;
    traffic_port = (p + 5) % 8;
    what = $sformatf("port %0d long list", p);
    phase($sformatf("%s: port %0d stalls, %0d connections queue for it, port %0d keeps granting",
                    what, p, WAIT_LONG_CONNECTIONS, traffic_port));
    ready_mode[p] = READY_STALL;
    wait_cycles(2);
    from = grant_log_conn.size();
    for (int i = 0; i < WAIT_LONG_CONNECTIONS; i++) begin
      wait_post(wait_long_conn(p, i));
      if (i % 4 == 0)
        wait_post(wait_long_traffic(traffic_port, i / 4));
    end
    while (host_q.size() > 0 || host_presenting)
      @(posedge clk);
    wait_lists_taken(~8'(1 << p), {what, " traffic"});
    wait_lists_counts(PORT_GRANTS, {what, " stalled"});
    wait_lists_long_stalled(p, {what, " stalled"});
    stop_on_errors();

    phase($sformatf("%s released", what));
    ready_mode[p] = READY_HIGH;
    wait_lists_taken(8'hFF, {what, " released"});

    // Compare the port's grants with the order of the enqueues
    index = 0;
    for (int i = from; i < grant_log_conn.size() && index < WAIT_LONG_CONNECTIONS; i++)
      if (grant_log_port[i] == p) begin
        if (grant_log_conn[i] != wait_long_conn(p, index)) begin
          fail($sformatf("%s: grant %0d of port %0d went to connection %0d, expected connection %0d",
                         what, index, p, grant_log_conn[i], wait_long_conn(p, index)));
          break;
        end
        index++;
      end
    wait_lists_drained(what);
  endtask

  task automatic test_wait_lists();
    max_cycles = 90000;
    start_system();
    set_ready_all(READY_HIGH);
    cpl_delay_min = 1;
    cpl_delay_max = 1;
    for (int e = 0; e < 8; e++) begin
      wait_posted[e] = 0;
      wait_taken_from[e] = grant_port_count[e];
    end

    // Stall each port alone
    for (int p = 0; p < 8; p++)
      wait_lists_one(p, p);

    // Stall pairs of ports
    wait_lists_two(0, 4, 8);
    wait_lists_two(6, 1, 9);
    wait_lists_two(4, 0, 10);
    wait_lists_two(2, 5, 11);
    wait_lists_two(7, 3, 12);

    // Stall each port alone behind a long wait list
    for (int p = 0; p < 8; p++)
      wait_lists_long(p);

    csr_read_check(REG_CPL_IGNORED, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "wait lists end: CPL_IGNORED");
    check_counters("wait lists end");
  endtask

  // completion tags

  // Connections 0 to 255 each hold one tag at limit 1, with two more descriptors queued behind it.
  // All eight ports then present a completion every eight cycles, as fast as the block drains them,
  // so the backlog built while the last first grants are made stays in the completion queue.
  // Each tag in turn gets a forged completion, its holder's own completion three rounds later and
  // a duplicate five rounds after that, all behind the backlog. The forged one is dropped, so the
  // holder's completion must be credited although it follows one with its tag, and the duplicate,
  // which comes before the case's second grant takes the tag again, must be dropped.
  // Every other completion names connection 2000, which holds no grant, and a tag whose case is far
  // off. Before the cases every tag is forged once, and each case's tag is forged again 12 cases
  // later. Between a case's credit and its duplicate the tag of the case 16 on is forged. The latest
  // completion of every other tag, its neighbour's included, is then a dropped one, so a block that
  // judges a duplicate by another tag's outcome credits it. Each case's second grant adds to the
  // backlog, so one port stays silent in each case's round.
  localparam bit [10:0] FORGED_CONN = 11'd2000;
  localparam int TAG_BACKLOG_GRANTS = 120;
  localparam int TAG_LEAD_ROUNDS = TAGS / 8 + 4;
  localparam int TAG_CASE_ROUNDS = 2;
  localparam int TAG_EARLY_ROUNDS = 3;
  localparam int TAG_NEIGHBOUR_ROUNDS = 3;
  localparam int TAG_DUPLICATE_ROUNDS = 5;
  localparam int TAG_TAIL_ROUNDS = 4;
  localparam int TAG_FORGED_AHEAD = 64;
  localparam int TAG_FORGED_SPAN = 64;
  localparam int TAG_REFORGED_CASES = 12;
  localparam int TAG_STRIDE = 16;
  localparam int TAG_DRAIN_CYCLES = 512;

  int tags_log_from = 0;
  longint tags_accepted_from = 0;
  int tags_presented = 0;
  int tags_forged_count = 0;
  int tags_omitted = 0;
  bit [7:0] tags_case_tag [$];
  int tags_case_conn [$];
  longint tags_duplicate_edge [TAGS];
  bit [18:0] tags_to_complete [8][$];

  // Tag of a connection's held completion at a position, 1 for the oldest
  function automatic int tags_held_tag(int conn, int position);
    int index;
    index = held_index(conn, position);
    if (index < 0)
      return -1;
    return int'(held[conn % 8][index][7:0]);
  endfunction

  // Edge of a connection's grant at a position, 1 for its first in this run
  function automatic longint tags_grant_edge(int conn, int position);
    int seen;
    seen = 0;
    for (int i = tags_log_from; i < grant_log_conn.size(); i++)
      if (grant_log_conn[i] == conn) begin
        seen++;
        if (seen == position)
          return grant_log_edge[i];
      end
    return -1;
  endfunction

  // Name a held tag whose case is far off, or before the cases one far down the grant order
  function automatic bit [7:0] tags_forged(int current_case, int index);
    int target;
    int first_grants;
    target = current_case + TAG_FORGED_AHEAD + index % TAG_FORGED_SPAN;
    if (tags_case_tag.size() > 0)
      return tags_case_tag[target % tags_case_tag.size()];
    first_grants = grant_log_conn.size() - tags_log_from;
    return 8'(tags_held_tag(grant_log_conn[tags_log_from + target % first_grants], 1));
  endfunction

  function automatic int tags_free_port(bit [7:0] used, int omit_port);
    for (int e = 0; e < 8; e++)
      if (!used[e] && e != omit_port)
        return e;
    return -1;
  endfunction

  // Check that each connection's first grant holds a tag of its own, then order the cases by tag
  // as 0, 16 to 240, then 1, 17 and on
  task automatic tags_setup();
    int holder [TAGS];
    int tag;
    for (int t = 0; t < TAGS; t++)
      holder[t] = -1;
    for (int c = 0; c < TAGS; c++) begin
      tag = tags_held_tag(c, 1);
      if (tag < 0)
        fail($sformatf("connection %0d holds no tag", c));
      else if (holder[tag] >= 0)
        fail($sformatf("the first grants of connections %0d and %0d carry tag %0d", holder[tag], c, tag));
      else
        holder[tag] = c;
    end
    stop_on_errors();
    tags_case_tag.delete();
    tags_case_conn.delete();
    for (int index = 0; index < TAGS; index++) begin
      tags_case_tag.push_back(8'((index % TAG_STRIDE) * (TAGS / TAG_STRIDE) + index / TAG_STRIDE));
      tags_case_conn.push_back(holder[tags_case_tag[index]]);
    end
  endtask

  // Present a completion on every port each round of eight cycles
  task automatic tags_rounds(input longint start);
    int round;
    int start_round;
    int last_round;
    int offset;
    int current_case;
    int port;
    int omit_port;
    int first_index;
    int duplicate_index;
    int early_index;
    int neighbour_index;
    int sweep_index;
    bit [7:0] used;
    bit [23:0] words [8];
    round = 0;
    start_round = -1;
    last_round = -1;
    current_case = 0;
    sweep_index = 0;
    phase("completions on all ports");
    while (last_round < 0 || round <= last_round) begin
      // Start the cases once every connection holds its tag
      if (start_round < 0 && accepted_total - tags_accepted_from >= 3 * TAGS
          && grant_log_conn.size() - tags_log_from >= TAGS) begin
        phase($sformatf("all %0d tags held, %0d descriptors accepted", TAGS, accepted_total - tags_accepted_from));
        tags_setup();
        start_round = round + TAG_LEAD_ROUNDS;
        last_round = start_round + TAG_CASE_ROUNDS * (TAGS - 1) + TAG_DUPLICATE_ROUNDS + TAG_TAIL_ROUNDS;
      end
      if (start_round < 0 && cycle - start > 2 * WAIT_STEP_CYCLES) begin
        fail($sformatf("%0d descriptors accepted and %0d grants after %0d cycles, expected %0d and %0d",
                       accepted_total - tags_accepted_from, grant_log_conn.size() - tags_log_from,
                       cycle - start, 3 * TAGS, TAGS));
        finish_run();
      end
      used = '0;
      omit_port = -1;
      first_index = -1;
      duplicate_index = -1;
      early_index = -1;
      neighbour_index = -1;
      for (int e = 0; e < 8; e++)
        words[e] = '0;

      // Place a case's holder completion, and forge the tag of the case 12 before it again
      offset = round - start_round;
      if (start_round >= 0 && offset >= 0 && offset % TAG_CASE_ROUNDS == 0 && offset / TAG_CASE_ROUNDS < TAGS) begin
        first_index = offset / TAG_CASE_ROUNDS;
        current_case = first_index;
        port = tags_case_conn[first_index] % 8;
        words[port] = {5'd0, 11'(tags_case_conn[first_index]), tags_case_tag[first_index]};
        used[port] = 1'b1;
        omit_port = (port + 4) % 8;
        if (first_index >= TAG_REFORGED_CASES) begin
          port = (port + 2) % 8;
          words[port] = {5'd0, FORGED_CONN, tags_case_tag[first_index - TAG_REFORGED_CASES]};
          used[port] = 1'b1;
          tags_forged_count++;
        end
      end

      // Place the duplicate of an earlier case
      offset = round - start_round - TAG_DUPLICATE_ROUNDS;
      if (start_round >= 0 && offset >= 0 && offset % TAG_CASE_ROUNDS == 0 && offset / TAG_CASE_ROUNDS < TAGS) begin
        duplicate_index = offset / TAG_CASE_ROUNDS;
        port = tags_case_conn[duplicate_index] % 8;
        if (used[port] || port == omit_port)
          fail($sformatf("round %0d: two completions on port %0d", round, port));
        words[port] = {5'd0, 11'(tags_case_conn[duplicate_index]), tags_case_tag[duplicate_index]};
        used[port] = 1'b1;
      end

      // Forge a case's tag ahead of its holder's completion
      offset = round - start_round + TAG_EARLY_ROUNDS;
      if (start_round >= 0 && offset >= 0 && offset % TAG_CASE_ROUNDS == 0 && offset / TAG_CASE_ROUNDS < TAGS) begin
        early_index = offset / TAG_CASE_ROUNDS;
        port = tags_free_port(used, omit_port);
        if (port < 0) begin
          fail($sformatf("round %0d: no port left for the forged completion of case %0d", round, early_index));
        end else begin
          words[port] = {5'd0, FORGED_CONN, tags_case_tag[early_index]};
          used[port] = 1'b1;
          tags_forged_count++;
        end
      end

      // Forge a neighbouring tag between a credit and its duplicate
      offset = round - start_round - TAG_NEIGHBOUR_ROUNDS;
      if (start_round >= 0 && offset >= 0 && offset % TAG_CASE_ROUNDS == 0 && offset / TAG_CASE_ROUNDS < TAGS) begin
        neighbour_index = offset / TAG_CASE_ROUNDS;
        port = tags_free_port(used, omit_port);
        if (port < 0) begin
          fail($sformatf("round %0d: no port left for the neighbour of case %0d", round, neighbour_index));
        end else begin
          words[port] = {5'd0, FORGED_CONN, tags_case_tag[(neighbour_index + TAG_STRIDE) % TAGS]};
          used[port] = 1'b1;
          tags_forged_count++;
        end
      end

      // Forge the rest, sweeping every tag before the cases
      for (int e = 0; e < 8; e++)
        if (!used[e] && e != omit_port) begin
          if (start_round >= 0 && round < start_round && sweep_index < TAGS) begin
            words[e] = {5'd0, FORGED_CONN, tags_case_tag[sweep_index]};
            sweep_index++;
          end else begin
            words[e] = {5'd0, FORGED_CONN, tags_forged(current_case, tags_forged_count)};
          end
          tags_forged_count++;
        end
      if (omit_port >= 0)
        tags_omitted++;

      // Present the round at the next edge, on every port but the silent one
      @(posedge clk);
      #(drive_delay);
      for (int e = 0; e < 8; e++)
        if (e != omit_port) begin
          inject(e, words[e], cycle, KIND_NORMAL, 1'b1);
          tags_presented++;
        end
      if (duplicate_index >= 0)
        tags_duplicate_edge[duplicate_index] = cycle + 1;
      if (first_index >= 0 && first_index % 16 == 0)
        phase($sformatf("cases %0d to %0d", first_index, first_index + 15));
      wait_cycles(7);
      round++;
    end
  endtask

  // Check each case at the ports: one second grant, on its own tag, after the duplicate
  // With all other tags held, the credit of the holder's completion frees the only tag that the
  // second grant can take. The duplicate came before that grant, so it must be dropped and leave
  // the outstanding count at the limit, and no third grant may leave.
  task automatic tags_check_cases();
    int conn;
    int tag;
    int second_tag;
    longint second_edge;
    longint lead;
    longint least_lead;
    longint most_lead;
    int reached;
    reached = 0;
    least_lead = -1;
    most_lead = -1;
    for (int index = 0; index < TAGS; index++) begin
      conn = tags_case_conn[index];
      tag = tags_case_tag[index];
      if (grants_seen[conn] < 2) begin
        fail($sformatf("tag %0d: no second grant for connection %0d, so its completion behind a dropped one was not credited",
                       tag, conn));
        continue;
      end
      second_tag = tags_held_tag(conn, 2);
      second_edge = tags_grant_edge(conn, 2);
      if (second_tag != tag) begin
        fail($sformatf("tag %0d: the second grant of connection %0d carries tag %0d, expected the only free tag, so the case is not reached",
                       tag, conn, second_tag));
        continue;
      end
      if (second_edge <= tags_duplicate_edge[index]) begin
        fail($sformatf("tag %0d: the second grant left in cycle %0d, not after the duplicate in cycle %0d, so the case is not reached",
                       tag, second_edge, tags_duplicate_edge[index]));
        continue;
      end
      reached++;
      lead = second_edge - tags_duplicate_edge[index];
      if (least_lead < 0 || lead < least_lead)
        least_lead = lead;
      if (lead > most_lead)
        most_lead = lead;
      for (int g = 3; g <= grants_seen[conn]; g++)
        fail($sformatf("tag %0d: duplicate credited, connection %0d with limit 1 took grant %0d with tag %0d in cycle %0d",
                       tag, conn, g, tags_held_tag(conn, g), tags_grant_edge(conn, g)));
    end
    phase($sformatf("%0d of %0d tags had their second grant after the duplicate, %0d to %0d cycles after it",
                    reached, TAGS, least_lead, most_lead));
  endtask

  // Check every connection's outstanding count and limit, printing only a mismatch
  task automatic tags_check_limits(input int outstanding);
    bit [31:0] data;
    bit [1:0] resp;
    int matched;
    matched = 0;
    for (int c = 0; c < TAGS; c++) begin
      read_limit(c, data, resp);
      if (resp != RESP_OKAY || data[13:8] != 6'(outstanding) || data[5:0] != 6'd1)
        fail($sformatf("LIMIT of connection %0d reads outstanding %0d and limit %0d (%s), expected %0d and 1",
                       c, data[13:8], data[5:0], resp_name(resp), outstanding));
      else
        matched++;
    end
    phase($sformatf("LIMIT outstanding %0d and limit 1 in %0d of %0d connections", outstanding, matched, TAGS));
  endtask

  // Complete every grant still outstanding once, on its own port, all ports every eight cycles
  // The first grants' completions were presented by the cases, so only the later grants' are taken.
  task automatic tags_complete(input int expected);
    bit [23:0] word;
    int index;
    int completed;
    longint start;
    for (int e = 0; e < 8; e++)
      tags_to_complete[e].delete();
    for (int c = 0; c < TAGS; c++) begin
      index = held_index(c, 2);
      if (index >= 0)
        tags_to_complete[c % 8].push_back(held[c % 8][index][18:0]);
    end
    for (int e = 0; e < 8; e++)
      held[e].delete();
    completed = 0;
    start = cycle;
    while (completed < expected && cycle - start < WAIT_STEP_CYCLES) begin
      @(posedge clk);
      #(drive_delay);
      for (int e = 0; e < 8; e++) begin
        while (held[e].size() > 0) begin
          word = held[e].pop_front();
          tags_to_complete[e].push_back(word[18:0]);
        end
        if (tags_to_complete[e].size() > 0) begin
          inject(e, {5'd0, tags_to_complete[e].pop_front()}, cycle, KIND_NORMAL, 1'b1);
          completed++;
          tags_presented++;
        end
      end
      wait_cycles(7);
    end
    if (completed < expected)
      fail($sformatf("%0d grants completed, expected %0d", completed, expected));
  endtask

  task automatic test_completion_tags();
    longint start;
    max_cycles = 30000;
    tags_presented = 0;
    tags_forged_count = 0;
    tags_omitted = 0;

    // Reset both domains and set DEFAULT_LIMIT to 1 before the core leaves reset
    // The sweep then gives every connection limit 1.
    phase("reset both domains, DEFAULT_LIMIT 1 before the core leaves reset");
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(8);
    @(posedge axi_clk);
    #(drive_delay);
    axi_rst_n = 1'b1;
    wait_cycles(4);
    model.reset_axi();
    csr_write(REG_DEFAULT_LIMIT, 32'd1, RESP_OKAY, "DEFAULT_LIMIT");
    model.default_limit = 1;
    @(posedge clk);
    #(drive_delay);
    rst_n = 1'b1;
    wait_cycles(4);
    model.core_reset();
    csr_read_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, RESP_OKAY, "ID after reset");
    wait_core_ready("initial sweep");
    check_conn_rest(0, "after the sweep");
    check_conn_rest(TAGS - 1, "after the sweep");
    stop_on_errors();

    // Hold every tag, one to a connection, with two descriptors queued behind each
    // The last 120 first grants are made while the ports present completions.
    phase($sformatf("three descriptors for each of %0d connections, completions held", TAGS));
    set_ready_all(READY_HIGH);
    for (int e = 0; e < 8; e++)
      hold_mode[e] = 1'b1;
    tags_log_from = grant_log_conn.size();
    tags_accepted_from = accepted_total;
    start = cycle;
    for (int c = 0; c < TAGS; c++)
      for (int i = 0; i < 3; i++)
        post_raw(c, 16'(i));
    while (grant_log_conn.size() - tags_log_from < TAGS - TAG_BACKLOG_GRANTS && cycle - start < WAIT_STEP_CYCLES)
      @(posedge clk);
    if (grant_log_conn.size() - tags_log_from < TAGS - TAG_BACKLOG_GRANTS) begin
      fail($sformatf("%0d first grants after %0d cycles, expected %0d", grant_log_conn.size() - tags_log_from,
                     cycle - start, TAGS - TAG_BACKLOG_GRANTS));
      finish_run();
    end
    tags_rounds(start);
    phase($sformatf("%0d forged completions presented, %0d rounds with a silent port, draining",
                    tags_forged_count, tags_omitted));
    wait_cycles(TAG_DRAIN_CYCLES);

    // Expect a credit for each holder's completion only
    tags_check_cases();
    phase("counters with the second grants outstanding");
    csr_read_check(REG_CPL_CREDITED, TAGS, 32'hFFFF_FFFF, RESP_OKAY, "CPL_CREDITED");
    csr_read_check(REG_CPL_DROPPED, 32'(tags_presented - TAGS), 32'hFFFF_FFFF, RESP_OKAY, "CPL_DROPPED");
    csr_read_check(REG_CPL_OVERRUN, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "CPL_OVERRUN");
    csr_read_check(REG_CPL_IGNORED, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "CPL_IGNORED");
    csr_read_check(REG_GRANTS, 2 * TAGS, 32'hFFFF_FFFF, RESP_OKAY, "GRANTS");
    csr_read_check(REG_FREE_TAGS, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "FREE_TAGS");
    check_counters("second grants outstanding");
    tags_check_limits(1);
    stop_on_errors();

    // Complete the second and third grants, each once
    phase("complete the second and third grants");
    tags_complete(2 * TAGS);
    wait_cycles(TAG_DRAIN_CYCLES);
    phase("counters after every grant is completed");
    csr_read_check(REG_CPL_CREDITED, 3 * TAGS, 32'hFFFF_FFFF, RESP_OKAY, "CPL_CREDITED");
    csr_read_check(REG_CPL_DROPPED, 32'(tags_presented - 3 * TAGS), 32'hFFFF_FFFF, RESP_OKAY, "CPL_DROPPED");
    csr_read_check(REG_CPL_OVERRUN, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "CPL_OVERRUN");
    csr_read_check(REG_CPL_IGNORED, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "CPL_IGNORED");
    csr_read_check(REG_GRANTS, 3 * TAGS, 32'hFFFF_FFFF, RESP_OKAY, "GRANTS");
    csr_read_check(REG_DB_ACCEPTED, 3 * TAGS, 32'hFFFF_FFFF, RESP_OKAY, "DB_ACCEPTED");
    csr_read_check(REG_DB_PI_DROPPED, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "DB_PI_DROPPED");
    csr_read_check(REG_FREE_TAGS, TAGS, 32'hFFFF_FFFF, RESP_OKAY, "FREE_TAGS");
    check_counters("completion tags end");
    check_free("completion tags end");
    check_conn_rest(0, "completion tags end");
    check_conn_rest(TAGS - 1, "completion tags end");
    drain(2000, "completion tags drain");
  endtask

  // revision run

  // Check REVISION after each reset alone and the first unmapped word, without traffic
  // The run ends in the core's sweep, which keeps it short on a netlist.
  task automatic test_revision();
    bit [31:0] status;
    max_cycles = 12000;
    start_system();
    revision_register();

    phase("the first unmapped word answers SLVERR with read data 0");
    csr_read_check(16'h0048, 32'h0, 32'hFFFF_FFFF, RESP_SLVERR, "read of 0x48");
    csr_write(16'h0048, 32'hFFFF_FFFF, RESP_SLVERR, "write of 0x48");

    phase("core reset alone, with REVISION read in it and from its first cycle after");
    fork
      core_reset_pulse(6);
      revision_across_core_reset("core reset");
    join
    read_status(status);
    if (status[0])
      fail("STATUS.core_ready is 1 during the sweep");
    revision_read("core reset: REVISION in the sweep");

    phase("register block reset alone, with a REVISION read held across it");
    fork
      axi_reset_pulse(4);
      begin
        wait (axi_sync2 == 1'b0);
        @(posedge axi_clk);
        probe_across_axi_reset("axi reset", REG_REVISION);
      end
    join
    model.reset_axi();
    revision_read("REVISION after the register block reset");
  endtask

  // stray completions

  // The host keeps the queues of connections 0 to 63 topped up, and each engine completes its own
  // grants 10 to 40 cycles after taking them. Every other slot that the rate rule leaves on a port
  // carries a stray for a connection of the next port, so each port presents one completion in
  // every eight cycles and the completion queue fills. Completions then meet full input registers,
  // and the overrun ones of the engines' own lose their tags for good, so FREE_TAGS falls.
  localparam int STRAY_CONNECTIONS = 64;
  localparam int STRAY_DEPTH = 20;
  localparam int STRAY_LEAD_CYCLES = 200;
  localparam int STRAY_SAMPLE_CYCLES = 256;
  localparam int STRAY_AFTER_CYCLES = 1000;
  localparam int STRAY_DRAIN_CYCLES = 12000;
  localparam int STRAY_SETTLE_CYCLES = 1024;

  // Stop the stream after 6,000 cycles
  // FREE_TAGS first reads 4 or less about 4,000 cycles in and stays between 0 and 4 after that,
  // where strays that hold back free tags can stop the completion path. The stream goes on for
  // about 2,000 cycles there, and a correct block still has 25 to 30 tags when it ends. A stream
  // of 9,000 cycles leaves about 17, and one of 30,000 leaves none, so no grant could follow it.
  localparam int STRAY_STREAM_CYCLES = 6000;

  bit stray_run = 1'b0;
  bit stray_feed = 1'b0;
  longint stray_count = 0;

  // Keep every connection's queue topped up
  // The queues hold more than the pool, so descriptors wait at the port whenever the pool is full.
  task automatic stray_feeder();
    while (stray_feed) begin
      @(posedge clk);
      for (int c = 0; c < STRAY_CONNECTIONS; c++)
        if (model.depth(c) + host_inflight[c] < STRAY_DEPTH)
          post(c, 1);
    end
  endtask

  // Read the counters that the stream moves
  task automatic stray_sample(output bit [31:0] free_tags, output bit [31:0] grants, output bit [31:0] credited,
                              output bit [31:0] dropped, output bit [31:0] overrun);
    read_reg(REG_FREE_TAGS, free_tags);
    read_reg(REG_GRANTS, grants);
    read_reg(REG_CPL_CREDITED, credited);
    read_reg(REG_CPL_DROPPED, dropped);
    read_reg(REG_CPL_OVERRUN, overrun);
  endtask

  // Report a failed check of the run even past the bench's limit on printed errors
  // Unknown values on the grant ports can fill that limit first, and the counting checks must still show.
  function automatic void stray_fail(string text);
    if (bench_errors >= 60)
      $display("ERROR [cycle %0d] %s", cycle, text);
    fail(text);
  endfunction

  task automatic test_stray_completions();
    longint start;
    longint stream_start;
    longint full_edge;
    longint stop_edge;
    longint low_edge;
    longint presented_from;
    longint grants_from;
    longint accepted_from;
    longint grants_at_end;
    longint presented;
    longint counted;
    bit [31:0] free_tags;
    bit [31:0] grants;
    bit [31:0] credited;
    bit [31:0] dropped;
    bit [31:0] overrun;
    bit [31:0] ignored;
    bit [31:0] accepted;
    bit [31:0] last_credited;
    bit [31:0] last_dropped;
    bit [31:0] last_grants;
    max_cycles = cycle + 40000;
    start_system();
    set_ready_all(READY_HIGH);
    cpl_delay_min = 10;
    cpl_delay_max = 40;
    clear_counters();
    presented_from = cpl_presented_total;
    grants_from = grant_total;
    accepted_from = accepted_total;

    // Start the host
    phase($sformatf("%0d connections, queues topped up to %0d descriptors", STRAY_CONNECTIONS, STRAY_DEPTH));
    stray_feed = 1'b1;
    fork
      stray_feeder();
    join_none
    wait_cycles(STRAY_LEAD_CYCLES);

    // Run the stream and sample the counters
    phase($sformatf("a stray in every free completion slot for %0d cycles", STRAY_STREAM_CYCLES));
    stray_run = 1'b1;
    stream_start = cycle;
    full_edge = -1;
    stop_edge = -1;
    low_edge = -1;
    last_credited = 0;
    last_dropped = 0;
    last_grants = 0;
    while (cycle - stream_start < STRAY_STREAM_CYCLES) begin
      wait_cycles(STRAY_SAMPLE_CYCLES);
      stray_sample(free_tags, grants, credited, dropped, overrun);
      if (full_edge < 0 && overrun != 0)
        full_edge = cycle - stream_start;
      if (low_edge < 0 && free_tags <= 4)
        low_edge = cycle - stream_start;
      if (credited == last_credited && dropped == last_dropped && grants == last_grants) begin
        if (stop_edge < 0)
          stop_edge = cycle - stream_start;
      end else begin
        stop_edge = -1;
      end
      last_credited = credited;
      last_dropped = dropped;
      last_grants = grants;
      phase($sformatf("stream cycle %0d: FREE_TAGS %0d, GRANTS %0d, CPL_CREDITED %0d, CPL_DROPPED %0d, CPL_OVERRUN %0d",
                      cycle - stream_start, free_tags, grants, credited, dropped, overrun));
    end
    stray_run = 1'b0;
    grants_at_end = grant_total;
    phase($sformatf("stream ended: %0d strays, first overrun by cycle %0d, FREE_TAGS 4 or less from cycle %0d",
                    stray_count, full_edge, low_edge));
    if (stop_edge >= 0)
      stray_fail($sformatf("the completion path stopped: no credit, drop or grant from stream cycle %0d to its end, FREE_TAGS %0d",
                     stop_edge, free_tags));

    // Expect grants once the engines' completions return tags
    wait_cycles(STRAY_AFTER_CYCLES);
    phase($sformatf("%0d grants in the %0d cycles after the stream", grant_total - grants_at_end, STRAY_AFTER_CYCLES));
    if (grant_total == grants_at_end)
      stray_fail($sformatf("no grant in the %0d cycles after the stream ended", STRAY_AFTER_CYCLES));

    // Stop the host and let the queues drain
    stray_feed = 1'b0;
    start = cycle;
    while ((host_q.size() > 0 || host_presenting || model.queued_total > 0 || engine_backlog() > 0)
           && cycle - start < STRAY_DRAIN_CYCLES)
      @(posedge clk);
    if (cycle - start >= STRAY_DRAIN_CYCLES)
      stray_fail($sformatf("not drained %0d cycles after the host stopped: %0d posted, %0d queued, %0d completions at engines",
                     STRAY_DRAIN_CYCLES, host_q.size(), model.queued_total, engine_backlog()));
    else
      phase($sformatf("queues drained and every grant completed %0d cycles after the host stopped", cycle - start));
    wait_cycles(STRAY_SETTLE_CYCLES);

    // Check the counting rules
    presented = cpl_presented_total - presented_from;
    stray_sample(free_tags, grants, credited, dropped, overrun);
    read_reg(REG_CPL_IGNORED, ignored);
    read_reg(REG_DB_ACCEPTED, accepted);
    counted = longint'(credited) + longint'(dropped) + longint'(overrun) + longint'(ignored);
    $display("COUNTERS [cycle %0d] stray completions: accepted %0d, grants %0d, credited %0d, dropped %0d, overrun %0d, ignored %0d, free tags %0d",
             cycle, accepted, grants, credited, dropped, overrun, ignored, free_tags);
    phase($sformatf("%0d completions presented, %0d the engines' own and %0d strays, %0d counted",
                    presented, presented - stray_count, stray_count, counted));
    if (counted != presented)
      stray_fail($sformatf("%0d completions presented, but CPL_CREDITED %0d + CPL_DROPPED %0d + CPL_OVERRUN %0d + CPL_IGNORED %0d is %0d",
                     presented, credited, dropped, overrun, ignored, counted));
    if (longint'(grants) - longint'(credited) != TAGS - longint'(free_tags[8:0]))
      stray_fail($sformatf("GRANTS %0d less CPL_CREDITED %0d is %0d, but 256 less FREE_TAGS %0d is %0d",
                     grants, credited, longint'(grants) - longint'(credited), free_tags[8:0], TAGS - longint'(free_tags[8:0])));
    if (grants != grant_total - grants_from)
      stray_fail($sformatf("GRANTS reads %0d, %0d grants left the ports", grants, grant_total - grants_from));
    if (accepted != accepted_total - accepted_from)
      stray_fail($sformatf("DB_ACCEPTED reads %0d, %0d descriptors were taken at the port", accepted, accepted_total - accepted_from));
    if (ignored != 0)
      stray_fail($sformatf("CPL_IGNORED reads %0d with no sweep or March in the run", ignored));
    phase($sformatf("%0d tags not returned once every grant was completed", TAGS - int'(free_tags[8:0])));
    stray_stop();
  endtask

  // completion path stop

  // The engines hold all but four tags, and failing completions on held tags queue up while the
  // last 160 grants are made, since each grant costs the completion queue a read. Behind that
  // backlog come connection 16's own completion, then those of 17 and 18, then a failing one on
  // each free tag. Connections 259 to 261 and then 16 are posted and reserve the four free tags.
  // Connection 16 comes last because each own completion frees a tag for the oldest waiting grant.
  // Only its grant still waits once the three credits fill the credit queue, with its own credit
  // at the head, held while it is in flight. A block whose queued failing completions hold back
  // the free tags then gives it no tag and never reads the completion queue again.
  localparam int STOP_FREE_TAGS = 4;
  localparam int STOP_BURST_GRANTS = 160;
  localparam int STOP_CONN = 16;
  localparam int STOP_WAIT_CONN = 259;
  localparam int STOP_MARK_CYCLES = 12;
  localparam int STOP_GRANT_CYCLES = 1000;
  localparam int STOP_SAMPLE_CYCLES = 64;
  localparam int STOP_QUIET_CYCLES = 512;
  localparam int STOP_STEP_CYCLES = 4000;
  localparam int STOP_SETTLE_CYCLES = 256;

  longint stop_forged = 0;

  // Present a round at the next edge, one completion on each port in the mask, and wait out its eight cycles
  task automatic stop_round(input bit [23:0] words [8], input bit [7:0] ports, input bit [7:0] own);
    @(posedge clk);
    #(drive_delay);
    for (int e = 0; e < 8; e++)
      if (ports[e]) begin
        inject(e, words[e], cycle, own[e] ? KIND_NORMAL : KIND_FORGED, 1'b0);
        if (!own[e])
          stop_forged++;
      end
    wait_cycles(7);
  endtask

  // Take a connection's oldest held completion from its engine
  function automatic bit [23:0] stop_take_held(int conn);
    int index;
    bit [23:0] word;
    index = held_index(conn, 1);
    if (index < 0) begin
      stray_fail($sformatf("connection %0d holds no completion", conn));
      return {5'd0, FORGED_CONN, 8'd0};
    end
    word = held[conn % 8][index];
    held[conn % 8].delete(index);
    return word;
  endfunction

  // Wait until a number of grants have left the ports since a mark
  task automatic stop_wait_grants(input longint from, input int count, input string what);
    longint start;
    start = cycle;
    while (grant_total - from < count && cycle - start < STOP_STEP_CYCLES)
      @(posedge clk);
    if (grant_total - from < count) begin
      stray_fail($sformatf("%s: %0d grants after %0d cycles, expected %0d", what, grant_total - from, cycle - start, count));
      finish_run();
    end
  endtask

  // Read the completion counters and their sum
  task automatic stop_counted(output longint counted, output bit [31:0] credited, output bit [31:0] dropped);
    bit [31:0] overrun;
    bit [31:0] ignored;
    read_reg(REG_CPL_CREDITED, credited);
    read_reg(REG_CPL_DROPPED, dropped);
    read_reg(REG_CPL_OVERRUN, overrun);
    read_reg(REG_CPL_IGNORED, ignored);
    counted = longint'(credited) + longint'(dropped) + longint'(overrun) + longint'(ignored);
  endtask

  // Wait until every completion presented since a mark is counted, and fail once the counts stop
  task automatic stop_watch(input longint presented_from, input string what);
    longint counted;
    longint presented;
    longint last_counted;
    longint changed_edge;
    longint start;
    bit [31:0] credited;
    bit [31:0] dropped;
    bit [31:0] free_tags;
    start = cycle;
    last_counted = -1;
    changed_edge = cycle;
    forever begin
      stop_counted(counted, credited, dropped);
      presented = cpl_presented_total - presented_from;
      if (counted == presented) begin
        phase($sformatf("%s: all %0d completions counted %0d cycles after the watch began", what, presented, cycle - start));
        break;
      end
      if (counted != last_counted)
        changed_edge = cycle;
      last_counted = counted;
      if (cycle - changed_edge >= STOP_QUIET_CYCLES) begin
        read_reg(REG_FREE_TAGS, free_tags);
        stray_fail($sformatf("%s: the completion path stopped, CPL_CREDITED %0d and CPL_DROPPED %0d unchanged from cycle %0d to %0d with %0d of %0d completions not counted and FREE_TAGS %0d",
                             what, credited, dropped, changed_edge, cycle, presented - counted, presented, free_tags[8:0]));
        break;
      end
      wait_cycles(STOP_SAMPLE_CYCLES);
    end
  endtask

  task automatic stray_stop();
    longint presented_from;
    longint grants_from;
    longint posted_edge;
    longint granted_edge;
    longint counted;
    longint presented;
    longint start;
    int next;
    int log_from;
    int conn_grants_from;
    int free_list [$];
    bit [7:0] held_tags [$];
    bit [23:0] words [8];
    bit [7:0] ports;
    bit [7:0] own;
    bit [31:0] credited;
    bit [31:0] dropped;
    bit [31:0] overrun;
    bit [31:0] ignored;
    bit [31:0] grants;
    bit [31:0] free_tags;
    int second_tag;
    max_cycles = cycle + 20000;
    phase("completion path stop: reset, every engine holds its completions");

    // Drop what the host still has to post, since the core reset empties the queues
    host_q.delete();
    host_presenting = 1'b0;
    for (int c = 0; c < CONNECTIONS; c++)
      host_inflight[c] = 0;
    start_system();
    set_ready_all(READY_HIGH);
    for (int e = 0; e < 8; e++)
      hold_mode[e] = 1'b1;
    presented_from = cpl_presented_total;
    grants_from = grant_total;
    conn_grants_from = grants_seen[STOP_CONN];
    stop_forged = 0;

    // Hold the first tags without completions
    @(posedge clk);
    #(drive_delay);
    phase($sformatf("hold %0d tags, one each for connections 0 to %0d", TAGS - STOP_FREE_TAGS - STOP_BURST_GRANTS,
                    TAGS - STOP_FREE_TAGS - STOP_BURST_GRANTS - 1));
    for (int c = 0; c < TAGS - STOP_FREE_TAGS - STOP_BURST_GRANTS; c++)
      post(c, 1);
    stop_wait_grants(grants_from, TAGS - STOP_FREE_TAGS - STOP_BURST_GRANTS, "first held tags");
    for (int e = 0; e < 8; e++)
      foreach (held[e][i])
        held_tags.push_back(held[e][i][7:0]);

    // Build the backlog with failing completions on held tags while the other grants are made
    phase($sformatf("failing completions on all ports while %0d more grants are made", STOP_BURST_GRANTS));
    @(posedge clk);
    #(drive_delay);
    for (int c = TAGS - STOP_FREE_TAGS - STOP_BURST_GRANTS; c < TAGS - STOP_FREE_TAGS; c++)
      post(c, 1);
    next = 0;
    start = cycle;
    while (grant_total - grants_from < TAGS - STOP_FREE_TAGS && cycle - start < STOP_STEP_CYCLES) begin
      for (int e = 0; e < 8; e++) begin
        words[e] = {5'd0, FORGED_CONN, held_tags[next % held_tags.size()]};
        next++;
      end
      stop_round(words, 8'hFF, 8'h00);
    end
    stop_wait_grants(grants_from, TAGS - STOP_FREE_TAGS, "held tags");
    for (int t = 0; t < TAGS; t++)
      if (!model.tag_busy[t])
        free_list.push_back(t);
    if (free_list.size() != STOP_FREE_TAGS) begin
      stray_fail($sformatf("%0d tags free once %0d grants are held, expected %0d", free_list.size(), TAGS - STOP_FREE_TAGS,
                           STOP_FREE_TAGS));
      finish_run();
    end
    phase($sformatf("%0d failing completions presented, tags %0d, %0d, %0d and %0d free", stop_forged,
                    free_list[0], free_list[1], free_list[2], free_list[3]));

    // Queue connection 16's completion, then those of 17 and 18, then a failing one for each free tag
    ports = 8'h00;
    own = 8'h00;
    words[STOP_CONN % 8] = stop_take_held(STOP_CONN);
    ports[STOP_CONN % 8] = 1'b1;
    own[STOP_CONN % 8] = 1'b1;
    stop_round(words, ports, own);
    ports = 8'h00;
    own = 8'h00;
    for (int c = STOP_CONN + 1; c <= STOP_CONN + 2; c++) begin
      words[c % 8] = stop_take_held(c);
      ports[c % 8] = 1'b1;
      own[c % 8] = 1'b1;
    end
    stop_round(words, ports, own);
    ports = 8'h00;
    foreach (free_list[i]) begin
      words[4 + i] = {5'd0, FORGED_CONN, 8'(free_list[i])};
      ports[4 + i] = 1'b1;
    end
    stop_round(words, ports, 8'h00);
    wait_cycles(STOP_MARK_CYCLES);

    // Post connections 259 to 261 and then connection 16, whose grant must find a tag
    phase($sformatf("post connections %0d to %0d, then connection %0d", STOP_WAIT_CONN, STOP_WAIT_CONN + 2, STOP_CONN));
    log_from = grant_log_conn.size();
    @(posedge clk);
    #(drive_delay);
    for (int c = STOP_WAIT_CONN; c <= STOP_WAIT_CONN + 2; c++)
      post(c, 1);
    post(STOP_CONN, 1);
    posted_edge = cycle;
    while (grants_seen[STOP_CONN] - conn_grants_from < 2 && cycle - posted_edge < STOP_GRANT_CYCLES)
      @(posedge clk);

    // Check that the grant came while connection 16's completion was still queued, with a tag that was free
    granted_edge = -1;
    for (int i = log_from; i < grant_log_conn.size(); i++)
      if (grant_log_conn[i] == STOP_CONN)
        granted_edge = grant_log_edge[i];
    if (granted_edge < 0) begin
      stray_fail($sformatf("connection %0d had no grant in the %0d cycles after its descriptor, connections %0d to %0d had %0d",
                           STOP_CONN, STOP_GRANT_CYCLES, STOP_WAIT_CONN, STOP_WAIT_CONN + 2, grant_log_conn.size() - log_from));
    end else begin
      read_reg(REG_CPL_CREDITED, credited);
      second_tag = tags_held_tag(STOP_CONN, 1);
      phase($sformatf("connection %0d granted tag %0d %0d cycles after its descriptor, CPL_CREDITED %0d",
                      STOP_CONN, second_tag, granted_edge - posted_edge, credited));
      if (credited != 0)
        stray_fail($sformatf("CPL_CREDITED reads %0d after connection %0d's grant, so its completion was not still queued and the case is not reached",
                             credited, STOP_CONN));
      if (grant_log_conn.size() - log_from != 4 || grant_log_conn[log_from + 3] != STOP_CONN)
        stray_fail($sformatf("connection %0d's grant was not the last of the four, so the case is not reached", STOP_CONN));
      if (!(second_tag inside {free_list}))
        stray_fail($sformatf("connection %0d's grant carries tag %0d, which was held", STOP_CONN, second_tag));
    end
    stop_watch(presented_from, "queued completions");

    // Return every held completion
    phase("the engines return their held completions");
    for (int e = 0; e < 8; e++) begin
      hold_mode[e] = 1'b0;
      release_held(e);
    end
    start = cycle;
    while (engine_backlog() > 0 && cycle - start < STOP_STEP_CYCLES)
      @(posedge clk);
    if (engine_backlog() > 0)
      stray_fail($sformatf("%0d completions still at the engines %0d cycles after their release", engine_backlog(), STOP_STEP_CYCLES));
    wait_cycles(STOP_SETTLE_CYCLES);
    stop_watch(presented_from, "returned completions");

    // Check the counting rules
    presented = cpl_presented_total - presented_from;
    stray_sample(free_tags, grants, credited, dropped, overrun);
    read_reg(REG_CPL_IGNORED, ignored);
    counted = longint'(credited) + longint'(dropped) + longint'(overrun) + longint'(ignored);
    $display("COUNTERS [cycle %0d] completion path stop: grants %0d, credited %0d, dropped %0d, overrun %0d, ignored %0d, free tags %0d",
             cycle, grants, credited, dropped, overrun, ignored, free_tags);
    phase($sformatf("%0d completions presented, %0d own and %0d failing, %0d counted", presented, presented - stop_forged,
                    stop_forged, counted));
    if (counted != presented)
      stray_fail($sformatf("%0d completions presented, but CPL_CREDITED %0d + CPL_DROPPED %0d + CPL_OVERRUN %0d + CPL_IGNORED %0d is %0d",
                           presented, credited, dropped, overrun, ignored, counted));
    if (longint'(grants) - longint'(credited) != TAGS - longint'(free_tags[8:0]))
      stray_fail($sformatf("GRANTS %0d less CPL_CREDITED %0d is %0d, but 256 less FREE_TAGS %0d is %0d",
                           grants, credited, longint'(grants) - longint'(credited), free_tags[8:0], TAGS - longint'(free_tags[8:0])));
    if (credited != presented - stop_forged || dropped != stop_forged || overrun != 0 || ignored != 0)
      stray_fail($sformatf("expected CPL_CREDITED %0d and CPL_DROPPED %0d with no overrun or ignored completion",
                           presented - stop_forged, stop_forged));
    if (free_tags[8:0] != TAGS)
      stray_fail($sformatf("FREE_TAGS reads %0d once every grant was completed", free_tags[8:0]));
    if (grants_seen[STOP_CONN] - conn_grants_from < 2)
      stray_fail($sformatf("connection %0d's second grant was never made", STOP_CONN));
  endtask

  // BIST start edge

  // One completion on an idle core is moved across the edge at which the BIST controller takes a
  // start. The start reaches the controller five core edges after the write is issued here, so
  // offsets -1 to 11 from the write cover six edges either side of it. A completion up to three
  // edges ahead keeps the core busy at that edge and the start is refused. One that comes earlier
  // is dropped before the start, and one at the edge or later must be ignored by the March.
  localparam int EDGE_PORT = 3;
  localparam bit [23:0] EDGE_WORD = {5'd0, 11'(8 * 122 + EDGE_PORT), 8'd77};
  localparam int EDGE_LEAD = 2;
  localparam int EDGE_FIRST = -1;
  localparam int EDGE_LAST = 11;

  // Present the completion an offset from the issue of a BIST start and count it
  task automatic edge_trial(input int offset, output bit [1:0] resp, output bit [31:0] counts [4]);
    bit [31:0] status;
    string what;
    what = $sformatf("completion %0d edges after the start's write", offset);
    wait_idle(what);
    clear_counters();
    read_status(status);
    if (status[1:0] != 2'b11 || status[2])
      fail($sformatf("%s: STATUS reads %08h before the start, expected ready, idle and no March", what, status));

    // Queue the completion, then issue the start at a rising edge of axi_clk
    @(posedge axi_clk);
    #(drive_delay);
    inject(EDGE_PORT, EDGE_WORD, cycle + EDGE_LEAD + offset, KIND_NORMAL, 1'b1);
    wait_cycles(EDGE_LEAD);
    #(drive_delay);
    axi_write(REG_BIST_CTRL, 32'h1, 4'hF, resp);
    wait_cycles(60);
    read_reg(REG_CPL_CREDITED, counts[0]);
    read_reg(REG_CPL_DROPPED, counts[1]);
    read_reg(REG_CPL_OVERRUN, counts[2]);
    read_reg(REG_CPL_IGNORED, counts[3]);
    phase($sformatf("%s: start answered %s, CPL_DROPPED %0d, CPL_IGNORED %0d", what, resp_name(resp), counts[1], counts[3]));
    if (counts[0] != 0 || counts[2] != 0 || counts[1] + counts[3] != 1)
      fail($sformatf("%s: CPL_CREDITED %0d, CPL_DROPPED %0d, CPL_OVERRUN %0d and CPL_IGNORED %0d for one completion with no tag out",
                     what, counts[0], counts[1], counts[2], counts[3]));

    // Let the March and the sweep end
    if (resp == RESP_OKAY) begin
      bist_guard = 1'b1;
      wait_bist_done(what);
      wait_core_ready(what);
    end else if (resp != RESP_SLVERR) begin
      fail($sformatf("%s: start answered %s", what, resp_name(resp)));
    end
  endtask

  task automatic test_bist_start_edge();
    bit [1:0] resps [$];
    bit dropped [$];
    bit [1:0] resp;
    bit [31:0] counts [4];
    int accept_index;
    int first_refusal;
    int refused;
    int accepted;
    int edge_offset;
    string outcome;
    max_cycles = cycle + 300000;
    start_system();
    set_ready_all(READY_HIGH);
    csr_write(REG_CTRL, 32'h2, RESP_OKAY, "CTRL intake off, grants on");

    // Move the completion one edge a trial
    phase($sformatf("one completion from %0d to %0d edges after the start's write, a trial each", EDGE_FIRST, EDGE_LAST));
    for (int offset = EDGE_FIRST; offset <= EDGE_LAST; offset++) begin
      edge_trial(offset, resp, counts);
      resps.push_back(resp);
      dropped.push_back(counts[1] != 0);
    end

    // Take the acceptance edge as the first offset of the last run of accepted starts
    accept_index = resps.size();
    while (accept_index > 0 && resps[accept_index - 1] == RESP_OKAY)
      accept_index--;
    refused = 0;
    foreach (resps[i])
      if (resps[i] == RESP_SLVERR)
        refused++;
    accepted = resps.size() - accept_index;
    if (refused == 0 || accepted == 0) begin
      fail($sformatf("the window holds %0d refused and %0d accepted starts after the last refusal, so it misses the start's edge",
                     refused, accepted));
      return;
    end
    phase($sformatf("the start is taken with a completion %0d edges after its write, %0d offsets before it and %0d from it",
                    EDGE_FIRST + accept_index, accept_index, accepted));
    first_refusal = 0;
    while (resps[first_refusal] != RESP_SLVERR)
      first_refusal++;
    for (int i = first_refusal; i < accept_index; i++)
      if (resps[i] != RESP_SLVERR)
        fail($sformatf("completion %0d edges from the start's edge: the start was accepted between refusals", i - accept_index));

    // Check each offset against the acceptance edge
    foreach (resps[i]) begin
      edge_offset = i - accept_index;
      if (edge_offset >= 0 && dropped[i])
        fail($sformatf("completion %0d edges from the start's edge: the start was accepted and the completion was counted in CPL_DROPPED, not CPL_IGNORED",
                       edge_offset));
      else if (edge_offset < 0 && !dropped[i])
        fail($sformatf("completion %0d edges from the start's edge: the start was %s and the completion was not counted in CPL_DROPPED",
                       edge_offset, resps[i] == RESP_OKAY ? "accepted" : "refused"));
      if (!dropped[i])
        outcome = "ignored";
      else if (edge_offset < 0 && resps[i] == RESP_OKAY)
        outcome = "dropped before the start";
      else
        outcome = "dropped";
      phase($sformatf("edge %0d: start %s, completion %s", edge_offset, resp_name(resps[i]), outcome));
    end
  endtask

  // run selection
  bit run_ready = 1'b0;

  initial begin
    model = new();
    void'($value$plusargs("test=%s", test_name));
    revision_absent = $test$plusargs("no_revision");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("RUN test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    run_ready = 1'b1;
  end

  // Start each test from its own process, which keeps each one small for the simulator's compiler
  initial begin
    wait (run_ready);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "reset_axi") begin
      test_reset_axi();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "errors") begin
      test_errors();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "fairness") begin
      test_fairness();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "bist") begin
      test_bist();
      test_bist_start_edge();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "directed") begin
      test_directed();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "backlog") begin
      test_backlog();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "stall") begin
      test_stall();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "wait_lists") begin
      test_wait_lists();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "completion_tags") begin
      test_completion_tags();
      test_stray_completions();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "revision") begin
      test_revision();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    case (test_name)
      "workload", "latency", "reset_core", "reset_axi", "errors", "fairness", "bist", "directed", "backlog", "stall",
      "wait_lists", "completion_tags", "revision", "stray_completions", "bist_start_edge": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  initial begin
    wait (run_ready);
    if (test_name == "stray_completions") begin
      test_stray_completions();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "bist_start_edge") begin
      test_bist_start_edge();
      finish_run();
    end
  end

  // Fill each slot that the rate rule leaves free on a port with a stray
  // The engine presents its own completion at the next edge when one is due, so this looks ahead
  // from the falling edge and queues the stray only where it would not. The process comes after
  // every other one, which leaves their random sequences as they were.
  always @(negedge clk) begin
    bit due;
    if (stray_run && core_sync2 && core_sync1) begin
      for (int e = 0; e < 8; e++) begin
        due = 1'b0;
        for (int i = 0; i < 4 && i < cpl_pending[e].size(); i++)
          if (cpl_pending[e][i].due <= cycle)
            due = 1'b1;
        if (!due && cpl_inject[e].size() == 0 && cycle - last_cpl_edge[e] >= 8) begin
          inject(e, {5'($urandom), 11'(8 * ($urandom % 8) + (e + 1) % 8), 8'($urandom)}, cycle, KIND_FORGED, 1'b0);
          stray_count++;
        end
      end
    end
  end

endmodule
