#!/bin/bash
# area of the final layouts: the partition's utilization, the top's own area (die less the partition
# outlines), channels between partitions, SLVT share and placed instances; a miss of the floorplan's
# targets fails
# usage: run.sh top|partition [WORK]
# env: SC_UTILIZATION_PCT, TOP_UTILIZATION_PCT, GROWTH_POINTS, CHANNEL_UM, SLVT_PCT, SPARE_PCT (the limits)
set -uo pipefail
level=${1:-top}
work=${2:-build/reports/area_report/$level}
# targets: floorplan, sizes and placement; the clock notes' SLVT share
sc_target=${SC_UTILIZATION_PCT:-58}
top_target=${TOP_UTILIZATION_PCT:-52}
# a point under the target, and the repair growth that the partition's floorplan test allows above it
growth=${GROWTH_POINTS:-6}
channel_limit=${CHANNEL_UM:-12}
slvt_limit=${SLVT_PCT:-28}
# spare cells: present at each level, at most 1% of its cell area (release 1.2)
spare_limit=${SPARE_PCT:-1.0}
cd "$(dirname "$0")/../.."
. tests/flat_timing/inputs.sh
mkdir -p "$work"
for name in CELL_LEFS PLATFORM_DIR; do [ -n "${!name:-}" ] || fail "$name is not set: run through make"; done
[ -s "$sc_final/final.def" ] || fail "no $sc_final/final.def"
[ -s "$sc_lef" ] || fail "no $sc_lef"
rams="$PLATFORM_DIR/lef/fakeregfile_64x64.lef $PLATFORM_DIR/lef/fakeram7_64x256.lef"

python3 tests/area_report/area.py partition "$sc_final/final.def" $CELL_LEFS > "$work/partition.txt" \
  || fail "area of $sc_final/final.def not read: $(tail -1 "$work/partition.txt")"
if [ "$level" = top ]; then
  [ -s "$top_final/final.def" ] || fail "no $top_final/final.def: the top has no final layout yet"
  python3 tests/area_report/area.py top "$top_final/final.def" $CELL_LEFS $rams "$sc_lef" > "$work/top.txt" \
    || fail "area of $top_final/final.def not read: $(tail -1 "$work/top.txt")"
fi

