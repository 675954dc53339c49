// Counter stop testbench

`timescale 1ns/1ps

module counter_stop_tb;

  localparam bit [15:0] ID_ADDRESS = 16'h0000;
  localparam bit [15:0] STATUS_ADDRESS = 16'h0008;
  localparam bit [15:0] COUNTER_ADDRESS = 16'h0020;
  localparam bit [31:0] ID_VALUE = 32'h4A515053;
  localparam int TIMEOUT_CYCLES = 40000;

  // counter indexes, in address order from DB_ACCEPTED
  localparam int DB_ACCEPTED = 0;
  localparam int DB_PI_DROPPED = 1;
  localparam int GRANTS = 2;
  localparam int CPL_CREDITED = 3;
  localparam int CPL_DROPPED = 4;
  localparam int CPL_OVERRUN = 5;
  localparam int CPL_IGNORED = 6;
  localparam int ERROR_COUNTERS [4] = '{DB_PI_DROPPED, CPL_DROPPED, CPL_OVERRUN, CPL_IGNORED};

  // largest step of each counter in one axi_clk cycle, two core cycles of events
  localparam int LARGEST_STEP [7] = '{2, 2, 2, 2, 4, 16, 16};

  // events of the tests
  localparam bit [10:0] BAD_CONNECTION = 11'd100;
  localparam bit [15:0] BAD_PRODUCER_INDEX = 16'h0100;
  localparam bit [10:0] UNGRANTED_CONNECTION = 11'd2000;
  localparam int WRAP_DESCRIPTORS = 24;
  localparam int SETTLE_CYCLES = 64;
  localparam int SWEEP_OFFSETS = 16;
  localparam int BURST_DELAY = 8;

  // clocks: axi_clk rises with every other clk rising edge
  real period_ns = 1.000;
  real drive_delay = 0.3;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  bit axi_phase = 1'b0;
  int clk_cycles = 0;

  initial begin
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
      $display("COUNTER PASS: %0d checks on four error counters and three traffic counters", checks);
      $finish;
    end else begin
      $display("COUNTER FAIL: %0d errors in %0d checks", errors, checks);
      $fatal(1, "counter stop test failed");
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

  task automatic read_counter(input int index, output logic [31:0] data);
    logic [1:0] response;
    axi_read(COUNTER_ADDRESS + 16'(4 * index), data, response);
    if (response !== 2'b00)
      fail($sformatf("%s read answered %b", counter_name(index), response));
  endtask

  task automatic clear_counter(input int index);
    logic [1:0] response;
    axi_write(COUNTER_ADDRESS + 16'(4 * index), 32'h0, response);
    if (response !== 2'b00)
      fail($sformatf("%s clearing write answered %b", counter_name(index), response));
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] response;
    axi_read(STATUS_ADDRESS, status, response);
    if (response !== 2'b00)
      fail($sformatf("STATUS read answered %b", response));
  endtask

  task automatic expect_counter(input int index, input bit [31:0] expected, input string what);
    logic [31:0] data;
    read_counter(index, data);
    checks++;
    if (data !== expected)
      fail($sformatf("%s %s: reads 0x%08h, expected 0x%08h", counter_name(index), what, data, expected));
    else
      $display("counter: %s %s: 0x%08h", counter_name(index), what, data);
  endtask

  // Write a counter's flops directly
  // The RTL holds each counter in one register. In the netlist each bit is a scan flop whose cell
  // model keeps the inverted bit in two state variables, so both are written.
  task automatic deposit(input int index, input bit [31:0] value);
`ifdef NETLIST
    int flops;
    flops = 0;
    `include "counter_flops.svh"
    if (flops != 32)
      fail($sformatf("%s: %0d flops written in the netlist, expected 32", counter_name(index), flops));
`else
    case (index)
      0: dut.u_csr.g_counter[0].value = value;
      1: dut.u_csr.g_counter[1].value = value;
      2: dut.u_csr.g_counter[2].value = value;
      3: dut.u_csr.g_counter[3].value = value;
      4: dut.u_csr.g_counter[4].value = value;
      5: dut.u_csr.g_counter[5].value = value;
      default: dut.u_csr.g_counter[6].value = value;
    endcase
