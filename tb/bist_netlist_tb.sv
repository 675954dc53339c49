// Memory BIST testbench

`timescale 1ns/1ps

module bist_netlist_tb;

  localparam bit [15:0] ID_ADDRESS = 16'h0000;
  localparam bit [15:0] CTRL_ADDRESS = 16'h0004;
  localparam bit [15:0] STATUS_ADDRESS = 16'h0008;
  localparam bit [15:0] BIST_CTRL_ADDRESS = 16'h0018;
  localparam bit [15:0] BIST_FAIL_ADDRESS = 16'h001C;
  localparam bit [31:0] ID_VALUE = 32'h4A515053;
  localparam int TIMEOUT_CYCLES = 60000;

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
  wire db_ready;
  wire [7:0] gnt_valid;
  wire [130:0] gnt_data [0:7];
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

  jorunna_qps dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .db_valid(1'b0),
    .db_ready(db_ready),
    .db_conn(11'd0),
    .db_desc(112'd0),
    .gnt0_valid(gnt_valid[0]),
    .gnt0_ready(1'b1),
    .gnt0_data(gnt_data[0]),
    .cpl0_valid(1'b0),
    .cpl0_data(24'd0),
    .gnt1_valid(gnt_valid[1]),
    .gnt1_ready(1'b1),
    .gnt1_data(gnt_data[1]),
    .cpl1_valid(1'b0),
    .cpl1_data(24'd0),
    .gnt2_valid(gnt_valid[2]),
    .gnt2_ready(1'b1),
    .gnt2_data(gnt_data[2]),
    .cpl2_valid(1'b0),
    .cpl2_data(24'd0),
    .gnt3_valid(gnt_valid[3]),
    .gnt3_ready(1'b1),
    .gnt3_data(gnt_data[3]),
    .cpl3_valid(1'b0),
    .cpl3_data(24'd0),
    .gnt4_valid(gnt_valid[4]),
    .gnt4_ready(1'b1),
    .gnt4_data(gnt_data[4]),
    .cpl4_valid(1'b0),
    .cpl4_data(24'd0),
    .gnt5_valid(gnt_valid[5]),
    .gnt5_ready(1'b1),
    .gnt5_data(gnt_data[5]),
    .cpl5_valid(1'b0),
    .cpl5_data(24'd0),
    .gnt6_valid(gnt_valid[6]),
    .gnt6_ready(1'b1),
    .gnt6_data(gnt_data[6]),
    .cpl6_valid(1'b0),
    .cpl6_data(24'd0),
    .gnt7_valid(gnt_valid[7]),
    .gnt7_ready(1'b1),
    .gnt7_data(gnt_data[7]),
    .cpl7_valid(1'b0),
    .cpl7_data(24'd0),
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
  int stuck_kind = -1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR: %s", message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BIST PASS: all nine macros");
      $finish;
    end else begin
      $display("BIST FAIL: %0d errors", errors);
      $fatal(1, "memory BIST failed");
    end
  endtask

  // Give up on a design that stops answering
  initial begin
    wait (clk_cycles >= TIMEOUT_CYCLES);
    fail($sformatf("no result after %0d clk cycles", TIMEOUT_CYCLES));
    finish_run();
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

  task automatic read_status(output logic [31:0] status);
    logic [1:0] response;
    axi_read(STATUS_ADDRESS, status, response);
    if (response !== 2'b00)
      fail($sformatf("STATUS read answered %b", response));
    if ($isunknown(status[4:0]))
      fail($sformatf("STATUS read %b", status[4:0]));
  endtask

  function automatic string macro_name(int index);
    case (index)
      0: return "the enqueue context";
      1: return "the schedule context";
      2: return "pool bank 0";
      3: return "pool bank 1";
      4: return "pool bank 2";
      5: return "pool bank 3";
      6: return "the in-flight table";
      7: return "the ingress FIFO";
      default: return "the completion FIFO";
    endcase
  endfunction

  initial begin
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] response;
    int start_cycle;

    // Make one macro kind read a bit as 1 when asked to
    if ($value$plusargs("stuck_macro=%d", stuck_kind)) begin
      qps_macro_fault_pkg::stuck_enable[stuck_kind] = 1'b1;
      $display("bist: macro kind %0d reads bit %0d of word %0d as 1", stuck_kind, qps_macro_fault_pkg::stuck_bit,
               qps_macro_fault_pkg::stuck_address);
    end

    // Reset both domains
    $display("bist: resetting both domains");
    repeat (16) @(posedge clk);
    #(drive_delay);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // Check the register path
    axi_read(ID_ADDRESS, data, response);
    if (response !== 2'b00 || data !== ID_VALUE)
      fail($sformatf("ID read %h with response %b, expected %h", data, response, ID_VALUE));

    // Wait for the core's sweep
    $display("bist: waiting for core_ready");
    do
      read_status(status);
    while (status[0] !== 1'b1 && errors == 0);
    $display("bist: core ready after %0d clk cycles", clk_cycles);

    // Disable the intake and wait for the core to be idle
    axi_write(CTRL_ADDRESS, 32'h2, response);
    if (response !== 2'b00)
      fail($sformatf("CTRL write answered %b", response));
    do
      read_status(status);
    while (status[1] !== 1'b1 && errors == 0);

    // Start the March
    $display("bist: starting the March");
    start_cycle = clk_cycles;
    axi_write(BIST_CTRL_ADDRESS, 32'h1, response);
    if (response !== 2'b00)
      fail($sformatf("BIST_CTRL write answered %b, expected OKAY", response));
    do
      read_status(status);
    while (!(status[2] === 1'b0 && status[3] === 1'b1) && errors == 0);
    $display("bist: March ended after %0d clk cycles", clk_cycles - start_cycle);

    // Read the result
    axi_read(BIST_FAIL_ADDRESS, data, response);
    if (response !== 2'b00 || $isunknown(data[8:0]))
      fail($sformatf("BIST_FAIL read %b with response %b", data[8:0], response));
    $display("bist: STATUS %h, BIST_FAIL %h", status, data);
    for (int index = 0; index < 9; index++) begin
      if (data[index] !== 1'b0)
        fail($sformatf("BIST_FAIL bit %0d: the March found a fault in %s", index, macro_name(index)));
    end
    if (status[4] !== 1'b1)
      fail("STATUS.bist_pass is 0");

    // Wait for the core's sweep after the March
    do
      read_status(status);
    while (status[0] !== 1'b1);
    $display("bist: core ready again after %0d clk cycles", clk_cycles - start_cycle);
    finish_run();
  end

endmodule
