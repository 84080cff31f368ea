// BIST request re-armed during a run

`timescale 1ns/1ps

module bist_rearm_tb;

    localparam integer TRIALS         = 200;
    localparam integer RUN_CYCLES     = 2000;
    localparam integer RUN_SPREAD     = 22;
    localparam integer OBSERVERS      = 46;
    localparam integer LOOP_EDGES     = 46;
    localparam [40:0]  FAIL_MAP       = 41'h100_0000_0020;
    localparam [3:0]   IR_BIST_CTRL   = 4'b1000;
    localparam [3:0]   IR_BIST_STATUS = 4'b1001;

    // Core clock at 1.1 GHz
    reg core_clk = 1'b0;

    always begin
        #0.455 core_clk = 1'b1;
        #0.454 core_clk = 1'b0;
    end

    // TCK at 20 ns, started at each trial's phase
    reg tck = 1'b0;
    reg tck_run = 1'b0;

    always begin
        wait (tck_run);
        #10.0 tck = 1'b1;
        #10.0 tck = 1'b0;
    end

    // BIST controller and TAP, connected as in the engine
    reg         rst = 1'b1;
    reg         trst_n = 1'b0;
    reg         tms = 1'b1;
    reg         tdi = 1'b0;
    wire        tdo;
    wire        request_level;
    wire        bist_request;
    wire        bist_ready;
    wire        bist_active;
    wire        bist_enable;
    wire        bist_start;
    reg         units_done;
    reg  [11:0] unit_cycles;
    integer     run_cycles = RUN_CYCLES;
    wire        done;
    wire [40:0] fail;

    dice_mbist u_mbist (
        .clk           (core_clk),
        .rst           (rst),
        .request_level (request_level),
        .bist_request  (bist_request),
        .bist_ready    (bist_ready),
        .bist_active   (bist_active),
        .bist_enable   (bist_enable),
        .bist_start    (bist_start),
        .hash_done     (units_done),
        .hash_fail     (8'h00),
        .remap_done    (units_done),
        .remap_fail    (units_done),
        .gather_done   ({4{units_done}}),
        .gather_fail   ({26'd0, units_done, 5'd0}),
        .done          (done),
        .fail          (fail)
    );

    dice_tap u_tap (
        .tck          (tck),
        .trst_n       (trst_n),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .bist_request (request_level),
        .bist_done    (done),
        .bist_fail    (fail)
    );

    // Ingress answer through its register and the west and south pipeline stages, with the engine idle
    reg [2:0] ready_stages;

    always @(posedge core_clk) begin
        if (rst) begin
            ready_stages <= 3'd0;
        end else begin
            ready_stages <= {ready_stages[1:0], bist_request};
        end
    end

    assign bist_ready = ready_stages[2];

    // Units report done with the remap buffer and bank 5 of partition 0 failing
    always @(posedge core_clk) begin
        if (rst || bist_start) begin
            units_done <= 1'b0;
            unit_cycles <= 12'd0;
        end else if (bist_enable && !units_done) begin
            units_done <= unit_cycles == run_cycles - 1;
            unit_cycles <= unit_cycles + 12'd1;
        end
    end

    // Observer TAPs on the same result. Each reads BIST_STATUS over and over,
    // one TCK edge after the one before it, so some capture falls at every edge.
    reg  [OBSERVERS-1:0] observer_tms = {OBSERVERS{1'b1}};
    reg                  observer_tdi = 1'b0;
    wire [OBSERVERS-1:0] observer_tdo;

    genvar observer;
    generate
        for (observer = 0; observer < OBSERVERS; observer = observer + 1) begin : g_observer
            dice_tap u_tap (
                .tck          (tck),
                .trst_n       (trst_n),
                .tms          (observer_tms[observer]),
                .tdi          (observer_tdi),
                .tdo          (observer_tdo[observer]),
                .bist_request (),
                .bist_done    (done),
                .bist_fail    (fail)
            );
        end
    endgenerate

    // Observer loop of 46 edges from Select-DR: capture at step 1, TDO bits at steps 2 to 43
    reg        observing = 1'b0;
    integer    observer_edges;
    integer    trial_captures;
    integer    trial_wrong;
    reg [41:0] observer_word [0:OBSERVERS-1];
    integer    index;
    integer    step;

    function automatic observer_tms_at(input integer edge_count);
        if (edge_count < 0) begin
            observer_tms_at = 1'b0;
        end else if (edge_count == 0) begin
            observer_tms_at = 1'b1;
        end else begin
            observer_tms_at = (edge_count - 1) % LOOP_EDGES >= 43;
        end
    endfunction

    always @(negedge tck) begin
        if (observing) begin
            for (index = 0; index < OBSERVERS; index = index + 1) begin
                observer_tms[index] <= observer_tms_at(observer_edges - index);
            end
        end
    end

    always @(posedge tck) begin
        if (observing) begin
            for (index = 0; index < OBSERVERS; index = index + 1) begin
                step = observer_edges - index - 1;
                if (step >= 0 && step % LOOP_EDGES >= 2 && step % LOOP_EDGES <= 43) begin
                    observer_word[index][step % LOOP_EDGES - 2] = observer_tdo[index];
                    if (step % LOOP_EDGES == 43) begin
                        check_capture(index, observer_word[index]);
                    end
                end
            end
            observer_edges = observer_edges + 1;
        end
    end

    // Check one capture: done 0, or done 1 with the core's map
    integer trial;
    integer phase_ps;

    task automatic check_capture(input integer reader, input reg [41:0] word);
        trial_captures = trial_captures + 1;
        if (word[0] !== 1'b0 && word !== {FAIL_MAP, 1'b1}) begin
            if (trial_wrong == 0) begin
                $display("bist_rearm: trial %0d, TCK phase %0d ps, run %0d cycles: observer %0d captures at %.3f ns done %b map %h, expected map %h",
                         trial, phase_ps, run_cycles, reader, $realtime - 42 * 20.0, word[0], word[41:1], FAIL_MAP);
            end
            trial_wrong = trial_wrong + 1;
        end
    endtask

    // One TCK cycle of the driving TAP
    task automatic tap_step(input reg tms_value, input reg tdi_value, output reg tdo_value);
        @(negedge tck);
        tms = tms_value;
        tdi = tdi_value;
        @(posedge tck);
        tdo_value = tdo;
    endtask

    // Load an instruction from Run-Test/Idle
    task automatic tap_instruction(input [3:0] code);
        reg     ignored;
        integer bit_index;
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin
            tap_step(bit_index == 3, code[bit_index], ignored);
        end
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
    endtask

    // Capture, shift and update a data register from Run-Test/Idle
    task automatic tap_data(input integer length, input [63:0] data_in, output [63:0] data_out);
        reg     ignored;
        reg     bit_value;
        integer bit_index;
        data_out = 64'd0;
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        for (bit_index = 0; bit_index < length; bit_index = bit_index + 1) begin
            tap_step(bit_index == length - 1, data_in[bit_index], bit_value);
            data_out[bit_index] = bit_value;
        end
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
    endtask

    // Select BIST_CTRL in the driving TAP and BIST_STATUS in the observers, from Test-Logic-Reset
    localparam [10:0] SELECT_TMS = 11'b011_0000_0110;

    task automatic select_instructions;
        integer select_step;
        for (select_step = 0; select_step < 11; select_step = select_step + 1) begin
            @(negedge tck);
            tms = SELECT_TMS[select_step];
            observer_tms = {OBSERVERS{SELECT_TMS[select_step]}};
            tdi = select_step >= 5 && select_step <= 8 ? IR_BIST_CTRL[select_step - 5] : 1'b0;
            observer_tdi = select_step >= 5 && select_step <= 8 ? IR_BIST_STATUS[select_step - 5] : 1'b0;
            @(posedge tck);
        end
        observer_tdi = 1'b0;
    endtask

    // Integer hash, so that neighbouring seeds give unrelated draws
    function automatic [31:0] mix(input [31:0] key);
        reg [31:0] value;
        value = key ^ (key >> 16);
        value = value * 32'h7feb352d;
        value = value ^ (value >> 15);
        value = value * 32'h846ca68b;
        mix = value ^ (value >> 16);
    endfunction

    // One trial: both resets, BIST_CTRL 1, 0 and 1, then the result after both runs
    integer    wrong_trials;
    integer    map_trials;
    integer    captures;
    integer    seed;
    reg [63:0] value;

    task automatic run_trial;
        reg trial_failed;
        trial_failed = 1'b0;

        // Stop TCK and assert both resets
        observing = 1'b0;
        tck_run = 1'b0;
        #25.0;
        rst = 1'b1;
        trst_n = 1'b0;
        tms = 1'b1;
        observer_tms = {OBSERVERS{1'b1}};

        // Draw the TCK phase and the run length from the trial's seed. The run
        // starts from a write on TCK, so the phase alone hardly moves done
        // against the TCK edges, and the length is spread over one TCK period.
        seed = trial + 1;
        phase_ps = mix(2 * seed) % 20000;
        run_cycles = RUN_CYCLES + mix(2 * seed + 1) % RUN_SPREAD;

        // Restart TCK at that phase against the core clock
        repeat (20) @(posedge core_clk);
        #(phase_ps / 1000.0);
        tck_run = 1'b1;

        // Hold trst_n for three TCK periods with TMS at 1
        repeat (3) @(posedge tck);
        @(negedge core_clk);
        rst = 1'b0;
        @(negedge tck);
        trst_n = 1'b1;
        select_instructions();

        // Start the observers away from a clock edge
        #1.0;
        trial_captures = 0;
        trial_wrong = 0;
        observer_edges = 0;
        observing = 1'b1;

        tap_data(1, 64'd1, value);
        if (bist_active !== 1'b1) begin
            $display("bist_rearm: trial %0d: no run started after BIST_CTRL was written 1", trial);
            trial_failed = 1'b1;
        end
        tap_data(1, 64'd0, value);
        tap_data(1, 64'd1, value);
        if (done !== 1'b0) begin
            $display("bist_rearm: trial %0d: the first run ended before the re-arm", trial);
            trial_failed = 1'b1;
        end

        // Read the result once both runs can have ended
        repeat (2 * RUN_CYCLES + 600) @(posedge core_clk);
        tap_instruction(IR_BIST_STATUS);
        tap_data(42, 64'd0, value);
        if (value[41:0] !== {FAIL_MAP, 1'b1}) begin
            $display("bist_rearm: trial %0d: BIST_STATUS after both runs reads done %b map %h, expected done 1 map %h",
                     trial, value[0], value[41:1], FAIL_MAP);
            trial_failed = 1'b1;
        end
        #1.0;
        observing = 1'b0;

        captures = captures + trial_captures;
        if (trial_wrong > 1) begin
            $display("bist_rearm: trial %0d: %0d of %0d captures read done 1 with a wrong map", trial, trial_wrong,
                     trial_captures);
        end
        if (trial_wrong != 0) begin
            map_trials = map_trials + 1;
        end
        if (trial_failed || trial_wrong != 0) begin
            wrong_trials = wrong_trials + 1;
        end
    endtask

    initial begin
        wrong_trials = 0;
        map_trials = 0;
        captures = 0;
        $display("bist_rearm: %0d trials, TCK phase and run length from seeds 1 to %0d, units done %0d to %0d cycles after each start",
                 TRIALS, TRIALS, RUN_CYCLES, RUN_CYCLES + RUN_SPREAD - 1);
        for (trial = 0; trial < TRIALS; trial = trial + 1) begin
            run_trial();
            if ((trial + 1) % 20 == 0) begin
                $display("bist_rearm: %0d trials run, %0d failed, %0d captures checked", trial + 1, wrong_trials,
                         captures);
            end
        end

        if (wrong_trials == 0) begin
            $display("PASS bist_rearm: %0d trials, %0d captures, none read done 1 with a map other than %h",
                     TRIALS, captures, FAIL_MAP);
            $finish;
        end
        $display("FAIL bist_rearm: %0d of %0d trials failed, %0d of them on a capture of done 1 with a map other than %h",
                 wrong_trials, TRIALS, map_trials, FAIL_MAP);
        $fatal(1);
    end

endmodule
