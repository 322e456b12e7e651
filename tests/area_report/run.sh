#!/bin/bash
# area of the final layouts: the partition's utilization, the top's own area (die less the partition
# outlines) at the floorplan and final, channels between partitions, instances by threshold, the
# macros by master and placed instances; a miss of the floorplan's targets fails. The die, the own
# area and the macros are read from the top's DEF, so that a derivative's outline and tap store count
# usage: run.sh top|partition [WORK]
# env: SC_UTILIZATION_PCT, TOP_UTILIZATION_PCT, GROWTH_POINTS, FLOORPLAN_POINTS, CHANNEL_UM, SLVT_PCT,
#      SPARE_PCT (the limits); TOP_FLOORPLAN_DEF (default: the floorplan stage's DEF beside the top's
#      final folder); TOP_STORE_MASTER (the tap store's master, default release 1.4's);
#      TOP_STORE_COUNT (the tap store's macros, default 1; release 1.6's derivative: 8);
#      TOP_PLANNED (the top's planned instances, a label); LISTED_MISSES (a file of misses that are
#      known and stated, with their reasons)
set -uo pipefail
level=${1:-top}
work=${2:-build/reports/area_report/$level}
# targets: floorplan, sizes and placement; the clock notes' SLVT share
sc_target=${SC_UTILIZATION_PCT:-58}
top_target=${TOP_UTILIZATION_PCT:-52}
# a point under the target, and the repair growth that the partition's floorplan test allows above it
growth=${GROWTH_POINTS:-6}
# at the floorplan, a point either side of the target (the top's floorplan check: 51 to 53%)
floorplan_points=${FLOORPLAN_POINTS:-1}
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
# the SRAMs: two history macros a partition (floorplan document, Macros) and the tap store's
history_master=fakeregfile_64x64
store_master=${TOP_STORE_MASTER:-fakeram7_64x256}
store_count=${TOP_STORE_COUNT:-1}
rams="$PLATFORM_DIR/lef/$history_master.lef $PLATFORM_DIR/lef/$store_master.lef"
top_floorplan=${TOP_FLOORPLAN_DEF:-$(dirname "$top_final")/1_floorplan.def}
top_planned=${TOP_PLANNED:-13,000}

python3 tests/area_report/area.py partition "$sc_final/final.def" $CELL_LEFS > "$work/partition.txt" \
  || fail "area of $sc_final/final.def not read: $(tail -1 "$work/partition.txt")"
if [ "$level" = top ]; then
  [ -s "$top_final/final.def" ] || fail "no $top_final/final.def: the top has no final layout yet"
  python3 tests/area_report/area.py top "$top_final/final.def" $CELL_LEFS $rams "$sc_lef" > "$work/top.txt" \
    || fail "area of $top_final/final.def not read: $(tail -1 "$work/top.txt")"
  [ -s "$top_floorplan" ] || fail "no $top_floorplan: the top's floorplan stage has no DEF"
  python3 tests/area_report/area.py top "$top_floorplan" $CELL_LEFS $rams "$sc_lef" > "$work/floorplan.txt" \
    || fail "area of $top_floorplan not read: $(tail -1 "$work/floorplan.txt")"
fi

