#!/usr/bin/env bash
# Deliberate test bugs: stuck bits in the gather banks, in the remap buffer and in one bank alone

# The SRAM models stick one bit of every macro of the shape named by
# +sram_fault, and --stuck-bank sticks the same bit in one bank of one
# partition. The BIST check must fail on each case and name exactly the
# macros that failed: all eight banks of every partition, the remap buffer,
# or bank 5 of partition 2 alone.
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/dice_engine/6_final.v}
gather_netlist=${2:-build/dice_gather/6_final.v}
out=${3:-build/own-checks/bist_tap}

failures=0
for case in "256x32|--sram-fault 256x32|partition 0 banks 11111111 partition 1 banks 11111111 partition 2 banks 11111111 partition 3 banks 11111111" \
            "256x256|--sram-fault 256x256|remap buffer" \
            "bank_2_5|--stuck-bank 2,5|partition 2 banks 00100000"; do
    name=${case%%|*}
    rest=${case#*|}
    option=${rest%%|*}
    expected=${rest#*|}

    # Keep the single bank's build apart, so that the shared one is reused
    work=$out
    [[ $option == --stuck-bank* ]] && work=$out/stuck_bank
    mkdir -p "$work"
    echo "fault: running the BIST with $option"
    scripts/bist_tap/run.sh --netlist "$netlist" --gather-netlist "$gather_netlist" $option --out "$work" \
        | tee "$out/fault_$name.log"
    status=${PIPESTATUS[0]}
    if [ $status -ne 0 ] && grep -q "^FAIL bist_tap: fail map [0-9a-f]*: $expected (" "$out/fault_$name.log"; then
        echo "fault: $option failed the check and named the macros, as it must"
    else
        echo "fault: $option was not caught, or the fail map named other macros (status $status)"
        failures=$((failures + 1))
    fi
done
echo "fault: $failures of 3 cases missed"
exit $failures
