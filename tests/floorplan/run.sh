#!/bin/bash
# floorplan test: the placed partition passes its targets, and a bad copy of it fails them
# usage: run.sh SETTINGS PLACED.def CELL.lef..
set -uo pipefail
settings=$1 placed=$2; shift 2
here=$(dirname "$0")
work=build/tceq_sc/tests/floorplan
mkdir -p "$work"
passed=0 failed=0

if python3 "$here/check_floorplan.py" "$settings" "$placed" "$@" > "$work/good.txt"; then
  passed=$((passed + 1)); echo "PASS the placed partition meets its targets"
else
  failed=$((failed + 1)); echo "FAIL the placed partition misses its targets:"; grep FAIL "$work/good.txt"
fi

# bad input: utilization set to 65%, chains of 2,500, and scan_in[0] moved to the north edge
sed -e 's/^set sc_utilization .*/set sc_utilization 0.65/' -e 's/^set sc_chain_max .*/set sc_chain_max 2500/' "$settings" > "$work/bad_settings.tcl"
height=$(awk '/^DIEAREA/ {print $8}' "$placed")
awk -v h="$height" '/^    - scan_in\[0\] /{p=1} p && /FIXED/ {sub(/FIXED \( [0-9]+ [0-9]+ \)/, "FIXED ( 19356 " h " )"); p=0} {print}' "$placed" > "$work/bad.def"
python3 "$here/check_floorplan.py" "$work/bad_settings.tcl" "$work/bad.def" "$@" > "$work/bad.txt"
status=$?
expected="utilization setting|pin edge|chain settings"
if [ $status -ne 0 ] && [ "$(grep -cE "^FAIL ($expected):" "$work/bad.txt")" -eq 3 ]; then
  passed=$((passed + 1)); echo "PASS the bad copy fails:"; grep "^FAIL" "$work/bad.txt" | sed 's/^/  /'
else
  failed=$((failed + 1)); echo "FAIL the bad copy was not refused as expected (exit $status):"; cat "$work/bad.txt"
fi
echo "floorplan: $passed passed, $failed failed"
[ $failed -eq 0 ]
