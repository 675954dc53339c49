// Completion tag testbench

`timescale 1ns/1ps

module completion_tags_tb;

  localparam bit [15:0] STATUS_ADDRESS = 16'h0008;
  localparam bit [15:0] DEFAULT_LIMIT_ADDRESS = 16'h000C;
  localparam bit [15:0] LIMIT_SEL_ADDRESS = 16'h0010;
  localparam bit [15:0] LIMIT_ADDRESS = 16'h0014;
  localparam bit [15:0] COUNTER_ADDRESS = 16'h0020;
  localparam bit [15:0] FREE_TAGS_ADDRESS = 16'h0040;
  localparam int TIMEOUT_CYCLES = 60000;

  // counter indexes, in address order from DB_ACCEPTED
  localparam int DB_ACCEPTED = 0;
  localparam int DB_PI_DROPPED = 1;
  localparam int GRANTS = 2;
  localparam int CPL_CREDITED = 3;
  localparam int CPL_DROPPED = 4;
  localparam int CPL_OVERRUN = 5;
  localparam int CPL_IGNORED = 6;

  // connections 0 to 255, one tag each, limit 1
  localparam int TAGS = 256;
  localparam int CONNECTIONS = TAGS;
  localparam int DESCRIPTORS_EACH = 3;

  // traffic
  localparam bit [10:0] FORGED_CONNECTION = 11'd2000;
  localparam int ROUND_CYCLES = 8;
  localparam int BACKLOG_GRANTS = 120;
  localparam int LEAD_ROUNDS = TAGS / 8 + 4;
  localparam int CASE_ROUNDS = 2;
  localparam int DUPLICATE_ROUNDS = 5;
  localparam int TAIL_ROUNDS = 4;
  localparam int FORGED_AHEAD = 64;
  localparam int FORGED_SPAN = 64;
  localparam int REFORGED_CASES = 12;
  localparam int EARLY_ROUNDS = 3;
  localparam int NEIGHBOUR_ROUNDS = 3;
  localparam int TAG_STRIDE = 16;
  localparam int DRAIN_CYCLES = 512;
  localparam int STEP_CYCLES = 4000;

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

  task automatic wait_core_ready();
    logic [31:0] status;
    do
      read_register(STATUS_ADDRESS, status, "STATUS");
    while (status[0] !== 1'b1 && errors == 0);
    $display("tags: core ready at clk cycle %0d", clk_cycles);
  endtask

  // Wait for a count to reach its expected value
  task automatic wait_for(input string what, ref int count, input int expected);
    int start;
    start = clk_cycles;
    while (count < expected && clk_cycles - start < STEP_CYCLES)
      @(posedge clk);
    if (count < expected)
      fail($sformatf("%s: %0d, expected %0d", what, count, expected));
  endtask

  // Offer each connection's descriptors back to back, in connection order
  // A connection's later descriptors must arrive while its first one is still queued or granted:
  // once every tag is held, no grant is made, and new activations wait until the intake stops.
  int accepted = 0;

  task automatic enqueue_all();
    @(posedge clk);
    #(drive_delay);
    for (int connection = 0; connection < CONNECTIONS; connection++) begin
      for (int index = 0; index < DESCRIPTORS_EACH; index++) begin
        db_valid = 1'b1;
        db_conn = 11'(connection);
        db_desc = {80'd0, 5'd0, 11'(connection), 16'(index)};
        do
          @(posedge clk);
        while (db_ready !== 1'b1);
        accepted++;
        #(drive_delay);
      end
    end
    db_valid = 1'b0;
  endtask

  // Take every grant, as engines that hold their ready high
  typedef struct {
    bit [10:0] connection;
    bit [7:0] tag;
    int cycle;
  } grant_t;

  grant_t grants_of [CONNECTIONS][$];
  grant_t to_complete [8][$];
  bit engines_complete = 1'b0;
  int grants_taken = 0;

  // cases in steps of TAG_STRIDE tags, one for each tag
  bit [7:0] first_tag [$];
  bit [10:0] holder [TAGS];
  bit tag_seen [TAGS];
  bit [7:0] case_tag [$];
  bit [10:0] case_connection [$];
  int duplicate_cycle [TAGS];

  always @(posedge clk) begin
    grant_t grant;
    for (int e = 0; e < 8; e++) begin
      if (gnt_valid[e] === 1'b1 && gnt_ready[e] === 1'b1) begin
        grant = '{gnt_data[e][122:112], gnt_data[e][130:123], clk_cycles};
        grants_taken++;
        if (grant.connection >= CONNECTIONS || grant.connection % 8 != e) begin
          fail($sformatf("grant of connection %0d on port %0d", grant.connection, e));
        end else begin
          if (grants_of[grant.connection].size() == 0) begin
            if (tag_seen[grant.tag])
              fail($sformatf("first grant of connection %0d carries tag %0d, which another first grant holds",
                             grant.connection, grant.tag));
            tag_seen[grant.tag] = 1'b1;
            holder[grant.tag] = grant.connection;
            first_tag.push_back(grant.tag);
          end
          grants_of[grant.connection].push_back(grant);
          if (engines_complete)
            to_complete[e].push_back(grant);
        end
      end
    end
  end

  // Name a held tag whose case is far off, or before the cases one far down the grant order
  function automatic bit [7:0] forged_tag(input int current_case, input int index);
    int target;
    target = current_case + FORGED_AHEAD + index % FORGED_SPAN;
    if (case_tag.size() == 0)
      return first_tag[target % first_tag.size()];
    return case_tag[target % case_tag.size()];
  endfunction

  function automatic int free_port(input bit [7:0] used, input int omit_port);
    for (int e = 0; e < 8; e++)
      if (!used[e] && e != omit_port)
        return e;
    return -1;
  endfunction

  // Present completions on all ports every eight cycles
  // Together the ports arrive as fast as the block drains them, so the backlog built by the grants
  // made meanwhile stays while the ports go on. Each tag in turn gets a forged completion, its
  // holder's completion EARLY_ROUNDS later and a duplicate DUPLICATE_ROUNDS after that, all three
  // behind the backlog. The forged one is dropped, so the holder's completion must be credited
  // although it follows a completion with its tag, and the duplicate must be dropped.
  // Each case's second grant adds to the backlog, so one forged completion is left out for each
  // case. Every other completion is forged with a connection that holds no grant and names a tag
  // whose case is far off. Before the cases every tag is forged once, and each case's tag is forged
  // again REFORGED_CASES cases later, once its duplicate has been checked. The latest completion of
  // every other tag is then a dropped one, so a block that judges a duplicate by another tag's
  // outcome credits it. The cases take the tags in steps of TAG_STRIDE, so tags close in value are
  // far apart in time, and between each case's credit and its duplicate a neighbouring tag (that of
  // the case TAG_STRIDE on) is forged. A block that judges the duplicate by its neighbour's outcome
  // then credits it as well.
  bit setup_done = 1'b0;
  int forged_count = 0;
  int omitted_count = 0;

  task automatic present_rounds();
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
    $display("tags: completions on all ports from clk cycle %0d", clk_cycles);
    while (last_round < 0 || round <= last_round) begin
      if (start_round < 0 && setup_done) begin
        start_round = round + LEAD_ROUNDS;
        last_round = start_round + CASE_ROUNDS * (TAGS - 1) + DUPLICATE_ROUNDS + TAIL_ROUNDS;
      end
      used = '0;
      omit_port = -1;
      first_index = -1;
      duplicate_index = -1;
      early_index = -1;
      neighbour_index = -1;
      offset = round - start_round;

      // Place the first completion of a case
      if (start_round >= 0 && offset >= 0 && offset % CASE_ROUNDS == 0 && offset / CASE_ROUNDS < TAGS) begin
        first_index = offset / CASE_ROUNDS;
        current_case = first_index;
        port = case_connection[first_index] % 8;
        words[port] = {5'd0, case_connection[first_index], case_tag[first_index]};
        used[port] = 1'b1;
        omit_port = (port + 4) % 8;
        if (first_index >= REFORGED_CASES) begin
          port = (port + 2) % 8;
          words[port] = {5'd0, FORGED_CONNECTION, case_tag[first_index - REFORGED_CASES]};
          used[port] = 1'b1;
          forged_count++;
        end
      end

      // Place the duplicate of an earlier case
      offset = round - start_round - DUPLICATE_ROUNDS;
      if (start_round >= 0 && offset >= 0 && offset % CASE_ROUNDS == 0 && offset / CASE_ROUNDS < TAGS) begin
        duplicate_index = offset / CASE_ROUNDS;
        port = case_connection[duplicate_index] % 8;
        if (used[port] || port == omit_port)
          fail($sformatf("round %0d: two completions on port %0d", round, port));
        words[port] = {5'd0, case_connection[duplicate_index], case_tag[duplicate_index]};
        used[port] = 1'b1;
      end

      // Forge a case's tag ahead of its holder's completion
      offset = round - start_round + EARLY_ROUNDS;
      if (start_round >= 0 && offset >= 0 && offset % CASE_ROUNDS == 0 && offset / CASE_ROUNDS < TAGS) begin
        early_index = offset / CASE_ROUNDS;
        port = free_port(used, omit_port);
        if (port < 0)
          fail($sformatf("round %0d: no port left for the forged completion of case %0d", round, early_index));
        else begin
          words[port] = {5'd0, FORGED_CONNECTION, case_tag[early_index]};
          used[port] = 1'b1;
          forged_count++;
        end
      end

      // Forge a neighbouring tag between a credit and its duplicate
      offset = round - start_round - NEIGHBOUR_ROUNDS;
      if (start_round >= 0 && offset >= 0 && offset % CASE_ROUNDS == 0 && offset / CASE_ROUNDS < TAGS) begin
        neighbour_index = offset / CASE_ROUNDS;
        port = free_port(used, omit_port);
        if (port < 0)
          fail($sformatf("round %0d: no port left for the neighbour of case %0d", round, neighbour_index));
        else begin
          words[port] = {5'd0, FORGED_CONNECTION, case_tag[(neighbour_index + TAG_STRIDE) % TAGS]};
          used[port] = 1'b1;
          forged_count++;
        end
      end

      // Forge the rest, sweeping every tag before the cases
      for (int e = 0; e < 8; e++) begin
        if (!used[e] && e != omit_port) begin
          if (start_round >= 0 && round < start_round && sweep_index < TAGS) begin
            words[e] = {5'd0, FORGED_CONNECTION, case_tag[sweep_index]};
            sweep_index++;
          end else begin
            words[e] = {5'd0, FORGED_CONNECTION, forged_tag(current_case, forged_count)};
          end
          forged_count++;
        end
      end
      if (omit_port >= 0)
        omitted_count++;

      @(posedge clk);
      #(drive_delay);
      for (int e = 0; e < 8; e++) begin
        cpl_valid[e] = (e != omit_port);
        cpl_data[e] = words[e];
      end
      if (first_index >= 0 && first_index % 16 == 0)
        $display("tags: cases %0d to %0d from clk cycle %0d", first_index, first_index + 15, clk_cycles + 1);
      if (duplicate_index >= 0)
        duplicate_cycle[duplicate_index] = clk_cycles + 1;
      @(posedge clk);
      #(drive_delay);
      cpl_valid = '0;
      wait_cycles(ROUND_CYCLES - 2);
      round++;
    end
  endtask

  // Check each case at the ports: one second grant, on its own tag, after the duplicate
  // The forged completion ahead of the holder's is dropped, so the holder's must be credited. With
  // all other tags held, it frees the only tag that the second grant can take. The duplicate was
  // presented before that grant was given the tag, so it must be dropped and leave the outstanding
  // count at the limit, and no third grant may leave.
  task automatic check_cases();
    bit [10:0] connection;
    bit [7:0] tag;
    grant_t second;
    int reached;
    int lead;
    int least_lead;
    int most_lead;
    reached = 0;
    least_lead = -1;
    most_lead = -1;
    for (int index = 0; index < TAGS; index++) begin
      connection = case_connection[index];
      tag = case_tag[index];
      checks++;
      if (grants_of[connection].size() < 2) begin
        fail($sformatf("tag %0d: no second grant for connection %0d, so its completion behind a dropped one was not credited",
                       tag, connection));
        continue;
      end
      second = grants_of[connection][1];
      checks++;
      if (second.tag != tag) begin
        fail($sformatf("tag %0d: the second grant of connection %0d carries tag %0d, expected the only free tag, so the case is not reached",
                       tag, connection, second.tag));
        continue;
      end
      checks++;
      if (second.cycle <= duplicate_cycle[index]) begin
        fail($sformatf("tag %0d: the second grant left at clk cycle %0d, not after the duplicate at %0d, so the case is not reached",
                       tag, second.cycle, duplicate_cycle[index]));
        continue;
      end
      reached++;
      lead = second.cycle - duplicate_cycle[index];
      if (least_lead < 0 || lead < least_lead)
        least_lead = lead;
      if (lead > most_lead)
        most_lead = lead;
      checks++;
      for (int g = 2; g < grants_of[connection].size(); g++)
        fail($sformatf("tag %0d: duplicate credited, connection %0d with limit 1 took grant %0d with tag %0d at clk cycle %0d",
                       tag, connection, g + 1, grants_of[connection][g].tag, grants_of[connection][g].cycle));
    end
    $display("tags: %0d of %0d tags had their second grant after the duplicate, %0d to %0d clk cycles after it",
             reached, TAGS, least_lead, most_lead);
  endtask

  // Check every connection's LIMIT word, printing only a mismatch
  task automatic check_all_limits(input int outstanding);
    logic [31:0] data;
    int matched;
    matched = 0;
    for (int connection = 0; connection < CONNECTIONS; connection++) begin
      write_register(LIMIT_SEL_ADDRESS, 32'(connection), "LIMIT_SEL");
      read_register(LIMIT_ADDRESS, data, "LIMIT");
      checks++;
      if (data[13:8] !== 6'(outstanding) || data[5:0] !== 6'd1)
        fail($sformatf("LIMIT of connection %0d reads outstanding %0d and limit %0d, expected %0d and 1",
                       connection, data[13:8], data[5:0], outstanding));
      else
        matched++;
    end
    $display("tags:   LIMIT outstanding %0d and limit 1 in %0d of %0d connections", outstanding, matched, CONNECTIONS);
  endtask

  // Complete every grant still outstanding, each once on its own port, one a port every eight cycles
  int completed = 0;

  task automatic complete_outstanding(input int expected);
    grant_t grant;
    int start;
    for (int connection = 0; connection < CONNECTIONS; connection++)
      for (int g = 1; g < grants_of[connection].size(); g++)
        to_complete[connection % 8].push_back(grants_of[connection][g]);
    engines_complete = 1'b1;
    start = clk_cycles;
    while (completed < expected && clk_cycles - start < STEP_CYCLES) begin
      @(posedge clk);
      #(drive_delay);
      for (int e = 0; e < 8; e++) begin
        if (to_complete[e].size() > 0) begin
          grant = to_complete[e].pop_front();
          cpl_valid[e] = 1'b1;
          cpl_data[e] = {5'd0, grant.connection, grant.tag};
          completed++;
        end
      end
      @(posedge clk);
      #(drive_delay);
      cpl_valid = '0;
      wait_cycles(ROUND_CYCLES - 2);
    end
    if (completed < expected)
      fail($sformatf("%0d grants completed, expected %0d", completed, expected));
  endtask

  // Present completions once the last first grants begin
  bit setup_start = 1'b0;
  bit presenting_done = 1'b0;

  initial begin
    wait (setup_start);
    wait (grants_taken >= TAGS - BACKLOG_GRANTS);
    present_rounds();
    presenting_done = 1'b1;
  end

  // Check that every tag is held before the cases start
  initial begin
    wait (setup_start);
    wait_for("descriptors accepted", accepted, DESCRIPTORS_EACH * CONNECTIONS);
    wait_for("first grants", grants_taken, TAGS);
    $display("tags: all %0d tags held, %0d descriptors accepted, at clk cycle %0d", TAGS, accepted, clk_cycles);
    checks++;
    if (first_tag.size() != TAGS)
      fail($sformatf("%0d connections hold a tag, expected %0d", first_tag.size(), TAGS));
    if (errors != 0)
      finish_run();

    // Order the cases by tag as 0, 16 to 240, then 1, 17 and on
    for (int index = 0; index < TAGS; index++) begin
      case_tag.push_back(8'((index % TAG_STRIDE) * (TAGS / TAG_STRIDE) + index / TAG_STRIDE));
      case_connection.push_back(holder[case_tag[index]]);
    end
    setup_done = 1'b1;
  end

  initial begin
    int presented;

    // Give every connection limit 1 in the core's sweep
    $display("tags: resetting both domains, DEFAULT_LIMIT 1 before the core leaves reset");
    repeat (16) @(posedge clk);
    #(drive_delay);
    axi_rst_n = 1'b1;
    write_register(DEFAULT_LIMIT_ADDRESS, 32'd1, "DEFAULT_LIMIT");
    @(posedge clk);
    #(drive_delay);
    rst_n = 1'b1;
    wait_core_ready();
    expect_limit_word(11'd0, 0, 1);
    expect_limit_word(11'(CONNECTIONS - 1), 0, 1);

    // Hold every tag, one to a connection, with two descriptors waiting behind each
    // The last BACKLOG_GRANTS first grants are made while the ports present completions.
    $display("tags: %0d descriptors for each of %0d connections", DESCRIPTORS_EACH, CONNECTIONS);
    setup_start = 1'b1;
    enqueue_all();
    wait (presenting_done && setup_done);
    presented = forged_count + 2 * TAGS;
    $display("tags: %0d forged completions presented, %0d left out, draining", forged_count, omitted_count);
    wait_cycles(DRAIN_CYCLES);

    // Expect a credit for each first completion only
    check_cases();
    $display("tags: counters with the second grants outstanding");
    expect_counter(CPL_CREDITED, TAGS);
    expect_counter(CPL_DROPPED, presented - TAGS);
    expect_counter(CPL_OVERRUN, 0);
    expect_counter(CPL_IGNORED, 0);
    expect_counter(GRANTS, 2 * TAGS);
    expect_free_tags(0);
    check_all_limits(1);

    // Complete the second and third grants, each once
    complete_outstanding((DESCRIPTORS_EACH - 1) * CONNECTIONS);
    wait_cycles(DRAIN_CYCLES);
    presented += completed;
    $display("tags: counters after every grant is completed");
    expect_counter(CPL_CREDITED, DESCRIPTORS_EACH * CONNECTIONS);
    expect_counter(CPL_DROPPED, presented - DESCRIPTORS_EACH * CONNECTIONS);
    expect_counter(CPL_OVERRUN, 0);
    expect_counter(CPL_IGNORED, 0);
    expect_counter(GRANTS, DESCRIPTORS_EACH * CONNECTIONS);
    expect_counter(DB_ACCEPTED, DESCRIPTORS_EACH * CONNECTIONS);
    expect_counter(DB_PI_DROPPED, 0);
    expect_free_tags(TAGS);
    expect_limit_word(11'd0, 0, 1);
    expect_limit_word(11'(CONNECTIONS - 1), 0, 1);
    finish_run();
  end

endmodule
