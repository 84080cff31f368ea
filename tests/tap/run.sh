#!/usr/bin/env bash
# TAP reset release and BIST re-arm cases

set -uo pipefail
cd "$(dirname "$0")/../.."

usage() {
    cat <<EOF
usage: tests/tap/run.sh [options]
  --rtl DIR          RTL folder, one module a file (default rtl)
  --out DIR          work directory (default build/tap-cases)
  --timeout SECONDS  limit of each run (default 600)
EOF
    echo "FAIL tap-cases: unknown option"
    exit 2
}

rtl=rtl
out=build/tap-cases
time_limit=600

while [ $# -gt 0 ]; do
    case $1 in
        --rtl) rtl=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --timeout) time_limit=$2; shift 2 ;;
        *) usage ;;
    esac
done
start=$SECONDS

for tool in iverilog vvp timeout; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL tap-cases: $tool not found"
        exit 1
    fi
done
for file in dice_tap.v dice_mbist.v; do
    if [ ! -f "$rtl/$file" ]; then
        echo "FAIL tap-cases: no $rtl/$file"
        exit 1
    fi
done
mkdir -p "$out"
echo "tap-cases: $(iverilog -V 2>&1 | head -1), sources from $rtl"

passed=0
failed=()

# Compile and run one case, which passes only on its own PASS line
run_case() {
    local name=$1
    echo "tap-cases: compiling $name"
    if ! iverilog -g2012 -Wall -Wno-timescale -s ${name}_tb -o "$out/$name.vvp" -y "$rtl" tests/tap/${name}_tb.v \
        > "$out/$name.compile.log" 2>&1; then
        cat "$out/$name.compile.log"
        echo "FAIL $name: compile error"
        failed+=("$name")
        return
    fi
    timeout $time_limit vvp -n "$out/$name.vvp" 2>&1 | tee "$out/$name.log"
    local status=${PIPESTATUS[0]}
    if [ $status -eq 0 ] && grep -q "^PASS $name:" "$out/$name.log"; then
        passed=$((passed + 1))
    else
        [ $status -eq 124 ] && echo "FAIL $name: no end within $time_limit s"
        failed+=("$name")
    fi
}

run_case tap_release
run_case bist_rearm

# Summary
if [ ${#failed[@]} -eq 0 ]; then
    echo "PASS tap-cases: $passed passed, 0 failed in $((SECONDS - start)) s"
    exit 0
fi
echo "FAIL tap-cases: $passed passed, ${#failed[@]} failed (${failed[*]}) in $((SECONDS - start)) s"
exit 1
