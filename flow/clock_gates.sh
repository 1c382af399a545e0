#!/bin/sh
# Clock gates of a stage's DEF against synthesis: clock_gates.sh LEVEL STAGE
level=$1
stage=$2
expected=$(awk '$1 == "netlist" { print $2 }' build/$level/clock_gates.txt 2>/dev/null)
if [ -z "$expected" ]; then
  echo "FAIL clock gates $level $stage: build/$level/clock_gates.txt has no count from synthesis"
  exit 1
fi
found=$(awk '
  /^COMPONENTS/ { inside = 1; next }
  /^END COMPONENTS/ { inside = 0 }
  inside && $1 == "-" && $3 ~ /^ICG/ { gates++ }
  END { print gates + 0 }' build/$level/$stage.def)
if [ "$found" -ne "$expected" ]; then
  echo "FAIL clock gates $level $stage: $found in the layout, $expected in the synthesized netlist"
  exit 1
fi
echo "clock gates $level $stage: $found, as synthesized"