figure() { awk -v n="$2" '$1 == n {print $2}' "$work/$1.txt"; }
failed=0
passed=0
listed=0
table=$work/summary.txt
# a miss listed in LISTED_MISSES ("area | item | reason" a line) is printed with its reason and does
# not fail the report; a listed item that is met fails, so that the list stays true
listed_reason() {
  [ -n "${LISTED_MISSES:-}" ] || return 0
  [ -s "$LISTED_MISSES" ] || { echo "no list $LISTED_MISSES"; return 0; }
  awk -F ' [|] ' -v item="$1" '$1 == "area" && $2 == item { print $3 }' "$LISTED_MISSES"
}
judge() {
  local what=$1 value=$2 low=$3 high=$4 unit=$5 reason
  reason=$(listed_reason "$what")
  if [[ ! "$value" =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
    failed=$((failed + 1)); echo "FAIL $what: not read" >> "$table"
  elif awk -v v="$value" -v l="$low" -v h="$high" 'BEGIN { exit !(v < l || v > h) }'; then
    if [ -n "$reason" ]; then
      listed=$((listed + 1)); echo "MISS (listed) $what: $value $unit outside $low to $high $unit: $reason" >> "$table"
    else
      failed=$((failed + 1)); echo "FAIL $what: $value $unit outside $low to $high $unit" >> "$table"
    fi
  elif [ -n "$reason" ]; then
    failed=$((failed + 1)); echo "FAIL $what: $value $unit is met but listed as a miss" >> "$table"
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
  printf '%-34s %12s %-22s\n' "partition instances LVT, SLVT" "$(figure partition threshold_L), $(figure partition threshold_SL)" ""
} > "$table"
judge "partition utilization" "$(figure partition utilization)" $((sc_target - 1)) $((sc_target + growth)) %
judge "partition SLVT share" "$(figure partition slvt_share)" 0 "$slvt_limit" %
judge "partition spare share" "$(awk '$1 == "spare_area" {print $4}' "$work/partition.txt")" 0.01 "$spare_limit" %

if [ "$level" = top ]; then
  sc_count=$(figure partition instances)
  top_count=$(figure top instances)
  copies=$(awk '$1 == "partitions" {print $4}' "$work/top.txt")
  sc_slvt=$(awk '$1 == "slvt_share" {print $4}' "$work/partition.txt")
  top_slvt=$(awk '$1 == "slvt_share" {print $4}' "$work/top.txt")
  chip_count=$((top_count + copies * sc_count))
  chip_slvt=$(awk -v a="$top_slvt" -v b="$sc_slvt" -v n="$copies" -v c="$chip_count" 'BEGIN { printf "%.1f", 100 * (a + n * b) / c }')
  macros=$(awk '$1 == "macro" { printf "%s%s %s", sep, $3, $2; sep = ", " }' "$work/top.txt")
  macro_count() { awk -v m="$1" '$1 == "macro" && $2 == m { n = $3 } END { print n + 0 }' "$work/top.txt"; }
  other_masters=$(awk -v a="$history_master" -v b="$store_master" '$1 == "macro" && $2 != a && $2 != b { print $2 }' "$work/top.txt" | tr '\n' ' ')
  {
    printf '%-34s %12s %-22s\n' "die (um)" "$(awk '$1 == "die" { print $2 " x " $4 }' "$work/top.txt")" "the top's final DEF"
    printf '%-34s %12s %-22s\n' "top own utilization, floorplan (%)" "$(figure floorplan utilization)" "$top_target, $((top_target - floorplan_points)) to $((top_target + floorplan_points))"
    printf '%-34s %12s %-22s\n' "top own utilization (%)" "$(figure top utilization)" "$top_target, $((top_target - 1)) to $((top_target + growth))"
    printf '%-34s %12s %-22s\n' "top own area (um2)" "$(figure top own_area)" "die less outlines"
    printf '%-34s %12s %-22s\n' "top cell area, floorplan (um2)" "$(figure floorplan cell_area)" ""
    printf '%-34s %12s %-22s\n' "top cell area (um2)" "$(figure top cell_area)" ""
    printf '%-34s %12s %-22s\n' "top SRAM area (um2)" "$(figure top sram_area)" "$macros"
    printf '%-34s %12s %-22s\n' "history macros ($history_master)" "$(macro_count $history_master)" "2 a partition placed"
    printf '%-34s %12s %-22s\n' "tap store ($store_master)" "$(macro_count "$store_master")" "$store_count, no other master"
    printf '%-34s %12s %-22s\n' "top own instances" "$top_count" "$top_planned planned, spares aside"
    printf '%-34s %12s %-22s\n' "top spare cells" "$(figure top spare_cells)" ""
    printf '%-34s %12s %-22s\n' "top spare share (%)" "$(awk '$1 == "spare_area" {print $4}' "$work/top.txt")" "over 0, at most $spare_limit of cell area"
    printf '%-34s %12s %-22s\n' "top SLVT share (%)" "$(figure top slvt_share)" "at most $slvt_limit"
    printf '%-34s %12s %-22s\n' "top instances LVT, SLVT" "$(figure top threshold_L), $(figure top threshold_SL)" ""
    printf '%-34s %12s %-22s\n' "partitions placed" "$copies" "8"
    printf '%-34s %12s %-22s\n' "chip instances (top + copies)" "$chip_count" "237,000 planned"
    printf '%-34s %12s %-22s\n' "chip SLVT share (%)" "$chip_slvt" "at most $slvt_limit"
    printf '%-34s %12s %-22s\n' "widest channel (um)" "$(figure top channel_widest)" "at most $channel_limit"
    printf '%-34s %12s %-22s\n' "narrowest channel (um)" "$(figure top channel_narrowest)" "no overlap"
    awk '$1 == "channel" { printf "  channel %s to %s: %s um\n", $4, $6, $2 }' "$work/top.txt"
  } >> "$table"
  judge "top own utilization at the floorplan" "$(figure floorplan utilization)" $((top_target - floorplan_points)) $((top_target + floorplan_points)) %
  judge "top own utilization" "$(figure top utilization)" $((top_target - 1)) $((top_target + growth)) %
  judge "history macros" "$(macro_count $history_master)" $((2 * copies)) $((2 * copies)) ""
  judge "tap store $store_master" "$(macro_count "$store_master")" "$store_count" "$store_count" ""
  if [ -n "$other_masters" ]; then failed=$((failed + 1)); echo "FAIL macros of another master: $other_masters" >> "$table"; else passed=$((passed + 1)); fi
  judge "top SLVT share" "$(figure top slvt_share)" 0 "$slvt_limit" %
  judge "top spare share" "$(awk '$1 == "spare_area" {print $4}' "$work/top.txt")" 0.01 "$spare_limit" %
  judge "chip SLVT share" "$chip_slvt" 0 "$slvt_limit" %
  judge "partitions placed" "$copies" 8 8 ""
  judge "widest channel" "$(figure top channel_widest)" 0 "$channel_limit" um
  judge "narrowest channel" "$(figure top channel_narrowest)" 0 "$channel_limit" um
fi
cat "$table"
echo "area_report: $passed passed, $failed failed, $listed listed misses" | tee -a "$table"
[ $failed -eq 0 ]