`endif
  endtask

  // Preload a counter close to its top and read it back
  // Reaching bit 31 by events would take 2^31 of them, far beyond a simulation, so the counter's
  // flops are written directly between two axi_clk edges while no event is on its way.
  task automatic preload(input int index, input bit [31:0] value, input bit report = 1'b1);
    logic [31:0] data;
    @(posedge axi_clk);
    #(drive_delay);
    deposit(index, value);
    read_counter(index, data);
    checks++;
    if (data !== value)
      fail($sformatf("%s: preload by deposit did not land, reads 0x%08h, expected 0x%08h", counter_name(index), data, value));
    else if (report)
      $display("counter: %s preloaded to 0x%08h by deposit, read back over AXI-Lite", counter_name(index), data);
  endtask

  // Reset the core for eight cycles
  task automatic core_reset_pulse();
    @(posedge clk);
    #(drive_delay);
    rst_n = 1'b0;
    wait_cycles(8);
    #(drive_delay);
    rst_n = 1'b1;
  endtask

  // Reset the register block for four cycles
  task automatic axi_reset_pulse();
    @(posedge axi_clk);
    #(drive_delay);
    axi_rst_n = 1'b0;
    repeat (4)
      @(posedge axi_clk);
    #(drive_delay);
    axi_rst_n = 1'b1;
  endtask

  // Start the core's initialization sweep, in which completions are ignored
  task automatic start_sweep();
    core_reset_pulse();
    wait_cycles(16);
  endtask

  task automatic expect_sweep(input string what);
    logic [31:0] status;
    read_status(status);
    checks++;
    if (status[0] !== 1'b0)
      fail($sformatf("%s: the core's sweep had already ended (STATUS %08h)", what, status));
  endtask

  task automatic wait_core_ready(input string what);
    logic [31:0] status;
    do
      read_status(status);
    while (status[0] !== 1'b1 && errors == 0);
    $display("counter: core ready %s at clk cycle %0d", what, clk_cycles);
  endtask

  // Offer one descriptor and wait for its transfer
  task automatic enqueue(input bit [10:0] connection, input bit [15:0] producer_index);
    @(posedge clk);
    #(drive_delay);
    db_valid = 1'b1;
    db_conn = connection;
    db_desc = {80'd0, 5'd0, connection, producer_index};
    do
      @(posedge clk);
    while (db_ready !== 1'b1);
    #(drive_delay);
    db_valid = 1'b0;
  endtask

  // Offer descriptors back to back, all with one producer index
  task automatic enqueue_run(input bit [10:0] connection, input bit [15:0] producer_index, input int count);
    int sent;
    sent = 0;
    @(posedge clk);
    #(drive_delay);
    db_valid = 1'b1;
    db_conn = connection;
    db_desc = {80'd0, 5'd0, connection, producer_index};
    while (sent < count) begin
      @(posedge clk);
      if (db_ready === 1'b1)
        sent++;
    end
    #(drive_delay);
    db_valid = 1'b0;
  endtask

  // Present one completion on each chosen port for one cycle
  task automatic present(input bit [7:0] ports, input bit [10:0] connection, input bit [7:0] tag);
    @(posedge clk);
    #(drive_delay);
    for (int e = 0; e < 8; e++) begin
      if (ports[e]) begin
        cpl_valid[e] = 1'b1;
        cpl_data[e] = {5'd0, connection, tag};
      end
    end
    @(posedge clk);
    #(drive_delay);
    cpl_valid = '0;
  endtask

  // Present completions on every port in each of a run of cycles
  task automatic flood(input int cycles);
    @(posedge clk);
    #(drive_delay);
    for (int e = 0; e < 8; e++) begin
      cpl_valid[e] = 1'b1;
      cpl_data[e] = {5'd0, UNGRANTED_CONNECTION, 8'(e)};
    end
    wait_cycles(cycles);
    #(drive_delay);
    cpl_valid = '0;
  endtask

  // Take every grant, as an engine that holds its ready high
  bit [18:0] granted [8][$];
  int grants_taken = 0;

  always @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (gnt_valid[e] === 1'b1 && gnt_ready[e] === 1'b1) begin
        granted[e].push_back({gnt_data[e][122:112], gnt_data[e][130:123]});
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
    do begin
      pending = 1'b0;
      @(posedge clk);
      #(drive_delay);
      for (int e = 0; e < 8; e++) begin
        if (granted[e].size() > 0) begin
          cpl_valid[e] = 1'b1;
          cpl_data[e] = {5'd0, granted[e].pop_front()};
        end
        pending |= granted[e].size() > 0;
      end
      @(posedge clk);
      #(drive_delay);
      cpl_valid = '0;
      wait_cycles(7);
    end while (pending);
  endtask

  // Produce error events for a counter, in units that give an exact count where the rules do
  // DB_PI_DROPPED: one descriptor each. CPL_DROPPED: eight completions each, one a port, which
  // keep the rate rule and fail the connection check. CPL_OVERRUN: one cycle each of
  // completions on all ports. CPL_IGNORED: the same, in a sweep started for them.
  task automatic error_events(input int index, input int units);
    case (index)
      DB_PI_DROPPED: enqueue_run(BAD_CONNECTION, BAD_PRODUCER_INDEX, units);
      CPL_DROPPED: begin
        for (int unit = 0; unit < units; unit++) begin
          present(8'hFF, UNGRANTED_CONNECTION, 8'(unit));
          wait_cycles(7);
        end
      end
      CPL_OVERRUN: flood(units);
      default: begin
        start_sweep();
        flood(units);
        expect_sweep("CPL_IGNORED events");
      end
    endcase
    wait_cycles(SETTLE_CYCLES);
  endtask

  // Produce two bursts of events one axi_clk cycle apart
  // The two bursts take the same path, so they reach the counter one axi_clk cycle apart too.
  // For CPL_OVERRUN, completions on all ports fill every port register first; each of the next
  // two rounds then finds six registers still full.
  task automatic two_bursts(input int index);
    case (index)
      DB_PI_DROPPED: begin
        enqueue(BAD_CONNECTION, BAD_PRODUCER_INDEX);
        enqueue(BAD_CONNECTION, BAD_PRODUCER_INDEX);
      end
      CPL_DROPPED: begin
        present(8'h01, UNGRANTED_CONNECTION, 8'd1);
        present(8'h02, UNGRANTED_CONNECTION, 8'd2);
      end
      CPL_OVERRUN: begin
        present(8'hFF, UNGRANTED_CONNECTION, 8'd3);
        present(8'hFF, UNGRANTED_CONNECTION, 8'd4);
        present(8'hFF, UNGRANTED_CONNECTION, 8'd5);
      end
      default: begin
        present(8'h01, UNGRANTED_CONNECTION, 8'd6);
        present(8'h01, UNGRANTED_CONNECTION, 8'd7);
      end
    endcase
  endtask

  // Check that a counter stopped in its range, and that it holds there
  task automatic expect_stopped(input int index, input string what, output logic [31:0] data);
    bit [31:0] top;
    top = 32'h7FFF_FFFF + 32'(LARGEST_STEP[index]);
    read_counter(index, data);
    checks++;
    if (data[31] === 1'b1 && data <= top)
      $display("counter: %s %s: stopped at 0x%08h", counter_name(index), what, data);
    else
      fail($sformatf("%s %s: reads 0x%08h, expected a stop from 0x80000000 to 0x%08h", counter_name(index), what, data, top));
  endtask

  // Error counter: stop under traffic, hold, restart by a clearing write and by axi_rst_n
  task automatic test_stop(input int index);
    logic [31:0] stopped;
    logic [31:0] held;
    logic [31:0] dropped;
    logic [31:0] overrun;
    string name;
    name = counter_name(index);
    $display("counter: %s stops at bit 31 under traffic", name);

    // Cross bit 31 in the middle of the events
    preload(index, 32'h8000_0000 - 32'd37);
    error_events(index, 60);
    expect_stopped(index, "after events across bit 31", stopped);

    // Hold while more events arrive
    error_events(index, 60);
    read_counter(index, held);
    checks++;
    if (held !== stopped)
      fail($sformatf("%s moved from 0x%08h to 0x%08h under events after its stop", name, stopped, held));
    else
      $display("counter: %s holds 0x%08h under more events", name, held);

    // Restart from 0 by a clearing write
    clear_counter(index);
    expect_counter(index, 32'h0, "after a clearing write");
    if (index == CPL_OVERRUN) begin
      clear_counter(CPL_DROPPED);
      error_events(index, 3);
      read_counter(CPL_DROPPED, dropped);
      read_counter(CPL_OVERRUN, overrun);
      checks++;
      if (overrun == 0 || overrun + dropped != 24)
        fail($sformatf("CPL_OVERRUN after a clearing write: 24 completions counted as %0d overruns and %0d drops", overrun, dropped));
      else
        $display("counter: CPL_OVERRUN counts again from 0: 24 completions gave %0d overruns and %0d drops", overrun, dropped);
    end else begin
      error_events(index, 3);
      expect_counter(index, index == DB_PI_DROPPED ? 32'd3 : 32'd24, "counting again after a clearing write");
    end

    // Restart from 0 by a register block reset
    preload(index, 32'h8000_0000 - 32'd13);
    error_events(index, 40);
    expect_stopped(index, "before axi_rst_n", stopped);
    axi_reset_pulse();
    expect_counter(index, 32'h0, "after axi_rst_n");
    error_events(index, 2);
    if (index == CPL_OVERRUN) begin
      read_counter(index, overrun);
      checks++;
      if (overrun == 0 || overrun >= 32'd16)
        fail($sformatf("CPL_OVERRUN after axi_rst_n: reads %0d after 16 completions", overrun));
      else
        $display("counter: CPL_OVERRUN counts again from 0 after axi_rst_n: %0d", overrun);
    end else begin
      expect_counter(index, index == DB_PI_DROPPED ? 32'd2 : 32'd16, "counting again after axi_rst_n");
    end
  endtask

  // Error counter: a clearing write in each axi_clk cycle around two event bursts
  // With the counter at 0x7FFFFFFF the first burst stops it. The writes step one axi_clk cycle at
  // a time, so one of them falls into the cycle in which the counter would stop. A write up to
  // that cycle leaves both bursts counted, a write in the next cycle, while the counter is
  // stopped, leaves the second burst, and a later write leaves 0. The ports do not show which
  // offset meets the stopping cycle, so every result is checked: none may keep bit 31, and the
  // results must fall from both bursts to 0 through the second burst at exactly one offset.
  task automatic test_clear_sweep(input int index);
    logic [31:0] results [SWEEP_OFFSETS];
    logic [31:0] both;
    logic [31:0] second;
    string line;
    int seconds;
    int second_offset;
    int zeros;
    bit order_ok;
    $display("counter: %s preloaded to 0x7FFFFFFF by deposit before each of %0d clearing writes", counter_name(index), SWEEP_OFFSETS);
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      if (index == CPL_IGNORED)
        start_sweep();
      preload(index, 32'h7FFF_FFFF, 1'b0);
      @(posedge axi_clk);
      fork
        begin
          repeat (offset)
            @(posedge axi_clk);
          clear_counter(index);
        end
        begin
          wait_cycles(BURST_DELAY);
          two_bursts(index);
        end
      join
      wait_cycles(SETTLE_CYCLES);
      read_counter(index, results[offset]);
      if (index == CPL_IGNORED)
        expect_sweep("CPL_IGNORED clear sweep");
    end

    // Expect both bursts, then the second one for exactly one offset, then none
    line = "";
    foreach (results[offset])
      line = {line, $sformatf(" %0d", results[offset])};
    $display("counter: %s after a clear at offsets 0 to %0d:%s", counter_name(index), SWEEP_OFFSETS - 1, line);
    both = results[0];
    second = 32'h0;
    seconds = 0;
    second_offset = 0;
    zeros = 0;
    order_ok = 1'b1;
    foreach (results[offset]) begin
      if (results[offset] === 32'h0)
        zeros++;
      else if (results[offset] !== both) begin
        seconds++;
        second = results[offset];
        second_offset = offset;
      end
      if (offset > 0 && results[offset] > results[offset - 1])
        order_ok = 1'b0;
    end
    checks++;
    if (both == 0 || both[31] !== 1'b0 || !order_ok || seconds != 1 || second >= both || zeros == 0 || second_offset < 2)
      fail($sformatf("%s clear sweep:%s, expected the two bursts, then the second burst at exactly one offset, then 0",
                     counter_name(index), line));
    else if (index != CPL_OVERRUN && (both != 2 || second != 1))
      fail($sformatf("%s clear sweep: %0d and %0d counted, expected 2 and 1", counter_name(index), both, second));
    else
      $display("counter: %s restarts from 0 at a clear in every cycle around its stop: %0d up to offset %0d, %0d at offset %0d, then 0",
               counter_name(index), both, second_offset - 1, second, second_offset);
  endtask

  // Traffic counters: wrap through 0 as before
  task automatic test_wrap();
    $display("counter: DB_ACCEPTED, GRANTS and CPL_CREDITED wrap through 0 with %0d descriptors", WRAP_DESCRIPTORS);
    preload(DB_ACCEPTED, 32'hFFFF_FFF8);
    preload(GRANTS, 32'hFFFF_FFF8);
    preload(CPL_CREDITED, 32'hFFFF_FFF8);
    for (int connection = 0; connection < WRAP_DESCRIPTORS; connection++)
      enqueue(11'(connection), 16'h0);
    wait_grants(WRAP_DESCRIPTORS, "wrap");
    complete_grants();
    wait_cycles(SETTLE_CYCLES);
    expect_counter(DB_ACCEPTED, 32'hFFFF_FFF8 + WRAP_DESCRIPTORS, "after wrapping");
    expect_counter(GRANTS, 32'hFFFF_FFF8 + WRAP_DESCRIPTORS, "after wrapping");
    expect_counter(CPL_CREDITED, 32'hFFFF_FFF8 + WRAP_DESCRIPTORS, "after wrapping");
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] response;

    // Reset both domains
    $display("counter: resetting both domains");
    repeat (16) @(posedge clk);
    #(drive_delay);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    axi_read(ID_ADDRESS, data, response);
    if (response !== 2'b00 || data !== ID_VALUE)
      fail($sformatf("ID read %h with response %b, expected %h", data, response, ID_VALUE));
    wait_core_ready("after reset");
    $display("counter: each test preloads its counter near the top by writing the counter's flops, because 2^31 events can't be simulated");

    test_wrap();

    // Set the producer index baseline, so that later descriptors with another index are dropped
    enqueue(BAD_CONNECTION, 16'h0);
    wait_grants(WRAP_DESCRIPTORS + 1, "baseline");
    complete_grants();
    wait_cycles(SETTLE_CYCLES);

    foreach (ERROR_COUNTERS[position]) begin
      test_stop(ERROR_COUNTERS[position]);
      test_clear_sweep(ERROR_COUNTERS[position]);
    end
    finish_run();
  end

endmodule
