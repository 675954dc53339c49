// Queue-pair scheduler reference model

`timescale 1ns/1ps

package qps_ref_pkg;

  localparam int CONNECTIONS = 2048;
  localparam int TAGS = 256;
  localparam int POOL_SLOTS = 1024;
  localparam int PORTS = 8;

  // register offsets
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CTRL = 16'h0004;
  localparam bit [15:0] REG_STATUS = 16'h0008;
  localparam bit [15:0] REG_DEFAULT_LIMIT = 16'h000C;
  localparam bit [15:0] REG_LIMIT_SEL = 16'h0010;
  localparam bit [15:0] REG_LIMIT = 16'h0014;
  localparam bit [15:0] REG_BIST_CTRL = 16'h0018;
  localparam bit [15:0] REG_BIST_FAIL = 16'h001C;
  localparam bit [15:0] REG_DB_ACCEPTED = 16'h0020;
  localparam bit [15:0] REG_DB_PI_DROPPED = 16'h0024;
  localparam bit [15:0] REG_GRANTS = 16'h0028;
  localparam bit [15:0] REG_CPL_CREDITED = 16'h002C;
  localparam bit [15:0] REG_CPL_DROPPED = 16'h0030;
  localparam bit [15:0] REG_CPL_OVERRUN = 16'h0034;
  localparam bit [15:0] REG_CPL_IGNORED = 16'h0038;
  localparam bit [15:0] REG_FREE_SLOTS = 16'h003C;
  localparam bit [15:0] REG_FREE_TAGS = 16'h0040;
  localparam bit [15:0] REG_REVISION = 16'h0044;

  localparam bit [31:0] ID_VALUE = 32'h4A515053;

  // largest step of each error counter in one register-clock cycle
  localparam int STEP_DB_PI_DROPPED = 2;
  localparam int STEP_CPL_DROPPED = 4;
  localparam int STEP_CPL_OVERRUN = 16;
  localparam int STEP_CPL_IGNORED = 16;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // connection states in the LIMIT read word
  localparam int STATE_IDLE = 0;
  localparam int STATE_PENDING = 1;
  localparam int STATE_RING = 2;
  localparam int STATE_PARKED = 3;

  // completion kinds as presented by the bench
  localparam int KIND_NORMAL = 0;
  localparam int KIND_OVERRUN = 1;
  localparam int KIND_FORGED = 2;

  // completion outcomes
  localparam int OUTCOME_CREDIT = 0;
  localparam int OUTCOME_DROP = 1;
  localparam int OUTCOME_OVERRUN = 2;
  localparam int OUTCOME_IGNORE = 3;

  // cycles a raised limit stays allowed after a limit write ends
  localparam int LIMIT_SETTLE_CYCLES = 300;

  typedef bit [111:0] descriptor_t;

  class QpsRefModel;

    longint now;
    int errors;
    int error_print_limit;

    // connection state
    descriptor_t queue_of [CONNECTIONS][$];
    bit [15:0] last_pi [CONNECTIONS];
    bit pi_baseline [CONNECTIONS];
    int limit_of [CONNECTIONS];
    int limit_allow [CONNECTIONS];
    longint limit_allow_until [CONNECTIONS];
    int outstanding [CONNECTIONS];
    int peak_outstanding [CONNECTIONS];
    int grants_of [CONNECTIONS];
    int queued_total;

    // tag ownership
    bit tag_busy [TAGS];
    int tag_conn [TAGS];
    int tag_port [TAGS];
    int busy_tags;

    // grants whose credit a forged completion took, by tag
    bit forged_taken [TAGS];
    int forged_conn [TAGS];
    int forged_port [TAGS];
    int forged_credited;
    int genuine_dropped;
    int genuine_credited_later;

    // register block
    bit [31:0] ctrl;
    int default_limit;
    bit [10:0] limit_sel;

    // counters
    bit [31:0] db_accepted;
    bit [31:0] db_pi_dropped;
    bit [31:0] grants;
    bit [31:0] cpl_credited;
    bit [31:0] cpl_dropped;
    bit [31:0] cpl_overrun;
    bit [31:0] cpl_ignored;

    // completions arriving while the core sweeps or runs BIST
    bit ignoring;

    function new();
      errors = 0;
      error_print_limit = 60;
      now = 0;
      ignoring = 0;
      reset_axi();
      core_reset();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= error_print_limit)
        $display("ERROR [cycle %0d] model: %s", now, text);
    endfunction

    // Apply a reset of the register block
    function void reset_axi();
      ctrl = 32'h3;
      default_limit = 32;
      limit_sel = 11'd0;
      clear_counters();
    endfunction

    function void clear_counters();
      db_accepted = 0;
      db_pi_dropped = 0;
      grants = 0;
      cpl_credited = 0;
      cpl_dropped = 0;
      cpl_overrun = 0;
      cpl_ignored = 0;
    endfunction

    // Count one event in an error counter, which stops once bit 31 is set
    function bit [31:0] count_error(bit [31:0] value);
      return value[31] ? value : value + 32'd1;
    endfunction

    // Compare an error counter with its expected value
    // The block adds two core cycles of events at once, so a counter can stop up to its largest
    // step less one above 0x80000000, where the model stops at 0x80000000 itself.
    function bit error_count_agrees(bit [31:0] value, bit [31:0] expected, int largest_step);
      if (!expected[31])
        return value == expected;
      return value[31] && value <= 32'h7FFF_FFFF + 32'(largest_step);
    endfunction

    // Apply a core reset or the reinitialization after BIST
    function void core_reset();
      for (int c = 0; c < CONNECTIONS; c++) begin
        queue_of[c].delete();
        last_pi[c] = 16'd0;
        pi_baseline[c] = 1'b0;
        limit_of[c] = default_limit;
        limit_allow[c] = 0;
        limit_allow_until[c] = 0;
        outstanding[c] = 0;
        peak_outstanding[c] = 0;
      end
      for (int t = 0; t < TAGS; t++) begin
        tag_busy[t] = 1'b0;
        tag_conn[t] = 0;
        tag_port[t] = 0;
        forged_taken[t] = 1'b0;
      end
      forged_credited = 0;
      genuine_dropped = 0;
      genuine_credited_later = 0;
      queued_total = 0;
      busy_tags = 0;
    endfunction

    // Accept a doorbell; returns 1 when the descriptor is queued
    function bit doorbell(int conn, descriptor_t desc);
      bit [15:0] pi;
      pi = desc[15:0];
      db_accepted++;
      if (pi_baseline[conn] && pi != last_pi[conn] + 16'd1) begin
        db_pi_dropped = count_error(db_pi_dropped);
        return 1'b0;
      end
      pi_baseline[conn] = 1'b1;
      last_pi[conn] = pi;
      queue_of[conn].push_back(desc);
      queued_total++;
      return 1'b1;
    endfunction

    function int allowed_limit(int conn);
      int allowed;
      allowed = limit_of[conn];
      if (now < limit_allow_until[conn] && limit_allow[conn] > allowed)
        allowed = limit_allow[conn];
      return allowed;
    endfunction

    // Check a grant taken at a port against the queues, tags and limits
    function void grant(int port, bit [130:0] word);
      int tag;
      int conn;
      descriptor_t desc;
      int found;
      int allowed;
      tag = word[130:123];
      conn = word[122:112];
      desc = word[111:0];
      grants++;
      grants_of[conn]++;

      if (port != conn % PORTS)
        fail($sformatf("grant for connection %0d left on port %0d, expected port %0d", conn, port, conn % PORTS));

      if (tag_busy[tag])
        fail($sformatf("tag %0d granted to connection %0d while still held by connection %0d", tag, conn, tag_conn[tag]));

      // Take the descriptor; resynchronize on a mismatch so one fault reports once
      if (queue_of[conn].size() == 0) begin
        fail($sformatf("grant for connection %0d (pi %04h) with no queued descriptor (lost order or duplicate grant)", conn, desc[15:0]));
      end else if (queue_of[conn][0] != desc) begin
        found = -1;
        for (int i = 0; i < queue_of[conn].size(); i++)
          if (queue_of[conn][i] == desc && found < 0)
            found = i;
        if (found < 0)
          fail($sformatf("grant for connection %0d carries descriptor pi %04h data %028h, which was never queued (expected pi %04h)",
                         conn, desc[15:0], desc, queue_of[conn][0][15:0]));
        else begin
          fail($sformatf("grant for connection %0d out of order: pi %04h granted, pi %04h expected (%0d skipped)",
                         conn, desc[15:0], queue_of[conn][0][15:0], found));
          queue_of[conn].delete(found);
          queued_total--;
        end
      end else begin
        void'(queue_of[conn].pop_front());
        queued_total--;
      end

      allowed = allowed_limit(conn);
      if (outstanding[conn] >= allowed)
        fail($sformatf("limit exceeded: connection %0d granted with %0d completions outstanding, limit %0d", conn, outstanding[conn], allowed));

      outstanding[conn]++;
      if (outstanding[conn] > peak_outstanding[conn])
        peak_outstanding[conn] = outstanding[conn];
      if (!tag_busy[tag])
        busy_tags++;
      tag_busy[tag] = 1'b1;
      tag_conn[tag] = conn;
      tag_port[tag] = port;
    endfunction

    // Classify a completion presented at a port
    // The first completion that passes the check takes the grant's credit, whether or not the
    // engine sent it for that grant. The grant's own completion then finds its tag free and is
    // dropped, unless the tag has gone to a new grant of the same connection on the same port,
    // which it is then credited to. The model learns of a new grant only when it leaves its
    // port, so a bench case keeps such a completion clear of the cycles in which that grant
    // waits in the grant FIFO or at the port.
    function int completion(int port, bit [23:0] word, int kind);
      int tag;
      int conn;
      bit genuine;
      tag = word[7:0];
      conn = word[18:8];
      if (kind == KIND_OVERRUN) begin
        cpl_overrun = count_error(cpl_overrun);
        return OUTCOME_OVERRUN;
      end
      if (ignoring) begin
        cpl_ignored = count_error(cpl_ignored);
        return OUTCOME_IGNORE;
      end

      // Recognize the grant's own completion after a forged one took its credit
      genuine = (kind != KIND_FORGED) && forged_taken[tag] && forged_conn[tag] == conn && forged_port[tag] == port;
      if (genuine)
        forged_taken[tag] = 1'b0;

      if (tag_busy[tag] && tag_conn[tag] == conn && tag_port[tag] == port) begin
        tag_busy[tag] = 1'b0;
        busy_tags--;
        outstanding[conn]--;
        cpl_credited++;
        if (kind == KIND_FORGED) begin
          forged_credited++;
          forged_taken[tag] = 1'b1;
          forged_conn[tag] = conn;
          forged_port[tag] = port;
        end
        if (genuine)
          genuine_credited_later++;
        return OUTCOME_CREDIT;
      end
      if (genuine)
        genuine_dropped++;
      cpl_dropped = count_error(cpl_dropped);
      return OUTCOME_DROP;
    endfunction

    // Allow both the old and the new limit while a limit write is in flight
    function void limit_write_begin(int conn, int value);
      int high;
      high = limit_of[conn];
      if (value > high)
        high = value;
      if (now < limit_allow_until[conn] && limit_allow[conn] > high)
        high = limit_allow[conn];
      limit_allow[conn] = high;
      limit_allow_until[conn] = 64'h7FFF_FFFF_FFFF_FFFF;
    endfunction

    function void limit_write_end(int conn, int value, bit accepted);
      if (accepted)
        limit_of[conn] = value;
      limit_allow_until[conn] = now + LIMIT_SETTLE_CYCLES;
    endfunction

    function int depth(int conn);
      return queue_of[conn].size();
    endfunction

    // Expected state field of an idle or parked connection at rest
    function int rest_state(int conn);
      if (queue_of[conn].size() == 0)
        return STATE_IDLE;
      if (outstanding[conn] >= limit_of[conn])
        return STATE_PARKED;
      return -1;
    endfunction

  endclass

endpackage
