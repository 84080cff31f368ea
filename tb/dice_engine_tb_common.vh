// Engine testbench clocks and reporting

    // Run settings
    string  test_name;
    real    period_ns;
    integer core_high_ps;
    integer core_low_ps;
    integer seed;
    integer cycle;
    integer cycle_limit;
    integer error_count;
    reg     bench_started;

    // Core reset state seen by the checks
    integer reset_edges;
    integer release_edges;

    // Report a failed check, and stop once the log would only repeat itself
    task automatic report_error(input string message);
        error_count = error_count + 1;
        $display("ERROR at %0.3f ns, cycle %0d: %0s", $realtime, cycle, message);
        if (error_count >= 20) begin
            $display("too many errors, stopping");
            finish_bench();
        end
    endtask

    // Print the verdict once, as the last line of the run
    reg bench_finished;
    initial bench_finished = 1'b0;

    task automatic finish_bench;
        if (bench_finished) begin
            return;
        end
        bench_finished = 1'b1;
        $display("%0s: %0d cycles, %0.1f ns, %0d errors", test_name, cycle, $realtime, error_count);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors in test %0s", error_count, test_name);
        end
        $finish;
    endtask

    // Core clock from the period given last on the command line
    initial begin
        core_clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.909;
        end
        core_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
        core_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - core_high_ps;
        forever begin
            #(core_low_ps / 1000.0);
            core_clk = 1'b1;
            #(core_high_ps / 1000.0);
            core_clk = 1'b0;
        end
    end

    // TAP clock, 50 MHz
    initial begin
        tck = 1'b0;
        forever begin
            #10.0;
            tck = 1'b1;
            #10.0;
            tck = 1'b0;
        end
    end

    // Count cycles and stop a run that hangs
    initial begin
        cycle = 0;
        cycle_limit = 200000;
    end

    always @(posedge core_clk) begin
        cycle = cycle + 1;
        if (cycle > cycle_limit) begin
            report_error($sformatf("watchdog: the run did not end within %0d cycles", cycle_limit));
            finish_bench();
        end
    end

    // Count the edges in and after each core reset
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            reset_edges = reset_edges + 1;
            release_edges = 0;
        end else begin
            reset_edges = 0;
            if (release_edges < 1000) begin
                release_edges = release_edges + 1;
            end
        end
    end

    reg ready_seen;
    initial ready_seen = 1'b0;

    // Check the ports around each core reset: no transfer from the third edge in reset to the sixth after it,
    // and in_ready high for the seventh
    always @(negedge core_clk) begin
        if (bench_started && ((!core_rst_n && reset_edges >= 3) || (core_rst_n && release_edges < 6))) begin
            if (in_ready !== 1'b0) begin
                report_error($sformatf("in_ready is high %0d edges into or %0d edges after a core reset", reset_edges,
                                       release_edges));
            end
            if (out_valid !== 1'b0) begin
                report_error($sformatf("out_valid is high %0d edges into or %0d edges after a core reset", reset_edges,
                                       release_edges));
            end
        end
        if (bench_started && core_rst_n && release_edges == 6 && in_ready !== 1'b1) begin
            report_error("in_ready is still low for the seventh edge after a core reset");
        end

        // Report the first cycle with in_ready high after each reset
        if (!core_rst_n) begin
            ready_seen = 1'b0;
        end else if (bench_started && !ready_seen && in_ready === 1'b1) begin
            ready_seen = 1'b1;
            $display("cycle %0d: in_ready high %0d edges after the core reset", cycle, release_edges);
        end
    end

    // Check that scan_out stays 0 outside test mode
    always @(negedge core_clk) begin
        if (bench_started && scan_out !== 38'd0) begin
            report_error($sformatf("scan_out is %h while test_mode is 0", scan_out));
        end
    end

    // Hold the test inputs, then apply both resets together
    task automatic start_bench;
        bench_started = 1'b0;
        error_count = 0;
        reset_edges = 0;
        release_edges = 1000;
        core_rst_n = 1'b0;
        trst_n = 1'b0;
        tms = 1'b1;
        tdi = 1'b0;
        scan_in = 38'd0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        in_valid = 1'b0;
        in_data = 512'd0;
        in_kind = 2'd0;
        in_last = 1'b0;
        out_ready = 1'b0;
        stream_setup();

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        $display("test %0s, core_clk %0.3f ns, tck 20 ns", test_name, period_ns);

        // Release the TAP after two TCK periods and the core after sixteen cycles
        #0.1;
        bench_started = 1'b1;
        #40.0;
        trst_n = 1'b1;
        repeat (16) @(posedge core_clk);
        #0.2;
        core_rst_n = 1'b1;
        @(negedge core_clk);
        $display("resets released at %0.3f ns", $realtime);
    endtask
