#!/bin/bash
# Spare cells on the placed databases of both levels (tests/spares/check.tcl), then the refusals:
# the same checks must fail on the partition with an output given a load, a spare flop's SI on a scan
# net, spares at 5% of the cell area held to the requirement's 1%, and every spare put at one place.
# usage: tests/spares/run.sh OUT SC_DB TOP_DB SHARE
#   (env: ROUTER, the flow's kit environment with CELL_LEFS, and the top's TOP_SDC, TOP_SC_LEF)
# Each level's DEF with spares is then listed by flow/handoff/spares.py, which must count the same
# cells and clusters, and must refuse the partition's DEF before placement repair, which holds none.
set -uo pipefail
out=${1:?output folder}
sc_db=${2:?placed partition database}
top_db=${3:?placed top database}
share=${4:?share of the cell area}
# the requirement: spares take at most 1% of a level's cell area
limit=0.01
for db in "$sc_db" "$top_db"; do [ -e "$db" ] || { echo "FAIL no placed database: $db"; exit 1; }; done
mkdir -p "$out"

# one run of the checks: LEVEL DB NAME SHARE LIMIT DAMAGE; its log is OUT/NAME/NAME.log
check_run() {
  local level=$1 db=$2 name=$3 s=$4 l=$5 damage=$6
  rm -rf "$out/$name"
  mkdir -p "$out/$name"
  env STAGE_IN="$db" STAGE_OUT="$out/$name/$name.odb" SPARES_LEVEL=$level SPARES_SHARE=$s SPARES_LIMIT=$l \
    SPARES_DAMAGE=$damage $ROUTER -log "$out/$name/$name.log" tests/spares/check.tcl > /dev/null 2>&1
}

status=0
for item in "sc $sc_db" "top $top_db"; do
  set -- $item
  start=$SECONDS
  if check_run $1 "$2" $1 $share $limit none && grep -q "^SPARES PASS" "$out/$1/$1.log"; then
    echo "PASS $1: $(grep '^SPARES PASS' "$out/$1/$1.log" | cut -d' ' -f3-) ($((SECONDS - start)) s)"
  else
    echo "FAIL $1 (see $out/$1/$1.log):"
    grep "^check .*FAIL\|^SPARES\|Error\|ERROR" "$out/$1/$1.log" | head -10
    status=1
  fi
  grep "^check \|^spares: " "$out/$1/$1.log"
  # the hand-off's listing reads the same spares from the level's DEF
  if python3 flow/handoff/spares.py "$out/$1/$1.def" $CELL_LEFS --out "$out/$1/spares.txt" > "$out/$1/spares.summary" \
      && grep -q "^spares: $(grep -o '[0-9]* cells in [0-9]* clusters' "$out/$1/$1.log" | head -1)" "$out/$1/spares.summary"; then
    echo "PASS $1 listing: $(grep 'cells in' "$out/$1/spares.summary" | cut -d' ' -f2-)"
  else
    echo "FAIL $1 listing: flow/handoff/spares.py does not list the run's spares (see $out/$1/spares.summary)"; status=1
  fi
done

# refusals: each must end the run non-zero with the named check failing
refuse() {
  local name=$1 s=$2 damage=$3 expected=$4
  if check_run sc "$sc_db" $name $s $limit $damage; then
    echo "FAIL refuse $name: the checks passed"; status=1; return
  fi
  if grep -q "^check $expected: FAIL" "$out/$name/$name.log"; then
    echo "PASS refuse $name: $(grep -m1 "^check $expected: FAIL" "$out/$name/$name.log")"
  else
    echo "FAIL refuse $name: check $expected did not fail (see $out/$name/$name.log)"; status=1
  fi
}
refuse refuse_load $share load outputs_open
refuse refuse_scan $share scan no_scan
refuse refuse_share 0.05 none area
refuse refuse_bunch $share bunch spread
# the listing refuses a DEF with no spare: the partition before placement repair
if python3 flow/handoff/spares.py "${sc_db%.odb}.def" $CELL_LEFS > "$out/refuse_listing.txt" 2>&1; then
  echo "FAIL refuse listing: a DEF with no spare was listed"; status=1
else
  echo "PASS refuse listing: $(tail -1 "$out/refuse_listing.txt")"
fi
[ $status -eq 0 ] && echo "test-spares: PASS" || echo "test-spares: FAIL"
exit $status
