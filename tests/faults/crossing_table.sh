#!/usr/bin/env bash
# Deliberate test bugs: bad inputs to the crossing table

# Each case feeds scripts/crossing_table.tcl one bad input and expects it to
# fail with the reason given here. One good case, built from the same small
# reports, must pass, so that the bad ones fail for their own reason.
set -uo pipefail
cd "$(dirname "$0")/../.."

engine_netlist=${1:-build/dice_engine/6_final.v}
engine_spef=${2:-build/dice_engine/6_final.spef}
gather_netlist=${3:-build/dice_gather/6_final.v}
gather_spef=${4:-build/dice_gather/6_final.spef}
views=${5:-build/dice_gather/views}
out=${6:-build/own-checks/crossing_table-fault}
mkdir -p "$out"

for input in "$engine_netlist" "$engine_spef" "$gather_netlist" "$gather_spef" "$views/dice_gather_FF.lib"; do
    if [ ! -f "$input" ]; then
        echo "fault: $input not found"
        exit 1
    fi
done

# Write the bad inputs
echo "fault: writing the bad inputs in $out"
mkdir -p "$out/no_views" "$out/fast_as_slow"
cp "$views/dice_gather_FF.lib" "$out/fast_as_slow/dice_gather_SS.lib"

# Write small session reports, a good pair and three spoilt flat ones
write_report() {
    local folder=$1 session=$2
    mkdir -p "$folder"
    {
        printf '# crossings, %s, SS func\n' "$session"
        cat
    } > "$folder/SS_func.$session.tsv"
}
printf 'in\tg_gather[0].u_gather/tbl_data[1]\t73.3\t20.0\nin\tg_gather[0].u_gather/scan_in[0]\tnone\tnone\nout\tg_gather[0].u_gather/idle\t300.0\t40.0\n# end, 3 crossings\n' > "$out/view_rows"
printf 'in\tg_gather[0].u_gather/tbl_data[1]\t-54.6\t15.0\nin\tg_gather[0].u_gather/scan_in[0]\tnone\tnone\nout\tg_gather[0].u_gather/idle\t290.0\t35.0\n# end, 3 crossings\n' > "$out/flat_rows"
for name in good cut_report unparsed_slack missing_crossing; do
    write_report "$out/$name" view < "$out/view_rows"
done
write_report "$out/good" flat < "$out/flat_rows"
head -n 3 "$out/flat_rows" | write_report "$out/cut_report" flat
sed 's/-54\.6/-54,6/' "$out/flat_rows" | write_report "$out/unparsed_slack" flat
sed -e '/scan_in/d' -e 's/# end, 3/# end, 2/' "$out/flat_rows" | write_report "$out/missing_crossing" flat

# Run one case and check its verdict
failures=0
check() {
    local name=$1 expected=$2
    shift 2
    echo "fault: checking $name"
    env CORNER=SS MODE=func ENGINE_NETLIST="$engine_netlist" ENGINE_SPEF="$engine_spef" \
        GATHER_NETLIST="$gather_netlist" GATHER_SPEF="$gather_spef" GATHER_VIEWS="$views" \
        REPORT="$out/$name" THREADS=2 "$@" \
        sta -no_init -exit scripts/crossing_table.tcl > "$out/$name.log" 2>&1
    local status=$?
    grep -E "^(crossing|FAIL)" "$out/$name.log" | grep -vE "crossing: +(SS|flat|view)," | sed "s/^/  /"
    if [ "$expected" = pass ]; then
        if [ $status -eq 0 ] && grep -q "^crossing table: SS func written" "$out/$name.log"; then
            echo "fault: $name passed, as it must"
        else
            echo "fault: $name did not pass (status $status)"
            failures=$((failures + 1))
        fi
    elif [ $status -ne 0 ] && grep -qE "^FAIL crossing table: .*$expected" "$out/$name.log"; then
        echo "fault: $name failed, as it must"
    else
        echo "fault: $name was not caught (status $status)"
        failures=$((failures + 1))
    fi
}

check good pass TABLE_ONLY=1
check no_views "no SS view $(cd "$out/no_views" && pwd -P)/dice_gather_SS.lib" GATHER_VIEWS="$out/no_views"
check fast_as_slow "is library dice_gather_FF, not dice_gather_SS" GATHER_VIEWS="$out/fast_as_slow"
check missing_netlist "GATHER_NETLIST $out/missing.v not found" GATHER_NETLIST="$out/missing.v"
check cut_report "SS_func.flat.tsv has no end line, so it is cut short" TABLE_ONLY=1
check unparsed_slack "unparsed line 2 of .*SS_func.flat.tsv" TABLE_ONLY=1
check missing_crossing "g_gather\[0\]\.u_gather/scan_in\[0\] is missing from the flat report" TABLE_ONLY=1
check wrong_spef "flat session: GATHER_SPEF .* is the SPEF of dice_engine, not dice_gather" GATHER_SPEF="$engine_spef"
echo "fault: $failures cases not caught"
exit $failures