figure() { awk -v n="$2" '$1 == n {print $2}' "$work/$1.txt"; }
failed=0
passed=0
table=$work/summary.txt
judge() {
  local what=$1 value=$2 low=$3 high=$4 unit=$5
  if [[ ! "$value" =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
    failed=$((failed + 1)); echo "FAIL $what: not read" >> "$table"
  elif awk -v v="$value" -v l="$low" -v h="$high" 'BEGIN { exit !(v < l || v > h) }'; then
    failed=$((failed + 1)); echo "FAIL $what: $value $unit outside $low to $high $unit" >> "$table"
  else
    passed=$((passed + 1))
  fi
}

{
  echo "commit $(git rev-parse --short HEAD)"
  echo "layout $(layout_stamp "$sc_final/final.def")"
  [ "$level" = top ] && echo "layout $(layout_stamp "$top_final/final.def")"
  echo
  printf '%-34s %12s %-22s\n' figure value target
  printf '%-34s %12s %-22s\n' "partition utilization (%)" "$(figure partition utilization)" "$sc_target, $((sc_target - 1)) to $((sc_target + growth))"
  printf '%-34s %12s %-22s\n' "partition cell area (um2)" "$(figure partition cell_area)" ""
  printf '%-34s %12s %-22s\n' "partition core area (um2)" "$(figure partition core_area)" ""
  printf '%-34s %12s %-22s\n' "partition instances" "$(figure partition instances)" "28,000 planned, spares aside"
  printf '%-34s %12s %-22s\n' "partition spare cells" "$(figure partition spare_cells)" ""
  printf '%-34s %12s %-22s\n' "partition spare share (%)" "$(awk '$1 == "spare_area" {print $4}' "$work/partition.txt")" "over 0, at most $spare_limit of cell area"
  printf '%-34s %12s %-22s\n' "partition SLVT share (%)" "$(figure partition slvt_share)" "at most $slvt_limit"
} > "$table"
judge "partition utilization" "$(figure partition utilization)" $((sc_target - 1)) $((sc_target + growth)) %
judge "partition SLVT share" "$(figure partition slvt_share)" 0 "$slvt_limit" %
judge "partition spare share" "$(awk '$1 == "spare_area" {print $4}' "$work/partition.txt")" 0.01 "$spare_limit" %

if [ "$level" = top ]; then
  sc_count=$(figure partition instances)
  top_count=$(figure top instances)
  copies=$(figure top partitions)
  sc_slvt=$(awk '$1 == "slvt_share" {print $4}' "$work/partition.txt")
  top_slvt=$(awk '$1 == "slvt_share" {print $4}' "$work/top.txt")
  chip_count=$((top_count + copies * sc_count))
  chip_slvt=$(awk -v a="$top_slvt" -v b="$sc_slvt" -v n="$copies" -v c="$chip_count" 'BEGIN { printf "%.1f", 100 * (a + n * b) / c }')
  {
    printf '%-34s %12s %-22s\n' "top own utilization (%)" "$(figure top utilization)" "$top_target, $((top_target - 1)) to $((top_target + growth))"
    printf '%-34s %12s %-22s\n' "top own area (um2)" "$(figure top own_area)" "die less outlines"
    printf '%-34s %12s %-22s\n' "top cell area (um2)" "$(figure top cell_area)" ""
    printf '%-34s %12s %-22s\n' "top SRAM area (um2)" "$(figure top sram_area)" "17 macros"
    printf '%-34s %12s %-22s\n' "top own instances" "$top_count" "13,000 planned, spares aside"
    printf '%-34s %12s %-22s\n' "top spare cells" "$(figure top spare_cells)" ""
    printf '%-34s %12s %-22s\n' "top spare share (%)" "$(awk '$1 == "spare_area" {print $4}' "$work/top.txt")" "over 0, at most $spare_limit of cell area"
    printf '%-34s %12s %-22s\n' "top SLVT share (%)" "$(figure top slvt_share)" "at most $slvt_limit"
    printf '%-34s %12s %-22s\n' "partitions placed" "$copies" "8"
    printf '%-34s %12s %-22s\n' "chip instances (top + copies)" "$chip_count" "237,000 planned"
    printf '%-34s %12s %-22s\n' "chip SLVT share (%)" "$chip_slvt" "at most $slvt_limit"
    printf '%-34s %12s %-22s\n' "widest channel (um)" "$(figure top channel_widest)" "at most $channel_limit"
    printf '%-34s %12s %-22s\n' "narrowest channel (um)" "$(figure top channel_narrowest)" "no overlap"
    awk '$1 == "channel" { printf "  channel %s to %s: %s um\n", $4, $6, $2 }' "$work/top.txt"
  } >> "$table"
  judge "top own utilization" "$(figure top utilization)" $((top_target - 1)) $((top_target + growth)) %
  judge "top SLVT share" "$(figure top slvt_share)" 0 "$slvt_limit" %
  judge "top spare share" "$(awk '$1 == "spare_area" {print $4}' "$work/top.txt")" 0.01 "$spare_limit" %
  judge "chip SLVT share" "$chip_slvt" 0 "$slvt_limit" %
  judge "partitions placed" "$copies" 8 8 ""
  judge "widest channel" "$(figure top channel_widest)" 0 "$channel_limit" um
  judge "narrowest channel" "$(figure top channel_narrowest)" 0 "$channel_limit" um
fi
cat "$table"
echo "area_report: $passed passed, $failed failed" | tee -a "$table"
[ $failed -eq 0 ]
