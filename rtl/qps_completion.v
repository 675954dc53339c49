// Completion return

module qps_completion (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         core_ready,
  input  wire         bist_busy,
  input  wire         bist_starting,
  input  wire [7:0]   cpl_valid,
  input  wire [191:0] cpl_data,
  output wire         cr_valid,
  output wire [10:0]  cr_conn,
  input  wire         cr_ready,
  output wire         tag_avail,
  output wire [7:0]   tag_next,
  input  wire         tag_take,
  input  wire [10:0]  tag_take_conn,
  input  wire [2:0]   tag_take_port,
  input  wire [15:0]  tag_take_pi,
  output wire [8:0]   free_tags,
  output wire         tag_release,
  output wire         ev_cpl_drop,
  output reg  [3:0]   ev_cpl_overrun,
  output reg  [3:0]   ev_cpl_ignored,
  output wire         idle,
  input  wire         bist_en,
  input  wire         bist_ce,
  input  wire         bist_we,
  input  wire [10:0]  bist_addr,
  input  wire         bist_data,
  input  wire         bist_cmp,
  input  wire         bist_clear,
  output wire [1:0]   bist_fail
);

  // Input registers
  reg  [7:0]   input_full;
  wire [191:0] input_data;
  reg  [7:0]   overrun_seen;
  reg  [7:0]   ignored_seen;
  reg  [7:0]   input_stale;
  wire [7:0]   take_hit_pins;
  wire [7:0]   take_hit_held;
  wire         ignoring;
  wire [7:0]   accept;

  // Port arbiter
  reg  [7:0]   priority_mask;
  wire [7:0]   requests;
  wire [7:0]   masked;
  wire [7:0]   grant;
  reg  [2:0]   winner_port;
  reg  [23:0]  winner_cpl;
  wire         winner_valid;
  wire         winner_stale;
  wire         direct;

  // Pending-map stage
  reg          mark_valid;
  reg          mark_direct;
  reg          mark_stale;
  reg  [2:0]   mark_port;
  reg  [23:0]  mark_cpl;
  wire [255:0] pending_map;
  wire [255:0] pass_map;
  wire [15:0]  group_dup;
  wire         mark_dup;
  wire         mark_dead;
  wire         mark_push;
  wire         mark_taken;
  wire         mark_load;
  wire         mark_clk;

  // Completion queue
  reg  [2:0]   pair_count;
  reg          pair_head;
  reg  [7:0]   word_count;
  reg  [6:0]   write_address;
  reg  [6:0]   read_address;
  reg          read_pending;
  reg  [2:0]   front_count;
  reg  [1:0]   front_head;
  reg  [1:0]   front_tail;
  reg  [8:0]   fifo_fill;
  reg          fifo_empty;
  reg          arbiter_enable;
  wire [8:0]   fifo_fill_next;
  wire [28:0]  push_entry;
  wire [115:0] pair_entries;
  wire [1:0]   pair_slot;
  wire [28:0]  pair_old_first;
  wire [28:0]  pair_old_second;
  wire [115:0] front_entries;
  wire [28:0]  front_first;
  wire [28:0]  front_second;
  wire [1:0]   front_writes;
  wire [1:0]   front_tail_next;
  wire [28:0]  head_entry;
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
  wire         fifo_ce;
  wire         fifo_we;
  wire [6:0]   fifo_addr;
  wire [63:0]  fifo_wdata;
  wire [63:0]  fifo_rdata;
  wire         front_read;

  // In-flight table
  reg          write_pending;
  reg  [7:0]   write_tag;
  reg  [10:0]  write_conn;
  reg  [2:0]   write_port;
  reg  [15:0]  write_pi;
  reg  [15:0]  write_time;
  reg  [15:0]  issue_time;
  wire         inflight_ce;
  wire [7:0]   inflight_addr;
  wire [63:0]  inflight_wdata;
  wire [63:0]  inflight_rdata;
  wire         write_load;
  wire         write_clk;

  // Check stage
  reg          check_valid;
  reg          check_direct;
  reg          check_dup;
  reg          check_stale;
  reg  [10:0]  check_conn;
  reg  [7:0]   check_tag;
  reg  [2:0]   check_port;
  wire         check_allocated;
  wire         check_dup_now;
  wire         first_passed;
  wire         done_record;
  wire         check_match;
  wire         pass;
  wire         check_load;
  wire         check_clk;

  // Done stage
  reg          done_valid;
  reg          done_free;
  reg          done_dup;
  reg          done_allocated;
  reg  [7:0]   done_tag;
  reg          drop_event;
  wire         done_tag_load;
  wire         done_tag_clk;

  // Credit queue
  reg  [2:0]   credit_slots;
  reg  [32:0]  credit_entries;
  wire         credit_room;
  wire         credit_pop;
  wire [2:0]   credit_kept;
  wire [32:0]  credit_shifted;
  wire [2:0]   credit_push_at;

  // Tag map
  wire [255:0] tag_map;
  reg          tag_avail_q;
  reg  [7:0]   tag_next_q;
  reg  [8:0]   free_count;
  reg  [15:0]  group_free;
  reg  [63:0]  group_index;
  wire [255:0] tag_busy;
  wire [3:0]   first_group;
  wire [3:0]   first_index;
  wire         take_now;
  wire         tag_next_load;
  wire         tag_next_clk;
  wire         free_count_load;
  wire         free_count_clk;

  integer n;
  genvar i;

  function [3:0] lowest_index;
    input [15:0] bits;
    integer b;
    begin
      lowest_index = 4'd0;
      for (b = 15; b >= 0; b = b - 1) begin
        if (bits[b]) begin
          lowest_index = b[3:0];
        end
      end
    end
  endfunction

  function [3:0] count_ones;
    input [7:0] bits;
    integer b;
    begin
      count_ones = 4'd0;
      for (b = 0; b < 8; b = b + 1) begin
        count_ones = count_ones + {3'd0, bits[b]};
      end
    end
  endfunction

  // Drop completions during the reset sweep and BIST
  // The BIST start counts as well, because bist_busy rises only at the edge that takes it.
  assign ignoring = ~core_ready | bist_busy | bist_starting;

  // Capture at the pins, reusing a register drained this cycle
  assign accept = cpl_valid & ~{8{ignoring}} & (~input_full | grant);

  always @(posedge clk) begin
    if (!rst_n) begin
      input_full <= 8'd0;
      overrun_seen <= 8'd0;
      ignored_seen <= 8'd0;
    end else begin
      input_full <= accept | (input_full & ~grant);
      overrun_seen <= cpl_valid & ~{8{ignoring}} & input_full & ~grant;
      ignored_seen <= cpl_valid & {8{ignoring}};
    end
  end

  // Gate each port's data register with its capture
  // Keep the enable one gate from the cpl_valid pin, because it must fit the port's input budget.
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_input_data
      wire        input_load;
      wire        input_clk;
      reg  [23:0] data;

      assign input_load = cpl_valid[i] & (~input_full[i] | grant[i]);

      qps_clock_gate u_input_data_gate (
        .clk     (clk),
        .en      (input_load),
        .test_en (scan_en),
        .gclk    (input_clk)
      );

      always @(posedge input_clk) begin
        data <= cpl_data[i*24 +: 24];
      end

      assign input_data[i*24 +: 24] = data;
    end
  endgenerate

  // Mark completions whose tag is taken again before they are checked. The
  // table then holds the new owner's entry, while the completion belongs to an
  // earlier grant, so it must not return credit.
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_stale
      assign take_hit_pins[i] = take_now & (cpl_data[i*24 +: 8] == tag_next_q);
      assign take_hit_held[i] = take_now & (input_data[i*24 +: 8] == tag_next_q);
    end
  endgenerate

  always @(posedge clk) begin
    for (n = 0; n < 8; n = n + 1) begin
      if (~input_full[n] | grant[n]) begin
        input_stale[n] <= take_hit_pins[n];
      end else begin
        input_stale[n] <= input_stale[n] | take_hit_held[n];
      end
    end
  end

  // Count overruns and ignored completions
  always @(posedge clk) begin
    if (!rst_n) begin
      ev_cpl_overrun <= 4'd0;
      ev_cpl_ignored <= 4'd0;
    end else begin
      ev_cpl_overrun <= count_ones(overrun_seen);
      ev_cpl_ignored <= count_ones(ignored_seen);
    end
  end

  // Pick one port a cycle in round-robin order
  assign requests = input_full & {8{arbiter_enable}};
  assign masked = requests & priority_mask;
  assign grant = (masked != 8'd0) ? (masked & (~masked + 8'd1)) : (requests & (~requests + 8'd1));
  assign winner_valid = (requests != 8'd0);
  assign winner_stale = ((input_stale | take_hit_held) & grant) != 8'd0;

  always @(*) begin
    winner_port = 3'd0;
    winner_cpl = 24'd0;
    for (n = 0; n < 8; n = n + 1) begin
      winner_port = winner_port | ({3{grant[n]}} & n[2:0]);
      winner_cpl = winner_cpl | ({24{grant[n]}} & input_data[n*24 +: 24]);
    end
  end

  // Restart the order at port 0 whenever all registers are empty
  always @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= 8'hff;
    end else if (winner_valid) begin
      priority_mask <= ~(grant | (grant - 8'd1));
    end else begin
      priority_mask <= 8'hff;
    end
  end

  // Read the in-flight entry at once when nothing waits ahead
  assign mark_push = mark_valid & ~mark_direct;
  assign direct = winner_valid & fifo_empty & ~mark_push & ~write_pending & credit_room;

  // Look up the pending map one cycle after arbitration
  always @(posedge clk) begin
    if (!rst_n) begin
      mark_valid <= 1'b0;
      mark_direct <= 1'b0;
    end else begin
      mark_valid <= winner_valid;
      mark_direct <= direct;
    end
  end

  // Gate the pending-map stage with the arbiter's grant
  assign mark_load = winner_valid;

  qps_clock_gate u_mark_gate (
    .clk     (clk),
    .en      (mark_load),
    .test_en (scan_en),
    .gclk    (mark_clk)
  );

  always @(posedge mark_clk) begin
    mark_port <= winner_port;
    mark_cpl <= winner_cpl;
    mark_stale <= winner_stale;
  end

  // Mark a completion whose tag is free, or freed in this cycle, as one that can never pass
  // It sets no pending bit, because a completion that cannot return credit must not hold back a
  // free tag that the scheduler may have reserved.
  assign mark_dead = ~tag_map[mark_cpl[7:0]] | (done_free & (done_tag == mark_cpl[7:0]));
  assign mark_dup = group_dup[mark_cpl[7:4]];
  assign mark_taken = take_now & (mark_cpl[7:0] == tag_next_q);

  // Set at arrival and clear once the check is done, sixteen tags to a gate
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_pending_map
      wire        pending_load;
      wire        pending_clk;
      reg  [15:0] bits;
      integer     b;

      // Look up the duplicate in two steps and give the gate only the first, to keep its enable shallow
      // A dead completion counts as a duplicate, so that it neither sets nor clears a bit.
      assign group_dup[i] = bits[mark_cpl[3:0]] | mark_dead;

      assign pending_load = ~rst_n
                          | (mark_valid & ~group_dup[i] & (mark_cpl[7:4] == i))
                          | (done_valid & ~done_dup & (done_tag[7:4] == i));

      qps_clock_gate u_pending_map_gate (
        .clk     (clk),
        .en      (pending_load),
        .test_en (scan_en),
        .gclk    (pending_clk)
      );

      always @(posedge pending_clk) begin
        if (!rst_n) begin
          bits <= 16'd0;
        end else begin
          for (b = 0; b < 16; b = b + 1) begin
            if (mark_valid & ~group_dup[i] & (mark_cpl[7:0] == i * 16 + b)) begin
              bits[b] <= 1'b1;
            end else if (done_valid & ~done_dup & (done_tag == i * 16 + b)) begin
              bits[b] <= 1'b0;
            end
          end
        end
      end

      assign pending_map[i*16 +: 16] = bits;
    end
  endgenerate

  // Queue entries that cannot be read at once
  assign push_entry = {mark_stale | mark_taken | mark_dead, mark_dup, mark_port, mark_cpl};
  assign memory_empty = (word_count == 8'd0) & ~read_pending;
  assign front_room_one = (front_count != 3'd4);
  assign front_room_two = (front_count < 3'd3);
  assign pair_sealed = (pair_count >= 3'd2);
  assign push_front = mark_push & memory_empty & (pair_count == 3'd0) & front_room_one;
  assign push_pair = mark_push & ~push_front;
  assign move_pair = memory_empty & pair_sealed & front_room_two;
  assign move_single = memory_empty & (pair_count == 3'd1) & ~mark_push & front_room_one;

  // Share the single port. A write that yields to a read goes first in the
  // next cycle, so neither side waits more than one cycle.
  assign want_write = pair_sealed & ~move_pair;
  assign want_read = (word_count != 8'd0) & (read_pending ? (front_count == 3'd0) : (front_count < 3'd3));
  assign do_read = want_read & ~(want_write & read_pending);
  assign do_write = want_write & ~do_read;
  assign pair_leaves = move_pair | do_write | move_single;

  // Fill the write pairs
  assign pair_slot = {pair_head, 1'b0} + pair_count[1:0];

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_pair
      wire        entry_clk;
      reg  [28:0] data;

      qps_clock_gate u_gate (
        .clk     (clk),
        .en      (push_pair & (pair_slot == i)),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= push_entry;
      end

      assign pair_entries[i*29 +: 29] = data;
    end
  endgenerate

  assign pair_old_first = pair_head ? pair_entries[58 +: 29] : pair_entries[0 +: 29];
  assign pair_old_second = pair_head ? pair_entries[87 +: 29] : pair_entries[29 +: 29];

  always @(posedge clk) begin
    if (!rst_n) begin
      pair_count <= 3'd0;
      pair_head <= 1'b0;
    end else begin
      pair_count <= pair_count + {2'd0, push_pair} - {1'b0, move_pair | do_write, move_single};
      pair_head <= pair_head ^ pair_leaves;
    end
  end

  // Access the queue memory
  assign fifo_ce = do_read | do_write;
  assign fifo_we = do_write;
  assign fifo_addr = do_write ? write_address : read_address;
  assign fifo_wdata = {6'd0, pair_old_second, pair_old_first};

  qps_sram_128x64 u_cpl_fifo_ram (
    .clk        (clk),
    .ce         (fifo_ce),
    .we         (fifo_we),
    .addr       (fifo_addr),
    .wdata      (fifo_wdata),
    .rdata      (fifo_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[1])
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      word_count <= 8'd0;
      write_address <= 7'd0;
      read_address <= 7'd0;
      read_pending <= 1'b0;
    end else begin
      word_count <= word_count + {7'd0, do_write} - {7'd0, do_read};
      if (do_write) begin
        write_address <= write_address + 7'd1;
      end
      if (do_read) begin
        read_address <= read_address + 7'd1;
      end
      read_pending <= do_read;
    end
  end

  // Fill the front buffer from one source a cycle
  assign front_writes = (read_pending | move_pair) ? 2'd2 : {1'b0, push_front | move_single};
  assign front_first = read_pending ? fifo_rdata[28:0] : (push_front ? push_entry : pair_old_first);
  assign front_second = read_pending ? fifo_rdata[57:29] : pair_old_second;
  assign front_tail_next = front_tail + 2'd1;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_front
      wire        entry_clk;
      wire        take_first;
      wire        take_second;
      reg  [28:0] data;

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

      assign front_entries[i*29 +: 29] = data;
    end
  endgenerate

  assign head_entry = front_entries[front_head*29 +: 29];
  assign front_read = (front_count != 3'd0) & ~write_pending & credit_room;

  // Keep the queue's empty and room flags in registers for the arbiter
  assign fifo_fill_next = fifo_fill + {8'd0, mark_push} - {8'd0, front_read};

  always @(posedge clk) begin
    if (!rst_n) begin
      front_count <= 3'd0;
      front_head <= 2'd0;
      front_tail <= 2'd0;
      fifo_fill <= 9'd0;
      fifo_empty <= 1'b1;
      arbiter_enable <= 1'b1;
    end else begin
      front_count <= front_count + {1'b0, front_writes} - {2'd0, front_read};
      front_head <= front_head + {1'b0, front_read};
      front_tail <= front_tail + front_writes;
      fifo_fill <= fifo_fill_next;
      fifo_empty <= (fifo_fill_next == 9'd0);
      arbiter_enable <= (fifo_fill_next < 9'd255);
    end
  end

  // Write the in-flight entry the cycle after the tag is taken
  assign take_now = tag_take & tag_avail_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      issue_time <= 16'd0;
    end else begin
      write_pending <= take_now;
      issue_time <= issue_time + 16'd1;
    end
  end

  assign write_load = take_now;

  qps_clock_gate u_write_gate (
    .clk     (clk),
    .en      (write_load),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always @(posedge write_clk) begin
    write_tag <= tag_next_q;
    write_conn <= tag_take_conn;
    write_port <= tag_take_port;
    write_pi <= tag_take_pi;
    write_time <= issue_time;
  end

  // Give the write priority over reads
  assign inflight_ce = write_pending | direct | front_read;
  assign inflight_addr = write_pending ? write_tag : (front_read ? head_entry[7:0] : winner_cpl[7:0]);
  assign inflight_wdata = {18'd0, write_time, write_pi, write_port, write_conn};

  qps_sram_256x64 u_inflight (
    .clk        (clk),
    .ce         (inflight_ce),
    .we         (write_pending),
    .addr       (inflight_addr),
    .wdata      (inflight_wdata),
    .rdata      (inflight_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[0])
  );

  // Load the check stage from the arbiter or the queue
  always @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_direct <= 1'b0;
    end else begin
      check_valid <= direct | front_read;
      check_direct <= direct;
    end
  end

  assign check_load = front_read | direct;

  qps_clock_gate u_check_gate (
    .clk     (clk),
    .en      (check_load),
    .test_en (scan_en),
    .gclk    (check_clk)
  );

  always @(posedge check_clk) begin
    if (front_read) begin
      check_stale <= head_entry[28];
      check_dup <= head_entry[27];
      check_port <= head_entry[26:24];
      check_conn <= head_entry[18:8];
      check_tag <= head_entry[7:0];
    end else begin
      check_stale <= winner_stale;
      check_dup <= 1'b0;
      check_port <= winner_port;
      check_conn <= winner_cpl[18:8];
      check_tag <= winner_cpl[7:0];
    end
  end

  // Check the tag, connection and port against the table. A duplicate read at
  // once can only follow a completion now in the done stage, whose free the
  // allocation bypass already shows, so only queued duplicates use their flag.
  assign check_allocated = tag_map[check_tag] & ~(done_free & (done_tag == check_tag));
  assign check_dup_now = check_direct ? mark_dup : check_dup;
  assign check_match = (inflight_rdata[10:0] == check_conn) & (inflight_rdata[13:11] == check_port);

  // Drop a queued duplicate only when the completion it followed returned credit
  // A completion whose tag was freed before its check records nothing, because the credit of the
  // duplicate that freed the tag must still drop the duplicates queued behind it.
  assign done_record = done_valid & ((~done_dup & done_allocated) | done_free);
  assign first_passed = (done_record & (done_tag == check_tag)) ? done_free : pass_map[check_tag];
  assign pass = check_valid & check_allocated & check_match & ~check_stale & ~(check_dup & first_passed);

  always @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_free <= 1'b0;
      done_dup <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      done_valid <= check_valid;
      done_free <= pass;
      done_dup <= check_valid & check_dup_now;
      drop_event <= check_valid & ~pass;
    end
  end

  assign done_tag_load = check_valid;

  qps_clock_gate u_done_tag_gate (
    .clk     (clk),
    .en      (done_tag_load),
    .test_en (scan_en),
    .gclk    (done_tag_clk)
  );

  always @(posedge done_tag_clk) begin
    done_tag <= check_tag;
    done_allocated <= check_allocated;
  end

  // Record the outcome for duplicates still queued behind it
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_pass_map
      wire        pass_load;
      wire        pass_clk;
      reg  [15:0] bits;
      integer     b;

      assign pass_load = done_record & (done_tag[7:4] == i);

      qps_clock_gate u_pass_map_gate (
        .clk     (clk),
        .en      (pass_load),
        .test_en (scan_en),
        .gclk    (pass_clk)
      );

      // The gate carries the group, so a bit needs only its index
      always @(posedge pass_clk) begin
        for (b = 0; b < 16; b = b + 1) begin
          if (done_tag[3:0] == b) begin
            bits[b] <= done_free;
          end
        end
      end

      assign pass_map[i*16 +: 16] = bits;
    end
  endgenerate

  assign ev_cpl_drop = drop_event;

  // Tell the scheduler of each tag that becomes free to offer
  // A duplicate that frees a tag held by a later completion leaves it held, and that completion
  // releases it once it is dropped.
  assign tag_release = (done_free & ~(done_dup & pending_map[done_tag]))
                     | (done_valid & ~done_dup & ~done_free & ~done_allocated);

  // Queue credits for the scheduler
  assign credit_room = ~credit_slots[2] & ~(credit_slots[1] & check_valid);
  assign credit_pop = credit_slots[0] & cr_ready;
  assign credit_kept = credit_pop ? {1'b0, credit_slots[2:1]} : credit_slots;
  assign credit_shifted = credit_pop ? {credit_entries[32:22], credit_entries[32:11]} : credit_entries;
  assign credit_push_at = {credit_kept[1] & ~credit_kept[2], credit_kept[0] & ~credit_kept[1], ~credit_kept[0]} & {3{pass}};

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_slots <= 3'd0;
    end else begin
      credit_slots <= credit_kept | credit_push_at;
    end
  end

  always @(posedge clk) begin
    for (n = 0; n < 3; n = n + 1) begin
      if (credit_pop | credit_push_at[n]) begin
        credit_entries[n*11 +: 11] <= credit_push_at[n] ? check_conn : credit_shifted[n*11 +: 11];
      end
    end
  end

  assign cr_valid = credit_slots[0];
  assign cr_conn = credit_entries[10:0];

  // Find the lowest free tag in two steps of sixteen. Tags with a completion
  // still queued are held back, so no queued completion meets a new owner.
  assign tag_busy = tag_map | pending_map;

  always @(*) begin
    for (n = 0; n < 16; n = n + 1) begin
      group_free[n] = ~(&tag_busy[n*16 +: 16]);
      group_index[n*4 +: 4] = lowest_index(~tag_busy[n*16 +: 16]);
    end
  end

  assign first_group = lowest_index(group_free);
  assign first_index = group_index[first_group*4 +: 4];

  // Hold the offered tag until it is taken
  // A completion for a free tag is dead and sets no pending bit, so it cannot take an offer back.
  always @(posedge clk) begin
    if (!rst_n) begin
      tag_avail_q <= 1'b0;
    end else if (tag_avail_q) begin
      if (take_now) begin
        tag_avail_q <= 1'b0;
      end
    end else begin
      tag_avail_q <= (group_free != 16'd0);
    end
  end

  // Load the next tag only while none is offered
  assign tag_next_load = ~rst_n | ~tag_avail_q;

  qps_clock_gate u_tag_next_gate (
    .clk     (clk),
    .en      (tag_next_load),
    .test_en (scan_en),
    .gclk    (tag_next_clk)
  );

  always @(posedge tag_next_clk) begin
    if (!rst_n) begin
      tag_next_q <= 8'd0;
    end else begin
      tag_next_q <= {first_group, first_index};
    end
  end

  assign tag_avail = tag_avail_q;
  assign tag_next = tag_next_q;

  // Mark taken tags and free the checked ones, sixteen tags to a gate
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_tag_map
      wire        tag_load;
      wire        tag_clk;
      reg  [15:0] bits;
      integer     b;

      assign tag_load = ~rst_n
                      | (take_now & (tag_next_q[7:4] == i))
                      | (done_free & (done_tag[7:4] == i));

      qps_clock_gate u_tag_map_gate (
        .clk     (clk),
        .en      (tag_load),
        .test_en (scan_en),
        .gclk    (tag_clk)
      );

      always @(posedge tag_clk) begin
        if (!rst_n) begin
          bits <= 16'd0;
        end else begin
          for (b = 0; b < 16; b = b + 1) begin
            if (take_now & (tag_next_q == i * 16 + b)) begin
              bits[b] <= 1'b1;
            end else if (done_free & (done_tag == i * 16 + b)) begin
              bits[b] <= 1'b0;
            end
          end
        end
      end

      assign tag_map[i*16 +: 16] = bits;
    end
  endgenerate

  // Count only when a take and a free do not meet
  assign free_count_load = ~rst_n | (take_now ^ done_free);

  qps_clock_gate u_free_count_gate (
    .clk     (clk),
    .en      (free_count_load),
    .test_en (scan_en),
    .gclk    (free_count_clk)
  );

  always @(posedge free_count_clk) begin
    if (!rst_n) begin
      free_count <= 9'd256;
    end else if (take_now) begin
      free_count <= free_count - 9'd1;
    end else begin
      free_count <= free_count + 9'd1;
    end
  end

  assign free_tags = free_count;

  assign idle = (input_full == 8'd0) & ~mark_valid & fifo_empty & ~check_valid & ~done_valid & (credit_slots == 3'd0) & ~write_pending & (free_count == 9'd256);

endmodule
