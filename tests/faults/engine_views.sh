#!/usr/bin/env bash
# Deliberate faults for the engine views

# The view script must stop on a supply pin that is no whole bump landing,
# on a Liberty view in which the scan ports have no arc and on a partition
# view without clock tree paths. Run from make
# (engine-views-fault), which sets the kit and view variables.
set -uo pipefail
cd "$(dirname "$0")/../.."

fault_dir=${1:?fault folder}
openroad_run="openroad -no_init -no_splash -threads 2 -exit"
mkdir -p "$fault_dir"
failures=0

# Expect a failure of the view script with the given line
expect_failure() {
    local name=$1 expected=$2 log=$fault_dir/$1.log
    shift 2
    echo "fault: running $name"
    if env "$@" $openroad_run flow/dice_engine/engine_views.tcl > "$log" 2>&1; then
        echo "fault: $name passed, but it must fail"
        failures=$((failures + 1))
    elif grep -q "$expected" "$log"; then
        echo "fault: $name failed, as it must: $(grep -m1 "$expected" "$log")"
    else
        echo "fault: $name failed without '$expected' (see $log)"
        failures=$((failures + 1))
    fi
}

# Write a database with one VDD landing on a single M9 strap
echo "fault: adding a one-strap VDD landing to $ENGINE_DB"
cat > "$fault_dir/landing.tcl" <<EOF
read_db $ENGINE_DB
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set bterm [\$block findBTerm VDD]
set box [lindex [[lindex [\$bterm getBPins] 0] getBoxes] 0]
set bpin [odb::dbBPin_create \$bterm]
odb::dbBox_create \$bpin \$m9 [\$box xMin] [expr {[\$box yMin] + 30000}] [\$box xMax] [expr {[\$box yMax] + 30000}]
\$bpin setPlacementStatus FIRM
write_db $fault_dir/one_strap.odb
EOF
if ! $openroad_run "$fault_dir/landing.tcl" > "$fault_dir/landing.log" 2>&1; then
    echo "fault: could not write the bad database (see $fault_dir/landing.log)"
    exit 1
fi
expect_failure one_strap "views: a VDD pin has 1 shapes on 'M9', expected 4 on M9" \
    ENGINE_DB="$fault_dir/one_strap.odb" VIEWS="$fault_dir/one_strap" CORNER=SS \
    SDC=flow/sdc/dice_engine_func.sdc CLOCK_PORTS="core_clk tck" VIEW_FREE_PORTS="test_mode scan_en scan_in[*]"
if [ -e "$fault_dir/one_strap/dice_engine.lef" ]; then
    echo "fault: one_strap wrote an abstract before it stopped"
    failures=$((failures + 1))
fi

# Leave test_mode and scan_in held, so that they keep no arc
expect_failure held_scan "ports without an arc in the Liberty view" \
    VIEWS="$fault_dir/held_scan" CORNER=FF \
    SDC=flow/sdc/dice_engine_func.sdc CLOCK_PORTS="core_clk tck" VIEW_FREE_PORTS="scan_en"

# Give the partition a view without its clock tree paths, which the
# engine's own clock tree paths are built on
echo "fault: writing a partition view without clock tree paths"
mkdir -p "$fault_dir/no_tree_views"
python3 - "$PARTITION_VIEWS/dice_gather_FF.lib" "$fault_dir/no_tree_views/dice_gather_FF.lib" <<'EOF'
import re
import sys

lines = open(sys.argv[1]).read().split("\n")
kept = []
group = None
for line in lines:
    if group is None and re.match(r"^\s*timing\(\)\s*\{", line):
        group = [line]
        indent = len(line) - len(line.lstrip())
        continue
    if group is not None:
        group.append(line)
        if line.strip() == "}" and len(line) - len(line.lstrip()) == indent:
            if not any("clock_tree_path" in item for item in group):
                kept.extend(group)
            group = None
        continue
    kept.append(line)
open(sys.argv[2], "w").write("\n".join(kept))
EOF
if grep -q clock_tree_path "$fault_dir/no_tree_views/dice_gather_FF.lib"; then
    echo "fault: the partition view still has clock tree paths"
    exit 1
fi
expect_failure no_tree "views: no min_clock_tree_path (rise) on core_clk" \
    PARTITION_VIEWS="$fault_dir/no_tree_views" VIEWS="$fault_dir/no_tree" CORNER=FF \
    SDC=flow/sdc/dice_engine_func.sdc CLOCK_PORTS="core_clk tck" VIEW_FREE_PORTS="test_mode scan_en scan_in[*]"

echo "fault: $failures cases not caught"
exit $failures
