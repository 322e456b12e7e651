#!/usr/bin/env bash
# The partition bench's new run of release 1.3 (save_adapt), in the simulator:
# 1. release 1.2's RTL (rtl/, designs/tceq_sc.json) with the patched copy's bench, model and vectors:
#    the run must fail, with at least one save's beat unlike the model's taps at its edge E0;
# 2. the patched copy (designs/tceq_sc_eco1.json): the run must pass.
# usage: eco1_bench.sh [OUT]    OUT defaults to build/eco1/bench
# env: SIMULATE (the tools' simulation hook, default tools/simulate.sh), SIMULATE_THREADS (default 4)
# Ends TEST ECO1 BENCH PASS, or FAIL with exit 1: a wrong outcome, a missing log line, a crash or a
# time-out is a failure.
set -u
cd "$(dirname "$0")/.." || exit 1
out=${1:-build/eco1/bench}
simulate=${SIMULATE:-tools/simulate.sh}
export SIMULATE_THREADS=${SIMULATE_THREADS:-4}
# the run's limit in seconds (it takes about 1 s in the simulator)
RUN_LIMIT=300
RUN=save_adapt
BASE=designs/tceq_sc.json
ECO=designs/tceq_sc_eco1.json

verdict() {
  echo "TEST ECO1 BENCH $1"
  [ "$1" = PASS ]
  exit
}

[ -x "$simulate" ] || { echo "FAIL no simulation hook $simulate"; verdict FAIL; }
for f in $BASE $ECO build/eco1/src/.applied; do
  [ -f "$f" ] || { echo "FAIL no $f (make eco1-source)"; verdict FAIL; }
done

# KEY FILE: a list from a design file (rtl, bench, run, icg)
read_design() {
  python3 - "$1" "$2" "$RUN" <<'EOF'
import json, sys
what, path, run = sys.argv[1], sys.argv[2], sys.argv[3]
d = json.load(open(path))
if what == "rtl":
    print("\n".join(d["files"]))
elif what == "bench":
    print("\n".join(d["bench"]["files"]))
elif what == "run":
    runs = [p for p in d["bench"]["plusargs"] if "+test=%s " % run in p + " "]
    if len(runs) != 1:
        sys.exit("%s: %d runs named %s" % (path, len(runs), run))
    print(runs[0])
EOF
}

plusargs=$(read_design run $ECO) || { echo "FAIL $ECO has no run $RUN"; verdict FAIL; }
bench_files=$(read_design bench $ECO) || { echo "FAIL $ECO unread"; verdict FAIL; }
# the bench's model of the kit's clock gate, from the copy's bench folder
icg_model=build/eco1/src/tb/cells/icg_model.sv

# simulate NAME RTLDESIGN: the run on RTLDESIGN's RTL with the copy's bench; prints the exit status
simulate_on() {
  local name=$1 design=$2 dir=$out/$1
  mkdir -p "$dir"
  { echo "$icg_model"; read_design rtl "$design"; echo "$bench_files"; } > "$dir/files.f" || return 99
  # shellcheck disable=SC2086
  timeout $RUN_LIMIT "$simulate" "$dir/files.f" tceq_sc_tb "$dir/$RUN.log" $plusargs
  echo $?
}

failed=0

# 1. release 1.2's RTL: the run fails on a beat
status=$(simulate_on release-1.2 $BASE)
log=$out/release-1.2/$RUN.log
last=$(grep -E "^BENCH (PASS|FAIL)" "$log" 2>/dev/null | tail -1)
beats=$(grep -c "$RUN: save [0-9]* (E0 at line [0-9]*), beat [0-9]* is" "$log" 2>/dev/null)
echo "release 1.2's RTL: exit $status, $last, ${beats:-0} beats unlike the model's taps at E0 ($log)"
grep -m 3 "$RUN: save [0-9]* (E0 at line [0-9]*), beat [0-9]* is" "$log" 2>/dev/null | sed 's/^/  /'
if [ "$status" = 0 ] || [ "$status" = 124 ] || [ "$last" != "BENCH FAIL" ] || [ "${beats:-0}" -lt 1 ]; then
  echo "FAIL release 1.2's RTL: the run $RUN must fail on a beat"
  failed=1
fi

# 2. the patched copy: the run passes
status=$(simulate_on eco1 $ECO)
log=$out/eco1/$RUN.log
last=$(grep -E "^BENCH (PASS|FAIL)" "$log" 2>/dev/null | tail -1)
echo "patched copy: exit $status, $last ($log)"
grep -E "^$RUN: [0-9]* saves" "$log" 2>/dev/null | sed 's/^/  /'
if [ "$status" != 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "^BENCH FAIL" "$log" \
   || ! grep -qE "^$RUN: [0-9]* saves, [0-9]* beats compared" "$log"; then
  echo "FAIL the patched copy: the run $RUN must pass"
  failed=1
fi

[ $failed -eq 0 ] && verdict PASS
verdict FAIL
