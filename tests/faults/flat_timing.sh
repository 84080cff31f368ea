#!/usr/bin/env bash
# Deliberate test bugs: bad inputs to flat timing

# Each case feeds scripts/flat_timing.tcl one bad input and expects it to
# fail with the reason given here.
set -uo pipefail
cd "$(dirname "$0")/../.."

engine_netlist=${1:-build/dice_engine/6_final.v}
engine_spef=${2:-build/dice_engine/6_final.spef}
gather_netlist=${3:-build/dice_gather/6_final.v}
gather_spef=${4:-build/dice_gather/6_final.spef}
out=${5:-build/own-checks/flat_timing-fault}
mkdir -p "$out"

for input in "$engine_netlist" "$engine_spef" "$gather_netlist" "$gather_spef"; do
    if [ ! -f "$input" ]; then
        echo "fault: $input not found"
        exit 1
    fi
done

# Write the bad inputs
echo "fault: writing the bad inputs in $out"
sed 's/^module dice_gather /module dice_gather_renamed /' "$gather_netlist" > "$out/renamed.v"
sed '/^\*NAME_MAP/,$d' "$gather_spef" > "$out/header_only.spef"
sed '/^\*NAME_MAP/,/^\*PORTS/ s/^\(\*[0-9][0-9]* \)/\1stale_/' "$gather_spef" > "$out/stale_names.spef"
mkdir -p "$out/short_sdc"
cat > "$out/short_sdc/dice_engine_func.sdc" <<'EOF'
# Engine, functional mode at 300 ps

set sdc_mode func
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]
source flow/sdc/dice_engine.tcl

# Redefine the core clock far too short
create_clock -name core_clk -period 300 [get_ports core_clk]
set_propagated_clock [all_clocks]
EOF

# Run one case and expect its failure
# A 300 ps clock takes about 609 ps from every path, so the short period
# must leave the worst setup slack below -300 ps whatever it was at 909 ps.
failures=0
check() {
    local name=$1 expected=$2
    shift 2
    echo "fault: checking $name"
    env CORNER=SS MODES=func ENGINE_NETLIST="$engine_netlist" ENGINE_SPEF="$engine_spef" \
        GATHER_NETLIST="$gather_netlist" GATHER_SPEF="$gather_spef" REPORT="$out/$name" "$@" \
        sta -no_init -threads 4 -exit scripts/flat_timing.tcl > "$out/$name.log" 2>&1
    local status=$?
    grep -E "^ *(flat|PASS|FAIL)" "$out/$name.log" | grep -v "flat: reading" | sed "s/^/  /"
    if [ $status -ne 0 ] && grep -qE "^FAIL flat timing: .*$expected" "$out/$name.log"; then
        echo "fault: $name failed, as it must"
    else
        echo "fault: $name was not caught (status $status)"
        failures=$((failures + 1))
    fi
}

check missing_spef "GATHER_SPEF $out/missing.spef not found" GATHER_SPEF="$out/missing.spef"
check wrong_spef "GATHER_SPEF .* is the SPEF of dice_engine, not dice_gather" GATHER_SPEF="$engine_spef"
check renamed_module "4 instances are not linked, first g_gather\[[0-3]\]\.u_gather \(dice_gather\)" GATHER_NETLIST="$out/renamed.v"
check header_only_spef "cannot read the partition's SPEF into g_gather\[0\]\.u_gather" GATHER_SPEF="$out/header_only.spef"
check stale_names_spef "the partition's SPEF annotates no net of g_gather\[0\]\.u_gather" GATHER_SPEF="$out/stale_names.spef"
check time_limit "SS func timed out after 5 s" FLAT_TIMEOUT=5
check short_period "SS func setup -([3-9][0-9]{2}|[0-9]{4,})\.[0-9] ps" ENGINE_SDC_DIR="$out/short_sdc"
echo "fault: $failures cases not caught"
exit $failures
