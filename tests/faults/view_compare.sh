#!/usr/bin/env bash
# Deliberate test bugs: bad inputs to the view comparison

# Each case feeds scripts/view_compare.tcl one bad input and expects it to
# fail with the reason given here. The good case joins the reports of the
# last make view-compare again and must pass, so that the bad ones fail for
# their own reason. The two views with a pin taken out are timed in a view
# session of their own against the flat report of that run.
set -uo pipefail
cd "$(dirname "$0")/../.."

engine_netlist=${1:-build/dice_engine/6_final.v}
engine_spef=${2:-build/dice_engine/6_final.spef}
gather_netlist=${3:-build/dice_gather/6_final.v}
gather_spef=${4:-build/dice_gather/6_final.spef}
views=${5:-build/dice_engine/views}
reports=${6:-build/own-checks/view_compare}
out=${7:-build/own-checks/view_compare-fault}
mkdir -p "$out"

for input in "$engine_netlist" "$engine_spef" "$gather_netlist" "$gather_spef" \
    "$views/dice_engine_SS.lib" "$views/dice_engine_FF.lib"; do
    if [ ! -f "$input" ]; then
        echo "fault: $input not found"
        exit 1
    fi
done
for corner in SS FF; do
    for session in flat view; do
        if [ ! -f "$reports/${corner}_func.$session.tsv" ]; then
            echo "fault: no $corner $session report in $reports, run make view-compare first"
            exit 1
        fi
    done
done

# Copy the reports of the last run into a case
copy_reports() {
    rm -rf "$out/$1"
    mkdir -p "$out/$1"
    cp "$reports"/{SS,FF}_func.{flat,view}.tsv "$out/$1/"
}

# Take one pin group out of a view
remove_pin() {
    awk -v pin="$1" '
        skip && $0 == "    }" { skip = 0; next }
        skip { next }
        $0 == "    pin(\"" pin "\") {" { skip = 1; next }
        { print }' "$views/dice_engine_SS.lib" > "$2/dice_engine_SS.lib"
}

# Write the bad inputs
echo "fault: writing the bad inputs in $out"
for name in good cut_report unparsed_slack no_view_slack one_sided_hold missing_line removed_port removed_bit; do
    copy_reports $name
done
mkdir -p "$out/no_views" "$out/fast_as_slow" "$out/views_removed_port" "$out/views_removed_bit"
cp "$views/dice_engine_FF.lib" "$out/fast_as_slow/dice_engine_SS.lib"
cp "$views/dice_engine_FF.lib" "$out/fast_as_slow/dice_engine_FF.lib"
remove_pin out_ready "$out/views_removed_port"
remove_pin "in_data[5]" "$out/views_removed_bit"
for folder in views_removed_port views_removed_bit; do
    if cmp -s "$views/dice_engine_SS.lib" "$out/$folder/dice_engine_SS.lib"; then
        echo "fault: no pin was taken out of the view in $folder"
        exit 1
    fi
    cp "$views/dice_engine_FF.lib" "$out/$folder/"
done
sed -i '$d' "$out/cut_report/SS_func.flat.tsv"
sed -i 's/^\(out\tout_valid\t-\t\)\([0-9]*\)\./\1\2,/' "$out/unparsed_slack/FF_func.flat.tsv"
sed -i 's/^\(out\tout_valid\t-\t\)[-0-9.]*\t/\1none\t/' "$out/no_view_slack/SS_func.view.tsv"
count=$(grep -c -P '^(in|out)\t' "$reports/SS_func.view.tsv")
grep -v -P '^in\tout_ready\t' "$reports/SS_func.view.tsv" | sed "s/^# end, .*/# end, $((count - 1)) ports/" > "$out/missing_line/SS_func.view.tsv"
sed -i 's/^\(in\tin_valid\t-\t[-0-9.]*\t\)[-0-9.]*\t/\1none\t/' "$out/one_sided_hold/FF_func.view.tsv"

# Run one case and check its verdict
failures=0
check() {
    local name=$1 expected=$2
    shift 2
    echo "fault: checking $name"
    env ENGINE_NETLIST="$engine_netlist" ENGINE_SPEF="$engine_spef" \
        GATHER_NETLIST="$gather_netlist" GATHER_SPEF="$gather_spef" ENGINE_VIEWS="$views" \
        REPORT="$out/$name" THREADS=2 "$@" \
        sta -no_init -exit scripts/view_compare.tcl > "$out/$name.log" 2>&1
    local status=$?
    grep -E "^(compare: (SS|FF) (view|flat) session|FAIL|PASS)" "$out/$name.log" | sed "s/^/  /"
    if [ "$expected" = pass ]; then
        if [ $status -eq 0 ] && grep -q "^PASS view compare: SS setup, inputs" "$out/$name.log"; then
            echo "fault: $name passed, as it must"
        else
            echo "fault: $name did not pass (status $status)"
            failures=$((failures + 1))
        fi
    elif [ $status -ne 0 ] && grep -qE "^FAIL view compare: .*$expected" "$out/$name.log"; then
        echo "fault: $name failed, as it must"
    else
        echo "fault: $name was not caught (status $status)"
        failures=$((failures + 1))
    fi
}

check good pass SESSIONS=
check no_views "no SS view $(cd "$out/no_views" && pwd -P)/dice_engine_SS.lib" ENGINE_VIEWS="$out/no_views"
check fast_as_slow "is library dice_engine_FF, not dice_engine_SS" ENGINE_VIEWS="$out/fast_as_slow"
check missing_netlist "GATHER_NETLIST $out/missing.v not found" GATHER_NETLIST="$out/missing.v"
check cut_report "SS_func.flat.tsv has no end line, so it is cut short" SESSIONS=
check unparsed_slack "unparsed line [0-9]+ of .*FF_func.flat.tsv" SESSIONS=
check no_view_slack "SS: the view's setup slack of out_valid cannot be read" SESSIONS=
check one_sided_hold "FF: in_valid has a hold slack in one analysis only" SESSIONS=
check missing_line "SS: port out_ready is missing from the view analysis" SESSIONS=
check removed_port "SS view session: port out_ready of the flat design is missing from the view" SESSIONS=view CORNERS=SS ENGINE_VIEWS="$out/views_removed_port"
check removed_bit "SS: the view's setup slack of in_data\[5\] cannot be read" SESSIONS=view CORNERS=SS ENGINE_VIEWS="$out/views_removed_bit"
echo "fault: $failures cases not caught"
exit $failures
