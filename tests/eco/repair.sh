#!/bin/bash
# The ECO stage in mode all must mend what a listed change breaks: on the partition's routed database,
# the buffer of output port tap_out_data[39] (found in the database's netlist: output1695 in release
# 1.2, a HB1xp67 at y = 2.16 um beside its pin) moves 58 um away from the port, so the net to the port runs 58 um long. The stage must legalize the
# cell, route its nets again, repair with the router's repair and end with every scene met; its report
# then lists the move, the repair and the instances added or changed.
# usage: tests/eco/repair.sh SCRATCH_DIR ROUTED_DB   (env: ECO_ROUTER, ROUTER, the flow's kit environment)
set -uo pipefail
dir=${1:?scratch folder}
db=${2:?routed partition database}
[ -e "$db" ] || { echo "FAIL no routed partition database: $db"; exit 1; }
rm -rf "$dir"
mkdir -p "$dir"
# the cell that drives the port, from the netlist written beside the database
netlist=${db%.odb}.v
buffer=$(grep -B1 -F '.Y(tap_out_data[39]));' "$netlist" | sed -n 's/^ *[A-Za-z0-9_]* \([A-Za-z0-9_]*\) (.*/\1/p' | head -1)
[ -n "$buffer" ] || { echo "FAIL no cell drives tap_out_data[39] in $netlist"; exit 1; }
cat > "$dir/move.list" <<LIST
mode all
move $buffer 27.702 60.0 {test: the output buffer of tap_out_data[39] 58 um from its port}
LIST
if ! env STAGE_OUT="$dir/10_1_eco.odb" STAGE_IN="$db" ECO_LIST="$dir/move.list" \
    $ROUTER -log "$dir/10_1_eco.log" flow/sc/eco.tcl > /dev/null 2>&1; then
  echo "FAIL the stage did not mend the move: $(grep -m1 -o 'eco: .*' "$dir/10_1_eco.log") (see $dir/10_1_eco.log)"
  exit 1
fi
report=$dir/reports/10_1_eco.eco.rpt
for expected in "change: move $buffer" "^repair: " "^PASS: "; do
  grep -q "$expected" "$report" || { echo "FAIL the report lacks '$expected' (see $report)"; exit 1; }
done
echo "eco repair: $(grep '^instances added' "$report"); $(grep '^PASS' "$report")"
