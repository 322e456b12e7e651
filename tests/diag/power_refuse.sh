#!/usr/bin/env bash
# power_groups.py refuses damaged tables: a copy of sign-off's power table of the top with its
# largest row deleted (the sum no longer closes) and one with a cell that no rule classes each
# exit 1; the untouched copy exits 0. Usage: tests/diag/power_refuse.sh OUTDIR
set -u
out=${1:?OUTDIR}
top=build/signoff/tceq_top
sc=build/signoff/tceq_sc
pins_top=$out/clock_pins_tceq_top.tsv
pins_sc=$out/clock_pins_tceq_sc.tsv
for file in $top/report.json $top/power/instances.tsv $sc/report.json $pins_top $pins_sc; do
  [ -f "$file" ] || { echo "power_refuse: FAIL: no $file"; exit 1; }
done
passed=0
failed=0
run_case() {
  local name=$1 expect=$2 table=$3
  local dir=$out/refuse/$name
  mkdir -p $dir/power
  cp $top/report.json $dir/report.json
  cp "$table" $dir/power/instances.tsv
  python3 flow/diag/power_groups.py $dir $sc $pins_top $pins_sc signoff/tceq_top.toml $dir/power.rst > $dir/log 2>&1
  local rc=$?
  if [ $rc -eq $expect ]; then
    passed=$((passed + 1)); echo "power_refuse: $name: exit $rc as expected: $(grep -m1 FAIL $dir/log || tail -1 $dir/log)"
  else
    failed=$((failed + 1)); echo "power_refuse: $name: exit $rc, expected $expect"
  fi
}
mkdir -p $out/refuse
run_case untouched 0 $top/power/instances.tsv
# the largest row of the table deleted
largest=$(tail -n +2 $top/power/instances.tsv | sort -t$'\t' -k6,6 -g | tail -1 | cut -f1)
grep -v -F -x -f <(grep -P "^\Q$largest\E\t" $top/power/instances.tsv) $top/power/instances.tsv > $out/refuse/row_deleted.tsv
run_case row_deleted 1 $out/refuse/row_deleted.tsv
# one logic cell renamed to a cell that no rule classes
awk -F'\t' 'BEGIN{OFS="\t"} !done && $5 > 0 && $2 ~ /^NAND2x/ {$2 = "NAND2x9_UNKNOWN"; done = 1} {print}' $top/power/instances.tsv > $out/refuse/cell_unknown.tsv
run_case cell_unknown 1 $out/refuse/cell_unknown.tsv
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
