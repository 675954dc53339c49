// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam real HALF_PERIOD_NS = 5.0;

  // clocks, pulsed one cycle at a time
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  // design ports
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire [7:0] gnt_valid;
  wire [130:0] gnt_data [0:7];
  wire db_ready;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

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
    .gnt0_ready(1'b0),
    .gnt0_data(gnt_data[0]),
    .cpl0_valid(1'b0),
    .cpl0_data(24'd0),
    .gnt1_valid(gnt_valid[1]),
    .gnt1_ready(1'b0),
    .gnt1_data(gnt_data[1]),
    .cpl1_valid(1'b0),
    .cpl1_data(24'd0),
    .gnt2_valid(gnt_valid[2]),
    .gnt2_ready(1'b0),
    .gnt2_data(gnt_data[2]),
    .cpl2_valid(1'b0),
    .cpl2_data(24'd0),
    .gnt3_valid(gnt_valid[3]),
    .gnt3_ready(1'b0),
    .gnt3_data(gnt_data[3]),
    .cpl3_valid(1'b0),
    .cpl3_data(24'd0),
    .gnt4_valid(gnt_valid[4]),
    .gnt4_ready(1'b0),
    .gnt4_data(gnt_data[4]),
    .cpl4_valid(1'b0),
    .cpl4_data(24'd0),
    .gnt5_valid(gnt_valid[5]),
    .gnt5_ready(1'b0),
    .gnt5_data(gnt_data[5]),
    .cpl5_valid(1'b0),
    .cpl5_data(24'd0),
    .gnt6_valid(gnt_valid[6]),
    .gnt6_ready(1'b0),
    .gnt6_data(gnt_data[6]),
    .cpl6_valid(1'b0),
    .cpl6_data(24'd0),
    .gnt7_valid(gnt_valid[7]),
    .gnt7_ready(1'b0),
    .gnt7_data(gnt_data[7]),
    .cpl7_valid(1'b0),
    .cpl7_data(24'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(16'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(16'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain state seen by the bench
  int length [CHAINS];
  bit inverting [CHAINS];
  bit on_axi_clock [CHAINS];
  int edges [CHAINS];
  bit shifted_in [CHAINS][MAX_CYCLES];
  int errors = 0;
  int netlist_flops = -1;
  int axi_chain_mask = 32'h8000;
  int flush_cycles = 2048;
  bit [31:0] lfsr = 32'h1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR: %s", message);
  endtask

  function automatic string clock_name(int chain);
    return on_axi_clock[chain] ? "axi_clk" : "clk";
  endfunction

  // Apply scan_in with both clocks low, then raise the chosen clocks
  // Inputs change half a period before the edge and outputs are sampled half a period after it.
  task automatic shift(input bit [15:0] value, input bit pulse_clk, input bit pulse_axi_clk);
    scan_in = value;
    #(HALF_PERIOD_NS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((on_axi_clock[chain] && pulse_axi_clk) || (!on_axi_clock[chain] && pulse_clk)) begin
        if (edges[chain] < MAX_CYCLES)
          shifted_in[chain][edges[chain]] = value[chain];
        edges[chain]++;
      end
    end
    clk = pulse_clk;
    axi_clk = pulse_axi_clk;
    #(HALF_PERIOD_NS);
    clk = 1'b0;
    axi_clk = 1'b0;
  endtask

  function automatic bit [15:0] random_word();
    for (int bit_index = 0; bit_index < 16; bit_index++)
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr[15:0] ^ lfsr[31:16];
  endfunction

  // Compare every chain's output with what went in its length earlier
  task automatic check_outputs(input string phase);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int source;
      bit expected;
      source = edges[chain] - length[chain];
      if (source < 0 || source >= MAX_CYCLES)
        continue;
      expected = shifted_in[chain][source] ^ inverting[chain];
      if (scan_out[chain] !== expected)
        fail($sformatf("%s: chain %0d (%s) gave %b after %0d edges, expected %b", phase, chain, clock_name(chain),
                       scan_out[chain], edges[chain], expected));
    end
  endtask

  initial begin
    int total;
    int max_length;
    int min_length;
    bit [15:0] steady;

    void'($value$plusargs("netlist_flops=%d", netlist_flops));
    void'($value$plusargs("axi_chains=%h", axi_chain_mask));
    void'($value$plusargs("flush_cycles=%d", flush_cycles));
    for (int chain = 0; chain < CHAINS; chain++) begin
      on_axi_clock[chain] = axi_chain_mask[chain];
      edges[chain] = 0;
      length[chain] = 0;
      inverting[chain] = 0;
    end
    if (netlist_flops < 0)
      fail("no flip-flop count given (+netlist_flops=N)");

    // Flush every chain with zeros
    $display("scan: test_mode 1, scan_en 1, both clocks at 100 MHz");
    $display("scan: flushing 16 chains with zeros for %0d cycles", flush_cycles);
    for (int cycle = 0; cycle < flush_cycles; cycle++)
      shift(16'h0000, 1'b1, 1'b1);
    #(HALF_PERIOD_NS);
    steady = scan_out;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (steady[chain] !== 1'b0 && steady[chain] !== 1'b1)
        fail($sformatf("chain %0d gives %b after the flush, so it is broken or longer than %0d", chain,
                       steady[chain], flush_cycles));
    end

    // Time a single one through every chain
    $display("scan: shifting a marker to measure each chain");
    for (int chain = 0; chain < CHAINS; chain++)
      edges[chain] = 0;
    shift(16'hFFFF, 1'b1, 1'b1);
    for (int cycle = 1; cycle <= flush_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 && scan_out[chain] !== steady[chain])
          length[chain] = cycle;
      end
      shift(16'h0000, 1'b1, 1'b1);
    end
    total = 0;
    max_length = 0;
    min_length = MAX_CYCLES;
    for (int chain = 0; chain < CHAINS; chain++) begin
      inverting[chain] = steady[chain] === 1'b1;
      if (length[chain] == 0) begin
        fail($sformatf("chain %0d (%s): the marker never reached scan_out[%0d]", chain, clock_name(chain), chain));
        continue;
      end
      $display("scan: chain %2d: %5d flops on %s, output %s", chain, length[chain], clock_name(chain),
               inverting[chain] ? "inverted" : "true");
      if (inverting[chain] != (length[chain] % 2 == 1))
        fail($sformatf("chain %0d: %0d scan flops with QN only should give %s output", chain, length[chain],
                       length[chain] % 2 == 1 ? "an inverted" : "a true"));
      total += length[chain];
      max_length = length[chain] > max_length ? length[chain] : max_length;
      min_length = length[chain] < min_length ? length[chain] : min_length;
    end
    $display("scan: %0d flops on the chains, %0d flip-flops in the netlist", total, netlist_flops);
    if (total != netlist_flops)
      fail($sformatf("the chains hold %0d flops, the netlist has %0d flip-flops", total, netlist_flops));

    // Shift a random pattern through every chain with both clocks
    if (errors == 0) begin
      $display("scan: shifting a random pattern for %0d cycles", 2 * max_length + 16);
      for (int chain = 0; chain < CHAINS; chain++)
        edges[chain] = 0;
      for (int cycle = 0; cycle < 2 * max_length + 16; cycle++) begin
        shift(random_word(), 1'b1, 1'b1);
        check_outputs("pattern");
      end

      // Shift with one clock at a time to show each chain's domain
      $display("scan: shifting with clk alone, then axi_clk alone, for %0d cycles each", min_length / 2);
      for (int cycle = 0; cycle < min_length / 2; cycle++) begin
        shift(random_word(), 1'b1, 1'b0);
        check_outputs("clk alone");
      end
      for (int cycle = 0; cycle < min_length / 2; cycle++) begin
        shift(random_word(), 1'b0, 1'b1);
        check_outputs("axi_clk alone");
      end
    end

    // Report
    if (errors == 0) begin
      $display("SCAN PASS: 16 chains, %0d flops", total);
      $finish;
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
