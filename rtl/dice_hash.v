// Dedup hash

module dice_hash (
    input  wire         clk,
    input  wire         rst,

    // Results from the expression unit
    input  wire         key_valid,
    input  wire [31:0]  key_value,
    input  wire         key_last,
    input  wire         key_void,
    output wire         key_credit,

    // A dictionary's first entry waits for this
    input  wire         map_free,

    // Code of every entry, in entry order
    output wire         assign_valid,
    output wire [15:0]  assign_code,
    output wire         assign_last,
    output wire         assign_void,

    // New values, in code order
    output wire         value_valid,
    output wire [31:0]  value_data,
    output wire         dict_end,
    output wire [12:0]  new_count,
    output wire [12:0]  unrecorded_count,

    // Dictionary cancel
    input  wire         cancel,
    output wire         empty,

    // Memory BIST
    input  wire         bist_enable,
    input  wire         bist_start,
    output wire         bist_done,
    output wire [7:0]   bist_fail
);

    localparam [6:0]  EPOCH_LAST = 7'd127;
    localparam [10:0] SET_LAST = 11'd2047;

    wire discard = cancel | bist_start;

    // Queue the keys
    wire        queue_ready;
    wire [33:0] head;
    wire        pop;

    dice_hash_queue u_queue (
        .clk(clk),
        .rst(rst),
        .push(key_valid),
        .push_data({key_void, key_last, key_value}),
        .pop(pop),
        .head(head),
        .ready(queue_ready)
    );

    reg credit_q;

    always @(posedge clk) begin
        if (rst) begin
            credit_q <= 1'b0;
        end else begin
            credit_q <= pop;
        end
    end

    assign key_credit = credit_q;

    // Track clear and BIST
    reg        clearing;
    reg [10:0] clear_set;
    reg        clear_for_bist;
    reg        testing;
    reg        bist_done_q;
    reg        test_select;
    wire       value_march_done;
    wire       code_march_done;
    wire       march_end = testing & value_march_done & code_march_done;
    wire       clear_end = clearing && clear_set == SET_LAST;
    wire       run = ~clearing & ~testing;

    // Declare the late controls
    wire busy;
    wire write_now;

    // Hold the popped entry
    reg         pending_valid;
    reg [31:0]  pending_value;
    reg         pending_last;
    reg         pending_void;
    reg [43:0]  pending_set;
    reg         dict_open;
    reg [6:0]   epoch;
    wire [43:0] head_set;

    dice_hash_index u_head_index (
        .value(head[31:0]),
        .sets(head_set)
    );

    // Hold a dictionary's first entry until the map is free and the pipeline
    // is idle. At epoch 127 the array is cleared first.
    wire head_first = ~dict_open;
    wire first_ready = map_free & ~busy;
    wire epoch_wrap = epoch == EPOCH_LAST;
    wire advance = pending_valid & run & ~write_now;
    wire wrap_clear = queue_ready & run & head_first & first_ready & epoch_wrap;
    wire first_pop = pop & head_first;

    assign pop = queue_ready & run & (~pending_valid | advance) & (~head_first | (first_ready & ~epoch_wrap));

    always @(posedge clk) begin
        if (rst) begin
            pending_valid <= 1'b0;
        end else if (pop) begin
            pending_valid <= 1'b1;
        end else if (advance) begin
            pending_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            pending_value <= head[31:0];
            pending_last <= head[32];
            pending_void <= head[33];
            pending_set <= head_set;
        end
    end

    always @(posedge clk) begin
        if (rst || discard) begin
            dict_open <= 1'b0;
        end else if (pop) begin
            dict_open <= ~head[32];
        end
    end

    // Advance the epoch. Tag 0 marks a cleared set, so dictionaries use 1 to 127.
    always @(posedge clk) begin
        if (rst || bist_start || wrap_clear) begin
            epoch <= 7'd0;
        end else if (first_pop) begin
            epoch <= epoch + 7'd1;
        end
    end

    // Clear the value array
    always @(posedge clk) begin
        if (rst) begin
            clearing <= 1'b1;
            clear_set <= 11'd0;
            clear_for_bist <= 1'b0;
        end else if (bist_start) begin
            clearing <= 1'b0;
            clear_for_bist <= 1'b0;
        end else if (wrap_clear || march_end) begin
            clearing <= 1'b1;
            clear_set <= 11'd0;
            clear_for_bist <= march_end;
        end else if (clearing) begin
            clearing <= ~clear_end;
            clear_set <= clear_set + 11'd1;
        end
    end

    // Run the marches, then clear
    always @(posedge clk) begin
        if (rst) begin
            testing <= 1'b0;
            bist_done_q <= 1'b0;
        end else if (bist_start) begin
            testing <= 1'b1;
            bist_done_q <= 1'b0;
        end else begin
            testing <= testing & ~march_end;
            bist_done_q <= bist_done_q | (clear_end & clear_for_bist);
        end
    end

    // Return the macros for the clear
    always @(posedge clk) begin
        if (rst) begin
            test_select <= 1'b0;
        end else begin
            test_select <= bist_enable & ~clearing;
        end
    end

    // Carry entries to the decision
    reg        access_valid;
    reg        fetch_valid;
    reg        compare_valid;
    reg        decide_valid;
    reg [31:0] access_value;
    reg [31:0] fetch_value;
    reg [31:0] compare_value;
    reg [31:0] decide_value;
    reg [1:0]  access_flags;
    reg [1:0]  fetch_flags;
    reg [1:0]  compare_flags;
    reg [1:0]  decide_flags;

    always @(posedge clk) begin
        if (rst) begin
            access_valid <= 1'b0;
            fetch_valid <= 1'b0;
            compare_valid <= 1'b0;
            decide_valid <= 1'b0;
        end else begin
            access_valid <= advance;
            fetch_valid <= access_valid;
            compare_valid <= fetch_valid;
            decide_valid <= compare_valid;
        end
    end

    always @(posedge clk) begin
        access_value <= pending_value;
        fetch_value <= access_value;
        compare_value <= fetch_value;
        decide_value <= compare_value;
        access_flags <= {pending_void, pending_last};
        fetch_flags <= access_flags;
        compare_flags <= fetch_flags;
        decide_flags <= compare_flags;
    end

    wire decide_last = decide_flags[0];
    wire decide_void = decide_flags[1];

    // Probe the four ways
    wire [43:0]  decide_set;
    wire [3:0]   choose;
    wire [3:0]   way_hit;
    wire [3:0]   way_full;
    wire [511:0] code_word;
    reg  [38:0]  value_wdata;
    reg  [127:0] code_wdata;

    wire         value_bist_ce;
    wire         value_bist_we;
    wire [10:0]  value_bist_addr;
    wire [38:0]  value_bist_wdata;
    wire [155:0] value_rdata;
    wire         code_bist_ce;
    wire         code_bist_we;
    wire [7:0]   code_bist_addr;
    wire [127:0] code_bist_wdata;
    wire [511:0] code_rdata;

    genvar way;
    generate
        for (way = 0; way < 4; way = way + 1) begin : g_way
            dice_hash_way u_way (
                .clk(clk),
                .rst(rst),
                .clear(clearing),
                .clear_set(clear_set),
                .write(write_now & choose[way]),
                .write_set(decide_set[11*way+10:11*way]),
                .read(advance & ~pending_void),
                .read_set(pending_set[11*way+10:11*way]),
                .value_wdata(value_wdata),
                .code_wdata(code_wdata),
                .key(compare_value),
                .epoch(epoch),
                .hit(way_hit[way]),
                .full(way_full[way]),
                .code_word(code_word[128*way+127:128*way]),
                .test_select(test_select),
                .value_bist_ce(value_bist_ce),
                .value_bist_we(value_bist_we),
                .value_bist_addr(value_bist_addr),
                .value_bist_wdata(value_bist_wdata),
                .value_rdata(value_rdata[39*way+38:39*way]),
                .code_bist_ce(code_bist_ce),
                .code_bist_we(code_bist_we),
                .code_bist_addr(code_bist_addr),
                .code_bist_wdata(code_bist_wdata),
                .code_rdata(code_rdata[128*way+127:128*way])
            );
        end
    endgenerate

    // Keep every insert for four decisions. The macros and the stash lookup
    // miss it for the three decisions after its own, and its code word merge
    // needs the fourth. A stash insert is written from slot 0 a cycle later.
    reg [3:0]   list_valid;
    reg [3:0]   list_stash;
    reg [95:0]  list_value;
    reg [47:0]  list_code;
    reg [7:0]   list_way;
    reg [43:0]  list_set;

    // Look up the stash
    wire        stash_hit;
    wire [11:0] stash_code;
    wire        stash_full;
    wire        to_stash;
    reg  [12:0] code_count;

    dice_hash_stash u_stash (
        .clk(clk),
        .rst(rst),
        .clear(first_pop | discard),
        .insert(to_stash),
        .write(list_valid[0] & list_stash[0]),
        .write_value(list_value[31:0]),
        .write_code(list_code[11:0]),
        .full(stash_full),
        .key(compare_value),
        .hit(stash_hit),
        .code(stash_code)
    );

    // Recompute the sets early
    wire [43:0] compare_set;
    reg  [43:0] decide_set_q;

    dice_hash_index u_compare_index (
        .value(compare_value),
        .sets(compare_set)
    );

    always @(posedge clk) begin
        decide_set_q <= compare_set;
    end

    assign decide_set = decide_set_q;

    // Match the inserts in flight
    wire [2:0]  list_match;
    wire [11:0] list_hit_code;

    genvar entry;
    generate
        for (entry = 0; entry < 3; entry = entry + 1) begin : g_list_match
            assign list_match[entry] = list_valid[entry] && list_value[32*entry+31:32*entry] == decide_value;
        end
    endgenerate

    assign list_hit_code = ({12{list_match[0]}} & list_code[11:0]) | ({12{list_match[1]}} & list_code[23:12]) | ({12{list_match[2]}} & list_code[35:24]);

    // Mark claimed sets full
    wire [3:0]  way_free;
    wire [47:0] way_lane;
    wire [11:0] way_hit_code;

    generate
        for (way = 0; way < 4; way = way + 1) begin : g_way_state
            wire [10:0] set = decide_set[11*way+10:11*way];
            wire [2:0]  claimed;
            wire [11:0] lane_code;

            for (entry = 0; entry < 3; entry = entry + 1) begin : g_claim
                assign claimed[entry] = list_valid[entry] && !list_stash[entry] && list_way[2*entry+1:2*entry] == way && list_set[11*entry+10:11*entry] == set;
            end

            assign way_free[way] = ~way_full[way] & ~|claimed;
            assign lane_code = code_word[128*way+16*set[2:0] +: 12];
            assign way_lane[12*way+11:12*way] = {12{way_hit[way]}} & lane_code;
        end
    endgenerate

    assign way_hit_code = way_lane[11:0] | way_lane[23:12] | way_lane[35:24] | way_lane[47:36];

    // Decide hit, way, stash or unrecorded
    wire        lookup = decide_valid & ~decide_void;
    wire        hit = (|way_hit) | stash_hit | (|list_match);
    wire [11:0] hit_code = way_hit_code | ({12{stash_hit}} & stash_code) | list_hit_code;
    wire        miss = lookup & ~hit;
    wire        any_free = |way_free;
    wire        unrecorded = miss & ~any_free & stash_full;
    wire [1:0]  chosen_way;
    wire [10:0] chosen_set;

    assign choose[0] = way_free[0];
    assign choose[1] = way_free[1] & ~way_free[0];
    assign choose[2] = way_free[2] & ~way_free[1] & ~way_free[0];
    assign choose[3] = way_free[3] & ~way_free[2] & ~way_free[1] & ~way_free[0];
    assign chosen_way = {choose[2] | choose[3], choose[1] | choose[3]};
    assign chosen_set = ({11{choose[0]}} & decide_set[10:0]) | ({11{choose[1]}} & decide_set[21:11]) | ({11{choose[2]}} & decide_set[32:22]) | ({11{choose[3]}} & decide_set[43:33]);
    assign write_now = miss & any_free;
    assign to_stash = miss & ~any_free & ~stash_full;

    // Shift the in-flight list
    always @(posedge clk) begin
        if (rst || discard) begin
            list_valid <= 4'd0;
        end else begin
            list_valid <= {list_valid[2:0], write_now | to_stash};
        end
    end

    always @(posedge clk) begin
        list_stash <= {list_stash[2:0], to_stash};
        list_value <= {list_value[63:0], decide_value};
        list_code <= {list_code[35:0], code_count[11:0]};
        list_way <= {list_way[5:0], chosen_way};
        list_set <= {list_set[32:0], chosen_set};
    end

    // Count codes and unrecorded values
    reg [12:0] unrecorded_q;
    reg        dict_end_q;

    always @(posedge clk) begin
        if (rst || discard || first_pop) begin
            code_count <= 13'd0;
        end else begin
            code_count <= code_count + {12'd0, miss};
        end
    end

    // Clear the unrecorded count after the egress has taken it at the
    // dictionary's end, so that a cancelled dictionary starts from 0
    always @(posedge clk) begin
        if (rst || discard || first_pop || dict_end_q) begin
            unrecorded_q <= 13'd0;
        end else begin
            unrecorded_q <= unrecorded_q + {12'd0, unrecorded};
        end
    end

    // Write tag 0 during a clear, since the epoch is 0 then
    always @(posedge clk) begin
        value_wdata <= {epoch, decide_value};
    end

    // Merge the chosen code word. Both registers load every cycle, since each
    // is read only in the cycle after it is loaded for an insert.
    reg  [127:0] hold_word;
    wire [127:0] merged_word;

    always @(posedge clk) begin
        hold_word <= ({128{choose[0]}} & code_word[127:0]) | ({128{choose[1]}} & code_word[255:128]) | ({128{choose[2]}} & code_word[383:256]) | ({128{choose[3]}} & code_word[511:384]);
    end

    dice_hash_merge u_merge (
        .word(hold_word),
        .entry_valid(list_valid & ~list_stash),
        .entry_way(list_way),
        .entry_set(list_set),
        .entry_code(list_code),
        .merged(merged_word)
    );

    always @(posedge clk) begin
        code_wdata <= merged_word;
    end

    // Register the outputs
    reg        assign_valid_q;
    reg [11:0] assign_code_q;
    reg        assign_last_q;
    reg        assign_void_q;
    reg        value_valid_q;
    reg [31:0] value_data_q;
    reg        end_q;

    always @(posedge clk) begin
        if (rst) begin
            assign_valid_q <= 1'b0;
            value_valid_q <= 1'b0;
            end_q <= 1'b0;
            dict_end_q <= 1'b0;
        end else begin
            assign_valid_q <= decide_valid;
            value_valid_q <= miss;
            end_q <= decide_valid & decide_last;
            dict_end_q <= end_q;
        end
    end

    always @(posedge clk) begin
        assign_code_q <= miss ? code_count[11:0] : hit_code;
        assign_last_q <= decide_last;
        assign_void_q <= decide_void;
        value_data_q <= decide_value;
    end

    assign busy = pending_valid | access_valid | fetch_valid | compare_valid | decide_valid | assign_valid_q | end_q | dict_end_q | (|list_valid);
    assign empty = ~queue_ready & ~busy;

    assign assign_valid = assign_valid_q;
    assign assign_code = {4'd0, assign_code_q};
    assign assign_last = assign_last_q;
    assign assign_void = assign_void_q;
    assign value_valid = value_valid_q;
    assign value_data = value_data_q;
    assign dict_end = dict_end_q;
    assign new_count = code_count;
    assign unrecorded_count = unrecorded_q;

    // Test the value and code macros
    dice_march #(
        .ADDR_WIDTH(11),
        .DATA_WIDTH(39),
        .COUNT(4)
    ) u_value_march (
        .clk(clk),
        .rst(rst),
        .start(bist_start),
        .mem_ce(value_bist_ce),
        .mem_we(value_bist_we),
        .mem_addr(value_bist_addr),
        .mem_wdata(value_bist_wdata),
        .mem_rdata(value_rdata),
        .busy(),
        .done(value_march_done),
        .fail(bist_fail[3:0])
    );

    dice_march #(
        .ADDR_WIDTH(8),
        .DATA_WIDTH(128),
        .COUNT(4)
    ) u_code_march (
        .clk(clk),
        .rst(rst),
        .start(bist_start),
        .mem_ce(code_bist_ce),
        .mem_we(code_bist_we),
        .mem_addr(code_bist_addr),
        .mem_wdata(code_bist_wdata),
        .mem_rdata(code_rdata),
        .busy(),
        .done(code_march_done),
        .fail(bist_fail[7:4])
    );

    assign bist_done = bist_done_q;

endmodule
