// Dictionary re-encode engine

module dice_engine (
    input  wire         core_clk,
    input  wire         core_rst_n,

    // Ingress
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [511:0] in_data,
    input  wire [1:0]   in_kind,
    input  wire         in_last,

    // Egress
    output wire         out_valid,
    input  wire         out_ready,
    output wire [511:0] out_data,
    output wire [1:0]   out_kind,
    output wire         out_last,

    // Test access port
    input  wire         tck,
    input  wire         tms,
    input  wire         tdi,
    output wire         tdo,
    input  wire         trst_n,

    // Scan
    input  wire [37:0]  scan_in,
    output wire [37:0]  scan_out,
    input  wire         scan_en,
    input  wire         test_mode
);

    // Core reset
    wire rst;

    dice_reset_sync u_reset_sync (
        .clk(core_clk),
        .rst_n_async(core_rst_n),
        .rst(rst)
    );

    // Expression unit
    wire [288:0] expression_program;
    wire         entry_valid;
    wire         entry_ready;
    wire [31:0]  entry_value;
    wire         entry_last;
    wire         entry_void;
    wire         result_valid;
    wire [31:0]  result_value;
    wire         result_last;
    wire         result_void;
    wire         key_credit;
    wire         expr_empty;

    dice_expr u_expr (
        .clk(core_clk),
        .rst(rst),
        .expr_program(expression_program),
        .entry_valid(entry_valid),
        .entry_ready(entry_ready),
        .entry_value(entry_value),
        .entry_last(entry_last),
        .entry_void(entry_void),
        .result_valid(result_valid),
        .result_value(result_value),
        .result_last(result_last),
        .result_void(result_void),
        .result_credit(key_credit),
        .empty(expr_empty)
    );

    // Dedup hash
    wire        map_free;
    wire        assign_valid;
    wire [15:0] assign_code;
    wire        assign_last;
    wire        assign_void;
    wire        value_valid;
    wire [31:0] value_data;
    wire        dict_end;
    wire [12:0] unrecorded_count;
    wire        dict_cancel_unit;
    wire        hash_empty;
    wire        bist_enable;
    wire        bist_start;
    wire        hash_bist_done;
    wire [7:0]  hash_bist_fail;

    dice_hash u_hash (
        .clk(core_clk),
        .rst(rst),
        .key_valid(result_valid),
        .key_value(result_value),
        .key_last(result_last),
        .key_void(result_void),
        .key_credit(key_credit),
        .map_free(map_free),
        .assign_valid(assign_valid),
        .assign_code(assign_code),
        .assign_last(assign_last),
        .assign_void(assign_void),
        .value_valid(value_valid),
        .value_data(value_data),
        .dict_end(dict_end),
        .new_count(),
        .unrecorded_count(unrecorded_count),
        .cancel(dict_cancel_unit),
        .empty(hash_empty),
        .bist_enable(bist_enable),
        .bist_start(bist_start),
        .bist_done(hash_bist_done),
        .bist_fail(hash_bist_fail)
    );

    // Remap buffer
    wire         dict_complete;
    wire         load_start_unit;
    wire         load_done;
    wire         tbl_valid;
    wire [7:0]   tbl_index;
    wire [255:0] tbl_data;
    wire         remap_bist_done;
    wire         remap_bist_fail;

    dice_remap u_remap (
        .clk(core_clk),
        .rst(rst),
        .assign_valid(assign_valid),
        .assign_code(assign_code),
        .assign_last(assign_last),
        .assign_void(assign_void),
        .map_free(map_free),
        .cancel(dict_cancel_unit),
        .dict_complete(dict_complete),
        .dict_size(),
        .load_start(load_start_unit),
        .load_done(load_done),
        .tbl_valid(tbl_valid),
        .tbl_index(tbl_index),
        .tbl_data(tbl_data),
        .bist_enable(bist_enable),
        .bist_start(bist_start),
        .bist_done(remap_bist_done),
        .bist_fail(remap_bist_fail)
    );

    // Ingress
    wire         dict_cancel;
    wire         load_start;
    wire         dict_complete_ingress;
    wire         load_done_ingress;
    wire         hash_empty_ingress;
    wire         partitions_idle;
    wire [3:0]   req_valid;
    wire [3:0]   req_ready;
    wire [511:0] req_code;
    wire [31:0]  req_mask;
    wire         beat_sent;
    wire         beat_last;
    wire         chunk_abort;
    wire         chunk_parity;
    wire         pages_enable;
    wire         describe;
    wire         describe_cancel;
    wire         describe_parity;
    wire         describe_pages;
    wire         describe_status;
    wire [12:0]  describe_size;
    wire [12:0]  describe_dropped;
    wire         dict_closed;
    wire         discard_event;
    wire         mismatch_event;
    wire         error_event;
    wire         chunk_done_ingress;
    wire         dict_done_ingress;
    wire [5:0]   value_release_ingress;
    wire         egress_empty_ingress;
    wire         bist_request_ingress;
    wire         bist_active_ingress;
    wire         bist_ready;

    dice_ingress u_ingress (
        .clk(core_clk),
        .rst(rst),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .in_data(in_data),
        .in_kind(in_kind),
        .in_last(in_last),
        .expression_program(expression_program),
        .entry_valid(entry_valid),
        .entry_ready(entry_ready),
        .entry_value(entry_value),
        .entry_last(entry_last),
        .entry_void(entry_void),
        .expr_empty(expr_empty),
        .hash_empty(hash_empty_ingress),
        .dict_cancel(dict_cancel),
        .dict_complete(dict_complete_ingress),
        .load_start(load_start),
        .load_done(load_done_ingress),
        .partitions_idle(partitions_idle),
        .req_valid(req_valid),
        .req_ready(req_ready),
        .req_code(req_code),
        .req_mask(req_mask),
        .beat_sent(beat_sent),
        .beat_last(beat_last),
        .chunk_abort(chunk_abort),
        .chunk_parity(chunk_parity),
        .pages_enable(pages_enable),
        .describe(describe),
        .describe_cancel(describe_cancel),
        .describe_parity(describe_parity),
        .describe_pages(describe_pages),
        .describe_status(describe_status),
        .describe_size(describe_size),
        .describe_dropped(describe_dropped),
        .dict_closed(dict_closed),
        .discard_event(discard_event),
        .mismatch_event(mismatch_event),
        .error_event(error_event),
        .chunk_done(chunk_done_ingress),
        .dict_done(dict_done_ingress),
        .value_release(value_release_ingress),
        .egress_empty(egress_empty_ingress),
        .bist_request(bist_request_ingress),
        .bist_active(bist_active_ingress),
        .bist_ready(bist_ready)
    );

    // Stages between the ingress and the remap buffer
    dice_pipe #(
        .WIDTH(2),
        .STAGES(1)
    ) u_pipe_to_remap (
        .clk(core_clk),
        .rst(rst),
        .data_in({dict_cancel, load_start}),
        .data_out({dict_cancel_unit, load_start_unit})
    );

    dice_pipe #(
        .WIDTH(3),
        .STAGES(1)
    ) u_pipe_from_remap (
        .clk(core_clk),
        .rst(rst),
        .data_in({hash_empty, dict_complete, load_done}),
        .data_out({hash_empty_ingress, dict_complete_ingress, load_done_ingress})
    );

    // Stages from the hash to the egress
    wire        assign_valid_egress;
    wire        value_valid_egress;
    wire        dict_end_egress;
    wire [15:0] assign_code_egress;
    wire        assign_void_egress;
    wire [31:0] value_data_egress;
    wire [12:0] unrecorded_egress;

    dice_pipe #(
        .WIDTH(3),
        .STAGES(1)
    ) u_pipe_hash_control (
        .clk(core_clk),
        .rst(rst),
        .data_in({assign_valid, value_valid, dict_end}),
        .data_out({assign_valid_egress, value_valid_egress, dict_end_egress})
    );

    dice_pipe_data #(
        .WIDTH(62),
        .STAGES(1)
    ) u_pipe_hash_data (
        .clk(core_clk),
        .data_in({assign_code, assign_void, value_data, unrecorded_count}),
        .data_out({assign_code_egress, assign_void_egress, value_data_egress, unrecorded_egress})
    );

    // Stages along the spine between the ingress and the egress
    wire        beat_sent_egress;
    wire        beat_last_egress;
    wire        chunk_abort_egress;
    wire        describe_egress;
    wire        dict_closed_egress;
    wire        discard_event_egress;
    wire        mismatch_event_egress;
    wire        error_event_egress;
    wire        chunk_parity_egress;
    wire        pages_enable_egress;
    wire        describe_cancel_egress;
    wire        describe_parity_egress;
    wire        describe_pages_egress;
    wire        describe_status_egress;
    wire [12:0] describe_size_egress;
    wire [12:0] describe_dropped_egress;
    wire        chunk_done;
    wire        dict_done;
    wire [5:0]  value_release;
    wire        egress_empty;

    dice_pipe #(
        .WIDTH(8),
        .STAGES(2)
    ) u_pipe_east_control (
        .clk(core_clk),
        .rst(rst),
        .data_in({beat_sent, beat_last, chunk_abort, describe, dict_closed, discard_event, mismatch_event,
                  error_event}),
        .data_out({beat_sent_egress, beat_last_egress, chunk_abort_egress, describe_egress, dict_closed_egress,
                   discard_event_egress, mismatch_event_egress, error_event_egress})
    );

    dice_pipe_data #(
        .WIDTH(32),
        .STAGES(2)
    ) u_pipe_east_data (
        .clk(core_clk),
        .data_in({chunk_parity, pages_enable, describe_cancel, describe_parity, describe_pages, describe_status,
                  describe_size, describe_dropped}),
        .data_out({chunk_parity_egress, pages_enable_egress, describe_cancel_egress, describe_parity_egress,
                   describe_pages_egress, describe_status_egress, describe_size_egress, describe_dropped_egress})
    );

    dice_pipe #(
        .WIDTH(9),
        .STAGES(2)
    ) u_pipe_west (
        .clk(core_clk),
        .rst(rst),
        .data_in({chunk_done, dict_done, value_release, egress_empty}),
        .data_out({chunk_done_ingress, dict_done_ingress, value_release_ingress, egress_empty_ingress})
    );

    // Egress
    wire [3:0]   resp_valid;
    wire [3:0]   resp_ready;
    wire [511:0] resp_code;

    dice_egress u_egress (
        .clk(core_clk),
        .rst(rst),
        .resp_valid(resp_valid),
        .resp_ready(resp_ready),
        .resp_code(resp_code),
        .assign_valid(assign_valid_egress),
        .assign_code(assign_code_egress),
        .assign_void(assign_void_egress),
        .value_valid(value_valid_egress),
        .value_data(value_data_egress),
        .dict_end(dict_end_egress),
        .unrecorded_count(unrecorded_egress),
        .beat_sent(beat_sent_egress),
        .beat_last(beat_last_egress),
        .chunk_abort(chunk_abort_egress),
        .chunk_parity(chunk_parity_egress),
        .pages_enable(pages_enable_egress),
        .describe(describe_egress),
        .describe_cancel(describe_cancel_egress),
        .describe_parity(describe_parity_egress),
        .describe_pages(describe_pages_egress),
        .describe_status(describe_status_egress),
        .describe_size(describe_size_egress),
        .describe_dropped(describe_dropped_egress),
        .dict_closed(dict_closed_egress),
        .discard_event(discard_event_egress),
        .mismatch_event(mismatch_event_egress),
        .error_event(error_event_egress),
        .chunk_done(chunk_done),
        .dict_done(dict_done),
        .value_release(value_release),
        .egress_empty(egress_empty),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_data(out_data),
        .out_kind(out_kind),
        .out_last(out_last)
    );

    // Table broadcast, stages counted from the remap buffer, one pair for each side
    wire         tbl_valid_west;
    wire [263:0] tbl_word_west;
    wire         tbl_valid_east;
    wire [263:0] tbl_word_east;

    dice_pipe #(
        .WIDTH(1),
        .STAGES(2)
    ) u_table_valid_west (
        .clk(core_clk),
        .rst(rst),
        .data_in(tbl_valid),
        .data_out(tbl_valid_west)
    );

    dice_pipe_data #(
        .WIDTH(264),
        .STAGES(2)
    ) u_table_word_west (
        .clk(core_clk),
        .data_in({tbl_index, tbl_data}),
        .data_out(tbl_word_west)
    );

    dice_pipe #(
        .WIDTH(1),
        .STAGES(1)
    ) u_table_valid_east (
        .clk(core_clk),
        .rst(rst),
        .data_in(tbl_valid),
        .data_out(tbl_valid_east)
    );

    dice_pipe_data #(
        .WIDTH(264),
        .STAGES(1)
    ) u_table_word_east (
        .clk(core_clk),
        .data_in({tbl_index, tbl_data}),
        .data_out(tbl_word_east)
    );

    // Partition reset and BIST, one stage from the spine's south side
    wire        gather_rst;
    wire        gather_bist_enable;
    wire        gather_bist_start;
    wire [3:0]  gather_bist_done;
    wire [31:0] gather_bist_fail;
    wire [3:0]  gather_bist_done_spine;
    wire [31:0] gather_bist_fail_spine;
    wire [3:0]  gather_idle;
    wire [31:0] gather_scan_out;

    dice_pipe_data #(
        .WIDTH(1),
        .STAGES(1)
    ) u_gather_reset (
        .clk(core_clk),
        .data_in(rst),
        .data_out(gather_rst)
    );

    dice_pipe #(
        .WIDTH(2),
        .STAGES(1)
    ) u_gather_bist_out (
        .clk(core_clk),
        .rst(rst),
        .data_in({bist_enable, bist_start}),
        .data_out({gather_bist_enable, gather_bist_start})
    );

    dice_pipe #(
        .WIDTH(36),
        .STAGES(1)
    ) u_gather_bist_in (
        .clk(core_clk),
        .rst(rst),
        .data_in({gather_bist_done, gather_bist_fail}),
        .data_out({gather_bist_done_spine, gather_bist_fail_spine})
    );

    // Combine the idle flags in the spine, then carry them west
    dice_pipe #(
        .WIDTH(1),
        .STAGES(2)
    ) u_gather_idle (
        .clk(core_clk),
        .rst(rst),
        .data_in(&gather_idle),
        .data_out(partitions_idle)
    );

    // Gather partitions: 0 south-west, 1 south-east, 2 north-west, 3 north-east
    genvar partition;
    generate
        for (partition = 0; partition < 4; partition = partition + 1) begin : g_gather
            wire         table_valid = (partition % 2 == 1) ? tbl_valid_east : tbl_valid_west;
            wire [263:0] table_word = (partition % 2 == 1) ? tbl_word_east : tbl_word_west;

            dice_gather u_gather (
                .core_clk(core_clk),
                .core_rst_n(~gather_rst),
                .req_valid(req_valid[partition]),
                .req_ready(req_ready[partition]),
                .req_code(req_code[128*partition+127:128*partition]),
                .req_mask(req_mask[8*partition+7:8*partition]),
                .resp_valid(resp_valid[partition]),
                .resp_ready(resp_ready[partition]),
                .resp_code(resp_code[128*partition+127:128*partition]),
                .resp_mask(),
                .tbl_valid(table_valid),
                .tbl_index(table_word[263:256]),
                .tbl_data(table_word[255:0]),
                .idle(gather_idle[partition]),
                .bist_enable(gather_bist_enable),
                .bist_start(gather_bist_start),
                .bist_done(gather_bist_done[partition]),
                .bist_fail(gather_bist_fail[8*partition+7:8*partition]),
                .scan_in(scan_in[8*partition+13:8*partition+6]),
                .scan_out(gather_scan_out[8*partition+7:8*partition]),
                .scan_en(scan_en),
                .test_mode(test_mode)
            );
        end
    endgenerate

    // Memory BIST and TAP
    wire        bist_request_level;
    wire        bist_request;
    wire        bist_active;
    wire        bist_ready_mbist;
    wire        bist_done;
    wire [40:0] bist_fail;

    dice_pipe #(
        .WIDTH(2),
        .STAGES(1)
    ) u_pipe_bist_west (
        .clk(core_clk),
        .rst(rst),
        .data_in({bist_request, bist_active}),
        .data_out({bist_request_ingress, bist_active_ingress})
    );

    dice_pipe #(
        .WIDTH(1),
        .STAGES(1)
    ) u_pipe_bist_south (
        .clk(core_clk),
        .rst(rst),
        .data_in(bist_ready),
        .data_out(bist_ready_mbist)
    );

    dice_mbist u_mbist (
        .clk(core_clk),
        .rst(rst),
        .request_level(bist_request_level),
        .bist_request(bist_request),
        .bist_ready(bist_ready_mbist),
        .bist_active(bist_active),
        .bist_enable(bist_enable),
        .bist_start(bist_start),
        .hash_done(hash_bist_done),
        .hash_fail(hash_bist_fail),
        .remap_done(remap_bist_done),
        .remap_fail(remap_bist_fail),
        .gather_done(gather_bist_done_spine),
        .gather_fail(gather_bist_fail_spine),
        .done(bist_done),
        .fail(bist_fail)
    );

    dice_tap u_tap (
        .tck(tck),
        .trst_n(trst_n),
        .tms(tms),
        .tdi(tdi),
        .tdo(tdo),
        .bist_request(bist_request_level),
        .bist_done(bist_done),
        .bist_fail(bist_fail)
    );

    // Engine scan chains are stitched after synthesis
    assign scan_out[5:0] = 6'd0;

    // The partitions' chains leave through test_mode gates at this level as
    // well as inside each partition: a partition's timing view cannot show
    // its own gate, so only this one lets case analysis hold the ports
    // outside test mode.
    assign scan_out[37:6] = gather_scan_out & {32{test_mode}};

endmodule
