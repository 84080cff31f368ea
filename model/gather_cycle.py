#!/usr/bin/env python3
# Gather partition cycle model

import argparse
import random
import sys
from collections import deque

LANES = 8
BANKS = 8
QUEUE_MINIMUM = 7

# Cycles from loading an SRAM address register to retiring its beat: SRAM
# read, capture at the macro pins, window write, retirement. A beat that reads
# no bank is seen by retirement one cycle after it takes its row.
ADDRESS_TO_RETIRE = 4
ROW_TO_RETIRE = 2


def bank_word(code):
    return (code >> 1) & 7, (code >> 4) & 0xFF


# Generate the code patterns

def sorted_codes(count, generator):
    code = generator.randrange(4096)
    codes = []
    for _ in range(count):
        codes.append(code)
        code = (code + generator.randrange(2)) % 4096
    return codes


def clustered_codes(count, generator):
    codes = []
    while len(codes) < count:
        block = generator.randrange(256) * 16
        codes.extend(block + generator.randrange(16) for _ in range(LANES))
    return codes[:count]


def random_codes(count, generator):
    return [generator.randrange(4096) for _ in range(count)]


PATTERNS = {"sorted": sorted_codes, "clustered": clustered_codes, "random": random_codes}


class Partition:

    def __init__(self, reorder_depth, queue_depth):
        if queue_depth < QUEUE_MINIMUM:
            raise ValueError("a bank queue must take at least %d requests" % QUEUE_MINIMUM)
        self.window_beats = reorder_depth // LANES
        self.queue_depth = queue_depth

    # Run whole request beats through the pipeline, one offered per cycle while the port takes it
    def run(self, beats, offer_interval=1):
        queues = [deque() for _ in range(BANKS)]
        window = deque()
        port = deque()
        combine = None
        accepted = []
        responded = []
        source = 0
        cycle = 0
        while len(responded) < len(beats):

            # Take ready from the skid register as it stood at the last edge
            request_ready = len(port) < 2

            # Retire the oldest beat once every read has reached the window
            if window and window[0]["pending"] == 0 and window[0]["ready"] <= cycle:
                responded.append((window.popleft()["index"], cycle + 1))

            # Advance the combined beat when its row and every bank queue have room
            advance = (combine is not None and len(window) < self.window_beats
                       and all(len(queues[bank]) + combine["lanes"][bank] <= self.queue_depth + 1
                               for bank in range(BANKS)))
            if advance:
                combine["pending"] = sum(len(reads) for reads in combine["requests"])
                combine["ready"] = cycle + ROW_TO_RETIRE
                window.append(combine)
                for bank in range(BANKS):
                    queues[bank].extend([combine] * len(combine["requests"][bank]))

            # Load the SRAM address registers from the queue heads or the bypass
            for bank in range(BANKS):
                if queues[bank]:
                    entry = queues[bank].popleft()
                    entry["pending"] -= 1
                    entry["ready"] = max(entry["ready"], cycle + ADDRESS_TO_RETIRE)

            # Move the port and skid registers
            if combine is None or advance:
                combine = port.popleft() if port else None
            if request_ready and source < len(beats) and cycle % offer_interval == 0:
                port.append(self._combine(source, beats[source]))
                accepted.append((source, cycle))
                source += 1

            cycle += 1
        return accepted, responded

    # Combine lanes that read the same bank word, and count the lanes of each bank
    def _combine(self, index, codes):
        requests = [[] for _ in range(BANKS)]
        lanes = [0] * BANKS
        for code in codes:
            if code >> 12:
                continue
            bank, word = bank_word(code)
            lanes[bank] += 1
            if word not in requests[bank]:
                requests[bank].append(word)
        return {"index": index, "requests": requests, "lanes": lanes}


# Count codes per cycle after the first response and before the last request
def steady_rate(accepted, responded):
    first_response = min(cycle for _, cycle in responded)
    last_request = max(cycle for _, cycle in accepted)
    count = sum(1 for _, cycle in responded if first_response <= cycle <= last_request)
    return LANES * count / (last_request - first_response + 1)


def measure(reorder_depth, queue_depth, pattern, beats=4000, seed=1):
    generator = random.Random(seed)
    codes = PATTERNS[pattern](beats * LANES, generator)
    stream = [codes[LANES * index:LANES * (index + 1)] for index in range(beats)]
    accepted, responded = Partition(reorder_depth, queue_depth).run(stream)
    order = [index for index, _ in responded]
    assert order == sorted(order), "responses out of order"
    return steady_rate(accepted, responded)


# Measure the latency from the request transfer to the response transfer
def latency(reorder_depth, queue_depth):
    stream = [[8 * index + lane for lane in range(LANES)] for index in range(16)]
    accepted, responded = Partition(reorder_depth, queue_depth).run(stream, offer_interval=12)
    return max(out - into for (_, into), (_, out) in zip(accepted, responded))


def sweep(depths, queue_depths, beats, seed):
    rows = []
    for depth in depths:
        row = {"depth": depth, "latency": latency(depth, queue_depths[0])}
        for pattern in ("sorted", "clustered"):
            row[pattern] = min(measure(depth, queue, pattern, beats, seed) for queue in queue_depths)
        for queue in queue_depths:
            row[queue] = measure(depth, queue, "random", beats, seed)
        rows.append(row)
        print("REORDER_DEPTH %d done" % depth, flush=True)
    return rows


def floor_depth(rows, queue, target=6.2, minimum=56):
    for row in rows:
        if row[queue] >= target:
            return max(row["depth"], minimum)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--beats", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rst", action="store_true", help="print the table as reStructuredText")
    parser.add_argument("--check", action="store_true", help="fail unless the planned queue depth meets the rates")
    parser.add_argument("--queue-depth", type=int, default=8)
    parser.add_argument("--target", type=float, default=6.2)
    arguments = parser.parse_args()
    depths = list(range(32, 97, 8))
    queue_depths = sorted({8, 16, arguments.queue_depth})
    rows = sweep(depths, queue_depths, arguments.beats, arguments.seed)

    # Print the table
    header = ["REORDER_DEPTH", "Sorted", "Clustered"] + ["Random, queue %d" % q for q in queue_depths] + ["Latency"]
    lines = []
    for row in rows:
        cells = [str(row["depth"]), "%.2f" % row["sorted"], "%.2f" % row["clustered"]]
        cells += ["%.2f" % row[q] for q in queue_depths] + [str(row["latency"])]
        lines.append(cells)
    if arguments.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        for cells in [header] + lines:
            print("   * - " + "\n     - ".join(cells))
    else:
        widths = [max(len(cells[i]) for cells in [header] + lines) for i in range(len(header))]
        for cells in [header] + lines:
            print("  ".join(cell.rjust(width) for cell, width in zip(cells, widths)))
    for queue in queue_depths:
        print("floor of REORDER_DEPTH with queue depth %d: %s" % (queue, floor_depth(rows, queue, arguments.target)))
    if not arguments.check:
        return 0

    # Check the planned queue depth against the rate and latency bounds
    failures = []
    floor = floor_depth(rows, arguments.queue_depth, arguments.target)
    if floor is None:
        failures.append("no REORDER_DEPTH reaches %.2f random codes per cycle" % arguments.target)
    for row in rows:
        if row["latency"] > 10:
            failures.append("latency %d at depth %d" % (row["latency"], row["depth"]))
        if floor is not None and row["depth"] >= floor and min(row["sorted"], row["clustered"]) < 8.0:
            failures.append("sorted or clustered rate below 8.0 at depth %d" % row["depth"])
    for failure in failures:
        print("FAIL: " + failure)
    print("cycle model check %s" % ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
