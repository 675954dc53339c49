// Queue manager

module qps_queue_mgr (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // enqueue port
    input  wire         enq_valid,
    output wire         enq_ready,
    input  wire [10:0]  enq_conn,
    input  wire [111:0] enq_desc,

    // activations
    output wire         act_valid,
    input  wire         act_ready,
    output wire [10:0]  act_conn,
    output wire [9:0]   act_slot,

    // dequeue requests and responses
    input  wire         deq_valid,
    input  wire [10:0]  deq_conn,
    input  wire [9:0]   deq_slot,
    output reg          deq_resp_valid,
    output reg  [111:0] deq_resp_desc,
    output reg  [9:0]   deq_resp_next,
    output reg          deq_resp_empty,

    // memory test
    input  wire         bist_busy,
    input  wire         bist_en,
    input  wire         bist_ce,
    input  wire         bist_we,
    input  wire [10:0]  bist_addr,
    input  wire         bist_data,
    input  wire         bist_cmp,
    input  wire         bist_clear,
    output wire [4:0]   bist_fail,

    // status and events
    output reg  [10:0]  free_slots,
    output reg          ev_db_pi_drop,
    output reg          sweep_done,
    output wire         idle
);

    localparam WRITE_DEPTH = 4;
    localparam REQUEST_DEPTH = 4;
    localparam CACHE_DEPTH = 8;

    integer i;
    genvar  e;

    // Enqueue context word: {spare, baseline set, tail 10, depth 11, producer index 16}

    // Sweep the table after reset

    reg  [10:0] sweep_count;
    wire        sweep_count_load = ~rst_n | ~sweep_done;
    wire        sweep_count_clock;

    qps_clock_gate u_sweep_count_gate (
        .clk     (clk),
        .en      (sweep_count_load),
        .test_en (scan_en),
        .gclk    (sweep_count_clock)
    );

    always @(posedge sweep_count_clock) begin
        if (!rst_n) begin
            sweep_count <= 11'd0;
        end else begin
            sweep_count <= sweep_count + 11'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_done <= 1'b0;
        end else if (!sweep_done) begin
            if (sweep_count == 11'd2047) begin
                sweep_done <= 1'b1;
            end
        end
    end

    wire run = sweep_done & ~bist_busy;

    // Context write queue, oldest first

    reg  [WRITE_DEPTH-1:0] write_valid;
    wire [10:0]            write_conn [0:WRITE_DEPTH-1];
    wire [38:0]            write_word [0:WRITE_DEPTH-1];
    wire                   write_push;
    wire [10:0]            write_push_conn;
    wire [38:0]            write_push_word;
    wire                   write_pop;

    // Force the queue out before it can overflow
    wire write_force = write_valid[WRITE_DEPTH-2];

    // Dequeue request queue

    reg  [REQUEST_DEPTH-1:0] request_valid;
    wire [10:0]              request_conn [0:REQUEST_DEPTH-1];
    wire [9:0]               request_slot [0:REQUEST_DEPTH-1];
    wire                     request_pop;

    // Enqueue stage and pool write registers

    reg         enq_stage_valid;
    reg [111:0] enq_stage_desc;
    reg [15:0]  enq_stage_pi_before;

    reg         desc_valid;
    reg [9:0]   desc_slot;
    reg [111:0] desc_data;

    // Link queue
    // Each entry rewrites the old tail's whole pool word with the new next pointer, since the pool has no write mask.
    // Only the head entry holds the old tail's descriptor, from its read to its write.
    reg [1:0]   link_valid;
    reg         link_phase_data;
    reg         link_phase_write;
    wire [9:0]  link_tail [0:1];
    wire [9:0]  link_next [0:1];
    reg [111:0] link_desc;

    // Free list
    wire [9:0] cache_slot [0:CACHE_DEPTH-1];
    reg [3:0]  cache_count;
    reg [10:0] fresh_count;
    reg [9:0]  list_head;
    reg [10:0] list_count;
    reg        refill_wait;
    reg        spill_valid;
    reg [9:0]  spill_slot;

    // Activation queue
    reg [1:0]  activation_valid;
    wire [10:0] activation_conn [0:1];
    wire [9:0]  activation_slot [0:1];

    // Dequeue stage
    reg        deq_stage_valid;
    reg [9:0]  deq_stage_slot;

    // Arbitrate the context port

    wire        request_head_valid = request_valid[0] | deq_valid;
    wire [10:0] request_head_conn = request_valid[0] ? request_conn[0] : deq_conn;
    wire [9:0]  request_head_slot = request_valid[0] ? request_slot[0] : deq_slot;

    // Hold a dequeue while its slot's descriptor write is still queued
    wire deq_blocked = desc_valid & (desc_slot == request_head_slot);

    // Hold dequeues while the free-pointer cache is nearly full
    wire cache_room = (cache_count <= 4'd6);

    wire deq_wants = run & request_head_valid & ~write_force & cache_room;
    wire deq_issue = deq_wants & ~deq_blocked;

    wire desc_free = ~desc_valid;
    wire link_room = ~link_valid[1];
    wire activation_room = ~activation_valid[1];
    wire cache_has_slot = (cache_count != 4'd0);

    // Registered conditions for taking an enqueue
    wire enq_open = ~enq_stage_valid & desc_free & link_room & activation_room & cache_has_slot;

    assign enq_ready = run & ~write_force & ~deq_wants & enq_open;

    wire enq_issue = enq_valid & enq_ready;

    // Write back in cycles that no read asks for, or when forced
    wire context_write = run & write_valid[0] & (write_force | (~(request_head_valid & cache_room) & ~(enq_valid & enq_open)));

    assign write_pop = context_write;

    wire        context_ce;
    wire        context_we;
    wire [10:0] context_addr;
    wire [38:0] context_wdata;
    wire [38:0] context_rdata;

    assign context_ce = ~sweep_done | deq_issue | enq_issue | context_write;
    assign context_we = ~sweep_done | context_write;
    assign context_addr = ~sweep_done ? sweep_count : (context_write ? write_conn[0] : (deq_issue ? request_head_conn : enq_conn));
    assign context_wdata = ~sweep_done ? 39'd0 : write_word[0];

    qps_sram_2048x39 u_enq_ctx (
        .clk        (clk),
        .ce         (context_ce),
        .we         (context_we),
        .addr       (context_addr),
        .wdata      (context_wdata),
        .rdata      (context_rdata),
        .bist_en    (bist_en),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_cmp   (bist_cmp),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[0])
    );

    // Context read bypass

    // Keep the address of each read, so the compares start from a register
    reg  [10:0] read_conn;
    wire        read_conn_load = context_ce & ~context_we;
    wire        read_conn_clock;

    qps_clock_gate u_read_conn_gate (
        .clk     (clk),
        .en      (read_conn_load),
        .test_en (scan_en),
        .gclk    (read_conn_clock)
    );

    always @(posedge read_conn_clock) begin
        read_conn <= context_addr;
    end

    reg [WRITE_DEPTH-1:0] write_hit;
    reg [WRITE_DEPTH-1:0] write_newest;
    reg [38:0]            bypass_word;

    // Take the newest queued write for the same connection ahead of the macro data
    always @(*) begin
        for (i = 0; i < WRITE_DEPTH; i = i + 1) begin
            write_hit[i] = write_valid[i] & (write_conn[i] == read_conn);
        end
        bypass_word = 39'd0;
        for (i = 0; i < WRITE_DEPTH; i = i + 1) begin
            write_newest[i] = write_hit[i] & ~(|(write_hit >> (i + 1)));
            bypass_word = bypass_word | ({39{write_newest[i]}} & write_word[i]);
        end
    end

    wire bypass_hit = |write_hit;
    wire [38:0] context_word = bypass_hit ? bypass_word : context_rdata;

    wire        word_baseline = context_word[37];
    wire [9:0]  word_tail = context_word[36:27];
    wire [10:0] word_depth = context_word[26:16];
    wire [15:0] word_pi = context_word[15:0];

    // Check the producer index and update the context

    wire        pi_ok = ~word_baseline | (word_pi == enq_stage_pi_before);
    wire        enq_accept = enq_stage_valid & pi_ok;
    wire        enq_drop = enq_stage_valid & ~pi_ok;
    wire [3:0]  cache_top = cache_count - 4'd1;
    wire [3:0]  cache_above = cache_count + 4'd1;
    wire [9:0]  allocated_slot = cache_slot[cache_top[2:0]];
    wire        enq_activate = enq_accept & (word_depth == 11'd0);
    wire        enq_link = enq_accept & (word_depth != 11'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            enq_stage_valid <= 1'b0;
        end else begin
            enq_stage_valid <= enq_issue;
        end
    end

    // Capture whatever the port offers; stage 1 uses it only after an issue
    wire enq_stage_load = enq_valid;
    wire enq_stage_clock;

    qps_clock_gate u_enq_stage_gate (
        .clk     (clk),
        .en      (enq_stage_load),
        .test_en (scan_en),
        .gclk    (enq_stage_clock)
    );

    always @(posedge enq_stage_clock) begin
        enq_stage_desc <= enq_desc;
        enq_stage_pi_before <= enq_desc[15:0] - 16'd1;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            ev_db_pi_drop <= 1'b0;
        end else begin
            ev_db_pi_drop <= enq_drop;
        end
    end

    // Update the depth and return the pool data

    always @(posedge clk) begin
        if (!rst_n) begin
            deq_stage_valid <= 1'b0;
        end else begin
            deq_stage_valid <= deq_issue;
        end
    end

    wire deq_stage_slot_load = request_head_valid;
    wire deq_stage_slot_clock;

    qps_clock_gate u_deq_stage_slot_gate (
        .clk     (clk),
        .en      (deq_stage_slot_load),
        .test_en (scan_en),
        .gclk    (deq_stage_slot_clock)
    );

    always @(posedge deq_stage_slot_clock) begin
        deq_stage_slot <= request_head_slot;
    end

    assign request_pop = deq_issue & request_valid[0];

    wire [511:0] pool_rdata;
    wire [127:0] deq_word = pool_rdata[deq_stage_slot[9:8]*128 +: 128];

    // Take a link still queued for the dequeued slot and drop its write
    // The link can lose the race to the pool, and its late write would land on a freed slot.
    wire [1:0] link_hit;
    assign link_hit[0] = deq_stage_valid & link_valid[0] & (link_tail[0] == deq_stage_slot);
    assign link_hit[1] = deq_stage_valid & link_valid[1] & (link_tail[1] == deq_stage_slot);

    wire [9:0] deq_next = link_hit[0] ? link_next[0] : (link_hit[1] ? link_next[1] : deq_word[121:112]);

    always @(posedge clk) begin
        if (!rst_n) begin
            deq_resp_valid <= 1'b0;
        end else begin
            deq_resp_valid <= deq_stage_valid;
        end
    end

    wire deq_resp_load = deq_stage_valid;
    wire deq_resp_clock;

    qps_clock_gate u_deq_resp_gate (
        .clk     (clk),
        .en      (deq_resp_load),
        .test_en (scan_en),
        .gclk    (deq_resp_clock)
    );

    always @(posedge deq_resp_clock) begin
        deq_resp_desc <= deq_word[111:0];
        deq_resp_next <= deq_next;
        deq_resp_empty <= (word_depth == 11'd1);
    end

    // Push and pop the context writes

    assign write_push = enq_accept | deq_stage_valid;
    assign write_push_conn = read_conn;
    assign write_push_word = deq_stage_valid ? {context_word[38:27], word_depth - 11'd1, word_pi}
                                     : {1'b0, 1'b1, allocated_slot, word_depth + 11'd1, enq_stage_desc[15:0]};

    reg [WRITE_DEPTH-1:0] write_valid_next;
    reg [2:0]             write_fill;

    always @(*) begin
        write_fill = 3'd0;
        for (i = 0; i < WRITE_DEPTH; i = i + 1) begin
            write_fill = write_fill + {2'd0, write_valid[i]};
        end
        if (write_pop) begin
            write_fill = write_fill - 3'd1;
        end
        write_valid_next = write_pop ? (write_valid >> 1) : write_valid;
        if (write_push) begin
            write_valid_next[write_fill[1:0]] = 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= {WRITE_DEPTH{1'b0}};
        end else begin
            write_valid <= write_valid_next;
        end
    end

    // Gate each entry on its own write
    wire [WRITE_DEPTH-1:0] write_load;

    generate
        for (e = 0; e < WRITE_DEPTH; e = e + 1) begin : g_write
            wire       take_push;
            wire       entry_clock;
            reg [10:0] conn;
            reg [38:0] word;

            assign take_push = write_push & (write_fill[1:0] == e);

            qps_clock_gate u_gate (
                .clk     (clk),
                .en      (write_load[e]),
                .test_en (scan_en),
                .gclk    (entry_clock)
            );

            if (e < WRITE_DEPTH - 1) begin : g_shift
                assign write_load[e] = write_pop | take_push;

                always @(posedge entry_clock) begin
                    conn <= take_push ? write_push_conn : write_conn[e+1];
                    word <= take_push ? write_push_word : write_word[e+1];
                end
            end else begin : g_last
                assign write_load[e] = take_push;

                always @(posedge entry_clock) begin
                    conn <= write_push_conn;
                    word <= write_push_word;
                end
            end

            assign write_conn[e] = conn;
            assign write_word[e] = word;
        end
    endgenerate

    // Push and pop the dequeue requests

    // Issue a request straight from the port when the queue is empty
    wire request_push = deq_valid & ~(deq_issue & ~request_valid[0]);

    reg [REQUEST_DEPTH-1:0] request_valid_next;
    reg [2:0]               request_fill;

    always @(*) begin
        request_fill = 3'd0;
        for (i = 0; i < REQUEST_DEPTH; i = i + 1) begin
            request_fill = request_fill + {2'd0, request_valid[i]};
        end
        if (request_pop) begin
            request_fill = request_fill - 3'd1;
        end
        request_valid_next = request_pop ? (request_valid >> 1) : request_valid;
        if (request_push) begin
            request_valid_next[request_fill[1:0]] = 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= {REQUEST_DEPTH{1'b0}};
        end else begin
            request_valid <= request_valid_next;
        end
    end

    // Gate each entry on its own write
    wire [REQUEST_DEPTH-1:0] request_load;

    generate
        for (e = 0; e < REQUEST_DEPTH; e = e + 1) begin : g_request
            wire       take_push;
            wire       entry_clock;
            reg [10:0] conn;
            reg [9:0]  slot;

            assign take_push = request_push & (request_fill[1:0] == e);

            qps_clock_gate u_gate (
                .clk     (clk),
                .en      (request_load[e]),
                .test_en (scan_en),
                .gclk    (entry_clock)
            );

            if (e < REQUEST_DEPTH - 1) begin : g_shift
                assign request_load[e] = request_pop | take_push;

                always @(posedge entry_clock) begin
                    conn <= take_push ? deq_conn : request_conn[e+1];
                    slot <= take_push ? deq_slot : request_slot[e+1];
                end
            end else begin : g_last
                assign request_load[e] = take_push;

                always @(posedge entry_clock) begin
                    conn <= deq_conn;
                    slot <= deq_slot;
                end
            end

            assign request_conn[e] = conn;
            assign request_slot[e] = slot;
        end
    endgenerate

    // Arbitrate the pool banks

    wire [1:0] deq_bank = request_head_slot[9:8];
    wire [1:0] desc_bank = desc_slot[9:8];
    wire [1:0] link_bank = link_tail[0][9:8];
    wire [1:0] list_bank = list_head[9:8];
    wire [1:0] spill_bank = spill_slot[9:8];

    wire link_wants_read = link_valid[0] & ~link_phase_data & ~link_phase_write;
    wire link_wants_write = link_valid[0] & link_phase_write;

    // Refill from the threaded list when the cache runs low
    wire refill_from_list = run & (cache_count <= 4'd2) & ~refill_wait & ~spill_valid & (list_count != 11'd0);
    wire refill_from_fresh = run & (cache_count <= 4'd2) & ~refill_wait & ~spill_valid & (list_count == 11'd0)
                             & (fresh_count != 11'd1024);

    wire [3:0] bank_deq;
    wire [3:0] bank_desc;
    wire [3:0] bank_link;
    wire [3:0] bank_refill;
    wire [3:0] bank_spill;
    wire [3:0] bank_busy;
    wire [3:0] desc_on_bank;
    wire [3:0] link_on_bank;
    wire [3:0] deq_on_bank;

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_bank_select
            assign bank_deq[n] = deq_issue & (deq_bank == n);
            assign desc_on_bank[n] = run & desc_valid & (desc_bank == n);
            assign bank_desc[n] = desc_on_bank[n] & ~bank_deq[n];
            assign deq_on_bank[n] = deq_wants & (deq_bank == n);
            assign link_on_bank[n] = run & (link_wants_read | link_wants_write) & (link_bank == n);
            assign bank_link[n] = link_on_bank[n] & ~deq_on_bank[n] & ~desc_on_bank[n];
            assign bank_refill[n] = refill_from_list & (list_bank == n) & ~deq_on_bank[n] & ~desc_on_bank[n] & ~link_on_bank[n];
            assign bank_spill[n] = run & spill_valid & (spill_bank == n) & ~deq_on_bank[n] & ~desc_on_bank[n] & ~link_on_bank[n];
            assign bank_busy[n] = bank_deq[n] | bank_desc[n] | bank_link[n] | bank_refill[n] | bank_spill[n];
        end
    endgenerate

    wire desc_write = |bank_desc;
    wire link_go = |bank_link;
    wire refill_read = |bank_refill;
    wire spill_write = |bank_spill;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_pool
            wire         bank_ce;
            wire         bank_we;
            wire [7:0]   bank_addr;
            wire [127:0] bank_wdata;

            assign bank_ce = bank_busy[b];
            assign bank_we = bank_desc[b] | (bank_link[b] & link_wants_write) | bank_spill[b];
            assign bank_addr = bank_deq[b] ? request_head_slot[7:0] :
                               (bank_desc[b] ? desc_slot[7:0] :
                               (bank_link[b] ? link_tail[0][7:0] :
                               (bank_refill[b] ? list_head[7:0] : spill_slot[7:0])));
            assign bank_wdata = bank_desc[b] ? {6'd0, 10'd0, desc_data} :
                                (bank_link[b] ? {6'd0, link_next[0], link_desc} :
                                {6'd0, list_head, 112'd0});

            qps_sram_256x128 u_bank (
                .clk        (clk),
                .ce         (bank_ce),
                .we         (bank_we),
                .addr       (bank_addr),
                .wdata      (bank_wdata),
                .rdata      (pool_rdata[b*128 +: 128]),
                .bist_en    (bist_en),
                .bist_ce    (bist_ce),
                .bist_we    (bist_we),
                .bist_addr  (bist_addr),
                .bist_data  (bist_data),
                .bist_cmp   (bist_cmp),
                .bist_clear (bist_clear),
                .bist_fail  (bist_fail[b+1])
            );
        end
    endgenerate

    // Hold the descriptor write

    always @(posedge clk) begin
        if (!rst_n) begin
            desc_valid <= 1'b0;
        end else if (enq_accept) begin
            desc_valid <= 1'b1;
        end else if (desc_write) begin
            desc_valid <= 1'b0;
        end
    end

    wire desc_load = enq_accept;
    wire desc_clock;

    qps_clock_gate u_desc_gate (
        .clk     (clk),
        .en      (desc_load),
        .test_en (scan_en),
        .gclk    (desc_clock)
    );

    always @(posedge desc_clock) begin
        desc_slot <= allocated_slot;
        desc_data <= enq_stage_desc;
    end

    // Advance the link queue

    // Retire the head entry after its write; drop entries whose slot a dequeue took
    wire       link_read_data = link_valid[0] & link_phase_data;
    wire       link_done = link_go & link_wants_write;
    wire [1:0] link_keep;
    assign link_keep[0] = link_valid[0] & ~link_hit[0] & ~link_done;
    assign link_keep[1] = link_valid[1] & ~link_hit[1];

    reg [1:0]   link_valid_next;
    reg         link_data_next;
    reg         link_write_next;

    always @(*) begin
        link_valid_next = 2'd0;
        link_data_next = 1'b0;
        link_write_next = 1'b0;

        // Advance the head entry
        if (link_keep[0]) begin
            link_valid_next[0] = 1'b1;
            link_data_next = link_go & link_wants_read;
            link_write_next = link_phase_write | link_read_data;
        end

        // Move the second entry up when the head leaves
        if (link_keep[1]) begin
            if (link_keep[0]) begin
                link_valid_next[1] = 1'b1;
            end else begin
                link_valid_next[0] = 1'b1;
            end
        end

        // Append a new link
        if (enq_link) begin
            if (link_valid_next[0]) begin
                link_valid_next[1] = 1'b1;
            end else begin
                link_valid_next[0] = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            link_valid <= 2'd0;
            link_phase_data <= 1'b0;
            link_phase_write <= 1'b0;
        end else begin
            link_valid <= link_valid_next;
            link_phase_data <= link_data_next;
            link_phase_write <= link_write_next;
        end
    end

    // Gate each entry on its own write
    wire [1:0] link_load;
    assign link_load[0] = ~link_keep[0] & (link_keep[1] | enq_link);
    assign link_load[1] = enq_link & (link_keep[0] | link_keep[1]);

    generate
        for (e = 0; e < 2; e = e + 1) begin : g_link
            wire      entry_clock;
            reg [9:0] tail;
            reg [9:0] next;

            qps_clock_gate u_gate (
                .clk     (clk),
                .en      (link_load[e]),
                .test_en (scan_en),
                .gclk    (entry_clock)
            );

            if (e == 0) begin : g_head
                always @(posedge entry_clock) begin
                    tail <= link_keep[1] ? link_tail[1] : word_tail;
                    next <= link_keep[1] ? link_next[1] : allocated_slot;
                end
            end else begin : g_second
                always @(posedge entry_clock) begin
                    tail <= word_tail;
                    next <= allocated_slot;
                end
            end

            assign link_tail[e] = tail;
            assign link_next[e] = next;
        end
    endgenerate

    // Take the old tail's descriptor when its read data returns to a kept head entry
    wire link_desc_load = link_keep[0] & link_read_data;
    wire link_desc_clock;

    qps_clock_gate u_link_desc_gate (
        .clk     (clk),
        .en      (link_desc_load),
        .test_en (scan_en),
        .gclk    (link_desc_clock)
    );

    always @(posedge link_desc_clock) begin
        link_desc <= pool_rdata[link_bank*128 +: 112];
    end

    // Update the free-pointer cache and the threaded free list
    // Slots unused since reset come from a counter, so the list needs no initialization.

    wire       slot_free = deq_stage_valid;
    wire       slot_alloc = enq_accept;
    wire       spill_take = run & (cache_count >= 4'd6) & ~spill_valid & ~refill_wait & ~slot_free & ~slot_alloc;
    wire       refill_push = refill_wait | refill_from_fresh;
    wire [9:0] refill_slot = refill_wait ? list_head : fresh_count[9:0];

    // At most one of free and allocate, and one of refill and spill, in a cycle
    wire cache_plus_two = slot_free & refill_push;
    wire cache_plus_one = (slot_free ^ refill_push) & ~slot_alloc;
    wire cache_minus_one = (slot_alloc & ~refill_push) | spill_take;

    always @(posedge clk) begin
        if (!rst_n) begin
            cache_count <= 4'd0;
        end else begin
            if (cache_plus_two) begin
                cache_count <= cache_count + 4'd2;
            end else if (cache_plus_one) begin
                cache_count <= cache_count + 4'd1;
            end else if (cache_minus_one) begin
                cache_count <= cache_count - 4'd1;
            end
        end
    end

    // Pop from the top and push above the new top
    // A refill beside an allocation takes the popped top, and one beside a free goes above the freed slot.
    wire [CACHE_DEPTH-1:0] cache_load;

    generate
        for (e = 0; e < CACHE_DEPTH; e = e + 1) begin : g_cache
            wire      take_free;
            wire      take_refill;
            wire      entry_clock;
            reg [9:0] slot;

            assign take_free = slot_free & ~(slot_alloc & refill_push) & (cache_count[2:0] == e);
            assign take_refill = refill_push & (slot_alloc ? (cache_top[2:0] == e) :
                                                (slot_free ? (cache_above[2:0] == e) : (cache_count[2:0] == e)));
            assign cache_load[e] = take_free | take_refill;

            qps_clock_gate u_gate (
                .clk     (clk),
                .en      (cache_load[e]),
                .test_en (scan_en),
                .gclk    (entry_clock)
            );

            always @(posedge entry_clock) begin
                slot <= take_free ? deq_stage_slot : refill_slot;
            end

            assign cache_slot[e] = slot;
        end
    endgenerate

    wire fresh_count_load = ~rst_n | refill_from_fresh;
    wire fresh_count_clock;

    qps_clock_gate u_fresh_count_gate (
        .clk     (clk),
        .en      (fresh_count_load),
        .test_en (scan_en),
        .gclk    (fresh_count_clock)
    );

    always @(posedge fresh_count_clock) begin
        if (!rst_n) begin
            fresh_count <= 11'd0;
        end else begin
            fresh_count <= fresh_count + 11'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            refill_wait <= 1'b0;
        end else begin
            refill_wait <= refill_read;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            spill_valid <= 1'b0;
        end else if (spill_take) begin
            spill_valid <= 1'b1;
        end else if (spill_write) begin
            spill_valid <= 1'b0;
        end
    end

    wire spill_slot_load = spill_take;
    wire spill_slot_clock;

    qps_clock_gate u_spill_slot_gate (
        .clk     (clk),
        .en      (spill_slot_load),
        .test_en (scan_en),
        .gclk    (spill_slot_clock)
    );

    always @(posedge spill_slot_clock) begin
        spill_slot <= cache_slot[cache_top[2:0]];
    end

    wire [10:0] list_count_up = list_count + 11'd1;
    wire [10:0] list_count_down = list_count - 11'd1;

    wire list_load = ~rst_n | refill_wait | spill_write;
    wire list_clock;

    qps_clock_gate u_list_gate (
        .clk     (clk),
        .en      (list_load),
        .test_en (scan_en),
        .gclk    (list_clock)
    );

    always @(posedge list_clock) begin
        if (!rst_n) begin
            list_head <= 10'd0;
            list_count <= 11'd0;
        end else if (refill_wait) begin
            list_head <= pool_rdata[list_bank*128 + 112 +: 10];
            list_count <= list_count_down;
        end else begin
            list_head <= spill_slot;
            list_count <= list_count_up;
        end
    end

    wire [10:0] free_slots_up = free_slots + 11'd1;
    wire [10:0] free_slots_down = free_slots - 11'd1;

    wire free_slots_load = ~rst_n | slot_free | slot_alloc;
    wire free_slots_clock;

    qps_clock_gate u_free_slots_gate (
        .clk     (clk),
        .en      (free_slots_load),
        .test_en (scan_en),
        .gclk    (free_slots_clock)
    );

    always @(posedge free_slots_clock) begin
        if (!rst_n) begin
            free_slots <= 11'd1024;
        end else if (slot_free) begin
            free_slots <= free_slots_up;
        end else begin
            free_slots <= free_slots_down;
        end
    end

    // Queue activations for the scheduler

    wire activation_pop = activation_valid[0] & act_ready;

    assign act_valid = activation_valid[0];
    assign act_conn = activation_conn[0];
    assign act_slot = activation_slot[0];

    always @(posedge clk) begin
        if (!rst_n) begin
            activation_valid <= 2'd0;
        end else if (activation_pop) begin
            activation_valid <= {enq_activate & activation_valid[1], activation_valid[1] | enq_activate};
        end else if (enq_activate) begin
            activation_valid <= {activation_valid[0], 1'b1};
        end
    end

    // Gate each entry on its own write
    wire [1:0] activation_load;
    assign activation_load[0] = activation_pop | (enq_activate & ~activation_valid[0]);
    assign activation_load[1] = activation_pop | (enq_activate & activation_valid[0]);

    generate
        for (e = 0; e < 2; e = e + 1) begin : g_activation
            wire       entry_clock;
            reg [10:0] conn;
            reg [9:0]  slot;

            qps_clock_gate u_gate (
                .clk     (clk),
                .en      (activation_load[e]),
                .test_en (scan_en),
                .gclk    (entry_clock)
            );

            if (e == 0) begin : g_head
                always @(posedge entry_clock) begin
                    conn <= (activation_pop & activation_valid[1]) ? activation_conn[1] : read_conn;
                    slot <= (activation_pop & activation_valid[1]) ? activation_slot[1] : allocated_slot;
                end
            end else begin : g_second
                always @(posedge entry_clock) begin
                    conn <= read_conn;
                    slot <= allocated_slot;
                end
            end

            assign activation_conn[e] = conn;
            assign activation_slot[e] = slot;
        end
    endgenerate

    // Report idle with every slot free

    assign idle = sweep_done & ~enq_stage_valid & ~deq_stage_valid & ~deq_resp_valid & ~(|request_valid) & ~(|write_valid)
                  & ~desc_valid & ~(|link_valid) & ~(|activation_valid) & ~spill_valid & ~refill_wait
                  & (free_slots == 11'd1024);

endmodule
