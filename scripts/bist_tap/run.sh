#!/usr/bin/env bash
# Memory BIST through the TAP on gate netlists

set -uo pipefail
cd "$(dirname "$0")/../.."

usage() {
    cat <<EOF
usage: scripts/bist_tap/run.sh [options]
  --netlist V           engine netlist (default build/dice_engine/6_final.v)
  --gather-netlist V    partition netlist (default build/dice_gather/6_final.v)
  --sram-fault SHAPE    stick one bit in every macro of SHAPE (256x32, 2048x39,
                        256x128 or 256x256), so that the run must fail
  --stuck-bank P,B      stick one bit in bank B of partition P alone, so that
                        the run must fail on that bank only
  --jobs N              build jobs (default THREADS, else 4)
  --out DIR             work directory (default build/own-checks/bist_tap)
  --timeout SECONDS     limit of the build and of the run, each (default 900)
EOF
    echo "FAIL bist_tap: unknown option"
    exit 2
}

netlist=build/dice_engine/6_final.v
gather_netlist=build/dice_gather/6_final.v
plusargs=()
stuck_bank=
jobs=${THREADS:-4}
out=build/own-checks/bist_tap
time_limit=900

while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=$2; shift 2 ;;
        --gather-netlist) gather_netlist=$2; shift 2 ;;
        --sram-fault) plusargs+=("+sram_fault=$2"); shift 2 ;;
        --stuck-bank) stuck_bank=$2; shift 2 ;;
        --jobs) jobs=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --timeout) time_limit=$2; shift 2 ;;
        *) usage ;;
    esac
done
start=$SECONDS

fail() {
    echo "FAIL bist_tap: $1"
    exit 1
}

# Check the tools and inputs
for tool in verilator python3 timeout stdbuf sha256sum make; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$netlist" "$gather_netlist"; do
    [ -f "$file" ] || fail "no netlist at $file"
done
grep -q "^module dice_engine\b" "$netlist" || fail "$netlist holds no dice_engine"
grep -q "^module dice_gather\b" "$gather_netlist" || fail "$gather_netlist holds no dice_gather"
if grep -q "^module dice_gather\b" "$netlist"; then
    fail "$netlist defines dice_gather itself, expected the partition as a block"
fi
mkdir -p "$out" || fail "cannot make $out"
echo "bist: engine $netlist, partitions $gather_netlist"

# Verilate the partition as a block
printf '`verilator_config\nhier_block -module "dice_gather"\n' > "$out/hierarchy.vlt"

