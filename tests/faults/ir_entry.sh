#!/usr/bin/env bash
# Deliberate bad inputs: the entry report must fail on an unreadable current table and a missing voltage table

set -uo pipefail
cd "$(dirname "$0")/../.."
work=${1:-/tmp/own-checks/ir_entry-fault}
mkdir -p "$work/ir"

# Write a one-partition abstract and placement
cat > "$work/part.lef" <<'EOF'
MACRO dice_gather
  SIZE 10 BY 10 ;
  PIN VDD
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1 1 9 1.288 ;
    END
  END VDD
END dice_gather
EOF
cat > "$work/engine.def" <<'EOF'
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
    - u_part dice_gather + FIXED ( 0 0 ) N ;
END COMPONENTS
EOF

# Write the run's tables, with a current that is not a number
cat > "$work/ir/VDD.tcl" <<'EOF'
set ::so::ohms [list "M6" "0.38" "V6" "8.2"]
set ::so::sources [list [list "M6" [list "1000" "1000" "2000" "1288"]]]
set ::so::watts [list "u_part" "1.0e-3"]
EOF
printf 'Instance,Terminal,Layer,X location,Y location,Voltage\nu_part,VDD,M1,5.0,1.144,0.699\n' > "$work/ir/VDD.voltage.csv"
printf 'Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\nM6,1.5,1.144,M6,5.0,1.144,lots\n' > "$work/ir/VDD.current.csv"

# Run on each bad input and expect its failure
failures=0
for case in "unreadable|FAIL ir_entry: unreadable row" "missing|FAIL ir_entry: cannot read"; do
    IFS='|' read -r name expected <<< "$case"
    if [ "$name" = missing ]; then
        rm -f "$work/ir/VDD.voltage.csv"
    fi
    echo "fault: entry report on the $name table"
    output=$(python3 scripts/ir_map/ir_entry.py "$work/ir" --def "$work/engine.def" --lef "$work/part.lef" --nets VDD 2>&1)
    status=$?
    echo "$output" | sed "s/^/  /"
    if [ $status -ne 0 ] && echo "$output" | grep -q "^$expected"; then
        echo "fault: '$expected' seen, as it must be"
    else
        echo "fault: '$expected' not seen (status $status)"
        failures=$((failures + 1))
    fi
done
exit $failures
