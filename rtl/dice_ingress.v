// Stream ingress

module dice_ingress (
    input  wire         clk,
    input  wire         rst,

    // Stream input
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [511:0] in_data,
    input  wire [1:0]   in_kind,
    input  wire         in_last,

    // Expression unit
    output wire [288:0] expression_program,
    output wire         entry_valid,
    input  wire         entry_ready,
    output wire [31:0]  entry_value,
    output wire         entry_last,
    output wire         entry_void,
    input  wire         expr_empty,
    input  wire         hash_empty,

    // Hash and remap
    output wire         dict_cancel,
    input  wire         dict_complete,
    output wire         load_start,
    input  wire         load_done,
    input  wire         partitions_idle,

    // Partition requests
    output wire [3:0]   req_valid,
    input  wire [3:0]   req_ready,
    output wire [511:0] req_code,
    output wire [31:0]  req_mask,

    // Egress
    output wire         beat_sent,
    output wire         beat_last,
    output wire         chunk_abort,
    output wire         chunk_parity,
    output wire         pages_enable,
    output wire         describe,
    output wire         describe_cancel,
    output wire         describe_parity,
    output wire         describe_pages,
    output wire         describe_status,
    output wire [12:0]  describe_size,
    output wire [12:0]  describe_dropped,
    output wire         dict_closed,
    output wire         discard_event,
    output wire         mismatch_event,
    output wire         error_event,
    input  wire         chunk_done,
    input  wire         dict_done,
    input  wire [5:0]   value_release,
    input  wire         egress_empty,

    // Memory BIST
    input  wire         bist_request,
    input  wire         bist_active,
    output wire         bist_ready
);

    // Local reset, one cycle behind the port's ready, so no beat is taken by logic entering reset
    reg unit_rst;

    always @(posedge clk) begin
        unit_rst <= rst;
    end

    // State registers used ahead of their update logic
    reg         discarding;
    reg         next_valid;
    reg         next_open;
    reg         next_fed_last;
    reg         next_described;
    reg         next_complete;
    reg         next_abandoned;
    reg [288:0] next_program;
    reg [12:0]  next_size;
    reg         next_parity;
    reg         next_pages;
    reg         next_status;
    reg [4:0]   next_tail;
    reg [13:0]  next_size_left;
    reg [13:0]  next_table_left;
    reg [12:0]  next_dropped;
    reg         current_valid;
    reg         current_parity;
    reg [4:0]   current_tail;
    reg         current_last_sent;
    reg         current_loaded;
    reg         current_finished;
    reg         loading;
    reg         canceling;
    reg [2:0]   quiet_count;
    reg [1:0]   dict_outstanding;
    reg         first_entry;
    reg [5:0]   reserved;
    reg         room;
    reg         ready_for_bist;
    reg [1:0]   slot_valid;
    reg         write_slot;
    reg         read_slot;
    reg [3:0]   read_index;

    // Engine idle for a BIST run
    wire quiet = quiet_count == 3'd7;
    wire engine_idle = ~next_valid & (~current_valid | current_finished) & ~loading & ~canceling & (slot_valid == 2'b00)
                       & quiet & egress_empty & partitions_idle & (dict_outstanding == 2'd0);
    wire bist_freeze = bist_request & engine_idle;
    wire head_hold = canceling | bist_freeze | bist_active;

    // Port register
    wire         head_valid;
    wire [514:0] head;
    wire         consume;

    dice_pipe_skid #(
        .WIDTH(515)
    ) u_port (
        .clk(clk),
        .rst(unit_rst),
        .hold(rst | bist_freeze | bist_active),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .in_data({in_last, in_kind, in_data}),
        .out_valid(head_valid),
        .out_ready(consume),
        .out_data(head)
    );

    wire [511:0] head_data = head[511:0];
    wire [1:0]   head_kind = head[513:512];
    wire         head_last = head[514];
    wire         head_live = head_valid & ~head_hold;
    wire         is_config = head_live & (head_kind == 2'd0);
    wire         is_page = head_live & (head_kind == 2'd1);
    wire         is_code = head_live & head_kind[1];

    // Configuration fields
    wire [288:0] config_program;
    wire [12:0]  config_size = head_data[364:352];
    wire         config_parity = head_data[368];
    wire         config_pages = head_data[369];
    wire         config_status = head_data[370];
    wire [4:0]   config_tail = head_data[388:384];

    genvar stage;
    generate
        for (stage = 0; stage < 4; stage = stage + 1) begin : g_program
            assign config_program[68*stage+3:68*stage] = head_data[80*stage+3:80*stage];
            assign config_program[68*stage+35:68*stage+4] = head_data[80*stage+47:80*stage+16];
            assign config_program[68*stage+67:68*stage+36] = head_data[80*stage+79:80*stage+48];
        end
    endgenerate

    assign config_program[272] = head_data[320];
    assign config_program[288:273] = head_data[351:336];

    // Page position within the open dictionary. The entries left to the
    // dictionary's size and to the table's 4,096 are kept in registers, so
    // that a page's split into fed and dropped entries starts from a register
    // and not from a subtraction of the entries taken so far.
    wire [13:0] size_limit = {1'b0, next_size};
    wire [13:0] table_limit = (next_size > 13'd4096) ? 14'd4096 : size_limit;
    wire [13:0] config_limit = {1'b0, config_size};
    wire [13:0] config_table_limit = (config_size > 13'd4096) ? 14'd4096 : config_limit;
    wire [13:0] size_left = next_size_left;
    wire [13:0] table_left = next_table_left;
    wire [4:0]  page_entries = (size_left > 14'd16) ? 5'd16 : size_left[4:0];
    wire [4:0]  feed_entries = (table_left > 14'd16) ? 5'd16 : table_left[4:0];
    wire [4:0]  drop_entries = page_entries - feed_entries;
    wire        page_closes = head_last | (size_left <= 14'd16);
    wire        page_ends_table = page_closes | (table_left <= 14'd16);
    wire        slot_free = ~slot_valid[write_slot];

    // Expected chunk of a code beat
    wire expect_current = current_valid & ~current_last_sent;
    wire expect_next = ~expect_current & next_valid;
    wire all_ready;

    // Configuration outcomes, a packet waiting while the egress still closes the previous dictionary
    wire config_take = is_config & ~next_valid & (dict_outstanding == 2'd0);
    wire config_cancel = is_config & next_valid & next_open;
    wire config_abandon = is_config & next_valid & ~next_open & expect_current;

    // Dictionary page outcomes
    wire page_drop = is_page & (discarding | ~next_valid | ~next_open);
    wire page_accept = is_page & ~page_drop & ((feed_entries == 5'd0) | slot_free);
    wire page_write = page_accept & (feed_entries != 5'd0);

    // Code beat outcomes
    wire code_live = is_code & ~discarding;
    wire code_send = code_live & expect_current & (head_kind[0] == current_parity) & current_loaded & all_ready;
    wire code_mismatch = code_live & ((expect_current & (head_kind[0] != current_parity))
                                      | (expect_next & (head_kind[0] != next_parity)));
    wire code_early = code_live & expect_next & (head_kind[0] == next_parity) & next_open;
    wire code_drop = is_code & (discarding | (~expect_current & ~expect_next));

    assign consume = config_take | config_abandon | page_drop | page_accept | code_send | code_mismatch | code_early
                     | code_drop;
    wire start_cancel = config_cancel | code_early;

    // Entry feed
    wire         slot_ready = slot_valid[read_slot];
    wire         feed_open = ~bist_active & room & ~(first_entry & (dict_outstanding != 2'd0));
    reg  [1023:0] slot_data;
    reg  [7:0]   slot_final;
    reg  [1:0]   slot_last;
    reg  [1:0]   slot_void;
    wire [3:0]   final_index = read_slot ? slot_final[7:4] : slot_final[3:0];
    wire         entry_final = read_index == final_index;
    wire         fire = entry_valid & entry_ready;

    assign entry_valid = slot_ready & feed_open;
    assign entry_value = slot_data[{read_slot, read_index, 5'd0} +: 32];
    assign entry_last = slot_last[read_slot] & entry_final;
    assign entry_void = slot_void[read_slot];

    // Dictionary cancel and abandon once the buffer and the units have drained.
    // A cancel waits for the end of a table load, since it clears the count
    // and the free flag of the remap buffer that the load reads.
    wire cancel_issue = canceling & ~loading & (slot_valid == 2'b00) & quiet & (dict_outstanding == 2'd0);
    wire abandon_issue = next_valid & next_abandoned & next_complete & next_described & quiet & ~canceling;
    wire describe_close = next_valid & ~next_open & next_fed_last & ~next_described & ~canceling;

    // Table load
    wire load_go = next_valid & ~next_open & next_described & next_complete & ~next_abandoned
                   & (~current_valid | current_finished) & partitions_idle & ~loading & ~canceling & ~bist_freeze
                   & ~bist_active;

    // Port mode
    always @(posedge clk) begin
        if (unit_rst || bist_active) begin
            discarding <= 1'b1;
        end else if (config_take) begin
            discarding <= 1'b0;
        end else if (config_abandon || code_early) begin
            discarding <= 1'b1;
        end
    end

    // NEXT slot
    always @(posedge clk) begin
        if (unit_rst || bist_active) begin
            next_valid <= 1'b0;
            next_open <= 1'b0;
            next_abandoned <= 1'b0;
        end else if (config_take) begin
            next_valid <= 1'b1;
            next_open <= config_size != 13'd0;
            next_abandoned <= 1'b0;
        end else if (cancel_issue || abandon_issue || load_go) begin
            next_valid <= 1'b0;
            next_open <= 1'b0;
            next_abandoned <= 1'b0;
        end else begin
            if (page_accept && page_closes) begin
                next_open <= 1'b0;
            end
            if (config_abandon) begin
                next_abandoned <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (unit_rst || config_take) begin
            next_fed_last <= 1'b0;
            next_described <= 1'b0;
            next_complete <= 1'b0;
        end else begin
            if (fire && entry_last) begin
                next_fed_last <= 1'b1;
            end
            if (describe_close) begin
                next_described <= 1'b1;
            end
            if (dict_complete) begin
                next_complete <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (config_take) begin
            next_program <= config_program;
            next_size <= config_size;
            next_parity <= config_parity;
            next_pages <= config_pages;
            next_status <= config_status;
            next_tail <= config_tail;
        end
    end

    always @(posedge clk) begin
        if (unit_rst || config_take) begin
            next_dropped <= 13'd0;
        end else if (page_accept) begin
            next_dropped <= next_dropped + {8'd0, drop_entries};
        end
    end

    // Entries left: the whole size when a dictionary opens or the unit
    // resets, less each accepted page's entries, the table's share floored
    // at zero
    always @(posedge clk) begin
        if (config_take) begin
            next_size_left <= config_limit;
            next_table_left <= config_table_limit;
        end else if (unit_rst) begin
            next_size_left <= size_limit;
            next_table_left <= table_limit;
        end else if (page_accept) begin
            next_size_left <= next_size_left - {9'd0, page_entries};
            next_table_left <= (next_table_left > {9'd0, page_entries}) ? next_table_left - {9'd0, page_entries} : 14'd0;
        end
    end

    // CURRENT slot
    always @(posedge clk) begin
        if (unit_rst || bist_active) begin
            current_valid <= 1'b0;
            current_last_sent <= 1'b0;
            current_loaded <= 1'b0;
            current_finished <= 1'b0;
        end else if (load_go) begin
            current_valid <= 1'b1;
            current_last_sent <= 1'b0;
            current_loaded <= 1'b0;
            current_finished <= 1'b0;
        end else begin
            if ((code_send && head_last) || config_abandon) begin
                current_last_sent <= 1'b1;
            end
            if (load_done) begin
                current_loaded <= 1'b1;
            end
            if (chunk_done) begin
                current_finished <= 1'b1;
            end
        end
    end

    // Reset the parity, which reaches out_kind while out_valid is 0
    always @(posedge clk) begin
        if (unit_rst) begin
            current_parity <= 1'b0;
        end else if (load_go) begin
            current_parity <= next_parity;
        end
    end

    always @(posedge clk) begin
        if (load_go) begin
            current_tail <= next_tail;
        end
    end

    always @(posedge clk) begin
        if (unit_rst) begin
            loading <= 1'b0;
        end else if (load_go) begin
            loading <= 1'b1;
        end else if (load_done) begin
            loading <= 1'b0;
        end
    end

    // Cancel sequence
    always @(posedge clk) begin
        if (unit_rst) begin
            canceling <= 1'b0;
        end else if (start_cancel) begin
            canceling <= 1'b1;
        end else if (cancel_issue) begin
            canceling <= 1'b0;
        end
    end

    // Count cycles with the expression unit and the hash drained
    always @(posedge clk) begin
        if (unit_rst || !expr_empty || !hash_empty || fire) begin
            quiet_count <= 3'd0;
        end else if (!quiet) begin
            quiet_count <= quiet_count + 3'd1;
        end
    end

    // Dictionaries whose pages or status the egress still holds
    wire describe_any = describe_close | cancel_issue;

    always @(posedge clk) begin
        if (unit_rst) begin
            dict_outstanding <= 2'd0;
        end else begin
            dict_outstanding <= dict_outstanding + {1'b0, describe_any} - {1'b0, dict_done};
        end
    end

    // Dictionary buffer
    always @(posedge clk) begin
        if (unit_rst || bist_active) begin
            slot_valid <= 2'b00;
            write_slot <= 1'b0;
            read_slot <= 1'b0;
            read_index <= 4'd0;
        end else begin
            if (page_write || (config_take && config_size == 13'd0)) begin
                slot_valid[write_slot] <= 1'b1;
                write_slot <= ~write_slot;
            end
            if (fire) begin
                if (entry_final) begin
                    slot_valid[read_slot] <= 1'b0;
                    read_slot <= ~read_slot;
                    read_index <= 4'd0;
                end else begin
                    read_index <= read_index + 4'd1;
                end
            end
        end
    end

    // Write a page, or the void entry of an empty dictionary
    wire       write_void = config_take & (config_size == 13'd0);
    wire [3:0] write_final = write_void ? 4'd0 : feed_entries[3:0] - 4'd1;

    always @(posedge clk) begin
        if (page_write || write_void) begin
            if (write_slot) begin
                slot_data[1023:512] <= head_data;
                slot_final[7:4] <= write_final;
                slot_last[1] <= write_void | page_ends_table;
                slot_void[1] <= write_void;
            end else begin
                slot_data[511:0] <= head_data;
                slot_final[3:0] <= write_final;
                slot_last[0] <= write_void | page_ends_table;
                slot_void[0] <= write_void;
            end
        end
    end

    // Start each dictionary only after the egress has sent the previous one
    always @(posedge clk) begin
        if (unit_rst || cancel_issue || bist_active) begin
            first_entry <= 1'b1;
        end else if (fire) begin
            first_entry <= entry_last;
        end
    end

    // Reserve an egress value slot for every entry in flight
    wire [5:0] reserved_next = reserved + {5'd0, fire} - value_release;

    always @(posedge clk) begin
        if (unit_rst) begin
            reserved <= 6'd0;
            room <= 1'b1;
        end else begin
            reserved <= reserved_next;
            room <= reserved_next < 6'd48;
        end
    end

    // Report idle to the BIST controller only while frozen
    always @(posedge clk) begin
        if (unit_rst) begin
            ready_for_bist <= 1'b0;
        end else begin
            ready_for_bist <= bist_freeze;
        end
    end

    // Code distribution, one register stage per 120 um between the port and each partition
    wire [31:0] lane_valid;
    wire [3:0]  feed_ready;

    genvar lane;
    generate
        for (lane = 0; lane < 32; lane = lane + 1) begin : g_lane
            assign lane_valid[lane] = ~head_last | (current_tail == 5'd0) | (lane < current_tail);
        end
    endgenerate

    assign all_ready = &feed_ready;

    genvar partition;
    generate
        for (partition = 0; partition < 4; partition = partition + 1) begin : g_feed
            // Partitions 1 and 3 stand east of 0 and 2
            localparam STAGES = (partition % 2 == 1) ? 2 : 1;

            wire [135:0] feed_data;

            dice_feed #(
                .WIDTH(136),
                .STAGES(STAGES)
            ) u_feed (
                .clk(clk),
                .rst(unit_rst),
                .send(code_send),
                .send_data({lane_valid[8*partition+7:8*partition], head_data[128*partition+127:128*partition]}),
                .ready(feed_ready[partition]),
                .out_valid(req_valid[partition]),
                .out_data(feed_data),
                .take(req_valid[partition] & req_ready[partition])
            );

            assign req_code[128*partition+127:128*partition] = feed_data[127:0];
            assign req_mask[8*partition+7:8*partition] = feed_data[135:128];
        end
    endgenerate

    // Unit outputs
    assign expression_program = next_program;
    assign dict_cancel = cancel_issue | abandon_issue;
    assign load_start = load_go;

    assign beat_sent = code_send;
    assign beat_last = code_send & head_last;
    assign chunk_abort = config_abandon;
    assign chunk_parity = current_parity;
    assign pages_enable = next_pages;
    assign describe = describe_any;
    assign describe_cancel = cancel_issue;
    assign describe_parity = next_parity;
    assign describe_pages = next_pages;
    assign describe_status = next_status | cancel_issue;
    assign describe_size = next_size;
    assign describe_dropped = next_dropped;
    assign dict_closed = (page_accept & page_closes) | write_void | start_cancel;
    assign discard_event = page_drop | code_drop;
    assign mismatch_event = code_mismatch;
    assign error_event = config_cancel | config_abandon | code_early;

    assign bist_ready = ready_for_bist;

endmodule
