// TAP reset release against TCK

`timescale 1ns/1ps

module tap_release_tb;

    localparam [40:0]  FAIL_MAP       = 41'h100_0000_0020;
    localparam [3:0]   IR_BIST_STATUS = 4'b1001;
    localparam real    PERIOD         = 20.0;
    localparam integer MAP_SKEW_PS    = 200;
    localparam integer FIRST_LEAD_PS  = 20;
    localparam integer LEAD_STEP_PS   = 40;

    reg  tck = 1'b0;
    reg  trst_n = 1'b0;
    reg  tms = 1'b1;
    reg  tdi = 1'b0;
    wire tdo;
    wire request;

    // The core holds the result of a failing run
    dice_tap dut (
        .tck          (tck),
        .trst_n       (trst_n),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .bist_request (request),
        .bist_done    (1'b1),
        .bist_fail    (FAIL_MAP)
    );

    always #(PERIOD / 2.0) tck = ~tck;

    // One TCK cycle: drive TMS and TDI after the falling edge, sample TDO at the rising edge
    task automatic tap_step(input reg tms_value, input reg tdi_value, output reg tdo_value);
        @(negedge tck);
        tms = tms_value;
        tdi = tdi_value;
        @(posedge tck);
        tdo_value = tdo;
    endtask

    // Hold trst_n low for over three periods with TMS at 1, release it lead_ps before a rising edge
    task automatic tap_reset(input integer lead_ps);
        @(negedge tck);
        tms = 1'b1;
        trst_n = 1'b0;
        repeat (4) @(posedge tck);
        #(PERIOD - lead_ps / 1000.0);
        trst_n = 1'b1;

        // Keep the map's flip-flops in reset for the skew after the others leave it.
        // A forced register keeps its reset value after the release until it is written again.
        force dut.fail_map = 41'd0;
        #(MAP_SKEW_PS / 1000.0);
        release dut.fail_map;
    endtask

    // Leave Test-Logic-Reset after one more edge, select BIST_STATUS and read it
    task automatic read_status(output reg [41:0] status);
        reg     ignored;
        reg     bit_value;
        integer index;
        tap_step(1'b0, 1'b0, ignored);
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        for (index = 0; index < 4; index = index + 1) begin
            tap_step(index == 3, IR_BIST_STATUS[index], ignored);
        end
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);

        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        for (index = 0; index < 42; index = index + 1) begin
            tap_step(index == 41, 1'b0, bit_value);
            status[index] = bit_value;
        end
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
    endtask

    // Sweep the release over one TCK period
    integer    lead_ps;
    integer    phases;
    integer    failures;
    integer    first_wrong_ps;
    integer    last_wrong_ps;
    reg [41:0] status;

    initial begin
        phases = 0;
        failures = 0;
        $display("tap_release: trst_n released %0d ps to %0d ps before a rising TCK edge in %0d ps steps, %0d ps later at the fail map",
                 FIRST_LEAD_PS, 20000 - LEAD_STEP_PS + FIRST_LEAD_PS, LEAD_STEP_PS, MAP_SKEW_PS);
        for (lead_ps = FIRST_LEAD_PS; lead_ps < 20000; lead_ps = lead_ps + LEAD_STEP_PS) begin
            tap_reset(lead_ps);
            read_status(status);
            phases = phases + 1;
            if (status !== {FAIL_MAP, 1'b1}) begin
                if (failures == 0) begin
                    first_wrong_ps = lead_ps;
                end
                last_wrong_ps = lead_ps;
                failures = failures + 1;
                $display("tap_release: release %0d ps before the edge: BIST_STATUS reads done %b map %h, expected done 1 map %h",
                         lead_ps, status[0], status[41:1], FAIL_MAP);
            end
            if (phases % 100 == 0) begin
                $display("tap_release: %0d phases read, %0d wrong", phases, failures);
            end
        end

        if (failures == 0) begin
            $display("PASS tap_release: all %0d release phases read done 1 and map %h", phases, FAIL_MAP);
            $finish;
        end
        $display("FAIL tap_release: %0d of %0d release phases read a wrong BIST_STATUS, from %0d to %0d ps before the edge",
                 failures, phases, first_wrong_ps, last_wrong_ps);
        $fatal(1);
    end

endmodule
