// Completion tag testbench

`timescale 1ns/1ps

module completion_tags_tb;

  localparam bit [15:0] STATUS_ADDRESS = 16'h0008;
  localparam bit [15:0] LIMIT_SEL_ADDRESS = 16'h0010;
  localparam bit [15:0] LIMIT_ADDRESS = 16'h0014;
  localparam bit [15:0] COUNTER_ADDRESS = 16'h0020;
  localparam bit [15:0] FREE_TAGS_ADDRESS = 16'h0040;
  localparam int TIMEOUT_CYCLES = 20000;

  // counter indexes, in address order from DB_ACCEPTED
  localparam int DB_ACCEPTED = 0;
  localparam int DB_PI_DROPPED = 1;
  localparam int GRANTS = 2;
  localparam int CPL_CREDITED = 3;
  localparam int CPL_DROPPED = 4;
  localparam int CPL_OVERRUN = 5;
  localparam int CPL_IGNORED = 6;

  // traffic
  localparam bit [10:0] FORGED_CONNECTION = 11'd2000;
  localparam int SETTLE_CYCLES = 64;
  localparam int ROUND_CYCLES = 8;
  localparam int STALL_GRANTS = 120;
  localparam int LEAD_ROUNDS = 4;
  localparam int SECOND_ROUNDS = 6;
  localparam int TAIL_ROUNDS = 10;
  localparam int DRAIN_CYCLES = 512;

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

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR: %s", message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("tags: %0d checks passed", checks);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("tags: %0d errors in %0d checks", errors, checks);
      $display("BENCH FAIL");
      $fatal(1, "completion tag test failed");
    end
  endtask

  // Give up on a design that stops answering
  initial begin
    int timeout_cycles;
    timeout_cycles = TIMEOUT_CYCLES;
    void'($value$plusargs("timeout_cycles=%d", timeout_cycles));
    wait (clk_cycles >= timeout_cycles);
    fail($sformatf("no result after %0d clk cycles", timeout_cycles));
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

  task automatic write_register(input bit [15:0] address, input bit [31:0] data, input string name);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== 2'b00)
      fail($sformatf("%s write answered %b", name, response));
  endtask

  task automatic read_register(input bit [15:0] address, output logic [31:0] data, input string name);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== 2'b00)
      fail($sformatf("%s read answered %b", name, response));
  endtask

  task automatic expect_value(input string name, input logic [31:0] data, input bit [31:0] expected);
    checks++;
    if (data !== expected)
      fail($sformatf("%s reads %0d, expected %0d", name, data, expected));
    else
      $display("tags:   %s %0d", name, data);
  endtask

  task automatic expect_counter(input int index, input bit [31:0] expected);
    logic [31:0] data;
    read_register(COUNTER_ADDRESS + 16'(4 * index), data, counter_name(index));
    expect_value(counter_name(index), data, expected);
  endtask

  task automatic clear_counters();
    for (int index = DB_ACCEPTED; index <= CPL_IGNORED; index++)
      write_register(COUNTER_ADDRESS + 16'(4 * index), 32'h0, counter_name(index));
  endtask

  task automatic expect_free_tags(input int expected);
    logic [31:0] data;
    read_register(FREE_TAGS_ADDRESS, data, "FREE_TAGS");
    expect_value("FREE_TAGS", data, 32'(expected));
  endtask

  // Check the outstanding count and the limit in the LIMIT read word
  task automatic expect_limit_word(input bit [10:0] connection, input int outstanding, input int limit);
    logic [31:0] data;
    write_register(LIMIT_SEL_ADDRESS, 32'(connection), "LIMIT_SEL");
    read_register(LIMIT_ADDRESS, data, "LIMIT");
    expect_value($sformatf("LIMIT outstanding of connection %0d", connection), 32'(data[13:8]), 32'(outstanding));
    expect_value($sformatf("LIMIT limit of connection %0d", connection), 32'(data[5:0]), 32'(limit));
  endtask

  task automatic set_limit(input bit [10:0] connection, input int limit);
    write_register(LIMIT_SEL_ADDRESS, 32'(connection), "LIMIT_SEL");
    write_register(LIMIT_ADDRESS, 32'(limit), "LIMIT");
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    do
      read_register(STATUS_ADDRESS, status, "STATUS");
    while (status[0] !== 1'b1 && errors == 0);
    $display("tags: core ready at clk cycle %0d", clk_cycles);
  endtask

  // Offer one descriptor with the connection's next producer index and wait for its transfer
  bit [15:0] producer_index [bit [10:0]];

  task automatic enqueue(input bit [10:0] connection);
    if (!producer_index.exists(connection))
      producer_index[connection] = 16'd0;
    @(posedge clk);
    #(drive_delay);
    db_valid = 1'b1;
    db_conn = connection;
    db_desc = {80'd0, 5'd0, connection, producer_index[connection]};
    do
      @(posedge clk);
    while (db_ready !== 1'b1);
    #(drive_delay);
    db_valid = 1'b0;
    producer_index[connection]++;
  endtask

  // Take every grant, as an engine that holds its ready high
  typedef struct {
    bit [10:0] connection;
    bit [7:0] tag;
    int cycle;
  } grant_t;

  grant_t granted [8][$];
  int grants_taken = 0;

  always @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (gnt_valid[e] === 1'b1 && gnt_ready[e] === 1'b1) begin
        granted[e].push_back('{gnt_data[e][122:112], gnt_data[e][130:123], clk_cycles});
        grants_taken++;
      end
    end
  end

  task automatic wait_grants(input int count, input string what);
    int start;
    start = clk_cycles;
    while (grants_taken < count && clk_cycles - start < 4000)
      @(posedge clk);
    if (grants_taken < count)
      fail($sformatf("%s: %0d grants taken, expected %0d", what, grants_taken, count));
  endtask

  // Complete every grant taken, on its own port, one a port every nine cycles
  task automatic complete_grants();
    bit pending;
    grant_t grant;
    do begin
      pending = 1'b0;
      @(posedge clk);
      #(drive_delay);
      for (int e = 0; e < 8; e++) begin
        if (granted[e].size() > 0) begin
          grant = granted[e].pop_front();
          cpl_valid[e] = 1'b1;
          cpl_data[e] = {5'd0, grant.connection, grant.tag};
        end
        pending |= granted[e].size() > 0;
      end
      @(posedge clk);
      #(drive_delay);
      cpl_valid = '0;
      wait_cycles(7);
    end while (pending);
  endtask

  // Fill the tag space with grants of connections on the other ports
  int filler_count = 0;

  function automatic bit [10:0] filler_connection(input int index, input int skip_port);
    int port;
    port = index % 7;
    if (port >= skip_port)
      port++;
    return 11'(16 + 8 * ((index / 7) % 2) + port);
  endfunction

  task automatic enqueue_fillers(input int count, input int skip_port);
    repeat (count) begin
      enqueue(filler_connection(filler_count, skip_port));
      filler_count++;
    end
  endtask

  // Present completions on all ports every eight cycles
  // Together the ports arrive as fast as the block drains them, so the backlog built by the grants
  // made meanwhile stays until the ports stop. The target's two completions go out on its port
  // once every tag is held, six rounds apart, and every other completion is forged with a
  // connection that holds no grant.
  bit all_tags_held;
  int forged_count;
  int second_cycle;
  bit [7:0] forged_tags [$];

  task automatic present_rounds(input bit [10:0] target, input bit [7:0] tag);
    int port;
    int round;
    int first_round;
    int forged_index;
    bit [23:0] word;
    string which;
    port = target % 8;
    round = 0;
    first_round = -1;
    forged_index = 0;
    while (first_round < 0 || round < first_round + TAIL_ROUNDS) begin
      if (first_round < 0 && all_tags_held && round >= LEAD_ROUNDS)
        first_round = round;
      @(posedge clk);
      #(drive_delay);
      for (int e = 0; e < 8; e++) begin
        if (e == port && first_round >= 0 && (round == first_round || round == first_round + SECOND_ROUNDS)) begin
          word = {5'd0, target, tag};
          which = "first";
          if (round != first_round) begin
            which = "second";
            second_cycle = clk_cycles + 1;
          end
          $display("tags: %s completion of tag %0d on port %0d at clk cycle %0d", which, tag, port, clk_cycles + 1);
        end else begin
          word = {5'd0, FORGED_CONNECTION, forged_tags[forged_index % forged_tags.size()]};
          forged_index++;
          forged_count++;
        end
        cpl_valid[e] = 1'b1;
        cpl_data[e] = word;
      end
      @(posedge clk);
      #(drive_delay);
      cpl_valid = '0;
      wait_cycles(ROUND_CYCLES - 2);
      round++;
    end
  endtask

  // Complete one tag of a group twice, behind a backlog of forged completions
  task automatic test_duplicate(input int group, input bit [10:0] target);
    int port;
    int base_grants;
    int hold_count;
    int presented;
    int first_index;
    int second_index;
    bit [7:0] tag;
    grant_t second;

    port = target % 8;
    $display("tags: duplicate completion of a tag in group %0d (tags %0d to %0d) by connection %0d on port %0d",
             group, 16 * group, 16 * group + 15, target, port);
    clear_counters();
    set_limit(target, 1);
    expect_limit_word(target, 0, 1);
    base_grants = grants_taken;

    // Hold every tag below the group
    hold_count = 16 * group;
    filler_count = 0;
    enqueue_fillers(hold_count, port);
    wait_grants(base_grants + hold_count, "grants below the group");
    forged_tags.delete();
    for (int e = 0; e < 8; e++)
      foreach (granted[e][g])
        forged_tags.push_back(granted[e][g].tag);
    $display("tags: %0d tags held by other connections, forged completions name them", forged_tags.size());

    // Give the target one grant and park a second descriptor behind its limit of 1
    enqueue(target);
    enqueue(target);
    wait_grants(base_grants + hold_count + 1, "first grant of the target");
    wait_cycles(SETTLE_CYCLES);
    first_index = -1;
    second_index = -1;
    foreach (granted[port][g])
      if (granted[port][g].connection == target)
        if (first_index < 0)
          first_index = g;
        else
          second_index = g;
    checks++;
    if (first_index < 0 || second_index >= 0) begin
      fail($sformatf("connection %0d with limit 1 took %0d grants, expected 1", target, granted[port].size()));
      return;
    end
    tag = granted[port][first_index].tag;
    $display("tags: connection %0d holds tag %0d, its second descriptor waits", target, tag);
    checks++;
    if (tag / 16 != group)
      fail($sformatf("the target's tag %0d is outside group %0d, so the case is not reached", tag, group));

    // Take the rest of the tags while a completion backlog builds
    // With all 256 tags held, the target's second grant can only take the tag that its first
    // completion frees.
    forged_count = 0;
    all_tags_held = 1'b0;
    enqueue_fillers(255 - hold_count - STALL_GRANTS, port);
    wait_grants(base_grants + 256 - STALL_GRANTS, "grants before the backlog");
    $display("tags: completions on all ports from clk cycle %0d, %0d more grants meanwhile", clk_cycles, STALL_GRANTS);
    fork
      present_rounds(target, tag);
      begin
        enqueue_fillers(STALL_GRANTS, port);
        wait_grants(base_grants + 256, "grants during the backlog");
        $display("tags: all 256 tags held at clk cycle %0d", clk_cycles);
        all_tags_held = 1'b1;
      end
    join
    $display("tags: %0d forged completions presented, draining", forged_count);
    wait_cycles(DRAIN_CYCLES);

    // Expect the second grant on the freed tag, the only free one, after the second completion
    // The target's port holds no other grant, so the second grant was given its tag in the cycle
    // before it left. A completion presented up to that cycle is dropped.
    second_index = -1;
    foreach (granted[port][g])
      if (granted[port][g].connection == target && g != first_index)
        second_index = g;
    checks++;
    if (second_index < 0) begin
      fail($sformatf("no second grant for connection %0d after its first completion", target));
      return;
    end
    second = granted[port][second_index];
    $display("tags: second grant with tag %0d at clk cycle %0d", second.tag, second.cycle);
    checks++;
    if (second.tag != tag)
      fail($sformatf("the second grant carries tag %0d, expected %0d, the only free tag", second.tag, tag));
    checks++;
    if (second.cycle <= second_cycle)
      fail($sformatf("the second grant left at clk cycle %0d, not after the second completion at %0d, so the case is not reached",
                     second.cycle, second_cycle));

    // Expect a credit for the first completion only
    presented = forged_count + 2;
    $display("tags: counters with the second grant outstanding");
    expect_counter(CPL_CREDITED, 1);
    expect_counter(CPL_DROPPED, presented - 1);
    expect_counter(CPL_OVERRUN, 0);
    expect_counter(CPL_IGNORED, 0);
    expect_counter(GRANTS, 257);
    expect_free_tags(0);
    expect_limit_word(target, 1, 1);

    // Complete the second grant and every filler, each once
    granted[port].delete(first_index);
    complete_grants();
    wait_cycles(DRAIN_CYCLES);
    presented += 256;
    $display("tags: counters after every grant is completed");
    expect_counter(CPL_CREDITED, 257);
    expect_counter(CPL_DROPPED, presented - 257);
    expect_counter(CPL_OVERRUN, 0);
    expect_counter(GRANTS, 257);
    expect_counter(DB_ACCEPTED, 257);
    expect_counter(DB_PI_DROPPED, 0);
    expect_free_tags(256);
    expect_limit_word(target, 0, 1);
  endtask

  initial begin
    $display("tags: resetting both domains");
    repeat (16) @(posedge clk);
    #(drive_delay);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_core_ready();
    test_duplicate(1, 11'd13);
    test_duplicate(3, 11'd14);
    finish_run();
  end

endmodule
