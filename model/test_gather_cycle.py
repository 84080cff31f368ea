#!/usr/bin/env python3
# Partition cycle model against the RTL

import os
import random
import shutil
import subprocess
import sys
import tempfile
import traceback

MODEL = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(MODEL)
sys.path.insert(0, MODEL)

import gather_cycle

RTL = ["rtl/dice_gather.v", "rtl/dice_gather_bank.v", "rtl/dice_gather_combine.v",
       "rtl/dice_gather_window.v", "rtl/dice_march.v", "rtl/dice_sram.v", "tb/models/fakeram7_256x32.v"]

# The bench offers the next beat from the edge after each transfer, holds
# resp_ready at 1, and logs every request and response transfer by edge.
BENCH = """
`timescale 1ns/1ps

module gather_timing_tb;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         req_valid = 1'b0;
    reg [127:0] req_code = 128'd0;
    wire        req_ready;
    wire        resp_valid;
    wire [127:0] resp_code;
    wire [7:0]  resp_mask;
    wire        idle;
    wire        bist_done;
    wire [7:0]  bist_fail;
    wire [7:0]  scan_out;

    reg [127:0] beats [0:65535];
    integer     count;
    integer     sent = 0;
    integer     received = 0;
    integer     edges = 0;
    integer     log;

    always #0.5 clk = !clk;

    dice_gather #(.REORDER_DEPTH(`DEPTH)) dut (
        .core_clk(clk), .core_rst_n(rst_n),
        .req_valid(req_valid), .req_ready(req_ready), .req_code(req_code), .req_mask(8'hFF),
        .resp_valid(resp_valid), .resp_ready(1'b1), .resp_code(resp_code), .resp_mask(resp_mask),
        .tbl_valid(1'b0), .tbl_index(8'd0), .tbl_data(256'd0), .idle(idle),
        .bist_enable(1'b0), .bist_start(1'b0), .bist_done(bist_done), .bist_fail(bist_fail),
        .scan_in(8'd0), .scan_out(scan_out), .scan_en(1'b0), .test_mode(1'b0)
    );

    initial begin
        if (!$value$plusargs("count=%d", count)) begin
            $display("no +count given");
            $finish;
        end
        $readmemh("beats.hex", beats);
        log = $fopen("events.txt", "w");
        repeat (5) @(posedge clk);
        #0.25 rst_n = 1'b1;
        repeat (5) @(posedge clk);
        #0.25 req_valid = 1'b1;
        req_code = beats[0];
    end

    always @(posedge clk) begin
        edges <= edges + 1;
        if (req_valid && req_ready) begin
            $fwrite(log, "request %0d %0d\\n", sent, edges);
            sent = sent + 1;
            #0.25;
            req_valid = (sent < count);
            req_code = beats[sent];
        end
    end

    always @(posedge clk) begin
        if (resp_valid) begin
            $fwrite(log, "response %0d %0d\\n", received, edges);
            received = received + 1;
            if (received == count) begin
                $fclose(log);
                $display("DONE");
                $finish;
            end
        end
    end

    initial begin
        #1000000;
        $display("TIMEOUT");
        $finish;
    end

endmodule
"""

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def stream(pattern, beats, seed):
    codes = gather_cycle.PATTERNS[pattern](beats * gather_cycle.LANES, random.Random(seed))
    return [codes[8 * index:8 * (index + 1)] for index in range(beats)]


# Simulate the RTL on a stream and return its transfer edges from the first request
def simulate(depth, beats, folder):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise RuntimeError("%s not found" % tool)
    with open(os.path.join(folder, "beats.hex"), "w") as handle:
        for codes in beats:
            handle.write("%032x\n" % sum(code << (16 * lane) for lane, code in enumerate(codes)))
    with open(os.path.join(folder, "bench.v"), "w") as handle:
        handle.write(BENCH)
    binary = os.path.join(folder, "bench_%d" % depth)
    subprocess.run(["iverilog", "-g2012", "-DDEPTH=%d" % depth, "-o", binary, os.path.join(folder, "bench.v")]
                   + [os.path.join(ROOT, path) for path in RTL], check=True)
    result = subprocess.run(["vvp", "-n", binary, "+count=%d" % len(beats)], cwd=folder,
                            capture_output=True, text=True, check=True)
    if "DONE" not in result.stdout:
        raise RuntimeError("RTL simulation did not finish: " + result.stdout.strip()[-200:])
    requests = []
    responses = []
    with open(os.path.join(folder, "events.txt")) as handle:
        for line in handle:
            kind, index, edge = line.split()
            (requests if kind == "request" else responses).append((int(index), int(edge)))
    return requests, responses


def relative(events, start):
    return [(index, edge - start) for index, edge in events]


# Compare request and response edges of the model and the RTL on one stream
def compare(depth, pattern, count, seed, folder):
    beats = stream(pattern, count, seed)
    model_requests, model_responses = gather_cycle.Partition(depth, 8).run(beats)
    rtl_requests, rtl_responses = simulate(depth, beats, folder)
    model_start = model_requests[0][1]
    rtl_start = rtl_requests[0][1]
    mismatches = 0
    for model, rtl in ((relative(model_requests, model_start), relative(rtl_requests, rtl_start)),
                       (relative(model_responses, model_start), relative(rtl_responses, rtl_start))):
        if len(model) != len(rtl):
            return max(len(model), len(rtl))
        mismatches += sum(1 for one, other in zip(model, rtl) if one != other)
    rate = gather_cycle.steady_rate(rtl_requests, rtl_responses)
    print("  depth %d, %s, %d beats: %d mismatched transfers, RTL rate %.3f" % (depth, pattern, count, mismatches, rate))
    return mismatches


# Check the queue bound

@test
def short_queue_refused():
    try:
        gather_cycle.Partition(64, gather_cycle.QUEUE_MINIMUM - 1)
    except ValueError:
        return
    raise AssertionError("a queue that cannot take a beat of eight lanes in one bank was accepted")


# Check the model against the RTL, transfer by transfer

@test
def rtl_random_depths():
    with tempfile.TemporaryDirectory() as folder:
        for depth in (32, 56, 64, 96):
            assert compare(depth, "random", 600, depth, folder) == 0, depth


@test
def rtl_sorted_clustered():
    with tempfile.TemporaryDirectory() as folder:
        for pattern in ("sorted", "clustered"):
            assert compare(64, pattern, 400, 7, folder) == 0, pattern


@test
def rtl_detects_plan_slot_life():
    saved = gather_cycle.ADDRESS_TO_RETIRE
    gather_cycle.ADDRESS_TO_RETIRE = 5
    try:
        with tempfile.TemporaryDirectory() as folder:
            mismatches = compare(64, "random", 200, 1, folder)
    finally:
        gather_cycle.ADDRESS_TO_RETIRE = saved
    assert mismatches > 0, "a model with a five-cycle slot life matched the RTL"


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        print("%s ..." % function.__name__, flush=True)
        try:
            function()
        except Exception:
            traceback.print_exc()
            print("FAIL %s" % function.__name__)
            failed += 1
        else:
            print("PASS %s" % function.__name__)
            passed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
