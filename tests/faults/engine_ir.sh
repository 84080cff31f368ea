#!/usr/bin/env bash
# Bad inputs to the engine's own drop check

set -uo pipefail
cd "$(dirname "$0")/../.."
work=${1:-/tmp/own-checks/engine_ir-fault}
odb=${2:-$work/none.odb}
setup=${3:-}
own=${4:-}
mkdir -p "$work/setup" "$work/own"

# Write a share, a setup with a power that is not a number, and the command's report
printf '[limits]\nir_drop_pct = 1.8\n' > "$work/limits.toml"
cat > "$work/setup/VDD.tcl" <<'EOF'
set ::so::volts "0.7"
set ::so::watts [list "u_cell" "lots"]
set ::so::ohms [list "M6" "0.38" "V6" "8.2"]
set ::so::sources [list [list "M9" [list "0" "0" "20000" "20000"]]]
EOF
printf 'Worstcase IR drop: 1.44e-02 V\nPercentage drop  : 2.05 %%\n' > "$work/setup/VDD.log"

# Run the check with one setting changed and expect its failure
failures=0
expect() {
    local name=$1 expected=$2
    shift 2
    echo "fault: engine drop check on $name"
    output=$(env ENGINE_IR_ODB="$odb" ENGINE_IR_SETUP="$work/setup" ENGINE_IR_LIMITS="$work/limits.toml" \
        ENGINE_IR_OUT="$work/out" ENGINE_IR_OWN="$work/own" ENGINE_IR_NETS=VDD "$@" \
        openroad -no_splash -no_init -threads 1 -exit scripts/ir_map/engine_ir.tcl 2>&1)
    status=$?
    echo "$output" | tail -n 4 | sed "s/^/  /"
    if [ $status -ne 0 ] && echo "$output" | grep -q "^FAIL engine_ir: $expected"; then
        echo "fault: '$expected' seen, as it must be"
    else
        echo "fault: '$expected' not seen (status $status)"
        failures=$((failures + 1))
    fi
}

expect "a power that is not a number" "unreadable watts entry"

sed -i 's/"lots"/"1.0e-3"/' "$work/setup/VDD.tcl"
rm -f "$work/setup/VDD.log"
expect "a missing report of the command" "cannot read $work/setup/VDD.log"

printf '[limits]\ncells = 100\n' > "$work/limits.toml"
expect "limits without the drop share" "no ir_drop_pct"

# Feed the partition from its own run moved by half a pin pitch, so that its
# vias no longer lie on its pins
if [ -n "$setup" ] && [ -n "$own" ]; then
    printf '[limits]\nir_drop_pct = 1.8\n' > "$work/limits.toml"
    cp "$setup/VDD.tcl" "$setup/VDD.log" "$work/setup/"
    awk -F, 'BEGIN { OFS = "," } NR > 1 { $3 = sprintf("%.4f", $3 + 2.7); $6 = sprintf("%.4f", $6 + 2.7) } { print }' \
        "$own/VDD.current.csv" > "$work/own/VDD.current.csv"
    expect "a partition run that does not match the pins" "via at .* lies on no VDD pin" ENGINE_IR_FEED=vias
else
    echo "fault: no database given, so the moved partition run is not tried"
    failures=$((failures + 1))
fi
exit $failures
