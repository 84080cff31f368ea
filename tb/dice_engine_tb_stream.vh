// Engine testbench stimulus and output checks

    // Stimulus operations
    localparam [7:0] OP_BEAT       = 8'h01;
    localparam [7:0] OP_DRAIN      = 8'h02;
    localparam [7:0] OP_IDLE       = 8'h03;
    localparam [7:0] OP_CORE_RESET = 8'h04;
    localparam [7:0] OP_TAP_RESET  = 8'h05;
    localparam [7:0] OP_BOTH_RESET = 8'h06;
    localparam [7:0] OP_TRAFFIC    = 8'h07;
    localparam [7:0] OP_MARK       = 8'h08;
    localparam [7:0] OP_PAUSE      = 8'h09;
    localparam [7:0] OP_END        = 8'h0A;
    localparam [7:0] OP_OUT_HOLD   = 8'h0B;

    // Expected record types
    localparam [7:0] EXPECT_BEAT  = 8'h01;
    localparam [7:0] EXPECT_PHASE = 8'h02;
    localparam [7:0] EXPECT_END   = 8'h0A;

    localparam integer RECORDS = 8192;
    localparam integer MAX_PHASES = 32;

    // The virus window opens twelve cycles after the marked page is taken, when its first entries have passed the
    // expression unit's eight stages and reach the hash macros
    localparam integer VIRUS_DELAY = 12;
    localparam integer VIRUS_CYCLES = 32;

    reg [543:0] stimulus [0:RECORDS-1];
    reg [543:0] expected [0:RECORDS-1];
    integer     stimulus_position;
    reg         stimulus_ended;

    // Expected beats by class (status, page, code), as indices into expected
    integer expect_list [0:3*RECORDS-1];
    integer expect_phase [0:RECORDS-1];
    integer expect_count [0:2];
    integer expect_next [0:2];
    integer dropped_count [0:2];
    integer phase;
    integer phases_loaded;
    integer lost_beats [0:MAX_PHASES-1];

    // Traffic shaping
    integer out_stall_percent;
    integer in_gap_percent;
    reg     hold_out_ready;
    integer out_hold_cycles;
    reg     monitor_on;
    integer beat_timeout;

    // Transfer records for the figures
    integer in_count [0:3];
    integer out_count [0:2];
    integer in_page_cycle [0:RECORDS-1];
    integer in_code_cycle [0:RECORDS-1];
    integer out_code_cycle [0:RECORDS-1];
    real    in_page_time [0:RECORDS-1];
    integer virus_mark_page;
    integer tap_busy;

    function automatic integer class_of(input [1:0] kind);
        class_of = (kind == 2'd0) ? 0 : (kind == 2'd1) ? 1 : 2;
    endfunction

    function automatic string class_name(input integer which);
        class_name = (which == 0) ? "status" : (which == 1) ? "page" : "code";
    endfunction

    task automatic stream_setup;
        integer which;
        stimulus_position = 0;
        stimulus_ended = 1'b0;
        phase = 0;
        phases_loaded = 0;
        out_stall_percent = 0;
        in_gap_percent = 0;
        hold_out_ready = 1'b0;
        out_hold_cycles = 0;
        monitor_on = 1'b0;
        beat_timeout = 8000;
        virus_mark_page = -1;
        tap_busy = 0;
        for (which = 0; which < 3; which = which + 1) begin
            expect_count[which] = 0;
            expect_next[which] = 0;
            dropped_count[which] = 0;
            out_count[which] = 0;
        end
        for (which = 0; which < 4; which = which + 1) begin
            in_count[which] = 0;
        end
        for (which = 0; which < MAX_PHASES; which = which + 1) begin
            lost_beats[which] = 0;
        end
    endtask

    // Load the stimulus and the expected beats of the selected test
    task automatic load_case;
        string  path;
        integer index;
        integer which;
        integer record_phase;
        integer stimulus_end;
        reg     found_end;
        reg [7:0] record_type;

        for (index = 0; index < RECORDS; index = index + 1) begin
            stimulus[index] = {544{1'b1}};
            expected[index] = {544{1'b1}};
        end
        path = $sformatf("tests/cases/engine_%0s_in.hex", test_name);
        $readmemh(path, stimulus);
        path = $sformatf("tests/cases/engine_%0s_out.hex", test_name);
        $readmemh(path, expected);

        // Find the end of the stimulus
        stimulus_end = -1;
        for (index = 0; index < RECORDS && stimulus_end < 0; index = index + 1) begin
            if (stimulus[index][543:536] == OP_END) begin
                stimulus_end = index;
            end
        end
        if (stimulus_end < 0) begin
            report_error($sformatf("engine_%0s_in.hex is missing or has no end record", test_name));
            finish_bench();
        end

        // Sort the expected beats by class and note their phase
        record_phase = 0;
        found_end = 1'b0;
        for (index = 0; index < RECORDS && !found_end; index = index + 1) begin
            record_type = expected[index][543:536];
            if (record_type == EXPECT_END) begin
                found_end = 1'b1;
            end else if (record_type == EXPECT_PHASE) begin
                record_phase = record_phase + 1;
            end else if (record_type == EXPECT_BEAT) begin
                which = class_of(expected[index][514:513]);
                expect_list[which * RECORDS + expect_count[which]] = index;
                expect_count[which] = expect_count[which] + 1;
                expect_phase[index] = record_phase;
            end else begin
                report_error($sformatf("engine_%0s_out.hex record %0d has type %h", test_name, index, record_type));
                finish_bench();
            end
        end
        if (!found_end) begin
            report_error($sformatf("engine_%0s_out.hex is missing or has no end record", test_name));
            finish_bench();
        end
        if (record_phase >= MAX_PHASES) begin
            report_error($sformatf("engine_%0s_out.hex has %0d phases, over %0d", test_name, record_phase + 1, MAX_PHASES));
            finish_bench();
        end
        phases_loaded = record_phase;
        $display("loaded %0d stimulus records, and %0d status, %0d page and %0d code beats to check in %0d phases",
                 stimulus_end, expect_count[0], expect_count[1], expect_count[2], record_phase + 1);
    endtask

    // Name a 16-bit field of the status beat
    function automatic string status_field(input integer lane);
        case (lane)
            1: status_field = "configured size";
            2: status_field = "effective size";
            3: status_field = "new size";
            4: status_field = "unrecorded values";
            5: status_field = "dropped entries";
            6: status_field = "discarded beats";
            7: status_field = "parity mismatches";
            8: status_field = "stream errors";
            default: status_field = $sformatf("bits %0d:%0d", 16 * lane + 15, 16 * lane);
        endcase
    endfunction

    // Print the fields or lanes in which a beat differs
    task automatic show_difference(input integer which, input [511:0] want, input [511:0] got);
        integer lane;
        integer shown;
        shown = 0;
        if (which == 0) begin
            if (want[1:0] != got[1:0]) begin
                $display("  parity and cancelled bits expected %b received %b", want[1:0], got[1:0]);
            end
            for (lane = 1; lane < 32; lane = lane + 1) begin
                if (want[16*lane +: 16] != got[16*lane +: 16]) begin
                    $display("  %0s expected %0d received %0d", status_field(lane), want[16*lane +: 16],
                             got[16*lane +: 16]);
                end
            end
        end else if (which == 1) begin
            for (lane = 0; lane < 16; lane = lane + 1) begin
                if (want[32*lane +: 32] != got[32*lane +: 32]) begin
                    $display("  value lane %2d expected %h received %h", lane, want[32*lane +: 32], got[32*lane +: 32]);
                end
            end
        end else begin
            for (lane = 0; lane < 32; lane = lane + 1) begin
                if (want[16*lane +: 16] != got[16*lane +: 16] && shown < 8) begin
                    $display("  code lane %2d expected %h received %h", lane, want[16*lane +: 16], got[16*lane +: 16]);
                    shown = shown + 1;
                end
            end
        end
    endtask

    // Compare one output beat with the next expected beat of its class
    task automatic check_output;
        integer which;
        integer index;
        integer ordinal;
        reg [543:0] record;
        reg [511:0] want;
        which = class_of(out_kind);
        out_count[which] = out_count[which] + 1;
        if (which == 2 && out_count[2] <= RECORDS) begin
            out_code_cycle[out_count[2] - 1] = cycle + 1;
        end
        if (expect_next[which] >= expect_count[which]) begin
            report_error($sformatf("unexpected %0s beat (kind %0d, last %0d): all %0d expected were received",
                                   class_name(which), out_kind, out_last, expect_count[which]));
            show_difference(which, 512'd0, out_data);
            return;
        end
        ordinal = expect_next[which];
        index = expect_list[which * RECORDS + ordinal];
        record = expected[index];
        expect_next[which] = expect_next[which] + 1;

        // Take the beats lost in a reset out of the discard count
        want = record[511:0];
        if (which == 0) begin
            want[111:96] = want[111:96] - lost_beats[expect_phase[index]];
        end

        if (out_kind != record[514:513] || out_last != record[512] || out_data != want) begin
            report_error($sformatf("%0s beat %0d (phase %0d): expected kind %0d last %0d, received kind %0d last %0d",
                                   class_name(which), ordinal, expect_phase[index], record[514:513], record[512],
                                   out_kind, out_last));
            show_difference(which, want, out_data);
        end
        if (out_count[0] + out_count[1] + out_count[2] <= 4 || out_count[which] % 256 == 0) begin
            $display("cycle %0d: %0d status, %0d page and %0d code beats received",
                     cycle, out_count[0], out_count[1], out_count[2]);
        end
    endtask

    // Drive out_ready and check every output transfer
    always @(negedge core_clk) begin
        if (monitor_on) begin
            out_ready = hold_out_ready || !core_rst_n
                        || (out_hold_cycles == 0 && ($urandom % 100) >= out_stall_percent);
            if (out_hold_cycles > 0) begin
                out_hold_cycles = out_hold_cycles - 1;
            end
            if (out_valid === 1'b1 && out_ready) begin
                check_output();
            end
        end
    end

    // Skip the beats that a core reset has lost
    task automatic drop_old_phase;
        integer which;
        integer skipped;
        for (which = 0; which < 3; which = which + 1) begin
            skipped = 0;
            while (expect_next[which] < expect_count[which]
                   && expect_phase[expect_list[which * RECORDS + expect_next[which]]] < phase) begin
                expect_next[which] = expect_next[which] + 1;
                skipped = skipped + 1;
            end
            dropped_count[which] = dropped_count[which] + skipped;
            if (skipped > 0) begin
                $display("cycle %0d: %0d expected %0s beats lost in the reset", cycle, skipped, class_name(which));
            end
        end
    endtask

    // Note an input transfer, which takes place at the coming rising edge
    task automatic note_input(input [1:0] kind);
        if (!core_rst_n) begin
            lost_beats[phase] = lost_beats[phase] + 1;
        end
        if (kind == 2'd1 && in_count[1] < RECORDS) begin
            in_page_cycle[in_count[1]] = cycle + 1;
            in_page_time[in_count[1]] = $realtime + core_low_ps / 1000.0;
        end
        if (kind[1] && in_count[2] < RECORDS) begin
            in_code_cycle[in_count[2]] = cycle + 1;
        end
        in_count[kind[1] ? 2 : kind] = in_count[kind[1] ? 2 : kind] + 1;
    endtask

    // Offer one beat until it is taken
    task automatic send_beat(input [543:0] record);
        integer waited;
        reg [511:0] config_word;
        while (in_gap_percent > 0 && ($urandom % 100) < in_gap_percent) begin
            in_valid = 1'b0;
            @(negedge core_clk);
        end
        in_valid = 1'b1;
        in_data = record[511:0];
        in_kind = record[514:513];
        in_last = record[512];
        if (record[514:513] == 2'd0) begin
            config_word = record[511:0];
            $display("cycle %0d: configuration, size %0d, parity %0d, pages %0d, status %0d, tail %0d",
                     cycle, config_word[364:352], config_word[368], config_word[369], config_word[370],
                     config_word[388:384]);
        end
        waited = 0;
        while (in_ready !== 1'b1) begin
            @(negedge core_clk);
            waited = waited + 1;
            if (waited > beat_timeout) begin
                report_error($sformatf("stimulus record %0d (kind %0d) not taken within %0d cycles",
                                       stimulus_position, record[514:513], beat_timeout));
                finish_bench();
            end
        end
        note_input(record[514:513]);
        @(negedge core_clk);
        in_valid = 1'b0;
    endtask

    // Wait until the given numbers of status, page and code beats have arrived
    task automatic drain(input integer status_beats, input integer page_beats, input integer code_beats,
                         input integer timeout);
        integer waited;
        waited = 0;
        while (expect_next[0] < status_beats || expect_next[1] < page_beats || expect_next[2] < code_beats) begin
            @(negedge core_clk);
            waited = waited + 1;
            if (waited > timeout) begin
                report_error($sformatf("outputs stopped: %0d of %0d status, %0d of %0d page and %0d of %0d code beats after %0d cycles",
                                       expect_next[0], status_beats, expect_next[1], page_beats,
                                       expect_next[2], code_beats, timeout));
                finish_bench();
            end
        end
    endtask

    // Apply a core reset of the given length, with or without a TAP reset at the same instant
    task automatic core_reset_pulse(input integer cycles, input reg with_tap);
        integer offset_ps;
        @(posedge core_clk);
        offset_ps = 40 + $urandom % (core_high_ps - 80);
        #(offset_ps / 1000.0);
        hold_out_ready = 1'b1;
        core_rst_n = 1'b0;
        if (with_tap) begin
            fork
                tap_reset_pulse();
            join_none
        end
        phase = phase + 1;
        $display("cycle %0d: core reset for %0d cycles%0s, phase %0d", cycle, cycles, with_tap ? " with TAP reset" : "",
                 phase);
        if (phase > phases_loaded) begin
            report_error($sformatf("core reset %0d has no phase in the expected beats", phase));
            finish_bench();
        end

        // Let the old phase finish any beat already under way, then drop the rest
        repeat (4) @(posedge core_clk);
        drop_old_phase();
        repeat (cycles - 4) @(posedge core_clk);
        #(offset_ps / 1000.0);
        core_rst_n = 1'b1;
        @(negedge core_clk);
        hold_out_ready = 1'b0;
        $display("cycle %0d: core reset released, %0d beats taken during it", cycle, lost_beats[phase]);
    endtask

    // Run the stimulus until a pause or the end
    task automatic play;
        reg [543:0] record;
        reg [7:0]   op;
        reg         paused;
        paused = 1'b0;
        monitor_on = 1'b1;

        // Drive from the falling edge, since a TAP step may have returned between two edges
        @(negedge core_clk);
        while (!paused && !stimulus_ended) begin
            record = stimulus[stimulus_position];
            op = record[543:536];
            case (op)
                OP_BEAT: begin
                    if (virus_mark_page == -2 && record[514:513] == 2'd1) begin
                        virus_mark_page = in_count[1];
                    end
                    send_beat(record);
                end
                OP_DRAIN: begin
                    drain(record[31:0], record[63:32], record[95:64], record[127:96]);
                end
                OP_IDLE: begin
                    repeat (record[31:0]) @(negedge core_clk);
                end
                OP_CORE_RESET: begin
                    fork
                        core_reset_pulse(record[31:0], 1'b0);
                    join_none
                    @(negedge core_clk);
                end
                OP_BOTH_RESET: begin
                    wait (tap_busy == 0);
                    @(negedge core_clk);
                    fork
                        core_reset_pulse(record[31:0], 1'b1);
                    join_none
                    @(negedge core_clk);
                end
                OP_TAP_RESET: begin
                    wait (tap_busy == 0);
                    @(negedge core_clk);
                    fork
                        tap_reset_later();
                    join_none
                end
                OP_TRAFFIC: begin
                    out_stall_percent = record[7:0];
                    in_gap_percent = record[15:8];
                    $display("cycle %0d: out_ready stalls %0d%%, input gaps %0d%%", cycle, out_stall_percent,
                             in_gap_percent);
                end
                OP_OUT_HOLD: begin
                    out_hold_cycles = record[31:0];
                    $display("cycle %0d: out_ready held low for %0d cycles", cycle, out_hold_cycles);
                end
                OP_MARK: begin
                    virus_mark_page = -2;
                end
                OP_PAUSE: begin
                    paused = 1'b1;
                end
                OP_END: begin
                    stimulus_ended = 1'b1;
                end
                default: begin
                    report_error($sformatf("stimulus record %0d has operation %h", stimulus_position, op));
                    finish_bench();
                end
            endcase
            if (!stimulus_ended) begin
                stimulus_position = stimulus_position + 1;
            end
        end
    endtask

    // Wait for every expected beat, then check that nothing more arrives
    task automatic finish_stream;
        integer waited;
        drain(expect_count[0], expect_count[1], expect_count[2], 20000);
        waited = 0;
        while (tap_busy != 0) begin
            @(negedge core_clk);
            waited = waited + 1;
            if (waited > 20000) begin
                report_error("the TAP access after a TAP reset did not end");
                finish_bench();
            end
        end
        repeat (300) @(negedge core_clk);
        if (phase != phases_loaded) begin
            report_error($sformatf("%0d core resets applied, but the expected beats have %0d", phase, phases_loaded));
        end
        $display("stream done: %0d beats sent, %0d status, %0d page and %0d code beats checked, %0d lost in resets",
                 in_count[0] + in_count[1] + in_count[2], out_count[0], out_count[1], out_count[2],
                 dropped_count[0] + dropped_count[1] + dropped_count[2]);
    endtask
