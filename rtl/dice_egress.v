// Stream egress

module dice_egress (
    input  wire         clk,
    input  wire         rst,

    // Partition responses
    input  wire [3:0]   resp_valid,
    output wire [3:0]   resp_ready,
    input  wire [511:0] resp_code,

    // Hash results
    input  wire         assign_valid,
    input  wire [15:0]  assign_code,
    input  wire         assign_void,
    input  wire         value_valid,
    input  wire [31:0]  value_data,
    input  wire         dict_end,
    input  wire [12:0]  unrecorded_count,

    // Ingress
    input  wire         beat_sent,
    input  wire         beat_last,
    input  wire         chunk_abort,
    input  wire         chunk_parity,
    input  wire         pages_enable,
    input  wire         describe,
    input  wire         describe_cancel,
    input  wire         describe_parity,
    input  wire         describe_pages,
    input  wire         describe_status,
    input  wire [12:0]  describe_size,
    input  wire [12:0]  describe_dropped,
    input  wire         dict_closed,
    input  wire         discard_event,
    input  wire         mismatch_event,
    input  wire         error_event,
    output wire         chunk_done,
    output wire         dict_done,
    output wire [5:0]   value_release,
    output wire         egress_empty,

    // Stream output
    output wire         out_valid,
    input  wire         out_ready,
    output wire [511:0] out_data,
    output wire [1:0]   out_kind,
    output wire         out_last
);

    // Local reset, one cycle behind out_valid
    reg unit_rst;

    always @(posedge clk) begin
        unit_rst <= rst;
    end

    // Output port register
    wire         port_room;
    wire         push;
    wire [514:0] push_beat;
    wire [514:0] port_beat;

    dice_pipe_skid #(
        .WIDTH(515)
    ) u_port (
        .clk(clk),
        .rst(rst),
        .hold(1'b0),
        .in_valid(push),
        .in_ready(port_room),
        .in_data(push_beat),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_data(port_beat)
    );

    assign out_data = port_beat[511:0];
    assign out_kind = port_beat[513:512];
    assign out_last = port_beat[514];

    // Response channels, one register stage per 120 um from each partition
    wire [3:0]   queue_valid;
    wire [511:0] queue_code;
    wire         code_push;

    genvar partition;
    generate
        for (partition = 0; partition < 4; partition = partition + 1) begin : g_response
            // Partitions 0 and 2 stand west of 1 and 3
            localparam STAGES = (partition % 2 == 1) ? 1 : 2;

            wire channel_rst;

            dice_pipe_data #(
                .WIDTH(1),
                .STAGES(STAGES)
            ) u_reset (
                .clk(clk),
                .data_in(unit_rst),
                .data_out(channel_rst)
            );

            dice_feed #(
                .WIDTH(128),
                .STAGES(STAGES)
            ) u_channel (
                .clk(clk),
                .rst(channel_rst),
                .send(resp_valid[partition] & resp_ready[partition]),
                .send_data(resp_code[128*partition+127:128*partition]),
                .ready(resp_ready[partition]),
                .out_valid(queue_valid[partition]),
                .out_data(queue_code[128*partition+127:128*partition]),
                .take(code_push)
            );
        end
    endgenerate

    // Code beats in flight and the chunk's end
    reg [7:0] outstanding;
    reg       last_pending;
    reg       abort_pending;

    wire code_last = last_pending & (outstanding == 8'd1);
    wire abort_end = abort_pending & (outstanding == 8'd0);

    always @(posedge clk) begin
        if (unit_rst) begin
            outstanding <= 8'd0;
        end else begin
            outstanding <= outstanding + {7'd0, beat_sent} - {7'd0, code_push};
        end
    end

    always @(posedge clk) begin
        if (unit_rst) begin
            last_pending <= 1'b0;
            abort_pending <= 1'b0;
        end else begin
            if (beat_last) begin
                last_pending <= 1'b1;
            end else if (code_push && code_last) begin
                last_pending <= 1'b0;
            end
            if (chunk_abort) begin
                abort_pending <= 1'b1;
            end else if (abort_end) begin
                abort_pending <= 1'b0;
            end
        end
    end

    assign chunk_done = (code_push & code_last) | abort_end;

    // Dictionary descriptor from the ingress
    reg        desc_valid;
    reg        desc_cancel;
    reg        desc_parity;
    reg        desc_pages;
    reg        desc_status;
    reg [12:0] desc_size;
    reg [12:0] desc_dropped;
    reg        end_seen;
    reg [12:0] unrecorded;
    reg        closing;
    reg        status_pending;

    wire close_start = desc_valid & ~closing & (desc_cancel | end_seen);
    wire close_done;

    always @(posedge clk) begin
        if (unit_rst || close_done) begin
            desc_valid <= 1'b0;
        end else if (describe) begin
            desc_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (describe) begin
            desc_cancel <= describe_cancel;
            desc_parity <= describe_parity;
            desc_pages <= describe_pages;
            desc_status <= describe_status;
            desc_size <= describe_size;
            desc_dropped <= describe_dropped;
        end
    end

    // Take the unrecorded count at the end, or with a cancel's descriptor. The descriptor arrives two cycles
    // after the ingress issues the cancel, the cycle in which the count of the hash, one stage behind, still
    // holds the cancelled dictionary's value.
    always @(posedge clk) begin
        if (unit_rst || close_done) begin
            end_seen <= 1'b0;
            unrecorded <= 13'd0;
        end else if (dict_end) begin
            end_seen <= 1'b1;
            unrecorded <= unrecorded_count;
        end else if (describe && describe_cancel) begin
            unrecorded <= unrecorded_count;
        end
    end

    // Entry and code counts of the dictionary
    reg [12:0] effective;
    reg [12:0] new_codes;

    wire code_is_new = assign_code == {3'd0, new_codes};
    wire hit = assign_valid & (assign_void | ~code_is_new);

    always @(posedge clk) begin
        if (unit_rst || close_done) begin
            effective <= 13'd0;
            new_codes <= 13'd0;
        end else if (assign_valid && !assign_void) begin
            effective <= effective + 13'd1;
            if (code_is_new) begin
                new_codes <= new_codes + 13'd1;
            end
        end
    end

    // Page packing in three registers, filled and sent in turn. A full page waits until a later value or the
    // dictionary's end shows whether it is the last, so the third register keeps the entries in flight moving.
    reg [1535:0] page_data;
    reg [14:0]   page_count;
    reg [2:0]    page_full;
    reg [2:0]    page_last;
    reg [1:0]    fill_page;
    reg [1:0]    send_page;

    wire [1:0] fill_after = (fill_page == 2'd2) ? 2'd0 : fill_page + 2'd1;
    wire [1:0] fill_before = (fill_page == 2'd0) ? 2'd2 : fill_page - 2'd1;
    wire [1:0] send_after = (send_page == 2'd2) ? 2'd0 : send_page + 2'd1;

    wire       store_pages = desc_valid ? desc_pages : pages_enable;
    wire       value_store = value_valid & store_pages;
    wire [4:0] fill_count = page_count[5*fill_page +: 5];
    wire [4:0] send_count = page_count[5*send_page +: 5];
    wire [4:0] later_count = page_count[5*send_after +: 5];
    wire       fill_done = value_store & (fill_count == 5'd15);

    // Take the fill register as a partial page only while it is not full. After a wrap it may be the oldest
    // full page, still waiting for the port.
    wire       fill_partial = (fill_count != 5'd0) & ~page_full[fill_page];
    wire       end_pages = close_start & ~desc_cancel & desc_pages & ~fill_partial;
    wire       end_partial = close_start & ~desc_cancel & desc_pages & fill_partial;
    wire       end_held = end_pages & page_full[fill_before];
    wire       end_empty = end_pages & ~page_full[fill_before];
    wire       cancel_partial = close_start & desc_cancel & fill_partial;

    wire page_ready = page_full[send_page] & (page_last[send_page] | (later_count != 5'd0) | closing);
    wire status_ready = status_pending & (page_full == 3'b000);
    wire page_push = port_room & page_ready;
    wire status_push = port_room & ~page_ready & status_ready;

    genvar page;
    genvar lane;
    generate
        for (page = 0; page < 3; page = page + 1) begin : g_page
            for (lane = 0; lane < 16; lane = lane + 1) begin : g_lane
                always @(posedge clk) begin
                    if (value_store && fill_page == page && fill_count == lane) begin
                        page_data[512*page+32*lane+31:512*page+32*lane] <= value_data;
                    end
                end
            end

            always @(posedge clk) begin
                if (unit_rst) begin
                    page_count[5*page+4:5*page] <= 5'd0;
                    page_full[page] <= 1'b0;
                    page_last[page] <= 1'b0;
                end else if (page_push && send_page == page) begin
                    page_count[5*page+4:5*page] <= 5'd0;
                    page_full[page] <= 1'b0;
                    page_last[page] <= 1'b0;
                end else if (fill_page == page) begin
                    if (value_store) begin
                        page_count[5*page+4:5*page] <= fill_count + 5'd1;
                    end else if (cancel_partial) begin
                        page_count[5*page+4:5*page] <= 5'd0;
                    end
                    if (fill_done || end_partial || end_empty) begin
                        page_full[page] <= 1'b1;
                    end
                    if (end_partial || end_empty) begin
                        page_last[page] <= 1'b1;
                    end
                end else if (end_held && fill_before == page) begin
                    page_last[page] <= 1'b1;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (unit_rst) begin
            fill_page <= 2'd0;
            send_page <= 2'd0;
        end else begin
            if (fill_done || end_partial || end_empty) begin
                fill_page <= fill_after;
            end
            if (page_push) begin
                send_page <= send_after;
            end
        end
    end

    // Stream counters since reset, saturating
    reg  [15:0] discarded;
    reg  [15:0] mismatched;
    reg  [15:0] errors;
    wire [15:0] discarded_next = discarded + {15'd0, discard_event & (discarded != 16'hFFFF)};
    wire [15:0] mismatched_next = mismatched + {15'd0, mismatch_event & (mismatched != 16'hFFFF)};
    wire [15:0] errors_next = errors + {15'd0, error_event & (errors != 16'hFFFF)};

    always @(posedge clk) begin
        if (unit_rst) begin
            discarded <= 16'd0;
            mismatched <= 16'd0;
            errors <= 16'd0;
        end else begin
            discarded <= discarded_next;
            mismatched <= mismatched_next;
            errors <= errors_next;
        end
    end

    // Take the counters as the dictionary ends at the input port, in order with the stream events
    reg [15:0] discarded_closed;
    reg [15:0] mismatched_closed;
    reg [15:0] errors_closed;

    always @(posedge clk) begin
        if (dict_closed) begin
            discarded_closed <= discarded_next;
            mismatched_closed <= mismatched_next;
            errors_closed <= errors_next;
        end
    end

    // Close the dictionary
    reg [15:0] discarded_end;
    reg [15:0] mismatched_end;
    reg [15:0] errors_end;

    always @(posedge clk) begin
        if (unit_rst) begin
            closing <= 1'b0;
            status_pending <= 1'b0;
        end else if (close_start) begin
            closing <= 1'b1;
            status_pending <= desc_status;
        end else begin
            if (close_done) begin
                closing <= 1'b0;
            end
            if (status_push) begin
                status_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (close_start) begin
            discarded_end <= discarded_closed;
            mismatched_end <= mismatched_closed;
            errors_end <= errors_closed;
        end
    end

    assign close_done = closing & (page_full == 3'b000) & ~status_pending;
    assign dict_done = close_done;

    // Status beat
    wire [511:0] status_data = {368'd0, errors_end, mismatched_end, discarded_end, 3'd0, desc_dropped, 3'd0, unrecorded,
                                3'd0, new_codes, 3'd0, effective, 3'd0, desc_size, 14'd0, desc_cancel, desc_parity};

    // Page data, lanes past the last value read 0
    wire [511:0] send_data = page_data[512*send_page +: 512];
    wire [511:0] page_beat;

    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_mask
            assign page_beat[32*lane+31:32*lane] = (lane < send_count) ? send_data[32*lane+31:32*lane] : 32'd0;
        end
    endgenerate

    // Pages and status beats go ahead of code beats
    assign code_push = port_room & ~page_ready & ~status_ready & (&queue_valid);
    assign push = page_push | status_push | code_push;
    assign push_beat = page_ready ? {page_last[send_page], 2'd1, page_beat}
                     : status_ready ? {1'b0, 2'd0, status_data}
                     : {code_last, 1'b1, chunk_parity, queue_code};

    // Value slots handed back to the ingress
    wire [5:0] released_pages = page_push ? {1'b0, send_count} : 6'd0;
    wire [5:0] released_cancel = cancel_partial ? {1'b0, fill_count} : 6'd0;
    wire [5:0] released_values = {5'd0, hit} + {5'd0, value_valid & ~store_pages};

    assign value_release = released_pages + released_cancel + released_values;

    // Nothing held for a BIST run
    reg empty_q;

    always @(posedge clk) begin
        if (unit_rst) begin
            empty_q <= 1'b0;
        end else begin
            empty_q <= (outstanding == 8'd0) & ~last_pending & ~abort_pending & ~desc_valid & ~end_seen & ~closing
                       & (page_count == 15'd0) & (page_full == 3'b000) & ~out_valid & port_room;
        end
    end

    assign egress_empty = empty_q;

endmodule
