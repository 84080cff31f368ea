// Engine testbench runs

    localparam integer BIST_POLLS = 60;

    integer core_reset_busy;
    initial core_reset_busy = 0;

    // Play a stimulus to its end, checking every output beat; resets in mid-traffic come from the stimulus
    task automatic test_stream_only;
        load_case();
        play();
        finish_stream();
    endtask

    // Power virus: a full dictionary buffer probed while code beats stream
    task automatic test_workload;
        real    start_ns;
        real    end_ns;
        integer first_cycle;
        integer busy;
        integer index;
        load_case();
        play();
        finish_stream();
        if (virus_mark_page < 0) begin
            report_error("the workload stimulus has no marked dictionary page");
        end else begin
            start_ns = in_page_time[virus_mark_page] + VIRUS_DELAY * period_ns;
            end_ns = start_ns + VIRUS_CYCLES * period_ns;
            first_cycle = in_page_cycle[virus_mark_page] + VIRUS_DELAY;

            // Count the cycles of the window in which a code beat was taken
            busy = 0;
            for (index = 0; index < in_count[2] && index < RECORDS; index = index + 1) begin
                if (in_code_cycle[index] >= first_cycle && in_code_cycle[index] < first_cycle + VIRUS_CYCLES) begin
                    busy = busy + 1;
                end
            end
            $display("virus window: cycles %0d to %0d, code beats taken in %0d of them", first_cycle,
                     first_cycle + VIRUS_CYCLES, busy);
            if (busy < VIRUS_CYCLES) begin
                $display("note: code beats did not stream at full rate through the virus window");
            end
            $display("FIGURE virus_start_ns %0.3f", start_ns);
            $display("FIGURE virus_end_ns %0.3f", end_ns);
        end
    endtask

    // Sorted codes: engine codes per cycle from the first response to the last request
    task automatic test_sorted;
        integer first_out;
        integer last_in;
        integer beats;
        integer index;
        real    rate;
        load_case();
        play();
        finish_stream();
        if (out_count[2] < 16 || in_count[2] < 16) begin
            report_error("too few code beats for a rate");
        end else begin
            first_out = out_code_cycle[0];
            last_in = in_code_cycle[in_count[2] - 1];
            beats = 0;
            for (index = 1; index < out_count[2]; index = index + 1) begin
                if (out_code_cycle[index] <= last_in) begin
                    beats = beats + 1;
                end
            end
            if (last_in <= first_out + 8) begin
                report_error($sformatf("no steady state: first response at cycle %0d, last request at %0d",
                                       first_out, last_in));
            end else begin
                rate = 32.0 * beats / (last_in - first_out);
                $display("%0d code beats out in cycles %0d to %0d", beats, first_out, last_in);
                if (rate < 32.0) begin
                    $display("note: %0.2f codes per cycle is below the specification's 32.0", rate);
                end
                $display("FIGURE codes_per_cycle %0.3f", rate);
            end
        end
    endtask

    // Dictionary rate: entries per cycle over the pages taken after the buffer has filled
    task automatic test_dictionary;
        integer first;
        integer last;
        real    rate;
        load_case();
        play();
        finish_stream();
        first = 8;
        last = in_count[1] - 1;
        if (last < first + 8) begin
            report_error($sformatf("too few dictionary pages (%0d) for a rate", in_count[1]));
        end else begin
            rate = 16.0 * (last - first) / (in_page_cycle[last] - in_page_cycle[first]);
            $display("dictionary pages %0d to %0d taken in cycles %0d to %0d", first, last, in_page_cycle[first],
                     in_page_cycle[last]);
            if (rate < 1.0) begin
                $display("note: %0.3f entries per cycle is below the specification's 1.0", rate);
            end
            $display("FIGURE dict_entries_per_cycle %0.3f", rate);
        end
    endtask

    // Read IDCODE after the reset at the start of the run
    task automatic tap_check_idcode_at_start;
        reg        ignored;
        reg [63:0] value;
        tap_step(1'b0, 1'b0, ignored);
        tap_data(32, 64'd0, value);
        if (value[31:0] !== IDCODE) begin
            report_error($sformatf("IDCODE reads %h, expected %h", value[31:0], IDCODE));
        end else begin
            $display("cycle %0d: IDCODE %h", cycle, value[31:0]);
        end
    endtask

    // Expected fail map from the stuck macro bits named on the command line
    function automatic [40:0] expected_fail_map;
        reg [40:0] map;
        map = 41'd0;
        if ($test$plusargs("sram_fault=256x32")) begin
            map[31:0] = {32{1'b1}};
        end
        if ($test$plusargs("sram_fault=2048x39")) begin
            map[35:32] = 4'hF;
        end
        if ($test$plusargs("sram_fault=256x128")) begin
            map[39:36] = 4'hF;
        end
        if ($test$plusargs("sram_fault=256x256")) begin
            map[40] = 1'b1;
        end
        expected_fail_map = map;
    endfunction

    // Check one BIST_STATUS read: a done run must show exactly the expected fail map
    task automatic check_bist_status(input [41:0] status, input [40:0] map, input string when);
        if (status[0] && status[41:1] !== map) begin
            report_error($sformatf("BIST_STATUS %0s reads done with fail map %h, expected %h", when, status[41:1], map));
        end
    endtask

    // Check that the ports stay quiet through the middle of a run
    reg bist_quiet;
    initial bist_quiet = 1'b0;

    always @(negedge core_clk) begin
        if (bist_quiet && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
            report_error($sformatf("in_ready %0d, out_valid %0d during a BIST run", in_ready, out_valid));
            bist_quiet = 1'b0;
        end
    end

    task automatic bist_quiet_window;
        repeat (200) @(posedge core_clk);
        bist_quiet = 1'b1;
        repeat (15000) @(posedge core_clk);
        bist_quiet = 1'b0;
        bist_check_length();
    endtask

    // Length of a run at the ports: March C- makes ten passes over the 2,048-word macros and the value array is
    // cleared after it. The allowance covers the start and done handshakes, so a run that ends late is caught.
    localparam integer BIST_MARCH_CYCLES = 10 * 2048;
    localparam integer BIST_CLEAR_CYCLES = 2048;
    localparam integer BIST_HANDSHAKE_CYCLES = 16;

    integer ready_fall_cycle;
    reg     ready_before;
    initial begin
        ready_fall_cycle = 0;
        ready_before = 1'b0;
    end

    always @(negedge core_clk) begin
        if (ready_before === 1'b1 && in_ready === 1'b0) begin
            ready_fall_cycle = cycle;
        end
        ready_before = in_ready;
    end

    // Measure in_ready low from its fall before the run to its return after it
    task automatic bist_check_length;
        integer shortest;
        integer longest;
        integer waited;
        integer length;
        shortest = BIST_MARCH_CYCLES + BIST_CLEAR_CYCLES;
        longest = shortest + BIST_HANDSHAKE_CYCLES;
        waited = 0;
        while (in_ready !== 1'b1) begin
            @(negedge core_clk);
            waited = waited + 1;
            if (waited > 2 * longest) begin
                report_error("in_ready did not return after a BIST run");
                return;
            end
        end
        length = cycle - ready_fall_cycle;
        $display("cycle %0d: in_ready low for %0d cycles through the BIST run", cycle, length);
        if (length < shortest || length > longest) begin
            report_error($sformatf("a BIST run holds in_ready low for %0d cycles, expected %0d to %0d", length,
                                   shortest, longest));
        end
    endtask

    // Poll BIST_STATUS until done, checking every read on the way
    task automatic bist_wait_done(input [40:0] map, input string run);
        reg [41:0] status;
        integer    polls;
        polls = 0;
        status = 42'd0;
        tap_instruction(IR_BIST_STATUS);
        while (!status[0]) begin
            bist_status(status);
            check_bist_status(status, map, "while running");
            polls = polls + 1;
            if (polls > BIST_POLLS) begin
                report_error($sformatf("BIST %0s not done after %0d status reads", run, polls));
                finish_bench();
            end
        end
        $display("cycle %0d: BIST %0s done, fail map %h", cycle, run, status[41:1]);
        if (polls < 2) begin
            report_error($sformatf("BIST %0s read done at its first status read, before a run could end", run));
        end
    endtask

    // Request a run and check the quiet ports while it runs
    task automatic bist_start(input reg previous);
        bist_request(1'b1, previous);
        fork
            bist_quiet_window();
        join_none
    endtask

    // Read BIST_STATUS once and compare done
    task automatic bist_expect(input reg done, input [40:0] map, input string when);
        reg [41:0] status;
        tap_instruction(IR_BIST_STATUS);
        bist_status(status);
        if (status[0] !== done) begin
            report_error($sformatf("BIST_STATUS reads done %0d %0s, expected %0d", status[0], when, done));
        end
        check_bist_status(status, map, when);
    endtask

    // Apply a core reset alone and wait for it to end
    task automatic core_reset_alone;
        core_reset_busy = core_reset_busy + 1;
        core_reset_pulse(8, 1'b0);
        core_reset_busy = core_reset_busy - 1;
    endtask

    // Core reset a given number of cycles after the request reaches its TAP register
    task automatic core_reset_after_update(input integer delay);
        core_reset_busy = core_reset_busy + 1;
        @(tap_update);
        repeat (delay) @(posedge core_clk);
        core_reset_pulse(8, 1'b0);
        core_reset_busy = core_reset_busy - 1;
    endtask

    // Apply a TAP reset alone and read IDCODE right after it
    task automatic tap_reset_alone;
        tap_busy = tap_busy + 1;
        tap_reset_pulse();
        tap_busy = tap_busy - 1;
    endtask

    // Shift through Pause-IR and Pause-DR, update straight from Capture, and reset through TMS
    task automatic tap_check_pauses;
        reg [63:0] value;
        tap_instruction_paused(IR_IDCODE);
        tap_data_paused(32, 13, 64'd0, value);
        if (value[31:0] !== IDCODE) begin
            report_error($sformatf("IDCODE shifted through Pause-DR reads %h, expected %h", value[31:0], IDCODE));
        end

        tap_instruction(IR_BIST_CTRL);
        tap_data_unshifted();
        tap_data(1, 64'd0, value);
        if (value[0] !== 1'b0) begin
            report_error("BIST_CTRL reads 1 after an update with nothing shifted");
        end

        tap_instruction_unshifted();
        tap_data(9, 64'h0B5, value);
        if (value[8:0] !== {8'hB5, 1'b0}) begin
            report_error($sformatf("the captured instruction 0001 shifts %b, expected %b for BYPASS", value[8:0],
                                   {8'hB5, 1'b0}));
        end

        tap_tms_reset();
        tap_data(32, 64'd0, value);
        if (value[31:0] !== IDCODE) begin
            report_error($sformatf("IDCODE after a reset through TMS reads %h, expected %h", value[31:0], IDCODE));
        end
        $display("cycle %0d: TAP pause states, unshifted updates and TMS reset checked", cycle);
    endtask

    // BIST through the TAP on healthy macros, and resets around its handshake
    task automatic test_bist;
        reg [63:0] value;
        integer    trial;
        load_case();
        cycle_limit = 400000;

        // Identify the TAP and check BYPASS for its own code and an unused one
        tap_check_idcode_at_start();
        tap_check_bypass(IR_BYPASS);
        tap_check_bypass(4'b0101);

        // Walk the pause states, and capture and update without a shift
        tap_check_pauses();

        // Check the engine before the run
        play();

        // Run March C- on all 41 macros, and read the result once more through Pause-DR
        bist_start(1'b0);
        bist_wait_done(41'd0, "run");
        tap_data_paused(42, 20, 64'd0, value);
        if (value[41:0] !== 42'd1) begin
            report_error($sformatf("BIST_STATUS shifted through Pause-DR reads %h, expected done and no failures",
                                   value[41:0]));
        end

        // A run discards the configuration, so traffic starts over
        play();

        // A core reset alone after the run, with the request still at 1, must not start a run
        $display("cycle %0d: core reset after the run", cycle);
        core_reset_alone();
        play();
        bist_expect(1'b0, 41'd0, "after a core reset");
        bist_request(1'b1, 1'b1);

        // A TAP reset alone returns the request to 0 and must not start a run either
        $display("cycle %0d: TAP reset after the run", cycle);
        tap_reset_alone();
        bist_request(1'b0, 1'b0);
        play();

        // Reset the core in each cycle of the request crossing; no run may follow
        trial = 0;
        while (!stimulus_ended) begin
            tap_data(1, 64'd0, value);
            if (trial > 0 && value[0] !== 1'b1) begin
                report_error("BIST_CTRL lost its level in a core reset");
            end
            repeat (20) @(posedge core_clk);
            $display("cycle %0d: request with a core reset %0d cycles after its update", cycle, trial);
            fork
                core_reset_after_update(trial);
            join_none
            tap_data(1, 64'd1, value);
            wait (core_reset_busy == 0);
            play();
            trial = trial + 1;
        end
        bist_expect(1'b0, 41'd0, "after the request trials");
        finish_stream();
    endtask

    // BIST with stuck macro bits: the fail map, a TAP reset during a run, and reads during a core reset
    task automatic test_bist_fault;
        reg [40:0] map;
        reg [41:0] status;
        integer    poll;
        integer    variant;
        load_case();
        cycle_limit = 400000;
        map = expected_fail_map();
        if (map == 41'd0) begin
            report_error("bist_fault needs at least one +sram_fault=SHAPE argument");
            finish_bench();
        end
        tap_check_idcode_at_start();

        // Run once with a TAP reset in the middle, which must leave the run alone
        bist_start(1'b0);
        tap_instruction(IR_BIST_STATUS);
        for (poll = 0; poll < 4; poll = poll + 1) begin
            bist_status(status);
            if (status[0]) begin
                report_error("BIST_STATUS reads done right after the request");
            end
        end
        tap_reset_alone();
        bist_wait_done(map, "with a TAP reset during the run");

        // A TAP reset after the run clears the status, which then shows the result again
        tap_reset_alone();
        bist_expect(1'b1, map, "after a TAP reset that followed the run");

        // Read the status during a core reset, one and two TCK periods before the capture edge
        for (variant = 0; variant < 2; variant = variant + 1) begin
            if (variant == 1) begin
                bist_request(1'b0, 1'b1);
                bist_start(1'b0);
            end else begin
                bist_start(1'b0);
            end
            bist_wait_done(map, "before the core reset");
            fork
                read_during_core_reset(variant);
            join_none
            bist_status(status);
            check_bist_status(status, map, $sformatf("captured as a core reset starts (variant %0d)", variant));
            bist_status(status);
            if (status[0]) begin
                report_error($sformatf("BIST_STATUS still reads done during a core reset (variant %0d)", variant));
            end
            wait (core_reset_busy == 0);
        end
        play();
        finish_stream();
    endtask

    // Assert a long core reset in the TCK period before the capture edge of the next status read, or the one before
    task automatic read_during_core_reset(input integer variant);
        core_reset_busy = core_reset_busy + 1;
        repeat (3 - variant) @(negedge tck);
        core_reset_pulse(1400, 1'b0);
        core_reset_busy = core_reset_busy - 1;
    endtask