# Stick one bank of one partition by giving that partition its own copy of
# the netlist, in which the bank's macro sits behind a wrapper
stuck_sources=()
if [ -n "$stuck_bank" ]; then
    partition=${stuck_bank%,*}
    bank=${stuck_bank#*,}
    [[ $partition =~ ^[0-3]$ && $bank =~ ^[0-7]$ ]] || fail "--stuck-bank takes P,B with P from 0 to 3 and B from 0 to 7"
    mkdir -p "$out/stuck" || fail "cannot make $out/stuck"
    sed -e 's/^module dice_gather\b/module dice_gather_stuck/' \
        -e "s/^\( *\)fakeram7_256x32 \(\\\\g_bank\[$bank\]\.u_bank\.u_sram\.g_256x32\.u_mem \)/\1bist_stuck_256x32 \2/" \
        "$gather_netlist" > "$out/stuck/dice_gather_stuck.v"
    [ "$(grep -c '^module dice_gather_stuck\b' "$out/stuck/dice_gather_stuck.v")" = 1 ] \
        || fail "no dice_gather module to copy in $gather_netlist"
    [ "$(grep -c '^ *bist_stuck_256x32 ' "$out/stuck/dice_gather_stuck.v")" = 1 ] \
        || fail "bank $bank's macro not found in $gather_netlist"
    sed -e "s/^\( *\)dice_gather \(\\\\g_gather\[$partition\]\.u_gather \)/\1dice_gather_stuck \2/" \
        "$netlist" > "$out/stuck/dice_engine.v"
    [ "$(grep -c '^ *dice_gather_stuck ' "$out/stuck/dice_engine.v")" = 1 ] \
        || fail "partition $partition not found in $netlist"
    netlist=$out/stuck/dice_engine.v
    stuck_sources=("$out/stuck/dice_gather_stuck.v" scripts/bist_tap/stuck_bank.v)
    printf 'hier_block -module "dice_gather_stuck"\n' >> "$out/hierarchy.vlt"
    echo "bist: bank $bank of partition $partition has a stuck bit"
fi

# Make the cell models from the kit's Liberty
python3 scripts/scan_shift/cells.py --out "$out/cells.v" || fail "no cell models"

# Build once for a set of sources
# The partition is verilated once as a hierarchical block and used four
# times, and the C++ is compiled without optimization. Both roughly halve
# the build, which costs far more than the 25 s run.
sources=("$out/hierarchy.vlt" scripts/bist_tap/bist_tap_tb.v "$netlist" "$gather_netlist" "${stuck_sources[@]}" tb/models/*.v
         "$out/cells.v")
stamp=$( (verilator --version; cat "$0" "${sources[@]}" tb/dice_engine_tb_tap.vh) | sha256sum | cut -d' ' -f1)
binary=$out/obj/Vbist_tap_tb
if [ -x "$binary" ] && [ "$(cat "$out/stamp" 2> /dev/null)" = "$stamp" ]; then
    echo "bist: reusing the build in $out/obj"
else
    rm -rf "$out/obj" "$out/stamp"
    echo "bist: building with $(verilator --version) and $jobs jobs, at most $time_limit s"
    if ! timeout "$time_limit" verilator --binary --hierarchical -j "$jobs" --timing -Wno-fatal -Wno-lint -Wno-style \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -I. --top-module bist_tap_tb \
        -Mdir "$out/obj" "${sources[@]}" > "$out/build.log" 2>&1; then
        grep -m 10 "%Error" "$out/build.log"
        fail "build failed or timed out, see $out/build.log"
    fi
    [ -x "$binary" ] || fail "build made no binary, see $out/build.log"
    echo "$stamp" > "$out/stamp"
    echo "bist: built in $((SECONDS - start)) s"
fi

# Run March C- on all 41 macros through the TAP
echo "bist: running${plusargs[*]:+ with ${plusargs[*]}}"
timeout "$time_limit" stdbuf -oL "$binary" "${plusargs[@]}" > "$out/sim.log" 2>&1 &
simulator=$!
shown=0
while kill -0 $simulator 2> /dev/null; do
    sleep 2
    total=$(wc -l < "$out/sim.log")
    if [ "$total" -gt "$shown" ]; then
        sed -n "$((shown + 1)),${total}p" "$out/sim.log" | grep -E "^(bist:|cycle)"
        shown=$total
    fi
done
wait $simulator
status=$?
total=$(wc -l < "$out/sim.log")
[ "$total" -le "$shown" ] || sed -n "$((shown + 1)),${total}p" "$out/sim.log" | grep -E "^(bist:|cycle)"
[ $status -ne 124 ] || fail "run timed out after $time_limit s"

# Read every line of the result
verdict=
while IFS= read -r line; do
    case $line in
        "BIST PASS"* | "BIST FAIL"*) verdict=$line ;;
        bist:* | cycle\ [0-9]*:* | -\ *) ;;
        *) fail "unparsed simulator line: $line" ;;
    esac
done < "$out/sim.log"
[ -n "$verdict" ] || fail "run ended with status $status and no verdict, see $out/sim.log"
if [[ $verdict == "BIST FAIL"* ]]; then
    reason=$(grep -m 1 "^bist: error" "$out/sim.log" | sed 's/^bist: error at [^:]*: //')
    fail "${reason:-$verdict} ($((SECONDS - start)) s)"
fi
[ $status -eq 0 ] || fail "run ended with status $status after its verdict"
echo "PASS bist_tap: $(grep -m 1 "^bist: done" "$out/sim.log" | sed 's/^bist: //') ($((SECONDS - start)) s)"
