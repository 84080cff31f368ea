// Gather partition testbench

`timescale 1ns/1ps

module dice_gather_tb;

    localparam int RESET_CYCLES = 12;
    localparam int RESET_MIN_CYCLES = 8;
    localparam int MARCH_MIN_CYCLES = 10 * 256;
    localparam int LATENCY_STATED = 7;
    localparam int BIST_TIMEOUT = 12000;
    localparam int IDLE_TIMEOUT = 20000;
    localparam int HANG_CYCLES = 4000;
    localparam int ERROR_LIMIT = 20;

    // Code patterns
    localparam int RANDOM = 0;
    localparam int SORTED = 1;
    localparam int CLUSTERED = 2;
    localparam int SPREAD = 3;
    localparam int VIRUS = 4;
    localparam int POOL = 5;
    localparam int RANGE_MIX = 6;
    localparam int ONE_BANK = 7;
    localparam int SAME_WORD = 8;
    localparam int SAME_CODE = 9;
    localparam int TWO_BANKS = 10;
    localparam int FOCUS = 11;
    localparam int MIXED = 12;
    localparam int SHARED = 13;

    // Mask patterns
    localparam int FULL = 0;
    localparam int ANY = 1;
    localparam int MOSTLY_FULL = 2;
    localparam int NONE = 3;
    localparam int SINGLE = 4;

    // BIST done states
    localparam int DONE_UNKNOWN = 0;
    localparam int DONE_LOW = 1;
    localparam int DONE_RUNNING = 2;
    localparam int DONE_HIGH = 3;

    // Clock
    real  period_ns = 0.909;
    real  high_ns;
    real  low_ns;
    reg   core_clk = 1'b0;
    event drive_point;
    event sample_point;

    // Change inputs at the falling edge and sample every port halfway
    // through the low phase, so that no process reads a port while a rising
    // edge updates it.
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            $display("no +period_ns given, running at %0.3f ns", period_ns);
        end
        high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        low_ns = period_ns - high_ns;
        forever begin
            #(low_ns / 2.0);
            ->sample_point;
            #(low_ns / 2.0);
            core_clk = 1'b1;
            #(high_ns);
            core_clk = 1'b0;
            ->drive_point;
        end
    end

    // Stimulus
    reg         core_rst_n = 1'b0;
    reg         req_valid = 1'b0;
    reg [127:0] req_code = '0;
    reg [7:0]   req_mask = '0;
    reg         req_timed = 1'b0;
    reg         resp_ready = 1'b0;
    reg         tbl_valid = 1'b0;
    reg [7:0]   tbl_index = '0;
    reg [255:0] tbl_data = '0;
    reg         bist_enable = 1'b0;
    reg         bist_start = 1'b0;
    reg [7:0]   scan_in = '0;
    reg         scan_en = 1'b0;
    reg         test_mode = 1'b0;

    wire         req_ready;
    wire         resp_valid;
    wire [127:0] resp_code;
    wire [7:0]   resp_mask;
    wire         idle;
    wire         bist_done;
    wire [7:0]   bist_fail;
    wire [7:0]   scan_out;

    dice_gather dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .req_valid(req_valid),
        .req_ready(req_ready),
        .req_code(req_code),
        .req_mask(req_mask),
        .resp_valid(resp_valid),
        .resp_ready(resp_ready),
        .resp_code(resp_code),
        .resp_mask(resp_mask),
        .tbl_valid(tbl_valid),
        .tbl_index(tbl_index),
        .tbl_data(tbl_data),
        .idle(idle),
        .bist_enable(bist_enable),
        .bist_start(bist_start),
        .bist_done(bist_done),
        .bist_fail(bist_fail),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .scan_en(scan_en),
        .test_mode(test_mode)
    );

    // Random numbers
    bit [31:0] random_state = 32'h2545_f491;

    function automatic bit [31:0] random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_below(input int limit);
        return int'(random_word() % limit);
    endfunction

    // Verdict
    int edge_count = 0;
    int errors = 0;
    int watchdog_limit = 200000;

    function automatic void fail_now(input string text);
        $display("ERROR at edge %0d: %s", edge_count, text);
        $display("BENCH FAIL");
        $finish;
    endfunction

    function automatic void report_error(input string text);
        errors++;
        $display("ERROR at edge %0d: %s", edge_count, text);
        if (errors >= ERROR_LIMIT) begin
            fail_now("too many errors");
        end
    endfunction

    // Table model
    reg [15:0] table_model [0:4095];
    bit        table_loaded [0:4095];
    reg [15:0] table_next [0:4095];

    // A core reset leaves the table as written, so the model keeps every
    // entry through it. Only power-up and a BIST run leave it unknown.
    function automatic bit [127:0] expected_codes(input bit [127:0] codes, input bit [7:0] mask);
        bit [127:0] result;
        bit [15:0]  code;
        result = '0;
        for (int lane = 0; lane < 8; lane++) begin
            code = codes[16*lane +: 16];
            if (!mask[lane]) begin
                continue;
            end
            if (code[15:12] != 4'd0) begin
                result[16*lane +: 16] = 16'hffff;
            end else if (table_loaded[code[11:0]]) begin
                result[16*lane +: 16] = table_model[code[11:0]];
            end else begin
                report_error($sformatf("bench fault: lane %0d reads table entry %03x, which was never loaded", lane, code[11:0]));
            end
        end
        return result;
    endfunction

    // Port monitor
    bit  rst_n_last = 1'b1;
    bit  reset_last = 1'b0;
    bit  checks_on = 1'b0;
    int  release_edge = -1;
    bit  release_request = 1'b0;
    int  last_table_edge = -10;
    int  quiet_run = 0;
    int  accepted_total = 0;
    int  checked_total = 0;
    int  dropped_total = 0;

    // Requests waiting for their responses
    bit [127:0] wait_codes [$];
    bit [127:0] wait_expected [$];
    bit [7:0]   wait_mask [$];
    int         wait_edge [$];
    bit         wait_timed [$];
    int         head_valid_edge = -1;

    // Response offered and not taken at the last edge
    bit         resp_held = 1'b0;
    bit [127:0] held_code;
    bit [7:0]   held_mask;

    // Figures
    int      first_response_edge = -1;
    realtime first_response_time = 0.0;
    int      last_request_edge = -1;
    realtime last_request_time = 0.0;
    int      response_edges [$];
    int      response_codes [$];
    int      latencies [$];

    // BIST status
    bit       sram_fault = 1'b0;
    bit [7:0] fail_expected = 8'h00;
    int       done_state = DONE_UNKNOWN;
    int       bist_start_edge = -1;
    int       bist_done_edge = -1;

    function automatic void check_response();
        bit [127:0] codes;
        bit [127:0] expected;
        bit [7:0]   mask;
        int         accepted;
        bit         timed;
        string      lanes;
        checked_total++;
        if (wait_codes.size() == 0) begin
            report_error($sformatf("response with no request waiting, mask %02x codes %032x", resp_mask, resp_code));
            head_valid_edge = -1;
            return;
        end
        codes = wait_codes.pop_front();
        expected = wait_expected.pop_front();
        mask = wait_mask.pop_front();
        accepted = wait_edge.pop_front();
        timed = wait_timed.pop_front();
        if (resp_mask != mask) begin
            report_error($sformatf("response to the request of edge %0d has mask %02x, expected %02x", accepted, resp_mask, mask));
        end
        if (resp_code != expected) begin
            lanes = "";
            for (int lane = 0; lane < 8; lane++) begin
                if (resp_code[16*lane +: 16] != expected[16*lane +: 16]) begin
                    lanes = {lanes, $sformatf(" [lane %0d code %04x%s: got %04x, expected %04x]", lane, codes[16*lane +: 16],
                             mask[lane] ? string'("") : string'(" masked"), resp_code[16*lane +: 16], expected[16*lane +: 16])};
                end
            end
            report_error($sformatf("mismatch in the response to the request of edge %0d, mask %02x:%s", accepted, mask, lanes));
        end

        // Record the figures
        if (first_response_edge < 0) begin
            first_response_edge = edge_count;
            first_response_time = $realtime + low_ns / 2.0;
        end
        response_edges.push_back(edge_count);
        response_codes.push_back($countones(mask));
        if (timed) begin
            latencies.push_back(head_valid_edge - accepted);
        end
        head_valid_edge = -1;
    endfunction

    function automatic void accept_request();
        wait_codes.push_back(req_code);
        wait_expected.push_back(expected_codes(req_code, req_mask));
        wait_mask.push_back(req_mask);
        wait_edge.push_back(edge_count);
        wait_timed.push_back(req_timed);
        last_request_edge = edge_count;
        last_request_time = $realtime + low_ns / 2.0;
        accepted_total++;
        if (release_request) begin
            $display("  first request after the reset accepted %0d cycles after the release", edge_count - release_edge);
            release_request = 1'b0;
        end
    endfunction

    // The stuck cell of the macro model is bit 5 of word 3 in every bank,
    // which holds the half-0 code of each bank in table row 3.
    function automatic void write_table_model();
        for (int lane = 0; lane < 16; lane++) begin
            table_model[16*tbl_index + lane] = tbl_data[16*lane +: 16];
            if (sram_fault && tbl_index == 8'd3 && lane % 2 == 0) begin
                table_model[16*tbl_index + lane][5] = 1'b1;
            end
            table_loaded[16*tbl_index + lane] = 1'b1;
        end
        last_table_edge = edge_count;
    endfunction

    function automatic void flush_requests();
        dropped_total += wait_codes.size();
        wait_codes.delete();
        wait_expected.delete();
        wait_mask.delete();
        wait_edge.delete();
        wait_timed.delete();
        head_valid_edge = -1;
    endfunction

    // The partition registers core_rst_n at its port, so its registered
    // reset is asserted at each edge after one that sees core_rst_n low.
    // The checks of the first of those edges are skipped after power-up
    // only, where the port register starts from an unknown value.
    always @(sample_point) begin
        bit reset_now;
        bit reset_first;
        bit judge;
        reset_now = !rst_n_last;
        reset_first = reset_now && !reset_last;
        judge = checks_on;
        if (reset_first) begin
            checks_on = 1'b1;
        end

        if (judge && reset_now) begin
            if (req_ready) begin
                report_error($sformatf("req_ready is 1 while the partition is in reset (req_valid %b)", req_valid));
            end
            if (resp_valid) begin
                report_error($sformatf("resp_valid is 1 while the partition is in reset (resp_ready %b)", resp_ready));
            end
            if (idle) begin
                report_error("idle is 1 while the partition is in reset");
            end

            // Check the BIST reset values, taken at the second edge in reset
            if (!reset_first && (bist_done || bist_fail != 8'd0)) begin
                report_error($sformatf("bist_done %b and bist_fail %08b in reset, expected 0", bist_done, bist_fail));
            end

            if (reset_first && wait_codes.size() != 0) begin
                $display("  reset drops %0d requests waiting for their responses", wait_codes.size());
            end
            flush_requests();
            resp_held = 1'b0;
            done_state = DONE_LOW;
            if (tbl_valid) begin
                if (!idle) begin
                    report_error("bench fault: table written in reset with idle at 0");
                end
                write_table_model();
            end
            if (core_rst_n) begin
                release_edge = edge_count;
                release_request = req_valid;
                if (req_valid) begin
                    $display("  reset released at edge %0d, with a request waiting at the port", edge_count);
                end else begin
                    $display("  reset released at edge %0d", edge_count);
                end
            end
        end else if (judge) begin
            // Check idle
            if (reset_last && !idle) begin
                report_error("idle is 0 in the first cycle after the reset");
            end
            if (wait_codes.size() != 0 && idle) begin
                report_error($sformatf("idle is 1 with %0d requests waiting", wait_codes.size()));
            end
            if (wait_codes.size() == 0 && !idle) begin
                report_error("idle is 0 with no request waiting");
            end

            // Check that a response offered at the last edge is still offered, unchanged
            if (resp_held && !resp_valid) begin
                report_error($sformatf("resp_valid fell while the response with mask %02x was not taken", held_mask));
            end else if (resp_held && (resp_code != held_code || resp_mask != held_mask)) begin
                report_error($sformatf("response changed from mask %02x codes %032x to mask %02x codes %032x while not taken",
                             held_mask, held_code, resp_mask, resp_code));
            end
            if (resp_valid && !resp_ready && wait_codes.size() == 0) begin
                report_error($sformatf("resp_valid is 1 with no request waiting, mask %02x codes %032x", resp_mask, resp_code));
            end
            resp_held = resp_valid && !resp_ready;
            held_code = resp_code;
            held_mask = resp_mask;

            // Check BIST status
            case (done_state)
                DONE_LOW: begin
                    if (bist_done) begin
                        report_error("bist_done is 1 with no BIST run since the reset");
                        done_state = DONE_UNKNOWN;
                    end else if (bist_fail != 8'd0) begin
                        report_error($sformatf("bist_fail is %08b with no BIST run since the reset", bist_fail));
                        done_state = DONE_UNKNOWN;
                    end
                end
                DONE_RUNNING: begin
                    if (bist_done && edge_count >= bist_start_edge + 2) begin
                        done_state = DONE_HIGH;
                        bist_done_edge = edge_count;
                        if (bist_fail != fail_expected) begin
                            report_error($sformatf("BIST reports failing banks %08b, expected %08b", bist_fail, fail_expected));
                        end
                    end
                end
                DONE_HIGH: begin
                    if (!bist_done) begin
                        report_error("bist_done fell before the next start or reset");
                        done_state = DONE_UNKNOWN;
                    end else if (bist_fail != fail_expected) begin
                        report_error($sformatf("bist_fail changed to %08b after done, expected %08b", bist_fail, fail_expected));
                        done_state = DONE_UNKNOWN;
                    end
                end
                default: begin
                end
            endcase
            if (bist_start) begin
                done_state = DONE_RUNNING;
                bist_start_edge = edge_count;
            end

            // Check responses in request order
            if (resp_valid && head_valid_edge < 0) begin
                head_valid_edge = edge_count;
            end
            if (resp_valid && resp_ready) begin
                check_response();
            end

            // Record requests
            if (req_valid && req_ready) begin
                accept_request();
            end

            // Check the bench's own rules
            if (req_valid && edge_count <= last_table_edge + 1) begin
                report_error("bench fault: request within one cycle of a table write");
            end
            if (bist_enable && (req_valid || wait_codes.size() != 0)) begin
                report_error("bench fault: bist_enable is 1 with requests sent or waiting");
            end
            if (tbl_valid && (wait_codes.size() != 0 || req_valid)) begin
                report_error("bench fault: table written with requests in flight");
            end

            // Write the table model
            if (tbl_valid) begin
                if (!idle) begin
                    report_error("idle fell while the table is written, with no request sent");
                end
                write_table_model();
            end
        end

        // Watch for a hang
        if ((wait_codes.size() != 0 || req_valid) && !(req_valid && req_ready) && !(resp_valid && resp_ready)) begin
            quiet_run++;
        end else begin
            quiet_run = 0;
        end
        if (quiet_run > HANG_CYCLES) begin
            fail_now($sformatf("no transfer for %0d cycles with %0d requests waiting (time-out)", HANG_CYCLES, wait_codes.size()));
        end
        if (edge_count > watchdog_limit) begin
            fail_now($sformatf("watchdog time-out after %0d cycles", watchdog_limit));
        end

        rst_n_last = core_rst_n;
        reset_last = reset_now;
        edge_count++;
    end

    // Response backpressure
    bit ready_enable = 1'b0;
    bit stall_hold = 1'b0;
    int stall_percent = 0;
    int stall_longest = 1;
    int stall_left = 0;

    always @(drive_point) begin
        if (!ready_enable || stall_hold) begin
            resp_ready = 1'b0;
        end else if (stall_left > 0) begin
            resp_ready = 1'b0;
            stall_left--;
        end else if (stall_percent != 0 && random_below(100) < stall_percent) begin
            resp_ready = 1'b0;
            stall_left = random_below(stall_longest);
        end else begin
            resp_ready = 1'b1;
        end
    end

    function automatic void set_stalls(input int percent, input int longest);
        stall_percent = percent;
        stall_longest = longest;
    endfunction

    // Request patterns
    int        sorted_code = 0;
    bit        virus_phase = 1'b0;
    bit [15:0] pool [0:15];
    int        pool_size = 1;
    int        focus_rows [$];

    function automatic void make_pool(input int size);
        pool_size = size;
        for (int n = 0; n < size; n++) begin
            pool[n] = 16'(random_below(4096));
        end
    endfunction

    function automatic bit [127:0] make_codes(input int pattern);
        bit [127:0] codes;
        int         banks [8];
        int         swap;
        int         other;
        int         base;
        int         bank;
        int         words [3];
        int         choice;
        bit [15:0]  code;
        codes = '0;
        if (pattern == MIXED) begin
            choice = random_below(6);
            pattern = choice == 0 ? RANDOM : choice == 1 ? CLUSTERED : choice == 2 ? ONE_BANK : choice == 3 ? SAME_WORD : choice == 4 ? POOL : TWO_BANKS;
        end
        case (pattern)
            SORTED: begin
                for (int lane = 0; lane < 8; lane++) begin
                    if (sorted_code < 4095 && random_below(100) < 45) begin
                        sorted_code++;
                    end
                    codes[16*lane +: 16] = 16'(sorted_code);
                end
            end
            CLUSTERED: begin
                base = 16 * random_below(256);
                for (int lane = 0; lane < 8; lane++) begin
                    codes[16*lane +: 16] = 16'(base + random_below(16));
                end
            end
            SPREAD, SHARED: begin
                for (int lane = 0; lane < 8; lane++) begin
                    banks[lane] = lane;
                end
                for (int lane = 7; lane > 0; lane--) begin
                    other = random_below(lane + 1);
                    swap = banks[lane];
                    banks[lane] = banks[other];
                    banks[other] = swap;
                end
                for (int lane = 0; lane < 8; lane++) begin
                    codes[16*lane +: 16] = 16'(16 * random_below(256) + 2 * banks[lane] + random_below(2));
                end

                // Copy the word of an earlier lane into about half of the lanes
                if (pattern == SHARED) begin
                    for (int lane = 1; lane < 8; lane++) begin
                        if (random_below(2) == 0) begin
                            other = random_below(lane);
                            codes[16*lane +: 16] = codes[16*other +: 16] ^ 16'(random_below(2));
                        end
                    end
                end
            end
            VIRUS: begin
                base = virus_phase ? 16 * 8'haa + 1 : 16 * 8'h55;
                for (int lane = 0; lane < 8; lane++) begin
                    codes[16*lane +: 16] = 16'(base + 2 * lane);
                end
                virus_phase = !virus_phase;
            end
            POOL: begin
                for (int lane = 0; lane < 8; lane++) begin
                    codes[16*lane +: 16] = pool[random_below(pool_size)];
                end
            end
            RANGE_MIX: begin
                for (int lane = 0; lane < 8; lane++) begin
                    code = pool[random_below(pool_size)];
                    code[15:12] = random_below(2) == 0 ? 4'd0 : 4'(1 + random_below(15));
                    codes[16*lane +: 16] = code;
                end
            end
            ONE_BANK: begin
                bank = random_below(8);
                for (int lane = 0; lane < 8; lane++) begin
                    codes[16*lane +: 16] = 16'(16 * random_below(256) + 2 * bank + random_below(2));
                end
            end
            SAME_WORD: begin
                base = 2 * random_below(2048);
                for (int lane = 0; lane < 8; lane++) begin
                    codes[16*lane +: 16] = 16'(base + random_below(2));
                end
            end
            SAME_CODE: begin
                code = 16'(random_below(4096));
                for (int lane = 0; lane < 8; lane++) begin
                    codes[16*lane +: 16] = code;
                end
            end
            TWO_BANKS: begin
                banks[0] = random_below(8);
                banks[1] = random_below(8);
                for (int n = 0; n < 3; n++) begin
                    words[n] = random_below(256);
                end
                for (int lane = 0; lane < 8; lane++) begin
                    codes[16*lane +: 16] = 16'(16 * words[random_below(3)] + 2 * banks[random_below(2)] + random_below(2));
                end
            end
            FOCUS: begin
                for (int lane = 0; lane < 8; lane++) begin
                    codes[16*lane +: 16] = 16'(16 * focus_rows[random_below(focus_rows.size())] + random_below(16));
                end
            end
            default: begin
                for (int lane = 0; lane < 8; lane++) begin
                    codes[16*lane +: 16] = 16'(random_below(4096));
                end
            end
        endcase
        return codes;
    endfunction

    function automatic bit [7:0] make_mask(input int pattern);
        case (pattern)
            ANY: return 8'(random_word());
            MOSTLY_FULL: return random_below(4) == 0 ? 8'(random_word()) : 8'hff;
            NONE: return 8'h00;
            SINGLE: return 8'(1 << random_below(8));
            default: return 8'hff;
        endcase
    endfunction

    // Fill masked lanes with noise, so that they must be ignored
    function automatic bit [127:0] scramble_masked(input bit [127:0] codes, input bit [7:0] mask);
        for (int lane = 0; lane < 8; lane++) begin
            if (!mask[lane] && random_below(2) == 0) begin
                codes[16*lane +: 16] = 16'(random_word());
            end
        end
        return codes;
    endfunction

    // Request driver
    task automatic send(input bit [127:0] codes, input bit [7:0] mask, input bit timed);
        req_valid = 1'b1;
        req_code = codes;
        req_mask = mask;
        req_timed = timed;
        @(sample_point);
        while (!req_ready) begin
            @(sample_point);
        end
        @(drive_point);
        req_valid = 1'b0;
    endtask

    task automatic traffic(input int pattern, input int count, input int mask_pattern, input int gap_percent, input bit timed);
        bit [127:0] codes;
        bit [7:0]   mask;
        for (int n = 0; n < count; n++) begin
            codes = make_codes(pattern);
            mask = make_mask(mask_pattern);
            if (mask_pattern != FULL) begin
                codes = scramble_masked(codes, mask);
            end
            while (gap_percent != 0 && random_below(100) < gap_percent) begin
                @(drive_point);
            end
            send(codes, mask, timed);
        end
    endtask

    // Outputs change only at rising edges, so at a drive point they hold
    // the values of the next edge.
    task automatic wait_idle();
        int waited;
        waited = 0;
        req_valid = 1'b0;
        while (!(idle && core_rst_n && rst_n_last && wait_codes.size() == 0)) begin
            @(drive_point);
            waited++;
            if (waited > IDLE_TIMEOUT) begin
                fail_now($sformatf("idle did not rise within %0d cycles (time-out)", IDLE_TIMEOUT));
            end
        end
    endtask

    // Table driver
    function automatic void fill_table();
        for (int code = 0; code < 4096; code++) begin
            table_next[code] = random_below(32) == 0 ? 16'hffff : 16'(random_word());
        end
    endfunction

    task automatic write_row(input int row);
        bit [255:0] data;
        for (int lane = 0; lane < 16; lane++) begin
            data[16*lane +: 16] = table_next[16*row + lane];
        end
        tbl_valid = 1'b1;
        tbl_index = 8'(row);
        tbl_data = data;
        @(drive_point);
        tbl_valid = 1'b0;
    endtask

    // Keep requests off for one cycle after the last write
    task automatic load_table(input bit descending);
        wait_idle();
        for (int n = 0; n < 256; n++) begin
            write_row(descending ? 255 - n : n);
        end
        @(drive_point);
    endtask

    function automatic void forget_table();
        for (int code = 0; code < 4096; code++) begin
            table_loaded[code] = 1'b0;
        end
    endfunction

    // Read every entry of the table once, eight random codes a request
    task automatic read_whole_table();
        int         order [4096];
        int         other;
        int         swap;
        bit [127:0] codes;
        for (int code = 0; code < 4096; code++) begin
            order[code] = code;
        end
        for (int code = 4095; code > 0; code--) begin
            other = random_below(code + 1);
            swap = order[code];
            order[code] = order[other];
            order[other] = swap;
        end
        for (int start = 0; start < 4096; start += 8) begin
            for (int lane = 0; lane < 8; lane++) begin
                codes[16*lane +: 16] = 16'(order[start + lane]);
            end
            send(codes, 8'hff, 1'b0);
        end
        wait_idle();
        $display("  every row written before the reset read back");
    endtask

    // Reset driver
    task automatic pulse_reset(input int cycles);
        $display("  core_rst_n low for %0d cycles from edge %0d", cycles, edge_count);
        core_rst_n = 1'b0;
        repeat (cycles) begin
            @(drive_point);
        end
        core_rst_n = 1'b1;
    endtask

    task automatic reset_in_traffic(input int offset, input int cycles, input int pattern, input int count);
        fork
            traffic(pattern, count, MOSTLY_FULL, 0, 1'b0);
            begin
                repeat (offset) begin
                    @(drive_point);
                end
                pulse_reset(cycles);
            end
        join
        check_after_reset();
    endtask

    // Read the table kept through the reset, then load a new one and check it
    task automatic check_after_reset();
        read_whole_table();
        fill_table();
        load_table(1'b0);
        traffic(MIXED, 100, MOSTLY_FULL, 0, 1'b0);
        wait_idle();
    endtask

    // Write one row a given number of edges before the edge that first samples core_rst_n low, reset, and read
    // the row back, then the rest of the table. A write taken while idle was 1 must stay, as must every earlier one.
    task automatic write_before_reset(input int lead);
        int         row;
        bit [127:0] codes;
        wait_idle();
        row = random_below(256);
        for (int lane = 0; lane < 16; lane++) begin
            table_next[16*row + lane] = 16'(random_word());
        end
        $display("  row %0d written %0d edges before the first edge that samples core_rst_n low", row, lead);
        fork
            write_row(row);
            begin
                repeat (lead) begin
                    @(drive_point);
                end
                pulse_reset(RESET_CYCLES);
            end
        join
        wait_idle();

        // Read every code of the row
        for (int half = 0; half < 2; half++) begin
            for (int lane = 0; lane < 8; lane++) begin
                codes[16*lane +: 16] = 16'(16*row + 8*half + lane);
            end
            send(codes, 8'hff, 1'b0);
        end
        read_whole_table();
    endtask

    // BIST driver
    task automatic run_bist(input string label);
        int waited;
        wait_idle();
        $display("%s", label);
        forget_table();
        bist_enable = 1'b1;
        repeat (2) begin
            @(drive_point);
        end
        bist_start = 1'b1;
        @(drive_point);
        bist_start = 1'b0;
        waited = 0;
        while (done_state != DONE_HIGH) begin
            @(drive_point);
            waited++;
            if (waited > BIST_TIMEOUT) begin
                fail_now($sformatf("bist_done did not rise within %0d cycles (time-out)", BIST_TIMEOUT));
            end
        end
        $display("  bist_done after %0d cycles, bist_fail %08b", bist_done_edge - bist_start_edge, bist_fail);
        if (bist_done_edge - bist_start_edge < MARCH_MIN_CYCLES) begin
            report_error($sformatf("BIST run of %0d cycles is shorter than March C- on 256 words", bist_done_edge - bist_start_edge));
        end
    endtask

    task automatic leave_bist();
        repeat (20) begin
            @(drive_point);
        end
        bist_enable = 1'b0;
        repeat (2) begin
            @(drive_point);
        end
    endtask

    // Figures
    function automatic void clear_figures();
        first_response_edge = -1;
        last_request_edge = -1;
        response_edges.delete();
        response_codes.delete();
        latencies.delete();
    endfunction

    // Count codes over the steady state, after the first response and up to
    // the last request.
    function automatic real steady_rate(input string name);
        int codes;
        codes = 0;
        if (first_response_edge < 0 || last_request_edge <= first_response_edge) begin
            report_error($sformatf("%s: no steady state to measure (first response at edge %0d, last request at edge %0d)",
                         name, first_response_edge, last_request_edge));
            return 0.0;
        end
        for (int n = 0; n < response_edges.size(); n++) begin
            if (response_edges[n] > first_response_edge && response_edges[n] <= last_request_edge) begin
                codes += response_codes[n];
            end
        end
        $display("  %s: %0d codes in %0d cycles, edges %0d to %0d", name, codes, last_request_edge - first_response_edge,
                 first_response_edge, last_request_edge);
        return real'(codes) / real'(last_request_edge - first_response_edge);
    endfunction

    task automatic measure_rate(input string name, input int pattern, input int count);
        real rate;
        fill_table();
        load_table(1'b0);
        set_stalls(0, 1);
        clear_figures();
        sorted_code = 0;
        $display("streaming %0d requests", count);
        traffic(pattern, count, FULL, 0, 1'b0);
        wait_idle();
        rate = steady_rate(name);
        $display("FIGURE %s %0.3f", name, rate);
    endtask

    // Runs
    task automatic run_workload();
        bit [15:0] pattern;
        fill_table();
        for (int lane = 0; lane < 16; lane++) begin
            pattern = 16'ha5a5 ^ 16'(16'h1111 * (lane / 2));
            table_next[16 * 8'h55 + lane] = pattern;
            table_next[16 * 8'haa + lane] = ~pattern;
        end
        $display("loading the table");
        load_table(1'b0);
        $display("random requests before the window");
        set_stalls(10, 3);
        traffic(RANDOM, 200, ANY, 10, 1'b0);
        wait_idle();

        // Alternate words 55 and aa in every bank, so that address, data and
        // codes all toggle while every bank is read in every cycle.
        set_stalls(0, 1);
        clear_figures();
        $display("streaming the virus vector");
        traffic(VIRUS, 1000, FULL, 0, 1'b0);
        wait_idle();
        if (steady_rate("virus_codes_per_cycle") < 8.0) begin
            $display("  note: the virus vector ran below 8 codes per cycle, so not every bank was read in every cycle");
        end
        $display("FIGURE virus_start_ns %0.3f", first_response_time);
        $display("FIGURE virus_end_ns %0.3f", last_request_time);
    endtask

    // Latency is counted from the edge that accepts a request to the first
    // edge at which its response is offered, which with resp_ready held at 1
    // is the edge that transfers it. Seven register stages from port to port
    // count seven.
    task automatic run_latency();
        int longest;
        int shortest;
        fill_table();
        load_table(1'b0);
        set_stalls(0, 1);
        clear_figures();
        $display("single requests, one code per bank");
        for (int n = 0; n < 24; n++) begin
            send(make_codes(SPREAD), n < 16 ? 8'hff : make_mask(SINGLE), 1'b1);
            wait_idle();
        end
        $display("back-to-back requests, one code per bank");
        traffic(SPREAD, 400, FULL, 0, 1'b1);
        wait_idle();

        // Lanes that share a word take one read, which is no bank conflict
        $display("back-to-back requests, lanes sharing words, one word per bank");
        traffic(SHARED, 400, FULL, 0, 1'b1);
        wait_idle();
        if (latencies.size() == 0) begin
            report_error("latency: no response measured");
            return;
        end
        longest = latencies[0];
        shortest = latencies[0];
        foreach (latencies[n]) begin
            longest = latencies[n] > longest ? latencies[n] : longest;
            shortest = latencies[n] < shortest ? latencies[n] : shortest;
        end
        $display("  %0d responses, latency %0d to %0d cycles", latencies.size(), shortest, longest);
        if (shortest != LATENCY_STATED || longest != LATENCY_STATED) begin
            report_error($sformatf("latency of %0d to %0d cycles without conflicts, expected exactly %0d", shortest, longest, LATENCY_STATED));
        end
        $display("FIGURE latency_cycles %0d", longest);
    endtask

    task automatic run_table();
        int row;
        int last_row;
        fill_table();
        $display("first load, ascending");
        load_table(1'b0);
        set_stalls(10, 4);
        traffic(RANDOM, 300, ANY, 10, 1'b0);

        // Rewrite some rows twice, so that the second write must win
        $display("partial reload of 40 rows with gaps and repeated writes");
        wait_idle();
        focus_rows.delete();
        for (int n = 0; n < 40; n++) begin
            row = random_below(256);
            focus_rows.push_back(row);
            if (random_below(5) == 0) begin
                for (int lane = 0; lane < 16; lane++) begin
                    table_next[16*row + lane] = 16'(random_word());
                end
                write_row(row);
            end
            for (int lane = 0; lane < 16; lane++) begin
                table_next[16*row + lane] = 16'(random_word());
            end
            write_row(row);
            repeat (random_below(4)) begin
                @(drive_point);
            end
        end
        last_row = row;
        @(drive_point);
        send({8{16'(16 * last_row + 15)}} ^ {16'd0, 16'd1, 16'd2, 16'd3, 16'd4, 16'd5, 16'd6, 16'd7}, 8'hff, 1'b0);
        traffic(FOCUS, 300, ANY, 0, 1'b0);

        $display("full reload, descending");
        fill_table();
        for (int lane = 0; lane < 16; lane++) begin
            table_next[16 * 3 + lane] = 16'hffff;
            table_next[16 * 4 + lane] = 16'h0000;
        end
        load_table(1'b1);
        send({16'd7, 16'd4080, 16'd4095, 16'd1, 16'd14, 16'd0, 16'd8, 16'd15}, 8'hff, 1'b0);
        send({16'd48, 16'd49, 16'd63, 16'd64, 16'd79, 16'd50, 16'd65, 16'd70}, 8'hff, 1'b0);
        traffic(RANDOM, 300, MOSTLY_FULL, 0, 1'b0);

        // Rewrite the rows that were just read, as soon as idle rises
        $display("short loads between bursts of requests");
        for (int burst = 0; burst < 30; burst++) begin
            focus_rows.delete();
            for (int n = 0; n < 1 + random_below(3); n++) begin
                focus_rows.push_back(random_below(256));
            end
            traffic(FOCUS, 4 + random_below(12), MOSTLY_FULL, 0, 1'b0);
            wait_idle();
            foreach (focus_rows[n]) begin
                for (int lane = 0; lane < 16; lane++) begin
                    table_next[16*focus_rows[n] + lane] = 16'(random_word());
                end
                write_row(focus_rows[n]);
            end
            @(drive_point);
            traffic(FOCUS, 4 + random_below(12), MOSTLY_FULL, 0, 1'b0);
        end
    endtask

    task automatic run_range_mask();
        bit [127:0] codes;
        fill_table();
        load_table(1'b0);
        set_stalls(20, 4);

        $display("mask 0, alone and back to back");
        for (int n = 0; n < 10; n++) begin
            send(make_codes(RANDOM), 8'h00, 1'b0);
            wait_idle();
        end
        traffic(RANDOM, 60, NONE, 0, 1'b0);

        $display("one lane at a time");
        for (int lane = 0; lane < 8; lane++) begin
            for (int n = 0; n < 8; n++) begin
                send(scramble_masked(make_codes(RANDOM), 8'(1 << lane)), 8'(1 << lane), 1'b0);
            end
        end

        $display("random partial masks");
        traffic(RANDOM, 300, ANY, 10, 1'b0);

        $display("every value of bits 15:12 in every lane");
        for (int top = 1; top < 16; top++) begin
            codes = make_codes(RANDOM);
            for (int lane = 0; lane < 8; lane++) begin
                codes[16*lane + 12 +: 4] = 4'(top);
            end
            send(codes, 8'hff, 1'b0);
            send(codes, make_mask(ANY), 1'b0);
        end
        send({16'h0005, 16'h1005, 16'h8005, 16'hf005, 16'h0004, 16'hffff, 16'hf000, 16'h1000}, 8'hff, 1'b0);
        send({16'h0005, 16'h1005, 16'h8005, 16'hf005, 16'h0004, 16'hffff, 16'hf000, 16'h1000}, 8'h5a, 1'b0);
        send({8{16'hffff}}, 8'h00, 1'b0);

        // Mix out-of-range codes with in-range codes of the same low bits
        $display("out-of-range codes among in-range codes of the same word");
        make_pool(4);
        traffic(RANGE_MIX, 400, MOSTLY_FULL, 0, 1'b0);
        make_pool(12);
        traffic(RANGE_MIX, 300, ANY, 5, 1'b0);
    endtask

    task automatic run_combine();
        bit [127:0] codes;
        fill_table();
        load_table(1'b0);
        set_stalls(0, 1);

        $display("one code in every lane");
        traffic(SAME_CODE, 60, MOSTLY_FULL, 0, 1'b0);
        $display("both codes of one word");
        traffic(SAME_WORD, 60, MOSTLY_FULL, 0, 1'b0);
        $display("eight codes in one bank");
        traffic(ONE_BANK, 120, FULL, 0, 1'b0);
        $display("two banks, three words");
        traffic(TWO_BANKS, 200, ANY, 0, 1'b0);

        $display("repeated requests");
        for (int n = 0; n < 40; n++) begin
            codes = make_codes(random_below(2) == 0 ? RANDOM : ONE_BANK);
            send(codes, 8'hff, 1'b0);
            send(codes, make_mask(MOSTLY_FULL), 1'b0);
            send(codes ^ {8{16'h0001}}, 8'hff, 1'b0);
        end

        $display("small pools of codes, with stalls");
        set_stalls(15, 6);
        make_pool(6);
        traffic(POOL, 300, ANY, 10, 1'b0);
        make_pool(2);
        traffic(POOL, 100, FULL, 0, 1'b0);
        make_pool(3);
        traffic(RANGE_MIX, 200, MOSTLY_FULL, 0, 1'b0);
        set_stalls(0, 1);
        $display("mixed patterns");
        make_pool(8);
        traffic(MIXED, 600, MOSTLY_FULL, 0, 1'b0);
    endtask

    task automatic run_backpressure();
        int held;
        fill_table();
        load_table(1'b0);

        $display("ready 1 in half of the cycles");
        set_stalls(50, 1);
        make_pool(10);
        traffic(MIXED, 500, MOSTLY_FULL, 20, 1'b0);

        $display("long stalls");
        set_stalls(3, 200);
        traffic(MIXED, 800, MOSTLY_FULL, 0, 1'b0);

        // Hold every response until requests stop being accepted
        $display("responses held until the partition stops taking requests");
        set_stalls(0, 1);
        held = accepted_total;
        stall_hold = 1'b1;
        fork
            traffic(RANDOM, 300, FULL, 0, 1'b0);
            begin
                repeat (400) begin
                    @(drive_point);
                end
                $display("  %0d requests accepted while responses were held", accepted_total - held);
                stall_hold = 1'b0;
            end
        join

        $display("sorted and clustered codes with random stalls");
        set_stalls(25, 8);
        sorted_code = 0;
        traffic(SORTED, 400, FULL, 0, 1'b0);
        traffic(CLUSTERED, 400, MOSTLY_FULL, 5, 1'b0);
    endtask

    task automatic run_bist_test();
        fill_table();
        load_table(1'b0);
        $display("translation before BIST");
        set_stalls(10, 3);
        traffic(RANDOM, 200, ANY, 10, 1'b0);

        run_bist("first BIST run");
        leave_bist();
        $display("table load after BIST");
        fill_table();
        load_table(1'b0);
        traffic(RANDOM, 300, ANY, 10, 1'b0);
        traffic(CLUSTERED, 200, FULL, 0, 1'b0);

        run_bist("second BIST run");
        leave_bist();
        fill_table();
        load_table(1'b1);
        traffic(MIXED, 300, MOSTLY_FULL, 0, 1'b0);

        $display("core reset after BIST");
        wait_idle();
        pulse_reset(RESET_CYCLES);
        repeat (40) begin
            @(drive_point);
        end
        read_whole_table();
        fill_table();
        load_table(1'b0);
        traffic(RANDOM, 200, ANY, 0, 1'b0);
    endtask

    task automatic run_reset();
        fill_table();
        load_table(1'b0);
        make_pool(10);

        $display("reset in full-rate traffic");
        set_stalls(0, 1);
        reset_in_traffic(150, RESET_CYCLES, RANDOM, 400);

        $display("reset in traffic with stalls");
        set_stalls(30, 6);
        reset_in_traffic(97, RESET_CYCLES, MIXED, 400);
        reset_in_traffic(13, 40, MIXED, 300);

        $display("reset while responses are held");
        set_stalls(0, 1);
        stall_hold = 1'b1;
        fork
            traffic(RANDOM, 300, FULL, 0, 1'b0);
            begin
                repeat (200) begin
                    @(drive_point);
                end
                pulse_reset(RESET_CYCLES);
                stall_hold = 1'b0;
            end
        join
        check_after_reset();

        $display("reset right after the first request");
        reset_in_traffic(1, RESET_CYCLES, SPREAD, 60);

        $display("request in the first cycle after a reset from idle");
        pulse_reset(RESET_CYCLES);
        send(make_codes(SPREAD), 8'hff, 1'b0);
        send(make_codes(RANDOM), 8'h5a, 1'b0);
        traffic(RANDOM, 100, ANY, 0, 1'b0);
        check_after_reset();

        // Write in the first cycle after the reset if idle allows it
        $display("table load as soon as idle allows after a reset");
        pulse_reset(RESET_CYCLES);
        fill_table();
        while (!idle) begin
            @(drive_point);
        end
        $display("  first table write at edge %0d", edge_count);
        for (int n = 255; n >= 0; n--) begin
            write_row(n);
        end
        @(drive_point);
        send({16'd0, 16'd1, 16'd2, 16'd3, 16'd4, 16'd5, 16'd6, 16'd15}, 8'hff, 1'b0);
        send({16'd4080, 16'd4081, 16'd4082, 16'd4083, 16'd4084, 16'd4085, 16'd4086, 16'd4095}, 8'hff, 1'b0);
        traffic(RANDOM, 200, ANY, 0, 1'b0);

        $display("table write at the first edge that samples core_rst_n low, and at each of the three edges before it");
        for (int lead = 0; lead < 4; lead++) begin
            write_before_reset(lead);
        end
    endtask

    task automatic run_reset_min();
        bit [127:0] codes;

        // The banks hold nothing known yet, so use out-of-range codes
        $display("request in the first cycle after a minimum reset from power-up");
        codes = make_codes(RANDOM);
        for (int lane = 0; lane < 8; lane++) begin
            codes[16*lane + 12 +: 4] = 4'(1 + random_below(15));
        end
        send(codes, 8'hff, 1'b0);
        send(codes, 8'h00, 1'b0);
        send(codes, 8'h81, 1'b0);

        fill_table();
        load_table(1'b0);
        make_pool(10);
        set_stalls(20, 4);

        $display("minimum reset in traffic");
        reset_in_traffic(40, RESET_MIN_CYCLES, RANDOM, 300);
        reset_in_traffic(111, RESET_MIN_CYCLES, MIXED, 300);
        set_stalls(0, 1);
        reset_in_traffic(3, RESET_MIN_CYCLES, SPREAD, 200);

        $display("two minimum resets one cycle apart");
        set_stalls(20, 4);
        fork
            traffic(MIXED, 300, MOSTLY_FULL, 0, 1'b0);
            begin
                repeat (60) begin
                    @(drive_point);
                end
                pulse_reset(RESET_MIN_CYCLES);
                @(drive_point);
                pulse_reset(RESET_MIN_CYCLES);
            end
        join
        check_after_reset();

        // A reset aborts the run, so bist_done must stay 0 for longer than a
        // whole run would take
        $display("minimum reset during a BIST run");
        wait_idle();
        forget_table();
        bist_enable = 1'b1;
        repeat (2) begin
            @(drive_point);
        end
        bist_start = 1'b1;
        @(drive_point);
        bist_start = 1'b0;
        repeat (1000) begin
            @(drive_point);
        end
        pulse_reset(RESET_MIN_CYCLES);
        repeat (MARCH_MIN_CYCLES + 1000) begin
            @(drive_point);
        end
        $display("  bist_done watched for %0d cycles after the reset", MARCH_MIN_CYCLES + 1000);
        bist_enable = 1'b0;
        repeat (2) begin
            @(drive_point);
        end
        fill_table();
        load_table(1'b0);
        traffic(MIXED, 300, MOSTLY_FULL, 0, 1'b0);

        run_bist("whole BIST run after the aborted one");
        leave_bist();
        fill_table();
        load_table(1'b1);
        traffic(MIXED, 200, MOSTLY_FULL, 0, 1'b0);
    endtask

    // Run selection
    initial begin
        string test_name;
        int    seed;
        if (!$value$plusargs("test=%s", test_name)) begin
            fail_now("no +test=NAME given");
        end
        seed = 17;
        for (int n = 0; n < test_name.len(); n++) begin
            seed = seed * 31 + test_name.getc(n);
        end
        if ($value$plusargs("seed=%d", seed)) begin
            $display("seed %0d from the command line", seed);
        end
        random_state = 32'(seed) ^ 32'h2545_f491;
        if (random_state == 32'd0) begin
            random_state = 32'h1;
        end
        $display("run %s, core_clk period %0.3f ns", test_name, period_ns);

        // Expect every bank to fail BIST when the macro model has its stuck cell
        sram_fault = $test$plusargs("sram_fault=256x32");
        if (sram_fault) begin
            fail_expected = 8'hff;
            $display("macro model with a stuck cell in every bank, so BIST must report %08b", fail_expected);
        end
        forget_table();
        make_pool(8);

        // Reset from power-up
        repeat (test_name == "reset_min" ? RESET_MIN_CYCLES : RESET_CYCLES) begin
            @(drive_point);
        end
        core_rst_n = 1'b1;
        ready_enable = 1'b1;

        case (test_name)
            "workload": run_workload();
            "sorted": measure_rate("sorted_codes_per_cycle", SORTED, 1000);
            "clustered": measure_rate("clustered_codes_per_cycle", CLUSTERED, 1500);
            "random": measure_rate("random_codes_per_cycle", RANDOM, 1500);
            "latency": run_latency();
            "table": run_table();
            "range_mask": run_range_mask();
            "combine": run_combine();
            "backpressure": run_backpressure();
            "bist": run_bist_test();
            "reset": run_reset();
            "reset_min": run_reset_min();
            default: fail_now($sformatf("unknown test %s", test_name));
        endcase

        // Drain and look for stray responses
        wait_idle();
        repeat (20) begin
            @(drive_point);
        end
        if (wait_codes.size() != 0) begin
            report_error($sformatf("%0d requests never answered", wait_codes.size()));
        end
        $display("%0d requests accepted, %0d responses checked, %0d dropped by resets, %0d cycles, %0d errors",
                 accepted_total, checked_total, dropped_total, edge_count, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
