// Doorbell intake

module qps_intake (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         cfg_intake_enable,
  input  wire         core_ready,
  input  wire         bist_busy,
  input  wire         db_valid,
  output wire         db_ready,
  input  wire [10:0]  db_conn,
  input  wire [111:0] db_desc,
  output wire         enq_valid,
  input  wire         enq_ready,
  output wire [10:0]  enq_conn,
  output wire [111:0] enq_desc,
  output wire         ev_db_accepted,
  output wire         idle,
  input  wire         bist_en,
  input  wire         bist_ce,
  input  wire         bist_we,
  input  wire [10:0]  bist_addr,
  input  wire         bist_data,
  input  wire         bist_cmp,
  input  wire         bist_clear,
  output wire [0:0]   bist_fail
);

  // Doorbell register
  reg          db_ready_q;
  reg          db_full;
  reg  [122:0] db_entry;
  wire         db_accept;
  wire         db_entry_clock;

  // Write pairs
  reg  [2:0]   pair_count;
  reg          pair_head;
  wire [491:0] pair_entries;
  wire [1:0]   pair_slot;
  wire [122:0] pair_old_first;
  wire [122:0] pair_old_second;

  // Memory side
  reg  [6:0]   word_count;
  reg  [5:0]   write_address;
  reg  [5:0]   read_address;
  reg          read_pending;
  wire         write_address_load;
  wire         read_address_load;
  wire         write_address_clock;
  wire         read_address_clock;
  wire         ram_ce;
  wire         ram_we;
  wire [5:0]   ram_addr;
  wire [255:0] ram_wdata;
  wire [255:0] ram_rdata;

  // Front buffer
  reg  [2:0]   front_count;
  reg  [1:0]   front_head;
  reg  [1:0]   front_tail;
  wire [491:0] front_entries;
  wire [122:0] front_first;
  wire [122:0] front_second;
  wire [1:0]   front_writes;
  wire [1:0]   front_tail_next;
  wire [122:0] head_entry;

  // Queue control
  reg  [7:0]   fill;
  wire         push;
  wire         pop;
  wire         memory_empty;
  wire         front_room_one;
  wire         front_room_two;
  wire         pair_sealed;
  wire         push_front;
  wire         push_pair;
  wire         move_pair;
  wire         move_single;
  wire         want_write;
  wire         want_read;
  wire         do_read;
  wire         do_write;
  wire         pair_leaves;

  // Gate the port with the registered reset
  assign db_ready = db_ready_q & rst_n;
  assign db_accept = db_valid & db_ready;

  // Capture the doorbell next to the pins
  // Keep the gate's enable to the handshake alone, because db_valid arrives 470 ps into the cycle.
  qps_clock_gate u_db_entry_gate (
    .clk     (clk),
    .en      (db_accept),
    .test_en (scan_en),
    .gclk    (db_entry_clock)
  );

  always @(posedge db_entry_clock) begin
    db_entry <= {db_conn, db_desc};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      db_full <= 1'b0;
    end else begin
      db_full <= db_accept;
    end
  end

  // Close the port two entries early. One doorbell may sit in the register
  // and another be taken at the pins before the registered ready falls.
  always @(posedge clk) begin
    if (!rst_n) begin
      db_ready_q <= 1'b0;
    end else begin
      db_ready_q <= cfg_intake_enable & core_ready & ~bist_busy & (fill < 8'd126);
    end
  end

  assign ev_db_accepted = db_full;

  // Steer each entry in order
  assign push = db_full;
  assign pop = enq_valid & enq_ready;
  assign memory_empty = (word_count == 7'd0) & ~read_pending;
  assign front_room_one = (front_count != 3'd4);
  assign front_room_two = (front_count < 3'd3);
  assign pair_sealed = (pair_count >= 3'd2);
  assign push_front = push & memory_empty & (pair_count == 3'd0) & front_room_one;
  assign push_pair = push & ~push_front;
  assign move_pair = memory_empty & pair_sealed & front_room_two;
  assign move_single = memory_empty & (pair_count == 3'd1) & ~push & front_room_one;

  // Share the single port. A write that yields to a read goes first in the
  // next cycle, so neither side waits more than one cycle.
  assign want_write = pair_sealed & ~move_pair;
  assign want_read = (word_count != 7'd0) & (read_pending ? (front_count == 3'd0) : (front_count < 3'd3));
  assign do_read = want_read & ~(want_write & read_pending);
  assign do_write = want_write & ~do_read;
  assign pair_leaves = move_pair | do_write | move_single;

  // Fill the write pairs
  assign pair_slot = {pair_head, 1'b0} + pair_count[1:0];

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_pair
      wire         entry_clk;
      reg  [122:0] data;

      qps_clock_gate u_gate (
        .clk     (clk),
        .en      (push_pair & (pair_slot == i)),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= db_entry;
      end

      assign pair_entries[i*123 +: 123] = data;
    end
  endgenerate

  assign pair_old_first = pair_head ? pair_entries[246 +: 123] : pair_entries[0 +: 123];
  assign pair_old_second = pair_head ? pair_entries[369 +: 123] : pair_entries[123 +: 123];

  always @(posedge clk) begin
    if (!rst_n) begin
      pair_count <= 3'd0;
      pair_head <= 1'b0;
    end else begin
      pair_count <= pair_count + {2'd0, push_pair} - {1'b0, move_pair | do_write, move_single};
      pair_head <= pair_head ^ pair_leaves;
    end
  end

  // Access the memory
  assign ram_ce = do_read | do_write;
  assign ram_we = do_write;
  assign ram_addr = do_write ? write_address : read_address;
  assign ram_wdata = {10'd0, pair_old_second, pair_old_first};

  qps_sram_64x256 u_ingress_ram (
    .clk        (clk),
    .ce         (ram_ce),
    .we         (ram_we),
    .addr       (ram_addr),
    .wdata      (ram_wdata),
    .rdata      (ram_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[0])
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      word_count <= 7'd0;
      read_pending <= 1'b0;
    end else begin
      word_count <= word_count + {6'd0, do_write} - {6'd0, do_read};
      read_pending <= do_read;
    end
  end

  // Step each address behind its own gate
  assign write_address_load = ~rst_n | do_write;
  assign read_address_load = ~rst_n | do_read;

  qps_clock_gate u_write_address_gate (
    .clk     (clk),
    .en      (write_address_load),
    .test_en (scan_en),
    .gclk    (write_address_clock)
  );

  qps_clock_gate u_read_address_gate (
    .clk     (clk),
    .en      (read_address_load),
    .test_en (scan_en),
    .gclk    (read_address_clock)
  );

  always @(posedge write_address_clock) begin
    if (!rst_n) begin
      write_address <= 6'd0;
    end else begin
      write_address <= write_address + 6'd1;
    end
  end

  always @(posedge read_address_clock) begin
    if (!rst_n) begin
      read_address <= 6'd0;
    end else begin
      read_address <= read_address + 6'd1;
    end
  end

  // Fill the front buffer from one source a cycle
  assign front_writes = (read_pending | move_pair) ? 2'd2 : {1'b0, push_front | move_single};
  assign front_first = read_pending ? ram_rdata[122:0] : (push_front ? db_entry : pair_old_first);
  assign front_second = read_pending ? ram_rdata[245:123] : pair_old_second;
  assign front_tail_next = front_tail + 2'd1;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_front
      wire         entry_clk;
      wire         take_first;
      wire         take_second;
      reg  [122:0] data;

      assign take_first = (front_tail == i);
      assign take_second = front_writes[1] & (front_tail_next == i);

      qps_clock_gate u_gate (
        .clk     (clk),
        .en      (((front_writes != 2'd0) & take_first) | take_second),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= take_first ? front_first : front_second;
      end

      assign front_entries[i*123 +: 123] = data;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      front_count <= 3'd0;
      front_head <= 2'd0;
      front_tail <= 2'd0;
      fill <= 8'd0;
    end else begin
      front_count <= front_count + {1'b0, front_writes} - {2'd0, pop};
      front_head <= front_head + {1'b0, pop};
      front_tail <= front_tail + front_writes;
      fill <= fill + {7'd0, push} - {7'd0, pop};
    end
  end

  // Offer the oldest entry to the queue manager
  assign head_entry = front_entries[front_head*123 +: 123];
  assign enq_valid = (front_count != 3'd0);
  assign enq_conn = head_entry[122:112];
  assign enq_desc = head_entry[111:0];

  assign idle = ~db_full & (fill == 8'd0);

endmodule
