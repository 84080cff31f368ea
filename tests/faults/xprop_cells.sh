#!/usr/bin/env bash
# Deliberate test bug: cell models that never clock

# The runner must refuse the netlist run when the models in xprop_cells/
# leave every flop unknown.
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/own-checks/xprop-cells-fault}
netlist=${2:-build/dice_gather/1_synth.v}

echo "fault: running the partition netlist check with tests/faults/xprop_cells"
log=$(mktemp)
scripts/xprop/run.sh --level dice_gather --view netlist --gather-netlist "$netlist" --cells tests/faults/xprop_cells \
    --out "$out" | tee "$log"
status=${PIPESTATUS[0]}

if [ $status -ne 0 ] && grep -q "the cell models do not simulate" "$log" && grep -q "^0 passed, 1 failed" "$log"; then
    echo "fault: the cell model check failed, as it must"
    rm -f "$log"
    exit 0
fi
echo "fault: the cell model check did not fail (status $status)"
rm -f "$log"
exit 1
