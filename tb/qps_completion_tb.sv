// Completion unit testbench

`timescale 1ns/1ps

module qps_completion_tb;

  localparam int TAGS = 256;
  localparam int PORTS = 8;
  localparam int RATE_CYCLES = 8;
  localparam int MAX_ERRORS_SHOWN = 30;

  // Allow four cycles for an offer. The unit offers a freed tag two cycles after its done stage, and
  // none in the cycle after a take.
  localparam int MAX_OFFER_WAIT = 4;

  // random traffic
  localparam int EPOCH_CYCLES = 60000;
  localparam int DRAIN_CYCLES = 600;
  localparam int BIST_CYCLES = 300;
  localparam int STRAY_PER_MILLE = 20;
  localparam int DUPLICATE_PERCENT = 30;
  localparam int WRONG_PORT_PERCENT = 10;
  localparam int TAKE_PERCENT = 25;
  localparam int CREDIT_READY_PERCENT = 80;

  // Aim half the strays at the lowest tags, which are taken and freed most often, and let some
  // strays break the rate rule so that overruns are counted too
  localparam int LOW_TAGS = 16;
  localparam int EARLY_STRAY_PERCENT = 10;

  // stray storm
  localparam int STORM_START = 10;
  localparam int STORM_CYCLES = 400;
  localparam int STORM_CONNECTION = 300;
  localparam int STORM_WANTS [3] = '{30, 150, 270};

  // Release 1.6's unit has neither bist_starting nor tag_release
`ifdef RELEASE_1_6_PORTS
  localparam bit START_AND_RELEASE = 1'b0;
