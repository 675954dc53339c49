// Unknown control outputs testbench

`timescale 1ns/1ps

module xprop_tb;

  localparam bit [15:0] ID_ADDRESS = 16'h0000;
  localparam bit [15:0] CTRL_ADDRESS = 16'h0004;
  localparam bit [15:0] STATUS_ADDRESS = 16'h0008;
  localparam bit [15:0] LIMIT_SEL_ADDRESS = 16'h0010;
  localparam bit [15:0] LIMIT_ADDRESS = 16'h0014;
  localparam bit [15:0] GRANTS_ADDRESS = 16'h0028;
  localparam bit [15:0] UNMAPPED_ADDRESS = 16'h0100;
  localparam int CONNECTIONS = 24;
  localparam int DESCRIPTORS_EACH = 3;
  localparam int TIMEOUT_CYCLES = 20000;
  localparam int CHECK_FROM_CYCLE = 8;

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
  int checked_cycles = 0;
  int grants_taken = 0;
  int completions_sent = 0;
  bit traffic_started = 1'b0;
  bit [31:0] lfsr = 32'h2545F491;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR: %s", message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("XPROP PASS: 16 control outputs known in all %0d cycles checked", checked_cycles);
      $finish;
    end else begin
      $display("XPROP FAIL: %0d errors", errors);
      $fatal(1, "unknown control output");
    end
  endtask

  // Give up on a design that stops answering
  initial begin
    wait (clk_cycles >= TIMEOUT_CYCLES);
    fail($sformatf("traffic not finished after %0d clk cycles", TIMEOUT_CYCLES));
    finish_run();
  end

  // Check every control output in the middle of each clk cycle
  always @(negedge clk) begin
    if (clk_cycles >= CHECK_FROM_CYCLE) begin
      checked_cycles++;
      if ($isunknown(db_ready))
        fail($sformatf("cycle %0d: db_ready is %b", clk_cycles, db_ready));
      for (int e = 0; e < 8; e++) begin
        if ($isunknown(gnt_valid[e]))
          fail($sformatf("cycle %0d: gnt%0d_valid is %b", clk_cycles, e, gnt_valid[e]));
      end
      if ($isunknown(s_axi_awready))
        fail($sformatf("cycle %0d: s_axi_awready is %b", clk_cycles, s_axi_awready));
      if ($isunknown(s_axi_wready))
        fail($sformatf("cycle %0d: s_axi_wready is %b", clk_cycles, s_axi_wready));
      if ($isunknown(s_axi_bvalid))
        fail($sformatf("cycle %0d: s_axi_bvalid is %b", clk_cycles, s_axi_bvalid));
      if ($isunknown(s_axi_bresp))
        fail($sformatf("cycle %0d: s_axi_bresp is %b", clk_cycles, s_axi_bresp));
      if ($isunknown(s_axi_arready))
        fail($sformatf("cycle %0d: s_axi_arready is %b", clk_cycles, s_axi_arready));
      if ($isunknown(s_axi_rvalid))
        fail($sformatf("cycle %0d: s_axi_rvalid is %b", clk_cycles, s_axi_rvalid));
      if ($isunknown(s_axi_rresp))
        fail($sformatf("cycle %0d: s_axi_rresp is %b", clk_cycles, s_axi_rresp));
    end
  end

  // Force one output unknown when asked to
  initial begin
    string name;
    if ($value$plusargs("force_x=%s", name)) begin
      wait (traffic_started);
      repeat (40) @(posedge clk);
      $display("xprop: forcing %s to x at cycle %0d", name, clk_cycles);
      case (name)
        "db_ready": force db_ready = 1'bx;
        "gnt3_valid": force gnt_valid[3] = 1'bx;
        "s_axi_bvalid": force s_axi_bvalid = 1'bx;
        "s_axi_rresp": force s_axi_rresp = 2'bxx;
        default: fail($sformatf("no output %s to force", name));
      endcase
      repeat (4) @(posedge clk);
      release db_ready;
      release gnt_valid[3];
      release s_axi_bvalid;
      release s_axi_rresp;
    end
  end

  // Take grants with a random ready and answer each on its own port
  // Ready stays low until traffic starts, so that no input can clear an output that reset left
  // unknown. Completions on one port keep twelve cycles apart, wider than the port's rate rule asks.
  bit [18:0] pending [8][$];
  int last_completion [8];

  always @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (gnt_valid[e] === 1'b1 && gnt_ready[e] === 1'b1) begin
        pending[e].push_back({gnt_data[e][122:112], gnt_data[e][130:123]});
        grants_taken++;
      end
    end
    #(drive_delay);
    for (int e = 0; e < 8; e++) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      gnt_ready[e] = traffic_started & (lfsr[0] | lfsr[3]);
      cpl_valid[e] = 1'b0;
      if (pending[e].size() > 0 && clk_cycles - last_completion[e] >= 12) begin
        cpl_valid[e] = 1'b1;
        cpl_data[e] = {5'd0, pending[e].pop_front()};
        last_completion[e] = clk_cycles;
        completions_sent++;
      end
    end
  end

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

  initial begin
    logic [31:0] data;
    logic [1:0] response;

    // Reset both domains
    $display("xprop: checking 16 control outputs from clk cycle %0d", CHECK_FROM_CYCLE);
    $display("xprop: resetting both domains for 16 clk cycles");
    repeat (16) @(posedge clk);
    #(drive_delay);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // Access the registers during the sweep
    axi_read(ID_ADDRESS, data, response);
    axi_read(UNMAPPED_ADDRESS, data, response);
    axi_write(UNMAPPED_ADDRESS, 32'h0, response);
    axi_read(LIMIT_ADDRESS, data, response);

    // Wait for the core's sweep
    $display("xprop: waiting for core_ready");
    do
      axi_read(STATUS_ADDRESS, data, response);
    while (data[0] !== 1'b1 && clk_cycles < TIMEOUT_CYCLES);
    $display("xprop: core ready after %0d clk cycles", clk_cycles);

    // Send descriptors to a few connections on every port
    traffic_started = 1'b1;
    $display("xprop: sending %0d descriptors to %0d connections", CONNECTIONS * DESCRIPTORS_EACH, CONNECTIONS);
    fork
      begin
        for (int round = 0; round < DESCRIPTORS_EACH; round++) begin
          for (int connection = 0; connection < CONNECTIONS; connection++)
            enqueue(connection, round);
        end
      end
      begin
        axi_write(LIMIT_SEL_ADDRESS, 32'd3, response);
        axi_write(LIMIT_ADDRESS, 32'd1, response);
        axi_read(LIMIT_ADDRESS, data, response);
        axi_write(LIMIT_ADDRESS, 32'd0, response);
        axi_read(GRANTS_ADDRESS, data, response);
      end
    join

    // Wait for every grant and its completion
    while (grants_taken < CONNECTIONS * DESCRIPTORS_EACH && clk_cycles < TIMEOUT_CYCLES)
      @(posedge clk);
    while (completions_sent < grants_taken && clk_cycles < TIMEOUT_CYCLES)
      @(posedge clk);
    repeat (64) @(posedge clk);
    axi_read(GRANTS_ADDRESS, data, response);
    $display("xprop: %0d grants taken, %0d completions sent, GRANTS reads %0d", grants_taken, completions_sent, data);
    if (data !== grants_taken)
      fail($sformatf("GRANTS reads %0d after %0d grants", data, grants_taken));

    // Reset the register block alone, then the core alone, in traffic's wake
    $display("xprop: resetting axi_rst_n alone, then rst_n alone");
    axi_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(drive_delay);
    axi_rst_n = 1'b1;
    axi_read(CTRL_ADDRESS, data, response);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(drive_delay);
    rst_n = 1'b1;
    axi_read(STATUS_ADDRESS, data, response);
    repeat (64) @(posedge clk);
    finish_run();
  end

endmodule
