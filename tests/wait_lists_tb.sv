// Port wait list testbench

`timescale 1ns/1ps

module wait_lists_tb;

  localparam bit [15:0] ID_ADDRESS = 16'h0000;
  localparam bit [15:0] STATUS_ADDRESS = 16'h0008;
  localparam bit [15:0] LIMIT_SEL_ADDRESS = 16'h0010;
  localparam bit [15:0] LIMIT_ADDRESS = 16'h0014;
  localparam bit [15:0] COUNTER_ADDRESS = 16'h0020;
  localparam bit [15:0] FREE_SLOTS_ADDRESS = 16'h003C;
  localparam bit [15:0] FREE_TAGS_ADDRESS = 16'h0040;
  localparam bit [31:0] ID_VALUE = 32'h4A515053;
  localparam int TIMEOUT_CYCLES = 150000;
  localparam int STEP_CYCLES = 4000;
  localparam int SETTLE_CYCLES = 64;

  // counter indexes, in address order from DB_ACCEPTED
  localparam int DB_ACCEPTED = 0;
  localparam int DB_PI_DROPPED = 1;
  localparam int GRANTS = 2;
  localparam int CPL_CREDITED = 3;
  localparam int CPL_DROPPED = 4;
  localparam int CPL_OVERRUN = 5;
  localparam int CPL_IGNORED = 6;

  // grants a stalled port holds: the top's default GRANT_FIFO_DEPTH (6) and the output register
  localparam int PORT_GRANTS = 7;

  // connections of a stalled port in each set, and the fewest that must wait
  localparam int STALL_CONNECTIONS = 6;
  localparam int TRAFFIC_CONNECTIONS = 2;
  localparam int LEAST_WAITING = 3;
  localparam int RANDOM_READY_CYCLES = 200;

  // connections of a stalled port in a long list, above those of the sets
  // 136 connections leave 129 waiting, so the list length passes 128. The stride must be coprime with
  // the list size, and the traffic connections take the port's last 15 numbers.
  localparam int LONG_FIRST = 105;
  localparam int LONG_CONNECTIONS = 136;
  localparam int LONG_STRIDE = 37;
  localparam int LONG_TRAFFIC_CONNECTIONS = 15;
  localparam int LONG_TRAFFIC_EVERY = 4;

  // clocks: axi_clk rises with every other clk rising edge
  real period_ns = 1.176;
  real drive_delay = 0.3;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  bit axi_phase = 1'b0;
  int clk_cycles = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_phase = ~axi_phase;
      axi_clk = axi_phase;
      clk_cycles++;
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
  logic [7:0] gnt_ready = 8'hFF;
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  int errors = 0;
  int checks = 0;
  int grants_total = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR: %s", message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("wait lists: %0d checks, %0d descriptors granted once each and completed", checks, grants_total);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in %0d checks", errors, checks);
      $fatal(1, "wait list test failed");
    end
  endtask

  // End at the first failed step, so that a mutant costs little time
  task automatic stop_on_errors();
    if (errors > 0)
      finish_run();
  endtask

  // Give up on a design that stops answering
  initial begin
    int timeout_cycles;
    timeout_cycles = TIMEOUT_CYCLES;
    void'($value$plusargs("timeout_cycles=%d", timeout_cycles));
    wait (clk_cycles >= timeout_cycles);
    fail($sformatf("watchdog: no result after %0d clk cycles", timeout_cycles));
    finish_run();
  end

  function automatic string counter_name(int index);
    case (index)
      DB_ACCEPTED: return "DB_ACCEPTED";
      DB_PI_DROPPED: return "DB_PI_DROPPED";
      GRANTS: return "GRANTS";
      CPL_CREDITED: return "CPL_CREDITED";
      CPL_DROPPED: return "CPL_DROPPED";
      CPL_OVERRUN: return "CPL_OVERRUN";
      default: return "CPL_IGNORED";
    endcase
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  // Write one register and wait for the response
  task automatic axi_write(input bit [15:0] address, input bit [31:0] data, output logic [1:0] response);
    bit address_done;
    bit data_done;
    @(posedge axi_clk);
    #(drive_delay);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      if (s_axi_awready === 1'b1)
        address_done = 1'b1;
      if (s_axi_wready === 1'b1)
        data_done = 1'b1;
      #(drive_delay);
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
    end
    while (s_axi_bvalid !== 1'b1)
      @(posedge axi_clk);
    response = s_axi_bresp;
    #(drive_delay);
    s_axi_bready = 1'b0;
  endtask

  // Read one register and wait for the data
  task automatic axi_read(input bit [15:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge axi_clk);
    #(drive_delay);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    do
      @(posedge axi_clk);
    while (s_axi_arready !== 1'b1);
    #(drive_delay);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1)
      @(posedge axi_clk);
    data = s_axi_rdata;
    response = s_axi_rresp;
    #(drive_delay);
    s_axi_rready = 1'b0;
  endtask

  task automatic read_register(input bit [15:0] address, input string name, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== 2'b00)
      fail($sformatf("%s read answered %b", name, response));
  endtask

  task automatic expect_register(input bit [15:0] address, input string name, input bit [31:0] mask,
                                 input bit [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, name, data);
    checks++;
    if ((data & mask) !== expected)
      fail($sformatf("%s %s: reads 0x%08h under mask 0x%08h, expected 0x%08h", name, what, data, mask, expected));
  endtask

  task automatic expect_counter(input int index, input bit [31:0] expected, input string what);
    expect_register(COUNTER_ADDRESS + 16'(4 * index), counter_name(index), 32'hFFFF_FFFF, expected, what);
  endtask

  // Read a connection's LIMIT word through LIMIT_SEL
  task automatic read_limit(input bit [10:0] connection, output logic [31:0] data);
    logic [1:0] response;
    axi_write(LIMIT_SEL_ADDRESS, 32'(connection), response);
    if (response !== 2'b00)
      fail($sformatf("LIMIT_SEL write of connection %0d answered %b", connection, response));
    axi_read(LIMIT_ADDRESS, data, response);
    if (response !== 2'b00)
      fail($sformatf("LIMIT read of connection %0d answered %b", connection, response));
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int start;
    start = clk_cycles;
    do
      read_register(STATUS_ADDRESS, "STATUS", status);
    while (status[0] !== 1'b1 && clk_cycles - start < STEP_CYCLES);
    if (status[0] !== 1'b1)
      fail($sformatf("core_ready still 0 after %0d clk cycles", STEP_CYCLES));
    else
      $display("wait lists: core ready at clk cycle %0d", clk_cycles);
  endtask

  // Scoreboard
  // Each connection keeps its accepted descriptors in order, and each port the grants to complete.
  bit [111:0] expected [2048][$];
  bit [15:0] next_index [2048];
  bit [18:0] to_complete [8][$];
  bit tag_out [256];
  bit [10:0] grant_order [8][$];
  int owed [8];
  int enqueued_total = 0;
  int completions_total = 0;

  initial begin
    for (int connection = 0; connection < 2048; connection++)
      next_index[connection] = 16'(connection * 37);
  end

  // Offer one descriptor with the connection's next producer index and wait for its transfer
  // Bits 111:80 carry a serial number, so that every descriptor of the run differs.
  task automatic enqueue(input bit [10:0] connection);
    bit [111:0] descriptor;
    descriptor = {32'(enqueued_total + 1), 48'd0, 5'd0, connection, next_index[connection]};
    @(posedge clk);
    #(drive_delay);
    db_valid = 1'b1;
    db_conn = connection;
    db_desc = descriptor;
    do
      @(posedge clk);
    while (db_ready !== 1'b1);
    expected[connection].push_back(descriptor);
    owed[connection[2:0]]++;
    enqueued_total++;
    next_index[connection]++;
    #(drive_delay);
    db_valid = 1'b0;
  endtask

  // Check each grant taken against the connection's oldest descriptor
  always @(posedge clk) begin
    bit [10:0] connection;
    bit [7:0] tag;
    for (int e = 0; e < 8; e++) begin
      if (gnt_valid[e] === 1'b1 && gnt_ready[e] === 1'b1) begin
        connection = gnt_data[e][122:112];
        tag = gnt_data[e][130:123];
        checks++;
        if (connection[2:0] != 3'(e))
          fail($sformatf("grant for connection %0d left on port %0d", connection, e));
        if (expected[connection].size() == 0) begin
          fail($sformatf("port %0d: grant for connection %0d with no descriptor left, tag %0d, producer index %0d",
                         e, connection, tag, gnt_data[e][15:0]));
        end else begin
          if (gnt_data[e][111:0] !== expected[connection][0])
            fail($sformatf("port %0d: connection %0d granted descriptor %h, expected %h (producer index %0d, expected %0d)",
                           e, connection, gnt_data[e][111:0], expected[connection][0], gnt_data[e][15:0],
                           expected[connection][0][15:0]));
          void'(expected[connection].pop_front());
          owed[connection[2:0]]--;
        end
        if (grant_order[e].size() > 0) begin
          checks++;
          if (connection !== grant_order[e][0])
            fail($sformatf("port %0d: connection %0d granted out of turn, expected connection %0d",
                           e, connection, grant_order[e][0]));
          void'(grant_order[e].pop_front());
        end
        if (tag_out[tag])
          fail($sformatf("port %0d: connection %0d granted with tag %0d, which is still outstanding", e, connection, tag));
        tag_out[tag] = 1'b1;
        to_complete[e].push_back({connection, tag});
        grants_total++;
      end
    end
  end

  // Complete every grant taken, on its own port, one a port every nine cycles
  task automatic complete_port(input int e);
    bit [18:0] word;
    forever begin
      @(posedge clk);
      if (to_complete[e].size() > 0) begin
        #(drive_delay);
        word = to_complete[e].pop_front();
        tag_out[word[7:0]] = 1'b0;
        cpl_valid[e] = 1'b1;
        cpl_data[e] = {5'd0, word};
        completions_total++;
        @(posedge clk);
        #(drive_delay);
        cpl_valid[e] = 1'b0;
        wait_cycles(7);
      end
    end
  endtask

  initial begin
    for (int e = 0; e < 8; e++)
      fork
        automatic int port = e;
        complete_port(port);
      join_none
  end

  function automatic bit [10:0] connection_of(int port, int set, int index);
    return 11'(8 * (1 + 8 * set + index) + port);
  endfunction

  function automatic int descriptors_of(int set, int index);
    return (set + index) % 3 == 0 ? 2 : 3;
  endfunction

  // Hold or release the grant ports in a mask
  task automatic set_ready(input bit [7:0] ports, input bit value);
    @(posedge clk);
    #(drive_delay);
    for (int e = 0; e < 8; e++)
      if (ports[e])
        gnt_ready[e] = value;
  endtask

  // Enqueue for the stalled ports' connections, with traffic for another port in between
  // Descriptors go round the connections one at a time, so that no connection takes the
  // stalled port's entries alone.
  task automatic load(input bit [7:0] stalled, input int traffic_port, input int set);
    int traffic_index;
    traffic_index = 0;
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < STALL_CONNECTIONS; index++) begin
        if (round >= descriptors_of(set, index))
          continue;
        for (int p = 0; p < 8; p++)
          if (stalled[p])
            enqueue(connection_of(p, set, index));
        enqueue(connection_of(traffic_port, set, STALL_CONNECTIONS + traffic_index));
        traffic_index = (traffic_index + 1) % TRAFFIC_CONNECTIONS;
      end
    end
  endtask

  // Wait until every descriptor for the ports in a mask is granted
  task automatic wait_granted(input bit [7:0] ports, input string what);
    int start;
    bit pending;
    start = clk_cycles;
    do begin
      @(posedge clk);
      pending = 1'b0;
      for (int e = 0; e < 8; e++)
        pending |= ports[e] && owed[e] != 0;
    end while (pending && clk_cycles - start < STEP_CYCLES);
    if (pending)
      for (int e = 0; e < 8; e++)
        if (ports[e] && owed[e] != 0)
          fail($sformatf("%s: port %0d still owes %0d grants after %0d clk cycles", what, e, owed[e], STEP_CYCLES));
    stop_on_errors();
  endtask

  // Check a stalled port: full, holding its grants, and its other connections waiting
  task automatic check_stalled(input int p, input int set, input string what);
    logic [31:0] word;
    int outstanding;
    int waiting;
    int waiting_descriptors;
    checks++;
    if (gnt_valid[p] !== 1'b1)
      fail($sformatf("%s: port %0d offers no grant while it stalls", what, p));
    outstanding = 0;
    waiting = 0;
    waiting_descriptors = 0;
    for (int index = 0; index < STALL_CONNECTIONS; index++) begin
      bit [10:0] connection;
      connection = connection_of(p, set, index);
      read_limit(connection, word);
      outstanding += word[13:8];
      checks++;
      if (expected[connection].size() > word[13:8]) begin
        waiting++;
        waiting_descriptors += expected[connection].size() - word[13:8];
        if (word[17:16] !== 2'd2)
          fail($sformatf("%s: connection %0d has %0d more descriptors than grants held but reads state %0d, expected 2",
                         what, connection, expected[connection].size() - word[13:8], word[17:16]));
      end
    end
    checks++;
    if (outstanding != PORT_GRANTS)
      fail($sformatf("%s: port %0d connections hold %0d grants, expected %0d", what, p, outstanding, PORT_GRANTS));
    checks++;
    if (waiting < LEAST_WAITING)
      fail($sformatf("%s: only %0d connections of port %0d wait, expected at least %0d", what, waiting, p, LEAST_WAITING));
    $display("wait lists: %s: port %0d holds %0d grants, %0d connections wait with %0d descriptors",
             what, p, outstanding, waiting, waiting_descriptors);
  endtask

  // Check the traffic counters with some ports still full
  task automatic check_counts(input int held, input string what);
    wait_cycles(SETTLE_CYCLES);
    expect_counter(DB_ACCEPTED, 32'(enqueued_total), what);
    expect_counter(GRANTS, 32'(grants_total + held), what);
  endtask

  // Let every grant complete, then check that the core is idle and every count adds up
  task automatic check_drained(input string what);
    int start;
    start = clk_cycles;
    while (clk_cycles - start < STEP_CYCLES) begin
      bit busy;
      busy = cpl_valid != 0;
      for (int e = 0; e < 8; e++)
        busy |= to_complete[e].size() > 0;
      if (!busy)
        break;
      @(posedge clk);
    end
    wait_cycles(SETTLE_CYCLES);
    for (int e = 0; e < 8; e++) begin
      checks++;
      if (owed[e] != 0 || to_complete[e].size() != 0)
        fail($sformatf("%s: port %0d owes %0d grants and %0d completions", what, e, owed[e], to_complete[e].size()));
    end
    expect_register(STATUS_ADDRESS, "STATUS", 32'h3, 32'h3, {what, " (core_ready, core_idle)"});
    expect_register(FREE_TAGS_ADDRESS, "FREE_TAGS", 32'h1FF, 32'd256, what);
    expect_register(FREE_SLOTS_ADDRESS, "FREE_SLOTS", 32'h7FF, 32'd1024, what);
    expect_counter(DB_ACCEPTED, 32'(enqueued_total), what);
    expect_counter(GRANTS, 32'(grants_total), what);
    expect_counter(CPL_CREDITED, 32'(completions_total), what);
    expect_counter(DB_PI_DROPPED, 32'd0, what);
    expect_counter(CPL_DROPPED, 32'd0, what);
    expect_counter(CPL_OVERRUN, 32'd0, what);
    $display("wait lists: %s: drained, %0d descriptors, %0d grants, %0d completions so far",
             what, enqueued_total, grants_total, completions_total);
    stop_on_errors();
  endtask

  // Stall one port until its connections wait, then release it
  task automatic stall_one(input int p, input int set);
    int traffic_port;
    string what;
    traffic_port = (p + 3) % 8;
    what = $sformatf("port %0d", p);
    $display("wait lists: %s stalls, %0d connections queue for it, port %0d keeps granting",
             what, STALL_CONNECTIONS, traffic_port);
    set_ready(8'(1 << p), 1'b0);
    load(8'(1 << p), traffic_port, set);
    wait_granted(~8'(1 << p), {what, " traffic"});
    check_counts(PORT_GRANTS, {what, " stalled"});
    check_stalled(p, set, {what, " stalled"});
    stop_on_errors();

    $display("wait lists: %s released", what);
    set_ready(8'(1 << p), 1'b1);
    wait_granted(8'hFF, {what, " released"});
    check_drained(what);
  endtask

  // Stall two ports, release the first, then the second with its ready toggling at random
  task automatic stall_two(input int first, input int second, input int set);
    bit [7:0] both;
    int traffic_port;
    string what;
    both = 8'((1 << first) | (1 << second));
    traffic_port = (first + 2) % 8;
    while (both[traffic_port])
      traffic_port = (traffic_port + 1) % 8;
    what = $sformatf("ports %0d and %0d", first, second);
    $display("wait lists: %s stall, port %0d keeps granting", what, traffic_port);
    set_ready(both, 1'b0);
    load(both, traffic_port, set);
    wait_granted(~both, {what, " traffic"});
    check_counts(2 * PORT_GRANTS, {what, " stalled"});
    check_stalled(first, set, {what, " stalled"});
    check_stalled(second, set, {what, " stalled"});
    stop_on_errors();

    $display("wait lists: %s: port %0d released, port %0d still stalls", what, first, second);
    set_ready(8'(1 << first), 1'b1);
    wait_granted(8'(1 << first), $sformatf("%s, port %0d released", what, first));
    check_counts(PORT_GRANTS, $sformatf("%s, port %0d released", what, first));
    check_stalled(second, set, $sformatf("%s, port %0d released", what, first));
    stop_on_errors();

    $display("wait lists: %s: port %0d takes grants at random", what, second);
    for (int cycle = 0; cycle < RANDOM_READY_CYCLES; cycle++)
      set_ready(8'(1 << second), 1'($urandom_range(0, 1)));
    set_ready(8'(1 << second), 1'b1);
    wait_granted(8'hFF, {what, " released"});
    check_drained(what);
  endtask

  // Number the long list connections out of order, so that neighbours in the list lie far apart
  function automatic bit [10:0] long_connection_of(int port, int index);
    return 11'(8 * (LONG_FIRST + (index * LONG_STRIDE) % LONG_CONNECTIONS) + port);
  endfunction

  function automatic bit [10:0] long_traffic_of(int port, int index);
    return 11'(8 * (LONG_FIRST + LONG_CONNECTIONS + index % LONG_TRAFFIC_CONNECTIONS) + port);
  endfunction

  // Check that a stalled port holds its grants and every other connection of the list waits
  task automatic check_long_list(input int p, input string what);
    logic [31:0] word;
    int outstanding;
    int waiting;
    outstanding = 0;
    waiting = 0;
    checks++;
    if (gnt_valid[p] !== 1'b1)
      fail($sformatf("%s: port %0d offers no grant while it stalls", what, p));
    for (int index = 0; index < LONG_CONNECTIONS; index++) begin
      bit [10:0] connection;
      connection = long_connection_of(p, index);
      read_limit(connection, word);
      outstanding += word[13:8];
      checks++;
      if (expected[connection].size() != 1)
        fail($sformatf("%s: connection %0d has %0d descriptors, expected 1", what, connection,
                       expected[connection].size()));
      else if (word[13:8] == 0) begin
        waiting++;
        if (word[17:16] !== 2'd2)
          fail($sformatf("%s: connection %0d holds no grant for its descriptor but reads state %0d, expected 2",
                         what, connection, word[17:16]));
      end
    end
    checks++;
    if (outstanding != PORT_GRANTS)
      fail($sformatf("%s: port %0d connections hold %0d grants, expected %0d", what, p, outstanding, PORT_GRANTS));
    checks++;
    if (waiting != LONG_CONNECTIONS - PORT_GRANTS)
      fail($sformatf("%s: %0d connections of port %0d wait, expected %0d", what, waiting, p,
                     LONG_CONNECTIONS - PORT_GRANTS));
    $display("wait lists: %s: port %0d holds %0d grants, %0d connections wait", what, p, outstanding, waiting);
  endtask

  // Stall one port until a long list waits for it, then release it
  // Each connection has one descriptor, so the port grants them in the order of their enqueues.
  task automatic stall_long(input int p);
    int traffic_port;
    string what;
    traffic_port = (p + 5) % 8;
    what = $sformatf("port %0d long list", p);
    $display("wait lists: %s: port %0d stalls, %0d connections queue for it, port %0d keeps granting",
             what, p, LONG_CONNECTIONS, traffic_port);
    set_ready(8'(1 << p), 1'b0);
    for (int index = 0; index < LONG_CONNECTIONS; index++) begin
      grant_order[p].push_back(long_connection_of(p, index));
      enqueue(long_connection_of(p, index));
      if (index % LONG_TRAFFIC_EVERY == 0)
        enqueue(long_traffic_of(traffic_port, index / LONG_TRAFFIC_EVERY));
    end
    wait_granted(~8'(1 << p), {what, " traffic"});
    check_counts(PORT_GRANTS, {what, " stalled"});
    check_long_list(p, {what, " stalled"});
    stop_on_errors();

    $display("wait lists: %s released", what);
    set_ready(8'(1 << p), 1'b1);
    wait_granted(8'hFF, {what, " released"});
    check_drained(what);
  endtask

  initial begin
    string test;
    logic [31:0] data;
    logic [1:0] response;

    test = "wait_lists";
    void'($value$plusargs("test=%s", test));
    if (test != "wait_lists") begin
      fail($sformatf("unknown test %s", test));
      finish_run();
    end
    void'($urandom(7));

    // Reset both domains
    $display("wait lists: resetting both domains");
    repeat (16) @(posedge clk);
    #(drive_delay);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    axi_read(ID_ADDRESS, data, response);
    if (response !== 2'b00 || data !== ID_VALUE)
      fail($sformatf("ID read %h with response %b, expected %h", data, response, ID_VALUE));
    wait_core_ready();
    stop_on_errors();

    // Stall each port alone
    for (int p = 0; p < 8; p++)
      stall_one(p, p);

    // Stall pairs of ports
    stall_two(0, 4, 8);
    stall_two(6, 1, 9);
    stall_two(4, 0, 10);
    stall_two(2, 5, 11);
    stall_two(7, 3, 12);

    // Stall each port alone behind a long wait list
    for (int p = 0; p < 8; p++)
      stall_long(p);

    expect_counter(CPL_IGNORED, 32'd0, "at the end");
    finish_run();
  end

endmodule
