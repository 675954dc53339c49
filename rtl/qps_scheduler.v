// Active-ring scheduler

module qps_scheduler #(
    parameter GRANT_FIFO_DEPTH = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // configuration
    input  wire         cfg_grant_enable,
    input  wire [4:0]   cfg_default_limit,

    // activations
    input  wire         act_valid,
    output wire         act_ready,
    input  wire [10:0]  act_conn,
    input  wire [9:0]   act_slot,

    // dequeue requests and responses
    output reg          deq_valid,
    output reg  [10:0]  deq_conn,
    output reg  [9:0]   deq_slot,
    input  wire         deq_resp_valid,
    input  wire [111:0] deq_resp_desc,
    input  wire [9:0]   deq_resp_next,
    input  wire         deq_resp_empty,

    // tags and credit
    input  wire         tag_avail,
    input  wire [7:0]   tag_next,
    input  wire         tag_release,
    output wire         tag_take,
    output wire [10:0]  tag_take_conn,
    output wire [2:0]   tag_take_port,
    output wire [15:0]  tag_take_pi,
    input  wire         cr_valid,
    input  wire [10:0]  cr_conn,
    output wire         cr_ready,

    // grant ports
    output wire [7:0]   gnt_push,
    output wire [130:0] gnt_push_data,
    input  wire [7:0]   gnt_pop,

    // limit access
    input  wire         lim_req,
    input  wire         lim_write,
    input  wire [10:0]  lim_conn,
    input  wire [4:0]   lim_value,
    output reg          lim_ack,
    output reg  [1:0]   lim_rdata_state,
    output reg  [5:0]   lim_rdata_outstanding,
    output reg  [4:0]   lim_rdata_limit,

    // memory test
    input  wire         bist_busy,
    input  wire         bist_en,
    input  wire         bist_ce,
    input  wire         bist_we,
    input  wire [10:0]  bist_addr,
    input  wire         bist_data,
    input  wire         bist_cmp,
    input  wire         bist_clear,
    output wire [0:0]   bist_fail,

    // status and events
    output reg          ev_grant,
    output reg          ev_cpl_credit,
    output reg          ev_cpl_zero_drop,
    output reg          sweep_done,
    output wire         idle
);

    localparam WRITE_DEPTH = 6;
    localparam PENDING_DEPTH = 8;
    localparam FLIGHT_DEPTH = 4;
    localparam RESPONSE_DEPTH = 4;

    localparam STATE_IDLE = 2'd0;
    localparam STATE_PENDING = 2'd1;
    localparam STATE_RING = 2'd2;
    localparam STATE_PARKED = 2'd3;

    localparam ACTION_GRANT = 2'd0;
    localparam ACTION_PARK = 2'd1;
    localparam ACTION_PASS = 2'd2;

    localparam [3:0] CREDIT_FULL = GRANT_FIFO_DEPTH + 1;

    integer i;
    genvar  g;

    // Schedule word: {spare 4, successor round, state 2, ring link 11, limit-1 5, outstanding 6, head 10}

    // Sweep the table after reset

    reg  [10:0] sweep_count;
    wire        sweep_count_load = ~rst_n | ~sweep_done;
    wire        sweep_count_clk;

    qps_clock_gate u_sweep_count_gate (
        .clk     (clk),
        .en      (sweep_count_load),
        .test_en (scan_en),
        .gclk    (sweep_count_clk)
    );

    always @(posedge sweep_count_clk) begin
        if (!rst_n) begin
            sweep_count <= 11'd0;
        end else begin
            sweep_count <= sweep_count + 11'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_done <= 1'b0;
        end else if (!sweep_done && (sweep_count == 11'd2047)) begin
            sweep_done <= 1'b1;
        end
    end

    wire run = sweep_done & ~bist_busy;

    // State registers

    // Table writes, oldest first
    reg [WRITE_DEPTH-1:0] write_valid;
    reg [10:0]            write_conn [0:WRITE_DEPTH-1];
    reg [38:0]            write_word [0:WRITE_DEPTH-1];

    // Pending list, oldest first
    reg [3:0]               pending_count;
    reg [10:0]              pending_conn [0:PENDING_DEPTH-1];
    reg [9:0]               pending_slot [0:PENDING_DEPTH-1];
    reg [PENDING_DEPTH-1:0] pending_has_word;
    reg [38:0]              pending_word [0:PENDING_DEPTH-1];

    // Ring
    reg        head_valid;
    reg        head_wait;
    reg [10:0] head_conn;
    reg        head_round;
    reg [11:0] ring_count;
    reg [10:0] tail_conn;
    reg [38:0] tail_word;
    reg        round;
    reg        pending_phase;
    reg [3:0]  pending_budget;

    // Check stage of a selected connection
    reg        check_valid;
    reg        check_from_table;
    reg        check_from_ring;
    reg        check_use_slot;
    reg [10:0] check_conn;
    reg [9:0]  check_slot;
    reg [38:0] check_word;
    reg        check_join_round;

    // Connections waiting for resolution, oldest first
    reg  [FLIGHT_DEPTH-1:0] flight_valid;
    wire [10:0]             flight_conn [0:FLIGHT_DEPTH-1];
    wire [38:0]             flight_word [0:FLIGHT_DEPTH-1];
    wire [1:0]              flight_action [0:FLIGHT_DEPTH-1];
    reg  [FLIGHT_DEPTH-1:0] flight_join_round;

    // Dequeue responses, oldest first
    reg  [RESPONSE_DEPTH-1:0] response_valid;
    wire [111:0]              response_desc [0:RESPONSE_DEPTH-1];
    wire [9:0]                response_next [0:RESPONSE_DEPTH-1];
    reg  [RESPONSE_DEPTH-1:0] response_empty;

    // Unparked connection joining the ring through the table
    reg        join_valid;
    reg [10:0] join_conn;
    reg [38:0] join_word;

    // Wait lists of passed-over connections, one a port, threaded through the ring link
    wire [8:0]              wait_count [0:7];
    wire [7:0]              wait_head [0:7];
    wire [7:0]              wait_tail [0:7];
    wire [38:0]             wait_word [0:7];
    reg  [3:0]              wait_out [0:7];
    reg [PENDING_DEPTH-1:0] pending_returned;

    // Update stage for completions, limit accesses and returns
    reg        update_valid;
    reg        update_is_return;
    reg        update_is_limit;
    reg        update_urgent;
    reg [10:0] update_conn;
    reg        update_write;
    reg [4:0]  update_value;

    // Limit request
    reg        limit_taken;
    reg        limit_issued;
    reg [10:0] limit_conn;
    reg        limit_write;
    reg [4:0]  limit_value;
    reg [5:0]  limit_wait;
    reg        urgent_write;

    // Grant credits
    reg  [3:0]          credit [0:7];

    // Tags neither taken nor reserved by a selection
    reg  [8:0]          tag_room;

    // Count the connections in flight

    reg [3:0] flight_fill;

    always @(*) begin
        flight_fill = 4'd0;
        for (i = 0; i < FLIGHT_DEPTH; i = i + 1) begin
            flight_fill = flight_fill + {3'd0, flight_valid[i]};
        end
    end

    // Hold work on a connection whose grant is still being resolved
    // A completion or limit access waits rather than merge into a word whose state is not yet decided.
    wire [10:0] candidate_conn;
    reg         cr_busy;
    reg         limit_busy;
    reg         candidate_busy;
    reg         return_busy;
    wire [10:0] return_conn;

    always @(*) begin
        cr_busy = (check_valid & (check_conn == cr_conn)) | (join_valid & (join_conn == cr_conn)) | (update_valid & (update_conn == cr_conn));
        limit_busy = (check_valid & (check_conn == limit_conn)) | (join_valid & (join_conn == limit_conn)) | (update_valid & (update_conn == limit_conn));
        candidate_busy = (check_valid & (check_conn == candidate_conn)) | (join_valid & (join_conn == candidate_conn)) | (update_valid & (update_conn == candidate_conn));
        return_busy = update_valid & (update_conn == return_conn);
        for (i = 0; i < FLIGHT_DEPTH; i = i + 1) begin
            if (flight_valid[i] && (flight_conn[i] == cr_conn)) begin
                cr_busy = 1'b1;
            end
            if (flight_valid[i] && (flight_conn[i] == limit_conn)) begin
                limit_busy = 1'b1;
            end
            if (flight_valid[i] && (flight_conn[i] == candidate_conn)) begin
                candidate_busy = 1'b1;
            end
        end
    end

    // Arbitrate the schedule context port

    // Drain the queue from three entries on: two pushes a cycle and one urgent limit read still fit
    wire write_force = write_valid[2] | (urgent_write & write_valid[0]);

    wire limit_ready = run & limit_taken & ~limit_issued & ~limit_busy;
    wire limit_urgent = limit_ready & limit_wait[5];

    assign cr_ready = run & ~limit_urgent & ~write_force & ~(cr_valid & cr_busy);
    wire completion_read = cr_valid & cr_ready;

    // Return one waiting connection while its port has more free entries than returns under way
    // The choice is registered a cycle ahead; a port with a return in its read or update cycle sits out,
    // because its head moves only in the update cycle.
    reg  [7:0] return_want;
    reg  [2:0] return_port_next;
    reg        return_any_next;
    reg        return_any;
    reg  [2:0] return_port;
    wire       return_read;
    wire       update_return;
    wire [2:0] update_port;

    always @(*) begin
        return_any_next = 1'b0;
        return_port_next = 3'd0;
        for (i = 0; i < 8; i = i + 1) begin
            return_want[i] = (wait_count[i] != 9'd0) & (credit[i] > wait_out[i])
                             & ~(return_read & (return_port == i[2:0])) & ~(update_return & (update_port == i[2:0]));
        end
        for (i = 7; i >= 0; i = i - 1) begin
            if (return_want[i]) begin
                return_any_next = 1'b1;
                return_port_next = i[2:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            return_any <= 1'b0;
            return_port <= 3'd0;
        end else begin
            return_any <= return_any_next;
            return_port <= return_port_next;
        end
    end

    assign return_conn = {wait_head[return_port], return_port};

    assign return_read = run & return_any & ~limit_urgent & ~write_force & ~completion_read & ~return_busy & (pending_count <= 4'd5);

    // Declare the selection's table request
    wire  select_table_read;
    wire  select_take;

    wire limit_read = limit_urgent | (limit_ready & ~write_force & ~completion_read & ~return_read & ~select_take & ~write_valid[0]);
    wire context_write = run & write_valid[0] & ~limit_urgent & ~completion_read & ~return_read & ~(select_take & select_table_read) & ~limit_read;

    wire        context_ce = ~sweep_done | completion_read | return_read | (select_take & select_table_read) | limit_read | context_write;
    wire        context_we = ~sweep_done | context_write;
    wire [10:0] select_conn;
    wire [10:0] context_addr = ~sweep_done ? sweep_count :
                           (context_write ? write_conn[0] :
                           (limit_read ? limit_conn :
                           (completion_read ? cr_conn :
                           (return_read ? return_conn : select_conn))));
    wire [38:0] sweep_word = {4'd0, 1'b0, STATE_IDLE, 11'd0, cfg_default_limit, 6'd0, 10'd0};
    wire [38:0] context_wdata = ~sweep_done ? sweep_word : write_word[0];
    wire [38:0] context_rdata;

    qps_sram_2048x39 u_sched_ctx (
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

    // Read bypass

    // Keep the address of each table read, so the compares below start from a register
    reg  [10:0] read_conn;

    always @(posedge clk) begin
        if (context_ce & ~context_we) begin
            read_conn <= context_addr;
        end
    end

    reg [WRITE_DEPTH-1:0]   write_hit;
    reg [WRITE_DEPTH-1:0]   write_newest;
    reg [38:0]              write_match_word;
    reg [38:0]              live_word;
    reg                     read_in_tail;
    reg                     read_in_wait;
    reg                     read_in_pending;
    reg                     read_pending_listed;
    reg [PENDING_DEPTH-1:0] read_pending_hit;
    reg [PENDING_DEPTH-1:0] read_pending_any;

    // Match every register copy in parallel; a connection has at most one live copy
    always @(*) begin
        for (i = 0; i < WRITE_DEPTH; i = i + 1) begin
            write_hit[i] = write_valid[i] & (write_conn[i] == read_conn);
        end
        write_match_word = 39'd0;
        for (i = 0; i < WRITE_DEPTH; i = i + 1) begin
            write_newest[i] = write_hit[i] & ~(|(write_hit >> (i + 1)));
            write_match_word = write_match_word | ({39{write_newest[i]}} & write_word[i]);
        end
        for (i = 0; i < PENDING_DEPTH; i = i + 1) begin
            read_pending_any[i] = (i < pending_count) & (pending_conn[i] == read_conn);
            read_pending_hit[i] = read_pending_any[i] & pending_has_word[i];
        end
        read_pending_listed = |read_pending_any;
        read_in_pending = |read_pending_hit;
        read_in_wait = (wait_count[read_conn[2:0]] != 9'd0) & (wait_tail[read_conn[2:0]] == read_conn[10:3]);
        read_in_tail = (ring_count != 12'd0) & (tail_conn == read_conn);
        live_word = ({39{read_in_tail}} & tail_word) | ({39{read_in_wait}} & wait_word[read_conn[2:0]]);
        for (i = 0; i < PENDING_DEPTH; i = i + 1) begin
            live_word = live_word | ({39{read_pending_hit[i]}} & pending_word[i]);
        end
    end

    // Take a live register copy first, then the newest queued write, then the macro
    wire        live_hit = read_in_tail | read_in_wait | read_in_pending;
    wire        bypass_hit = live_hit | (|write_hit);
    wire [38:0] bypass_word = live_hit ? live_word : write_match_word;

    wire [38:0] read_word = bypass_hit ? bypass_word : context_rdata;

    wire [9:0]  read_head = read_word[9:0];
    wire [5:0]  read_outstanding = read_word[15:10];
    wire [4:0]  read_limit = read_word[20:16];
    wire [1:0]  read_state = read_word[33:32];

    // Update a word for a completion, limit access or return

    wire        update_completion = update_valid & ~update_is_limit & ~update_is_return;
    wire        update_limit_access = update_valid & update_is_limit;
    assign update_return = update_valid & update_is_return;
    assign update_port = update_conn[2:0];
    wire        update_zero = update_completion & (read_outstanding == 6'd0);
    wire        update_credit = update_completion & ~update_zero;
    wire [5:0]  update_outstanding = update_credit ? (read_outstanding - 6'd1) : read_outstanding;
    wire [4:0]  update_new_limit = (update_limit_access & update_write) ? update_value : read_limit;
    wire        update_changes = update_credit | (update_limit_access & update_write);
    wire        update_in_table = ~read_in_tail & ~read_in_pending & ~read_in_wait;
    wire        update_unpark = update_return | (update_changes & update_in_table & (read_state == STATE_PARKED) & (update_outstanding <= {1'b0, update_new_limit}));
    wire [38:0] update_word = {read_word[38:35], read_word[34], (update_unpark ? STATE_PENDING : read_state), read_word[31:21],
                          update_new_limit, update_outstanding, read_head};

    // Decide a change to a live copy from the live word alone
    // Wherever a live copy is hit, the read word is the live word, so this equals update_changes there.
    // The clock-gate enables of the live copies use it to stay clear of the macro's read data.
    wire        live_credit = update_completion & (live_word[15:10] != 6'd0);
    wire        live_changes = live_credit | (update_limit_access & update_write);

    // Send an unparked connection to the pending list, or through the table when it is full
    wire        act_push;
    wire        update_to_pending = update_unpark & ((pending_count + {3'd0, act_push}) <= 4'd7);
    wire        update_to_join = update_unpark & ~update_to_pending;
    wire        update_to_table = update_changes & update_in_table & ~update_unpark;
    wire        update_to_tail = update_changes & read_in_tail;
    wire        update_to_wait = update_changes & read_in_wait;
    wire        update_to_list = update_changes & read_in_pending;

    always @(posedge clk) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= completion_read | limit_read | return_read;
        end
    end

    always @(posedge clk) begin
        if (completion_read | limit_read | return_read) begin
            update_is_limit <= limit_read;
            update_is_return <= return_read;
            update_urgent <= limit_urgent;
            update_conn <= limit_read ? limit_conn : (return_read ? return_conn : cr_conn);
            update_write <= limit_write;
            update_value <= limit_value;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            ev_cpl_credit <= 1'b0;
            ev_cpl_zero_drop <= 1'b0;
        end else begin
            ev_cpl_credit <= update_credit;
            ev_cpl_zero_drop <= update_zero;
        end
    end

    // Take and answer limit accesses

    always @(posedge clk) begin
        if (!rst_n) begin
            limit_taken <= 1'b0;
            limit_issued <= 1'b0;
            lim_ack <= 1'b0;
            limit_wait <= 6'd0;
        end else begin
            if (lim_req & ~limit_taken & ~lim_ack & run) begin
                limit_taken <= 1'b1;
                limit_wait <= 6'd0;
            end else if (limit_taken & ~limit_issued & ~limit_wait[5]) begin
                limit_wait <= limit_wait + 6'd1;
            end
            if (limit_read) begin
                limit_issued <= 1'b1;
            end
            if (update_limit_access) begin
                limit_taken <= 1'b0;
                limit_issued <= 1'b0;
                lim_ack <= 1'b1;
            end else if (lim_ack & ~lim_req) begin
                lim_ack <= 1'b0;
            end
        end
    end

    // Capture a new request until the core takes it
    wire limit_load = lim_req & ~limit_taken & ~lim_ack;
    wire limit_clk;

    qps_clock_gate u_limit_gate (
        .clk     (clk),
        .en      (limit_load),
        .test_en (scan_en),
        .gclk    (limit_clk)
    );

    always @(posedge limit_clk) begin
        limit_conn <= lim_conn;
        limit_write <= lim_write;
        limit_value <= lim_value;
    end

    // Report a listed connection as pending and the tail as on the ring
    wire lim_rdata_load = update_limit_access;
    wire lim_rdata_clk;

    qps_clock_gate u_lim_rdata_gate (
        .clk     (clk),
        .en      (lim_rdata_load),
        .test_en (scan_en),
        .gclk    (lim_rdata_clk)
    );

    always @(posedge lim_rdata_clk) begin
        lim_rdata_outstanding <= read_outstanding;
        lim_rdata_limit <= update_new_limit;
        if (read_pending_listed) begin
            lim_rdata_state <= STATE_PENDING;
        end else if (read_in_tail) begin
            lim_rdata_state <= STATE_RING;
        end else begin
            lim_rdata_state <= update_unpark ? STATE_PENDING : read_state;
        end
    end

    // Give the urgent limit write top priority until the queue has drained
    always @(posedge clk) begin
        if (!rst_n) begin
            urgent_write <= 1'b0;
        end else if (update_limit_access & update_urgent & update_to_table) begin
            urgent_write <= 1'b1;
        end else if (~write_valid[1]) begin
            urgent_write <= 1'b0;
        end
    end

    // Resolve the oldest connection in flight

    wire         response_head_valid = response_valid[0] | deq_resp_valid;
    wire [111:0] response_head_desc = response_valid[0] ? response_desc[0] : deq_resp_desc;
    wire [9:0]   response_head_next = response_valid[0] ? response_next[0] : deq_resp_next;
    wire         response_head_empty = response_valid[0] ? response_empty[0] : deq_resp_empty;

    wire [10:0]  resolve_conn = flight_conn[0];
    wire [38:0]  resolve_word = flight_word[0];
    wire [1:0]   resolve_action = flight_action[0];
    wire [2:0]   resolve_port = resolve_conn[2:0];

    wire         resolve_grant_ready = flight_valid[0] & (resolve_action == ACTION_GRANT) & response_head_valid & tag_avail;
    wire         resolve_other_ready = flight_valid[0] & (resolve_action != ACTION_GRANT);

    // Serve a joining connection first; it needs neither tag nor response
    wire         resolve_join = join_valid;
    wire         resolve_grant = ~resolve_join & resolve_grant_ready;
    wire         resolve_other = ~resolve_join & resolve_other_ready;
    wire         flight_pop = resolve_grant | resolve_other;
    wire         response_pop = resolve_grant;

    wire [38:0]  grant_word = {resolve_word[38:10], 10'd0} | {29'd0, response_head_next};
    wire         grant_empty = response_head_empty;
    wire         grant_park = resolve_word[15:10] > {1'b0, resolve_word[20:16]};

    wire         resolve_idle_write = resolve_grant & grant_empty;
    wire         resolve_park_write = (resolve_grant & ~grant_empty & grant_park) | (resolve_other & (resolve_action == ACTION_PARK));
    wire         resolve_append = resolve_join | (resolve_grant & ~grant_empty & ~grant_park);
    wire         resolve_wait = resolve_other & (resolve_action == ACTION_PASS);

    // Link a passed-over connection behind its port's wait tail
    wire         wait_pop = update_return & (update_port == resolve_port);
    wire         wait_link = resolve_wait & (wait_count[resolve_port] != 9'd0) & ~(wait_pop & (wait_count[resolve_port] == 9'd1));
    wire [38:0]  wait_word_live = (update_to_wait & (update_port == resolve_port)) ? update_word : wait_word[resolve_port];
    wire [38:0]  wait_linked = {wait_word_live[38:32], resolve_conn, wait_word_live[20:0]};
    wire [38:0]  wait_entry = {resolve_word[38:34], STATE_RING, resolve_word[31:0]};

    wire [10:0]  append_conn = resolve_join ? join_conn : resolve_conn;
    wire [38:0]  append_base = resolve_join ? join_word : (resolve_grant ? grant_word : resolve_word);
    wire [38:0]  append_word = {append_base[38:34], STATE_RING, append_base[31:0]};
    wire         append_round = resolve_join ? ~round : flight_join_round[0];

    wire [38:0]  table_word_base = resolve_grant ? grant_word : resolve_word;
    wire [38:0]  table_word = {table_word_base[38:34], (resolve_idle_write ? STATE_IDLE : STATE_PARKED), table_word_base[31:0]};

    // Apply a same-cycle completion or limit change to the tail word first
    wire [38:0]  tail_word_live = update_to_tail ? update_word : tail_word;
    wire [38:0]  tail_linked = {tail_word_live[38:35], append_round, tail_word_live[33:32], append_conn, tail_word_live[20:0]};
    wire         append_to_empty = resolve_append & (ring_count == 12'd0);

    // Push the grant and take the tag
    assign gnt_push = resolve_grant ? (8'd1 << resolve_port) : 8'd0;
    assign gnt_push_data = {tag_next, resolve_conn, response_head_desc};
    assign tag_take = resolve_grant;
    assign tag_take_conn = resolve_conn;
    assign tag_take_port = resolve_port;
    assign tag_take_pi = response_head_desc[15:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            ev_grant <= 1'b0;
        end else begin
            ev_grant <= resolve_grant;
        end
    end

    // Select the next connection

    wire       pending_any = (pending_count != 4'd0);
    wire       round_over = head_valid & (head_round != round);
    wire       slots_free = ({3'd0, check_valid} + flight_fill) < 4'd4;
    wire       select_ok = run & cfg_grant_enable & ~head_wait & slots_free & (tag_room != 9'd0);

    // Serve the pending list after each round, and whenever the ring is empty
    wire       want_pending = pending_phase ? (pending_any & (pending_budget != 4'd0)) : (~head_valid & (ring_count == 12'd0) & pending_any);
    wire       want_ring = ~pending_phase & head_valid & (~round_over | ~pending_any);
    wire       start_pending = ~pending_phase & round_over & pending_any & select_ok;
    wire       end_pending = pending_phase & (~pending_any | (pending_budget == 4'd0));

    wire       ring_single = (ring_count == 12'd1);
    assign candidate_conn = want_ring ? head_conn : pending_conn[0];
    wire       candidate_table = want_ring ? ~ring_single : ~pending_has_word[0];

    // Hold a candidate that any other stage touches in this cycle
    wire       candidate_conflict = candidate_busy | (completion_read & (cr_conn == candidate_conn))
                               | (limit_urgent & (limit_conn == candidate_conn))
                               | (want_ring & ring_single & resolve_append);
    wire       candidate_port_ok = ~candidate_table | (~limit_urgent & ~write_force & ~completion_read & ~return_read);

    assign select_take = select_ok & (want_ring | want_pending) & ~candidate_conflict & candidate_port_ok;
    assign select_table_read = candidate_table;
    assign select_conn = candidate_conn;

    wire       select_ring = select_take & want_ring;
    wire       select_pending = select_take & ~want_ring;
    wire       select_join_round = want_ring ? ~head_round : ~round;

    always @(posedge clk) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= select_take;
        end
    end

    // Capture the selected connection
    wire check_load = select_take;
    wire check_clk;

    qps_clock_gate u_check_gate (
        .clk     (clk),
        .en      (check_load),
        .test_en (scan_en),
        .gclk    (check_clk)
    );

    always @(posedge check_clk) begin
        check_from_table <= candidate_table;
        check_from_ring <= want_ring & ~ring_single;
        check_use_slot <= ~want_ring;
        check_conn <= candidate_conn;
        check_slot <= pending_slot[0];
        check_word <= want_ring ? tail_word : pending_word[0];
        check_join_round <= select_join_round;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            round <= 1'b0;
            pending_phase <= 1'b0;
            pending_budget <= 4'd0;
        end else begin
            if (select_ring & round_over) begin
                round <= head_round;
            end
            if (start_pending) begin
                pending_phase <= 1'b1;
                pending_budget <= pending_count;
            end else if (end_pending) begin
                pending_phase <= 1'b0;
                round <= ~round;
            end else if (select_pending & pending_phase) begin
                pending_budget <= pending_budget - 4'd1;
            end
        end
    end

    // Check the limit and the port credit, then choose the action

    wire [38:0] check_word_now = check_from_table ? read_word : check_word;
    wire [9:0]  check_head = check_use_slot ? check_slot : check_word_now[9:0];
    wire [5:0]  check_outstanding = check_word_now[15:10];
    wire [4:0]  check_limit = check_word_now[20:16];
    wire [2:0]  check_port = check_conn[2:0];
    wire        check_eligible = check_outstanding <= {1'b0, check_limit};
    wire        check_has_credit = (credit[check_port] != 4'd0);
    wire        check_grant = check_valid & check_eligible & check_has_credit;
    wire [1:0]  check_action = ~check_eligible ? ACTION_PARK : (check_has_credit ? ACTION_GRANT : ACTION_PASS);
    wire [5:0]  check_new_outstanding = check_grant ? (check_outstanding + 6'd1) : check_outstanding;
    wire [38:0] check_new_word = {check_word_now[38:16], check_new_outstanding, check_head};

    always @(posedge clk) begin
        if (!rst_n) begin
            deq_valid <= 1'b0;
        end else begin
            deq_valid <= check_grant;
        end
    end

    always @(posedge clk) begin
        if (check_grant) begin
            deq_conn <= check_conn;
            deq_slot <= check_head;
        end
    end

    // Update the ring head, tail and count

    wire [11:0] ring_count_up = ring_count + 12'd1;
    wire [11:0] ring_count_down = ring_count - 12'd1;

    wire head_from_check = check_valid & check_from_ring;

    // Count an append or a selection from the ring; both together leave the count as it is
    wire ring_count_load = ~rst_n | (resolve_append ^ select_ring);
    wire ring_count_clk;

    qps_clock_gate u_ring_count_gate (
        .clk     (clk),
        .en      (ring_count_load),
        .test_en (scan_en),
        .gclk    (ring_count_clk)
    );

    always @(posedge ring_count_clk) begin
        if (!rst_n) begin
            ring_count <= 12'd0;
        end else begin
            ring_count <= resolve_append ? ring_count_up : ring_count_down;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            head_wait <= 1'b0;
        end else begin
            if (select_ring) begin
                head_valid <= 1'b0;
                head_wait <= ~ring_single;
            end else if (head_from_check) begin
                head_valid <= 1'b1;
                head_wait <= 1'b0;
            end else if (append_to_empty) begin
                head_valid <= 1'b1;
            end
        end
    end

    // Load the head from the checked word or from an append to the empty ring
    wire head_conn_load = ~rst_n | (~select_ring & (head_from_check | append_to_empty));
    wire head_conn_clk;

    qps_clock_gate u_head_conn_gate (
        .clk     (clk),
        .en      (head_conn_load),
        .test_en (scan_en),
        .gclk    (head_conn_clk)
    );

    always @(posedge head_conn_clk) begin
        if (!rst_n) begin
            head_conn <= 11'd0;
            head_round <= 1'b0;
        end else if (head_from_check) begin
            head_conn <= check_word_now[31:21];
            head_round <= check_word_now[34];
        end else begin
            head_conn <= append_conn;
            head_round <= append_round;
        end
    end

    // Load the tail connection on each append
    wire tail_conn_load = ~rst_n | resolve_append;
    wire tail_conn_clk;

    qps_clock_gate u_tail_conn_gate (
        .clk     (clk),
        .en      (tail_conn_load),
        .test_en (scan_en),
        .gclk    (tail_conn_clk)
    );

    always @(posedge tail_conn_clk) begin
        if (!rst_n) begin
            tail_conn <= 11'd0;
        end else begin
            tail_conn <= append_conn;
        end
    end

    // Load the tail word on an append, or on a change to the tail's connection
    wire tail_word_load = resolve_append | (live_changes & read_in_tail);
    wire tail_word_clk;

    qps_clock_gate u_tail_word_gate (
        .clk     (clk),
        .en      (tail_word_load),
        .test_en (scan_en),
        .gclk    (tail_word_clk)
    );

    always @(posedge tail_word_clk) begin
        tail_word <= resolve_append ? append_word : update_word;
    end

    // Hold a connection joining through the table

    always @(posedge clk) begin
        if (!rst_n) begin
            join_valid <= 1'b0;
        end else begin
            join_valid <= update_to_join;
        end
    end

    always @(posedge clk) begin
        if (update_to_join) begin
            join_conn <= update_conn;
            join_word <= update_word;
        end
    end

    // Queue the table writes

    wire        write_push_a = update_to_table;
    wire [10:0] write_conn_a = update_conn;
    wire [38:0] write_word_a = update_word;
    wire        write_push_b = resolve_idle_write | resolve_park_write | (resolve_append & ~append_to_empty) | wait_link;
    wire [10:0] write_conn_b = resolve_append ? tail_conn : (resolve_wait ? {wait_tail[resolve_port], resolve_port} : resolve_conn);
    wire [38:0] write_word_b = resolve_append ? tail_linked : (resolve_wait ? wait_linked : table_word);

    reg [WRITE_DEPTH-1:0] write_valid_next;
    reg [3:0]             write_fill;
    reg [10:0]            write_conn_next [0:WRITE_DEPTH-1];
    reg [38:0]            write_word_next [0:WRITE_DEPTH-1];

    always @(*) begin
        write_fill = 4'd0;
        for (i = 0; i < WRITE_DEPTH; i = i + 1) begin
            write_fill = write_fill + {3'd0, write_valid[i]};
        end
        for (i = 0; i < WRITE_DEPTH; i = i + 1) begin
            write_conn_next[i] = write_conn[i];
            write_word_next[i] = write_word[i];
        end
        write_valid_next = write_valid;
        if (context_write) begin
            for (i = 0; i < WRITE_DEPTH - 1; i = i + 1) begin
                write_conn_next[i] = write_conn[i+1];
                write_word_next[i] = write_word[i+1];
            end
            write_valid_next = write_valid >> 1;
            write_fill = write_fill - 4'd1;
        end
        // Resolution first: its push is known early, the update stage's late; the two never share a connection
        if (write_push_b) begin
            write_conn_next[write_fill[2:0]] = write_conn_b;
            write_word_next[write_fill[2:0]] = write_word_b;
            write_valid_next[write_fill[2:0]] = 1'b1;
            write_fill = write_fill + 4'd1;
        end
        if (write_push_a) begin
            write_conn_next[write_fill[2:0]] = write_conn_a;
            write_word_next[write_fill[2:0]] = write_word_a;
            write_valid_next[write_fill[2:0]] = 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= {WRITE_DEPTH{1'b0}};
        end else begin
            write_valid <= write_valid_next;
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < WRITE_DEPTH; i = i + 1) begin
            write_conn[i] <= write_conn_next[i];
            write_word[i] <= write_word_next[i];
        end
    end

    // Update the pending list

    // Hold an activation while the list is full; an unpark that finds no room joins through the table
    assign act_ready = run & (pending_count != 4'd8);
    assign act_push = act_valid & act_ready;

    reg [3:0]               pending_count_next;
    reg [10:0]              pending_conn_next [0:PENDING_DEPTH-1];
    reg [9:0]               pending_slot_next [0:PENDING_DEPTH-1];
    reg [PENDING_DEPTH-1:0] pending_has_word_next;
    reg [PENDING_DEPTH-1:0] pending_returned_next;
    reg [38:0]              pending_word_next [0:PENDING_DEPTH-1];

    always @(*) begin
        pending_count_next = pending_count;
        pending_has_word_next = pending_has_word;
        pending_returned_next = pending_returned;
        for (i = 0; i < PENDING_DEPTH; i = i + 1) begin
            pending_conn_next[i] = pending_conn[i];
            pending_slot_next[i] = pending_slot[i];
            pending_word_next[i] = pending_word[i];
            if (update_to_list && read_pending_hit[i]) begin
                pending_word_next[i] = update_word;
            end
        end
        if (select_pending) begin
            for (i = 0; i < PENDING_DEPTH - 1; i = i + 1) begin
                pending_conn_next[i] = pending_conn_next[i+1];
                pending_slot_next[i] = pending_slot_next[i+1];
                pending_word_next[i] = pending_word_next[i+1];
            end
            pending_has_word_next = pending_has_word >> 1;
            pending_returned_next = pending_returned >> 1;
            pending_count_next = pending_count_next - 4'd1;
        end
        if (act_push) begin
            pending_conn_next[pending_count_next[2:0]] = act_conn;
            pending_slot_next[pending_count_next[2:0]] = act_slot;
            pending_has_word_next[pending_count_next[2:0]] = 1'b0;
            pending_returned_next[pending_count_next[2:0]] = 1'b0;
            pending_count_next = pending_count_next + 4'd1;
        end
        if (update_to_pending) begin
            pending_conn_next[pending_count_next[2:0]] = update_conn;
            pending_slot_next[pending_count_next[2:0]] = read_head;
            pending_has_word_next[pending_count_next[2:0]] = 1'b1;
            pending_returned_next[pending_count_next[2:0]] = update_return;
            pending_word_next[pending_count_next[2:0]] = update_word;
            pending_count_next = pending_count_next + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pending_count <= 4'd0;
            pending_has_word <= {PENDING_DEPTH{1'b0}};
            pending_returned <= {PENDING_DEPTH{1'b0}};
        end else begin
            pending_count <= pending_count_next;
            pending_has_word <= pending_has_word_next;
            pending_returned <= pending_returned_next;
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < PENDING_DEPTH; i = i + 1) begin
            pending_conn[i] <= pending_conn_next[i];
            pending_slot[i] <= pending_slot_next[i];
            pending_word[i] <= pending_word_next[i];
        end
    end

    // Update the flight list

    reg [FLIGHT_DEPTH-1:0] flight_valid_next;
    reg [FLIGHT_DEPTH-1:0] flight_join_round_next;
    reg [3:0]              flight_put;

    always @(*) begin
        flight_put = flight_fill;
        flight_valid_next = flight_valid;
        flight_join_round_next = flight_join_round;
        if (flight_pop) begin
            flight_valid_next = flight_valid >> 1;
            flight_join_round_next = flight_join_round >> 1;
            flight_put = flight_put - 4'd1;
        end
        if (check_valid) begin
            flight_valid_next[flight_put[1:0]] = 1'b1;
            flight_join_round_next[flight_put[1:0]] = check_join_round;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            flight_valid <= {FLIGHT_DEPTH{1'b0}};
        end else begin
            flight_valid <= flight_valid_next;
        end
    end

    always @(posedge clk) begin
        flight_join_round <= flight_join_round_next;
    end

    // Load an entry from the check on a push, or from the entry above on a shift
    reg [FLIGHT_DEPTH-1:0] flight_push_here;
    reg [FLIGHT_DEPTH-1:0] flight_load;
    reg [10:0]             flight_conn_next [0:FLIGHT_DEPTH-1];
    reg [38:0]             flight_word_next [0:FLIGHT_DEPTH-1];
    reg [1:0]              flight_action_next [0:FLIGHT_DEPTH-1];

    always @(*) begin
        for (i = 0; i < FLIGHT_DEPTH; i = i + 1) begin
            flight_push_here[i] = check_valid & (flight_put[1:0] == i[1:0]);
            flight_load[i] = flight_push_here[i] | (flight_pop & (i < FLIGHT_DEPTH - 1));
            flight_conn_next[i] = check_conn;
            flight_word_next[i] = check_new_word;
            flight_action_next[i] = check_action;
        end
        for (i = 0; i < FLIGHT_DEPTH - 1; i = i + 1) begin
            if (!flight_push_here[i]) begin
                flight_conn_next[i] = flight_conn[i+1];
                flight_word_next[i] = flight_word[i+1];
                flight_action_next[i] = flight_action[i+1];
            end
        end
    end

    // Store each entry behind its own clock gate
    generate
        for (g = 0; g < FLIGHT_DEPTH; g = g + 1) begin : g_flight
            wire        entry_clk;
            reg  [10:0] conn;
            reg  [38:0] word;
            reg  [1:0]  action;

            qps_clock_gate u_gate (
                .clk     (clk),
                .en      (flight_load[g]),
                .test_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                conn <= flight_conn_next[g];
                word <= flight_word_next[g];
                action <= flight_action_next[g];
            end

            assign flight_conn[g] = conn;
            assign flight_word[g] = word;
            assign flight_action[g] = action;
        end
    endgenerate

    // Queue the dequeue responses

    // Take a response straight from the port when the queue is empty
    wire response_push = deq_resp_valid & ~(response_pop & ~response_valid[0]);
    wire response_shift = response_pop & response_valid[0];

    reg [RESPONSE_DEPTH-1:0] response_valid_next;
    reg [RESPONSE_DEPTH-1:0] response_empty_next;
    reg [3:0]                response_put;

    always @(*) begin
        response_put = 4'd0;
        for (i = 0; i < RESPONSE_DEPTH; i = i + 1) begin
            response_put = response_put + {3'd0, response_valid[i]};
        end
        response_valid_next = response_valid;
        response_empty_next = response_empty;
        if (response_shift) begin
            response_valid_next = response_valid >> 1;
            response_empty_next = response_empty >> 1;
            response_put = response_put - 4'd1;
        end
        if (response_push) begin
            response_valid_next[response_put[1:0]] = 1'b1;
            response_empty_next[response_put[1:0]] = deq_resp_empty;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            response_valid <= {RESPONSE_DEPTH{1'b0}};
        end else begin
            response_valid <= response_valid_next;
        end
    end

    always @(posedge clk) begin
        response_empty <= response_empty_next;
    end

    // Load an entry from the port on a push, or from the entry above on a shift
    reg [RESPONSE_DEPTH-1:0] response_push_here;
    reg [RESPONSE_DEPTH-1:0] response_load;
    reg [111:0]              response_desc_next [0:RESPONSE_DEPTH-1];
    reg [9:0]                response_next_next [0:RESPONSE_DEPTH-1];

    always @(*) begin
        for (i = 0; i < RESPONSE_DEPTH; i = i + 1) begin
            response_push_here[i] = response_push & (response_put[1:0] == i[1:0]);
            response_load[i] = response_push_here[i] | (response_shift & (i < RESPONSE_DEPTH - 1));
            response_desc_next[i] = deq_resp_desc;
            response_next_next[i] = deq_resp_next;
        end
        for (i = 0; i < RESPONSE_DEPTH - 1; i = i + 1) begin
            if (!response_push_here[i]) begin
                response_desc_next[i] = response_desc[i+1];
                response_next_next[i] = response_next[i+1];
            end
        end
    end

    // Store each entry behind its own clock gate
    generate
        for (g = 0; g < RESPONSE_DEPTH; g = g + 1) begin : g_response
            wire         entry_clk;
            reg  [111:0] desc;
            reg  [9:0]   next;

            qps_clock_gate u_gate (
                .clk     (clk),
                .en      (response_load[g]),
                .test_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                desc <= response_desc_next[g];
                next <= response_next_next[g];
            end

            assign response_desc[g] = desc;
            assign response_next[g] = next;
        end
    endgenerate

    // Update the wait lists

    // A return leaves the count of returns under way when its connection leaves the pending list
    wire       return_done = select_pending & pending_returned[0];
    wire [2:0] return_done_port = pending_conn[0][2:0];
    wire       return_joined = update_return & update_to_join;

    always @(posedge clk) begin
        for (i = 0; i < 8; i = i + 1) begin
            if (!rst_n) begin
                wait_out[i] <= 4'd0;
            end else begin
                if (return_read && (return_port == i[2:0]) && !(((return_done && (return_done_port == i[2:0])) || (return_joined && (update_port == i[2:0]))))) begin
                    wait_out[i] <= wait_out[i] + 4'd1;
                end else if (((return_done && (return_done_port == i[2:0])) || (return_joined && (update_port == i[2:0]))) && !(return_read && (return_port == i[2:0]))) begin
                    wait_out[i] <= wait_out[i] - 4'd1;
                end
            end
        end
    end

    // Keep each port's list behind its own clock gates
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_wait
            reg  [8:0]  count;
            reg  [7:0]  head;
            reg  [7:0]  tail;
            reg  [38:0] word;
            wire        count_clk;
            wire        head_clk;
            wire        tail_clk;
            wire        word_clk;

            wire        push = resolve_wait & (resolve_port == g);
            wire        pop = update_return & (update_port == g);
            wire        count_load = ~rst_n | (push ^ pop);
            wire        head_load = pop | (push & (count == 9'd0));
            wire        tail_load = push;
            wire        word_load = push | (live_changes & read_in_wait & (update_port == g));

            qps_clock_gate u_count_gate (
                .clk     (clk),
                .en      (count_load),
                .test_en (scan_en),
                .gclk    (count_clk)
            );

            qps_clock_gate u_head_gate (
                .clk     (clk),
                .en      (head_load),
                .test_en (scan_en),
                .gclk    (head_clk)
            );

            qps_clock_gate u_tail_gate (
                .clk     (clk),
                .en      (tail_load),
                .test_en (scan_en),
                .gclk    (tail_clk)
            );

            qps_clock_gate u_word_gate (
                .clk     (clk),
                .en      (word_load),
                .test_en (scan_en),
                .gclk    (word_clk)
            );

            // Count a push or a pop; both together leave the count as it is
            always @(posedge count_clk) begin
                if (!rst_n) begin
                    count <= 9'd0;
                end else begin
                    count <= push ? (count + 9'd1) : (count - 9'd1);
                end
            end

            // Take the pushed connection into an empty list, else the popped one's successor
            always @(posedge head_clk) begin
                head <= (push & ((count == 9'd0) | ((count == 9'd1) & pop))) ? resolve_conn[10:3] : read_word[31:24];
            end

            // Append at the tail
            always @(posedge tail_clk) begin
                tail <= resolve_conn[10:3];
            end

            // Keep the tail's live word
            always @(posedge word_clk) begin
                word <= push ? wait_entry : update_word;
            end

            assign wait_count[g] = count;
            assign wait_head[g] = head;
            assign wait_tail[g] = tail;
            assign wait_word[g] = word;
        end
    endgenerate

    // Reserve a tag for each selection
    // A held completion waits for its connection's grant, so that grant must never wait for a tag.
    // The count rises only when the completion unit releases a tag that it will offer, so it never
    // exceeds the tags offered. It stops at 256.
    wire       tag_plus_two = resolve_other & tag_release & ~select_take;
    wire       tag_plus_one = ((resolve_other ^ tag_release) & ~select_take) | (resolve_other & tag_release & select_take);
    wire       tag_minus_one = select_take & ~resolve_other & ~tag_release;
    wire [8:0] tag_room_up = tag_room + 9'd1;
    wire [8:0] tag_room_up_two = tag_room + 9'd2;
    wire [8:0] tag_room_down = tag_room - 9'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            tag_room <= 9'd256;
        end else if (tag_plus_two & ~tag_room[8] & (tag_room != 9'd255)) begin
            tag_room <= tag_room_up_two;
        end else if ((tag_plus_one | tag_plus_two) & ~tag_room[8]) begin
            tag_room <= tag_room_up;
        end else if (tag_minus_one) begin
            tag_room <= tag_room_down;
        end
    end

    // Count the grant credits

    always @(posedge clk) begin
        for (i = 0; i < 8; i = i + 1) begin
            if (!rst_n) begin
                credit[i] <= CREDIT_FULL;
            end else begin
                credit[i] <= credit[i] - {3'd0, (check_grant && (check_port == i[2:0]))} + {3'd0, gnt_pop[i]};
            end
        end
    end

    // Report idle

    reg wait_any;

    always @(*) begin
        wait_any = 1'b0;
        for (i = 0; i < 8; i = i + 1) begin
            if (wait_count[i] != 9'd0) begin
                wait_any = 1'b1;
            end
        end
    end

    assign idle = sweep_done & ~wait_any & ~check_valid & ~(|flight_valid) & ~(|response_valid) & ~deq_valid & ~join_valid & ~update_valid
                  & ~(|write_valid) & (pending_count == 4'd0) & (ring_count == 12'd0) & ~limit_taken;

endmodule
