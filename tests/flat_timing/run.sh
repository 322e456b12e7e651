#!/bin/bash
# flat timing across the hierarchy: worst setup and hold slack per clock, mode and corner; a slack
# under its floor, a clock without a timed path or a register that no clock reaches fails
# usage: run.sh top|partition [WORK]
# env: SETUP_FLOOR_PS, HOLD_FLOOR_PS (default 0), MODES (func shift), CORNERS (ss ff)
set -uo pipefail
level=${1:-top}
work=${2:-build/reports/flat_timing/$level}
setup_floor=${SETUP_FLOOR_PS:-0}
hold_floor=${HOLD_FLOOR_PS:-0}
modes=${MODES:-func shift}
corners=${CORNERS:-ss ff}
cd "$(dirname "$0")/../.."
. tests/flat_timing/inputs.sh
mkdir -p "$work"

flat_inputs "$level" "$work" > "$work/inputs.txt" || { cat "$work/inputs.txt"; exit 1; }

failed=0
passed=0
table=$work/summary.txt
misses=$work/misses.txt
: > "$misses"
{
  cat "$work/inputs.txt"
  echo "floors: setup $setup_floor ps, hold $hold_floor ps; 5% derate as the constraints set it"
  echo "slack in ps: every path to the clock, and register to register alone"
  printf '%-6s %-6s %-14s %10s %10s %10s %10s\n' mode corner clock setup "setup r-r" hold "hold r-r"
} > "$table"
for mode in $modes; do
  for corner in $corners; do
    out=$work/${mode}_$corner.txt
    session tests/flat_timing/flat.tcl "$level" "$mode" "$corner" "$out"
    read -r _ unclocked _ < <(grep '^unclocked_register_pins ' "$out")
    if [ "${unclocked:-x}" != 0 ]; then
      failed=$((failed + 1))
      echo "FAIL $mode $corner: ${unclocked:-unread} register clock pins reached by no clock" >> "$misses"
    fi
    for clock in $(sed -n 's/^setup_slack_\(\S*\) .*/\1/p' "$out"); do
      setup=$(awk -v n="setup_slack_$clock" '$1 == n {print $2}' "$out")
      hold=$(awk -v n="hold_slack_$clock" '$1 == n {print $2}' "$out")
      setup_internal=$(awk -v n="setup_internal_$clock" '$1 == n {print $2}' "$out")
      hold_internal=$(awk -v n="hold_internal_$clock" '$1 == n {print $2}' "$out")
      printf '%-6s %-6s %-14s %10s %10s %10s %10s\n' "$mode" "$corner" "$clock" "$setup" "${setup_internal:-none}" "$hold" "${hold_internal:-none}" >> "$table"
      for check in setup hold; do
        value=${!check}
        floor=setup_floor; [ $check = hold ] && floor=hold_floor
        if [[ ! "$value" =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
          failed=$((failed + 1))
          echo "FAIL $mode $corner $clock: no $check slack ($value)" >> "$misses"
        elif awk -v v="$value" -v f="${!floor}" 'BEGIN { exit !(v < f) }'; then
          failed=$((failed + 1))
          echo "FAIL $mode $corner $clock: $check slack $value ps under ${!floor} ps at $(grep "^${check}_slack_$clock " "$out" | cut -d' ' -f4-)" >> "$misses"
        else
          passed=$((passed + 1))
        fi
      done
    done
  done
done
cat "$misses" >> "$table"
cat "$table"
echo "flat_timing: $passed passed, $failed failed" | tee -a "$table"
[ $failed -eq 0 ]