`else
  localparam bit START_AND_RELEASE = 1'b1;
`endif

  // clock, with cycles counted at the rising edge
  logic clk = 1'b0;
  longint cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // unit ports
  logic rst_n = 1'b0;
  logic core_ready = 1'b0;
  logic bist_busy = 1'b0;
  logic bist_starting = 1'b0;
  logic [7:0] cpl_valid = '0;
  logic [191:0] cpl_data = '0;
  wire cr_valid;
  wire [10:0] cr_conn;
  logic cr_ready = 1'b0;
  wire tag_avail;
  wire [7:0] tag_next;
  logic tag_take = 1'b0;
  logic [10:0] tag_take_conn = '0;
  logic [2:0] tag_take_port = '0;
  wire [8:0] free_tags;
  wire tag_release;
  wire ev_cpl_drop;
  wire [3:0] ev_cpl_overrun;
  wire [3:0] ev_cpl_ignored;
  wire idle;
  wire [1:0] bist_fail;

  qps_completion u_completion (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .core_ready(core_ready),
    .bist_busy(bist_busy),
`ifndef RELEASE_1_6_PORTS
    .bist_starting(bist_starting),
`endif
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .cr_valid(cr_valid),
    .cr_conn(cr_conn),
    .cr_ready(cr_ready),
    .tag_avail(tag_avail),
    .tag_next(tag_next),
    .tag_take(tag_take),
    .tag_take_conn(tag_take_conn),
    .tag_take_port(tag_take_port),
    .tag_take_pi(16'd0),
    .free_tags(free_tags),
`ifndef RELEASE_1_6_PORTS
    .tag_release(tag_release),
`endif
    .ev_cpl_drop(ev_cpl_drop),
    .ev_cpl_overrun(ev_cpl_overrun),
    .ev_cpl_ignored(ev_cpl_ignored),
    .idle(idle),
    .bist_en(1'b0),
    .bist_ce(1'b0),
    .bist_we(1'b0),
    .bist_addr(11'd0),
    .bist_data(1'b0),
    .bist_cmp(1'b0),
    .bist_clear(1'b0),
    .bist_fail(bist_fail)
  );

  typedef enum {WAITING, CREDITED, DROPPED, OVERRUN, IGNORED} outcome_t;

  typedef struct {
    int id;
    bit [23:0] word;
    int port;
    longint presented;
    int owner;
  } completion_t;

  typedef struct {
    int tag;
    int conn;
    int port;
    longint taken;
    bit credited;
  } grant_t;

  // reference: grants in the order they took their tags, and each tag's latest grant
  grant_t grants [$];
  int owner [TAGS];

  // reference: input registers, then the order from the arbiter to the done stage
  completion_t held [PORTS];
  bit held_full [PORTS];
  completion_t in_order [$];
  int credit_conns [$];

  // outcomes of the directed tests, by completion
  bit keep_outcomes = 1'b0;
  outcome_t outcome [int];
  longint decided [int];
  longint presented_in [int];
  bit pending_at_done [int];
  int last_id [PORTS];
  int next_id = 0;

  // counts since the last reset, at the ports and as expected
  longint presented = 0;
  longint credits = 0;
  longint drops = 0;
  longint overruns = 0;
  longint ignored = 0;
  longint expect_credits = 0;
  longint expect_drops = 0;
  longint expect_overruns = 0;
  longint expect_ignored = 0;
  longint takes = 0;
  longint releases = 0;
  int offer_wait = 0;
  int worst_offer_wait = 0;

  string test_name = "";
  int seed = 1;
  int epochs = 16;
  longint timeout_cycles = 4000000;
  int errors = 0;
  int error_kinds [string];

  function automatic void fail(string kind, string message);
    errors++;
    if (!error_kinds.exists(kind))
      error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (errors <= MAX_ERRORS_SHOWN)
      $display("ERROR [cycle %0d] %s: %s", cycle, kind, message);
  endfunction

  task automatic finish_run();
    foreach (error_kinds[kind])
      $display("completion: %0d errors of kind '%s'", error_kinds[kind], kind);
    if (errors == 0) begin
      $display("COMPLETION PASS: test %s, %0d cycles", test_name, cycle);
      $finish;
    end else begin
      $display("COMPLETION FAIL: test %s, %0d errors", test_name, errors);
      $fatal(1, "completion unit test failed");
    end
  endtask

  // Step to the next cycle, after the random driver and before the monitor
  task automatic step();
    @(negedge clk);
    #0.1;
  endtask

  function automatic string describe(completion_t c);
    return $sformatf("completion %0d (tag %0d, connection %0d, port %0d, presented in cycle %0d)",
                     c.id, c.word[7:0], c.word[18:8], c.port, c.presented);
  endfunction

  function automatic string describe_grant(int id);
    if (id < 0)
      return "no grant";
    return $sformatf("grant %0d (tag %0d, connection %0d, port %0d, taken in cycle %0d%s)", id, grants[id].tag,
                     grants[id].conn, grants[id].port, grants[id].taken, grants[id].credited ? ", credited" : "");
  endfunction

  function automatic int outstanding();
    int count = 0;
    foreach (grants[id])
      if (!grants[id].credited)
        count++;
    return count;
  endfunction

  function automatic void clear_reference();
    grants.delete();
    in_order.delete();
    credit_conns.delete();
    for (int t = 0; t < TAGS; t++)
      owner[t] = -1;
    for (int p = 0; p < PORTS; p++)
      held_full[p] = 1'b0;
    presented = 0;
    credits = 0;
    drops = 0;
    overruns = 0;
    ignored = 0;
    expect_credits = 0;
    expect_drops = 0;
    expect_overruns = 0;
    expect_ignored = 0;
    takes = 0;
    releases = 0;
    offer_wait = 0;
    worst_offer_wait = 0;
    clear_engines();
  endfunction

  // Judge a completion at the done stage against the grant that held its tag when it was presented
  function automatic void judge(completion_t c);
    int tag = c.word[7:0];
    int conn = c.word[18:8];
    int id = c.owner;
    int current = owner[tag];
    bit expected;
    bit credited;

    expected = (id >= 0) && !grants[id].credited && (grants[id].conn == conn) && (grants[id].port == c.port);
    credited = u_completion.done_free;
    if (credited !== expected)
      fail("outcome", $sformatf("%s, owned then by %s, now by %s: expected %s, got %s", describe(c), describe_grant(id),
                                describe_grant(current), expected ? "credit" : "drop", credited ? "credit" : "drop"));

    // Follow the unit, so that one wrong outcome is reported once
    if (credited) begin
      if (current < 0) begin
        fail("outcome", $sformatf("%s credited on a tag that no grant took", describe(c)));
      end else begin
        if (c.presented <= grants[current].taken)
          fail("credit before allocation", $sformatf("%s credited while %s holds its tag", describe(c), describe_grant(current)));
        grants[current].credited = 1'b1;
      end
      credit_conns.push_back(conn);
      expect_credits++;
    end else begin
      expect_drops++;
    end

    if (keep_outcomes) begin
      outcome[c.id] = credited ? CREDITED : DROPPED;
      decided[c.id] = cycle;
      pending_at_done[c.id] = u_completion.pending_map[tag];
    end
  endfunction

  // Watch the unit in the middle of each cycle, once every input is driven
  // The arbiter's order, the done stage and the two tag maps are internal, so they are read by name.
  always @(negedge clk) begin
    #0.2;
    if (rst_n) begin
      int free_now;
      int tag;
      bit ignoring;
      bit capture;
      completion_t c;

      // Hold the tags released to the scheduler to the tags free to offer
      free_now = $countones(~(u_completion.tag_map | u_completion.pending_map));
      if (START_AND_RELEASE && TAGS - takes + releases != free_now) begin
        fail("release count", $sformatf("%0d tags taken and %0d released, but %0d free to offer", takes, releases, free_now));
        releases = free_now - TAGS + takes;
      end
      if (tag_release === 1'b1)
        releases++;

      // Time the offer while a tag is free
      offer_wait = (free_now > 0 && !tag_avail) ? offer_wait + 1 : 0;
      if (offer_wait > worst_offer_wait)
        worst_offer_wait = offer_wait;
      if (offer_wait == MAX_OFFER_WAIT + 1)
        fail("offer", $sformatf("%0d tags free, none offered for %0d cycles", free_now, offer_wait));

      // Count what the ports report
      if (ev_cpl_drop)
        drops++;
      overruns += ev_cpl_overrun;
      ignored += ev_cpl_ignored;

      // Move the served input registers into the processing order
      for (int p = 0; p < PORTS; p++)
        if (u_completion.grant[p]) begin
          if (!held_full[p]) begin
            fail("arbiter", $sformatf("port %0d served with its input register empty", p));
          end else begin
            in_order.push_back(held[p]);
            held_full[p] = 1'b0;
          end
        end

      if (u_completion.done_valid) begin
        if (in_order.size() == 0)
          fail("order", "a completion reached the done stage that the arbiter never served");
        else
          judge(in_order.pop_front());
      end

      // Match each credit taken to its completion, which is in the credit queue from its done cycle
      if (cr_valid && cr_ready) begin
        credits++;
        if (credit_conns.size() == 0)
          fail("credit", $sformatf("credit to connection %0d that no completion earned", cr_conn));
        else if (cr_conn != credit_conns[0])
          fail("credit", $sformatf("credit to connection %0d, expected %0d", cr_conn, credit_conns[0]));
        if (credit_conns.size() > 0)
          void'(credit_conns.pop_front());
      end

      // Capture at the pins, against the grant that holds each tag before this cycle's take
      ignoring = !core_ready || bist_busy || (START_AND_RELEASE && bist_starting);
      for (int p = 0; p < PORTS; p++)
        if (cpl_valid[p]) begin
          c.id = next_id++;
          c.word = cpl_data[p*24 +: 24];
          c.port = p;
          c.presented = cycle;
          c.owner = owner[c.word[7:0]];
          last_id[p] = c.id;
          presented++;
          capture = !ignoring && !held_full[p];
          if (u_completion.accept[p] !== capture)
            fail("capture", $sformatf("%s %s", describe(c), capture ? "not captured" : "captured"));
          if (ignoring) begin
            expect_ignored++;
          end else if (held_full[p]) begin
            expect_overruns++;
          end else begin
            held[p] = c;
            held_full[p] = 1'b1;
          end
          if (keep_outcomes) begin
            presented_in[c.id] = cycle;
            if (!capture) begin
              outcome[c.id] = ignoring ? IGNORED : OVERRUN;
              decided[c.id] = cycle;
            end else begin
              outcome[c.id] = WAITING;
            end
          end
        end

      // Take the offered tag
      if (tag_take && tag_avail) begin
        tag = tag_next;
        if (owner[tag] >= 0 && !grants[owner[tag]].credited)
          fail("offer", $sformatf("tag %0d offered while %s holds it", tag, describe_grant(owner[tag])));
        grants.push_back('{tag: tag, conn: tag_take_conn, port: tag_take_port, taken: cycle, credited: 1'b0});
        owner[tag] = grants.size() - 1;
        takes++;
      end
    end
  end

  // Compare the counts once traffic has stopped and the unit has drained
  function automatic void check_counts(string label);
    int holding = 0;
    int remaining = outstanding();

    for (int p = 0; p < PORTS; p++)
      holding += held_full[p];
    if (holding != 0 || in_order.size() != 0)
      fail("count", $sformatf("%s: %0d completions never reached the done stage", label, holding + in_order.size()));
    if (credits != expect_credits)
      fail("count", $sformatf("%s: %0d credits taken, expected %0d", label, credits, expect_credits));
    if (drops != expect_drops)
      fail("count", $sformatf("%s: %0d drops counted, expected %0d", label, drops, expect_drops));
    if (overruns != expect_overruns)
      fail("count", $sformatf("%s: %0d overruns counted, expected %0d", label, overruns, expect_overruns));
    if (ignored != expect_ignored)
      fail("count", $sformatf("%s: %0d ignored completions counted, expected %0d", label, ignored, expect_ignored));
    if (credits + drops + overruns + ignored != presented)
      fail("count", $sformatf("%s: %0d completions presented, %0d counted", label, presented,
                              credits + drops + overruns + ignored));
    if (free_tags != TAGS - remaining)
      fail("count", $sformatf("%s: free_tags %0d with %0d grants outstanding", label, free_tags, remaining));
    $display("completion: %s at cycle %0d: %0d presented, %0d credited, %0d dropped, %0d overrun, %0d ignored", label, cycle,
             presented, credits, drops, overruns, ignored);
    $display("completion: %s: %0d grants, %0d outstanding, longest offer wait %0d cycles", label, grants.size(), remaining,
             worst_offer_wait);
  endfunction

  // Reset the unit and raise core_ready three cycles later
  task automatic reset_unit(int low_cycles);
    rst_n = 1'b0;
    core_ready = 1'b0;
    repeat (low_cycles) step();
    clear_reference();
    rst_n = 1'b1;
    repeat (3) step();
    core_ready = 1'b1;
  endtask

  // ----------------------------------------------------------------------------
  // Directed sequences

  task automatic present(int port, int conn, int tag, output int id);
    step();
    cpl_valid[port] = 1'b1;
    cpl_data[port*24 +: 24] = {5'd0, 11'(conn), 8'(tag)};
    #0.2;
    id = last_id[port];
    step();
    cpl_valid = '0;
  endtask

  // Present six strays on free tags in one cycle, on ports 2 to 7
  // The wait keeps the rate rule when the next call presents on the same ports.
  task automatic present_strays(int conn, int tag);
    step();
    for (int k = 0; k < 6; k++) begin
      cpl_valid[2 + k] = 1'b1;
      cpl_data[(2 + k)*24 +: 24] = {5'd0, 11'(conn + k), 8'(tag + k)};
    end
    step();
    cpl_valid = '0;
    repeat (RATE_CYCLES - 2) step();
  endtask

  task automatic take_tag(int conn, int tag);
    int waited = 0;
    step();
    while (!(tag_avail && tag_next == tag) && waited < 100) begin
      step();
      waited++;
    end
    if (waited == 100)
      fail("setup", $sformatf("tag %0d not offered in 100 cycles", tag));
    tag_take = 1'b1;
    tag_take_conn = 11'(conn);
    tag_take_port = 3'(conn % PORTS);
    step();
    tag_take = 1'b0;
  endtask

  task automatic expect_outcome(string name, int id, outcome_t expected);
    if (!outcome.exists(id) || outcome[id] == WAITING) begin
      fail("outcome", $sformatf("%s (completion %0d) has no outcome", name, id));
    end else begin
      $display("completion: %s, presented in cycle %0d, %s in cycle %0d", name, presented_in[id],
               outcome[id] == CREDITED ? "credited" : "dropped", decided[id]);
      if (outcome[id] != expected)
        fail("outcome", $sformatf("%s (completion %0d) %s, expected %s", name, id, outcome[id].name(), expected.name()));
    end
  endtask

  task automatic run_duplicate_after_free();
    int setup_ids [3];
    int forged;
    int first;
    int stray;
    int duplicate;
    int next_own;
    int next_grant;
    int taken = 0;

    keep_outcomes = 1'b1;
    reset_unit(3);
    repeat (2) step();

    $display("completion: tag 0 to connection 9 on port 1, tags 1 to 3 to connections 10 to 12");
    take_tag(9, 0);
    take_tag(10, 1);
    take_tag(11, 2);
    take_tag(12, 3);
    repeat (4) step();

    $display("completion: credits for tags 1 to 3 fill the credit queue while cr_ready is low");
    present(2, 10, 1, setup_ids[0]);
    present(3, 11, 2, setup_ids[1]);
    present(4, 12, 3, setup_ids[2]);
    repeat (8) step();

    $display("completion: connection 9's completion on the wrong port holds tag 0's pending bit, and the engine's own queues behind it");
    present(0, 9, 0, forged);
    present_strays(200, 50);
    present_strays(220, 80);
    present(1, 9, 0, first);
    repeat (4) step();

    $display("completion: the scheduler takes one credit");
    step();
    cr_ready = 1'b1;
    step();
    cr_ready = 1'b0;
    repeat (3) step();

    $display("completion: a stray of connection 300 takes the pending bit while tag 0 is allocated, the engine's duplicate queues behind it");
    present(0, 300, 0, stray);
    present_strays(240, 100);
    present_strays(260, 120);
    present(1, 9, 0, duplicate);
    repeat (10) step();

    $display("completion: the scheduler takes credits again, and connection 9's next grant takes tag 0 once it is offered");
    cr_ready = 1'b1;
    for (int i = 0; i < 200 && !taken; i++) begin
      step();
      if (tag_avail && tag_next == 0) begin
        tag_take = 1'b1;
        tag_take_conn = 11'd9;
        tag_take_port = 3'd1;
        taken = 1;
      end else begin
        // Take the other tags offered, for other connections, since an offer is held until taken
        tag_take = tag_avail;
        tag_take_conn = 11'(1000 + 8 * i + 7);
        tag_take_port = 3'd7;
      end
      step();
      tag_take = 1'b0;
    end
    if (!taken) begin
      fail("setup", "tag 0 was never offered again");
      return;
    end
    next_grant = owner[0];
    $display("completion: tag 0 taken again in cycle %0d", grants[next_grant].taken);
    repeat (40) step();

    $display("completion: the engine completes the next grant on tag 0");
    present(1, 9, 0, next_own);
    repeat (20) step();

    for (int k = 0; k < 3; k++)
      expect_outcome($sformatf("completion for tag %0d", k + 1), setup_ids[k], CREDITED);
    expect_outcome("stray on the wrong port", forged, DROPPED);
    expect_outcome("engine's completion", first, CREDITED);
    expect_outcome("stray of connection 300", stray, DROPPED);
    expect_outcome("engine's duplicate", duplicate, DROPPED);
    expect_outcome("next grant's completion", next_own, CREDITED);

    // Check that the sequence made its case
    if (outcome[first] != WAITING && !pending_at_done[first])
      fail("setup", "the stray of connection 300 did not hold the pending bit when the engine's completion freed tag 0");
    if (decided[stray] <= decided[first])
      fail("setup", "the stray of connection 300 was done before the engine's completion");
    if (presented_in[duplicate] >= grants[next_grant].taken)
      fail("setup", "the engine's duplicate was presented after tag 0 was taken again");

    check_counts("end of sequence");
  endtask

  // Present a stray on the lowest untaken tag each cycle, one port in turn, while selections wait for tags
  task automatic run_stray_storm();
    int want = 0;
    longint taken_in [3];
    int strays = 0;
    int tag;
    int port;

    reset_unit(3);
    cr_ready = 1'b1;
    for (int k = 0; k < 3; k++)
      taken_in[k] = -1;
    $display("completion: strays of connection %0d from storm cycle %0d to %0d, selections wanting a tag from cycles %0d, %0d and %0d",
             STORM_CONNECTION, STORM_START, STORM_START + STORM_CYCLES - 1, STORM_WANTS[0], STORM_WANTS[1], STORM_WANTS[2]);

    for (int t = 0; t < STORM_START + STORM_CYCLES + 40; t++) begin
      cpl_valid = '0;
      if (t >= STORM_START && t < STORM_START + STORM_CYCLES) begin
        tag = 0;
        while (tag < TAGS - 1 && owner[tag] >= 0)
          tag++;
        port = t % PORTS;
        cpl_valid[port] = 1'b1;
        cpl_data[port*24 +: 24] = {5'd0, 11'(STORM_CONNECTION), 8'(tag)};
        strays++;
      end
      tag_take = (want < 3) && (t >= STORM_WANTS[want]);
      tag_take_conn = 11'(9 + 8 * want);
      tag_take_port = 3'd1;
      #0.2;
      if (tag_take && tag_avail) begin
        taken_in[want] = t;
        $display("completion: selection %0d, waiting from storm cycle %0d, took tag %0d in storm cycle %0d", want,
                 STORM_WANTS[want], tag_next, t);
        want++;
      end
      step();
    end
    cpl_valid = '0;
    tag_take = 1'b0;

    for (int k = 0; k < 3; k++) begin
      if (taken_in[k] < 0)
        fail("storm", $sformatf("selection %0d, waiting from storm cycle %0d, never took a tag", k, STORM_WANTS[k]));
      else if (taken_in[k] - STORM_WANTS[k] > MAX_OFFER_WAIT)
        fail("storm", $sformatf("selection %0d, waiting from storm cycle %0d, took a tag only %0d cycles later", k,
                                STORM_WANTS[k], taken_in[k] - STORM_WANTS[k]));
    end
    if (drops != strays)
      fail("storm", $sformatf("%0d strays presented, %0d dropped", strays, drops));
    check_counts("end of storm");
  endtask

  // ----------------------------------------------------------------------------
  // Random traffic

  typedef struct {
    bit [23:0] word;
    int port;
    longint due;
  } engine_completion_t;

  engine_completion_t engine_queue [$];
  longint last_presented [PORTS];
  int grants_scheduled = 0;
  int credit_block = 0;
  bit random_traffic = 1'b0;
  bit quiet = 1'b0;
  bit draining = 1'b0;
  bit seeded = 1'b0;

  function automatic void clear_engines();
    engine_queue.delete();
    grants_scheduled = 0;
    for (int p = 0; p < PORTS; p++)
      last_presented[p] = -RATE_CYCLES;
  endfunction

  function automatic void schedule_engine(int id);
    engine_completion_t e;
    e.word = {5'($urandom), 11'(grants[id].conn), 8'(grants[id].tag)};
    e.port = grants[id].port;
    e.due = cycle + 2 + $urandom_range(59);
    engine_queue.push_back(e);
    if ($urandom_range(99) < DUPLICATE_PERCENT) begin
      e.due = cycle + 2 + $urandom_range(79);
      engine_queue.push_back(e);
    end
    if ($urandom_range(99) < WRONG_PORT_PERCENT) begin
      e.port = (grants[id].port + 1 + $urandom_range(6)) % PORTS;
      e.due = cycle + 1 + $urandom_range(59);
      engine_queue.push_back(e);
    end
  endfunction

  // Drive the engines, the strays and the scheduler side at the falling edge
  always @(negedge clk) begin
    if (random_traffic) begin
      bit [7:0] valid;
      bit [191:0] data;
      int p;
      int tag;

      valid = '0;
      data = '0;

      if (!seeded) begin
        void'($urandom(seed));
        seeded = 1'b1;
      end
      while (grants_scheduled < grants.size())
        schedule_engine(grants_scheduled++);

      // Present due completions, each port within the rate rule
      if (rst_n && !quiet) begin
        for (int i = 0; i < engine_queue.size(); i++) begin
          p = engine_queue[i].port;
          if (!valid[p] && engine_queue[i].due <= cycle && cycle - last_presented[p] >= RATE_CYCLES) begin
            valid[p] = 1'b1;
            data[p*24 +: 24] = engine_queue[i].word;
            last_presented[p] = cycle;
            engine_queue.delete(i);
            i--;
          end
        end
        if (!draining)
          for (p = 0; p < PORTS; p++)
            if (!valid[p] && (cycle - last_presented[p] >= RATE_CYCLES || $urandom_range(99) < EARLY_STRAY_PERCENT)
                && $urandom_range(999) < STRAY_PER_MILLE) begin
              valid[p] = 1'b1;
              tag = $urandom_range(1) ? $urandom_range(TAGS - 1) : $urandom_range(LOW_TAGS - 1);
              data[p*24 +: 24] = {5'd0, 11'($urandom_range(2047)), 8'(tag)};
              last_presented[p] = cycle;
            end
      end
      cpl_valid = valid;
      cpl_data = data;

      // Take an offered tag now and then, and take credits unless blocked for a while
      tag_take = tag_avail && !quiet && !draining && ($urandom_range(99) < TAKE_PERCENT);
      tag_take_conn = 11'($urandom_range(2047));
      tag_take_port = tag_take_conn[2:0];
      if (credit_block > 0)
        credit_block--;
      else if ($urandom_range(999) < 3)
        credit_block = $urandom_range(119);
      cr_ready = (credit_block == 0) && ($urandom_range(99) < CREDIT_READY_PERCENT);
    end
  end

  task automatic drain_and_check(string label);
    draining = 1'b1;
    while (engine_queue.size() != 0)
      step();
    repeat (DRAIN_CYCLES) step();
    check_counts(label);
    draining = 1'b0;
  endtask

  // Start a BIST at an idle edge with a completion on every port, run it, then reset the unit
  task automatic run_bist(int epoch);
    int waited = 0;

    quiet = 1'b1;
    repeat (20) step();
    while (!idle && waited < 5000) begin
      step();
      waited++;
    end
    if (!idle)
      fail("bist", "the unit is not idle before the BIST start");
    $display("completion: BIST start at cycle %0d with a completion on every port", cycle);
    bist_starting = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      cpl_valid[p] = 1'b1;
      cpl_data[p*24 +: 24] = {5'd0, 11'($urandom_range(2047)), 8'($urandom_range(255))};
      last_presented[p] = cycle;
    end
    step();
    bist_starting = 1'b0;
    bist_busy = 1'b1;
    quiet = 1'b0;
    repeat (BIST_CYCLES) step();
    quiet = 1'b1;
    repeat (3) step();
    check_counts($sformatf("BIST after epoch %0d", epoch));
    bist_busy = 1'b0;
    reset_unit(1);
    quiet = 1'b0;
    repeat (50) step();
    drain_and_check($sformatf("traffic after the BIST of epoch %0d", epoch));
  endtask

  task automatic run_random();
    void'($urandom(seed));
    random_traffic = 1'b1;
    reset_unit(4);
    for (int epoch = 0; epoch < epochs; epoch++) begin
      $display("completion: epoch %0d of %0d, %0d cycles of traffic from cycle %0d", epoch, epochs, EPOCH_CYCLES, cycle);
      repeat (EPOCH_CYCLES) step();
      drain_and_check($sformatf("epoch %0d", epoch));
      if (epoch % 2 == 1)
        run_bist(epoch);
      repeat (200 + $urandom_range(299)) step();
      $display("completion: core reset in traffic at cycle %0d", cycle);
      reset_unit(3);
    end
    quiet = 1'b1;
  endtask

  // ----------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("epochs=%d", epochs));
    void'($value$plusargs("timeout_cycles=%d", timeout_cycles));
    $display("completion: test %s, seed %0d", test_name, seed);
    if (!START_AND_RELEASE)
      $display("completion: release 1.6's ports, so no BIST start is signalled and the release count is not checked");
    for (int p = 0; p < PORTS; p++)
      last_id[p] = -1;
    clear_reference();
    step();
    case (test_name)
      "duplicate_after_free": run_duplicate_after_free();
      "stray_storm": run_stray_storm();
      "random": run_random();
      default: fail("test", $sformatf("no test '%s', choose duplicate_after_free, stray_storm or random", test_name));
    endcase
    finish_run();
  end

  // Give up on a run that stops making progress
  initial begin
    #1;
    wait (cycle >= timeout_cycles);
    fail("time-out", $sformatf("no result after %0d cycles", timeout_cycles));
    finish_run();
  end

endmodule
