#!/bin/bash
# Divider-phase check on the final netlists, in the simulator with the kit's cell models and the project's
# SRAM models, from random two-state starts of the whole top, through reset, realignment (div_align) and
# forced counter states.
# usage: tests/divider_phase/netlist.sh partition|top [OUT_DIR]
#   partition: the top's RTL with the partition's final netlist in its eight places
#   top:       the top's final netlist with the partition's final netlist
# env: SC_FINAL, TOP_FINAL (final folders, default build/tceq_sc/final and build/tceq_top/final),
#      RTL_FILES (the top's RTL, default its design file), TOP_STORE_MASTER and TOP_STORE_MODEL (the
#      tap store's master and its model, default release 1.4's),
#      SIMULATE (the tools' simulation hook, default tools/simulate.sh),
#      SEEDS (random starts, run side by side on one thread each, default "1 2 3"),
#      STATES (forced counter states a run, default 16)
# A missing netlist, model or verdict fails; the closing line counts runs passed and failed.
set -u
level=${1:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${2:-build/reports/divider_phase/$level}
sc_final=${SC_FINAL:-build/tceq_sc/final}
top_final=${TOP_FINAL:-build/tceq_top/final}
simulate=${SIMULATE:-tools/simulate.sh}
store_model=${TOP_STORE_MODEL:-tb/models/${TOP_STORE_MASTER:-fakeram7_64x256}.sv}
seeds=${SEEDS:-1 2 3}
states=${STATES:-16}
# the bench's unit and precision: its delays are in ns, to 1 ps
timescale=1ns/1ps

fail() { echo "FAIL $*"; echo "divider_phase $level: 0 passed, 1 failed"; exit 1; }

case $level in
  partition) defines=(--define SC_NETLIST); netlists=("$sc_final/final.v") ;;
  top) defines=(--define SC_NETLIST --define TOP_NETLIST); netlists=("$top_final/final.v" "$sc_final/final.v") ;;
  *) echo "usage: $0 partition|top [OUT_DIR]"; exit 2 ;;
esac
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "no final netlist $netlist"
done
[ -x "$simulate" ] || fail "no simulation hook $simulate"
[ -s "$store_model" ] || fail "no model $store_model of the tap store"
mkdir -p "$out"

# the kit's cell models under the netlists' threshold suffixes, outside the repository
python3 tests/divider_phase/cell_models.py "$out/cells.v" > "$out/cells.log" 2>&1 || { cat "$out/cells.log"; fail "cell models"; }

# files: the project's SRAM models, the top's RTL less the partition's own files (partition level only),
# the netlists, the bench, and last the cell models, whose timescale (1ns/10ps) would otherwise pass to
# the files after them. The project's clock-gate stand-in (tb/cells) is left out: the kit's model of the
# same cell takes its place.
python3 - "$level" "$store_model" "${RTL_FILES:-}" "${netlists[@]}" > "$out/files.f" <<'EOF' || fail "file list"
import json, os, re, sys
level, store_model, rtl_files, netlists = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
print("\n".join(["tb/models/fakeregfile_64x64.sv", store_model]))
if level == "partition":
    # the top's files: RTL_FILES where given (a copy's), else the design file's; the partition's by name
    top = rtl_files.split() or json.load(open("designs/tceq_top.json"))["files"]
    part = {os.path.basename(f) for f in json.load(open("designs/tceq_sc.json"))["files"]}
    own = [f for f in top if os.path.basename(f) not in part]
    used = " ".join(open(f).read() for f in own)
    for f in top:
        if os.path.basename(f) in part:
            names = re.findall(r"^\s*(?:module|package|interface)\s+(\w+)", open(f).read(), re.M)
            if "tceq_sc" in names or not any(re.search(r"\b%s\b" % n, used) for n in names):
                continue
        print(f)
print("\n".join(netlists))
print("tests/divider_phase/divider_phase_tb.sv")
print("CELLS")
EOF
sed -i "s|^CELLS$|$out/cells.v|" "$out/files.f"

# one run a seed, side by side, each on one thread (the simulator's run is single-threaded)
run_seed() {
  local seed=$1 log=$out/seed$1.log start rc
  start=$(date +%s)
  SIMULATE_THREADS=1 "$simulate" "$out/files.f" divider_phase_tb "$log" --timescale $timescale --seed "$seed" \
    --no-specify --random-start "$seed" tceq_top "${defines[@]}" +states="$states"
  rc=$?
  echo "$rc $(( $(date +%s) - start ))" > "$out/seed$seed.status"
}
for seed in $seeds; do
  rm -f "$out/seed$seed.status" "$out/seed$seed.log"
  run_seed "$seed" &
done
wait

passed=0 failed=0
for seed in $seeds; do
  log=$out/seed$seed.log
  read -r rc took < "$out/seed$seed.status" 2>/dev/null || { rc=unknown; took=unknown; }
  if [ "$rc" = 0 ] && grep -q "^DIVIDER PHASE PASS" "$log" && ! grep -q "^DIVIDER PHASE FAIL" "$log"; then
    passed=$((passed + 1))
    echo "PASS $level seed $seed in $took s: start $(grep -m1 '^START' "$log" | cut -d' ' -f2-3), $(grep 'counter states' "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL $level seed $seed (exit $rc) in $took s, see $log"
    grep -m 5 -E "rror|FAIL" "$log"
  fi
done
grep -h "^FIGURE" "$out/seed${seeds%% *}.log" 2>/dev/null
echo "divider_phase $level: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
