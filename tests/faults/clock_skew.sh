#!/usr/bin/env bash
# Deliberate test bugs: no clock tree, no global routes, and one sink delayed

# The skew check must fail on the placed partition, which has no tree yet,
# on the clock tree database read for global routes that it does not hold,
# and on a copy of the clock tree database in which skew_delay.tcl delays
# one flip-flop, naming that flip-flop as the latest sink.
set -uo pipefail
cd "$(dirname "$0")/../.."

placed=${1:-build/dice_gather/5_place.odb}
tree=${2:-build/dice_gather/6_1_cts.odb}
out=${3:-build/own-checks/skew-fault}
openroad_run="openroad -no_init -no_splash -exit"
mkdir -p "$out"
failures=0

# Check the database without a tree
echo "fault: checking $placed"
output=$(SKEW_ODB=$placed SKEW_CORNER=SS $openroad_run scripts/clock_skew.tcl 2>&1 | grep -v "^\[WARNING STA")
echo "$output" | grep -E "^(skew|PASS|FAIL)" | sed "s/^/  /"
if echo "$output" | grep -q "^FAIL clock skew: no clock tree"; then
    echo "fault: the missing tree was caught"
else
    echo "fault: the missing tree was not caught"
    failures=$((failures + 1))
fi

# Check the tree database, which has no global routes, on its routes
echo "fault: checking $tree on its global routes"
output=$(SKEW_ODB=$tree SKEW_CORNER=SS SKEW_GLOBAL_ROUTES=1 $openroad_run scripts/clock_skew.tcl 2>&1 | grep -v "^\[WARNING STA")
echo "$output" | grep -E "^(PASS|FAIL)" | sed "s/^/  /"
if echo "$output" | grep -q "^FAIL clock skew: no global routes"; then
    echo "fault: the missing global routes were caught"
else
    echo "fault: the missing global routes were not caught"
    failures=$((failures + 1))
fi

# Delay one sink of the tree
if ! FAULT_IN=$tree FAULT_OUT=$out/delayed.odb $openroad_run tests/faults/skew_delay.tcl > "$out/delay.log" 2>&1; then
    tail -5 "$out/delay.log"
    echo "fault: could not write the delayed copy of $tree"
    exit $((failures + 1))
fi
victim=$(sed -n 's/^fault: \(.*\) clocked through 12 more buffers$/\1/p' "$out/delay.log")
echo "fault: $victim delayed in $out/delayed.odb"

# Check it at both corners
for corner in SS FF; do
    echo "fault: checking the delayed copy at $corner"
    output=$(SKEW_ODB=$out/delayed.odb SKEW_CORNER=$corner $openroad_run scripts/clock_skew.tcl 2>&1)
    echo "$output" | grep -E "^(skew|PASS|FAIL)" | sed "s/^/  /"
    if echo "$output" | grep -q "^FAIL clock skew: $corner spread" && echo "$output" | grep -qF "latest $victim/CLK"; then
        echo "fault: the delayed sink was caught at $corner"
    else
        echo "fault: the delayed sink was not caught at $corner"
        failures=$((failures + 1))
    fi
done
exit $failures
