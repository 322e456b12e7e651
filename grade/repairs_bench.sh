#!/usr/bin/env bash
# The top bench's checks of release 1.8's repairs (grade/repairs.patch), in the simulator, with the
# grade's bench of release 1.8 (grade/repairs_bench.patch) at the grade's period:
# 1. release 1.4's RTL (the grade's copy without grade/repairs.patch):
#    - run reenable fails, with the frames checks F1, F2 and F3 among its errors;
#    - run reset_ahb fails, with its cut checks (a write cut by hresetn) among its errors;
# 2. the grade's copy of release 1.8: both runs pass.
# usage: repairs_bench.sh REPAIRED_SRC RELEASE14_SRC OUT
#   REPAIRED_SRC, RELEASE14_SRC: copies of rtl/, model/ and tb/ as grade/g900.mk makes them
# env: SIMULATE (the tools' simulation hook, default tools/simulate.sh), SIMULATE_THREADS (default 4)
# Ends TEST G900 REPAIRS BENCH PASS, or FAIL with exit 1: a wrong outcome, a missing log line, a crash or
# a time-out is a failure.
set -u
cd "$(dirname "$0")/.." || exit 1
[ $# -eq 3 ] || { echo "usage: grade/repairs_bench.sh REPAIRED_SRC RELEASE14_SRC OUT"; exit 2; }
repaired=$1 release14=$2 out=$3
simulate=${SIMULATE:-tools/simulate.sh}
export SIMULATE_THREADS=${SIMULATE_THREADS:-4}
# a run's limit in seconds (each takes about 1 s in the simulator)
RUN_LIMIT=300
RUNS="reenable reset_ahb"
# the grade's design file, whose files and runs name the copy build/g900/src
DESIGN=designs/tceq_top_g900.json
DESIGN_SRC=build/g900/src
# as sign-off's bench compiles it: time unit and precision, the cells' functional models, seed 1
SIM_OPTIONS="--timescale 1ns/1ps --define FUNCTIONAL --define UNIT_DELAY= --seed 1"

verdict() {
  echo "TEST G900 REPAIRS BENCH $1"
  [ "$1" = PASS ]
  exit
}

[ -x "$simulate" ] || { echo "FAIL no simulation hook $simulate"; verdict FAIL; }
for f in $DESIGN "$repaired/.applied" "$release14/.applied"; do
  [ -f "$f" ] || { echo "FAIL no $f"; verdict FAIL; }
done

# KEY SRC [RUN]: the design file's RTL and bench (files) or one run's plusargs (run), in the copy SRC
read_design() {
  python3 - "$DESIGN" "$DESIGN_SRC" "$1" "$2" "${3:-}" <<'EOF'
import json, sys
path, prefix, what, src, run = sys.argv[1:6]
d = json.load(open(path))
def moved(text):
    return text.replace(prefix, src)
if what == "files":
    print("\n".join(moved(f) for f in d["files"] + d["bench"]["files"]))
elif what == "run":
    runs = [p for p in d["bench"]["plusargs"] if "+test=%s " % run in p + " "]
    if len(runs) != 1:
        sys.exit("%s: %d runs named %s" % (path, len(runs), run))
    print(moved(runs[0]))
EOF
}

# simulate NAME SRC RUN: the run on the copy SRC; prints the exit status
simulate_on() {
  local name=$1 src=$2 run=$3 dir=$out/$1 plusargs
  mkdir -p "$dir"
  { echo "$src/tb/cells/icg_model.sv"; ls "$src"/tb/models/*.sv; read_design files "$src"; } > "$dir/files.f" || return 99
  plusargs=$(read_design run "$src" "$run") || return 99
  # shellcheck disable=SC2086
  timeout $RUN_LIMIT "$simulate" "$dir/files.f" tceq_top_tb "$dir/$run.log" $SIM_OPTIONS $plusargs
  echo $?
}

# LOG: the bench's last verdict line
last_verdict() {
  grep -E "^BENCH (PASS|FAIL)" "$1" 2>/dev/null | tail -1
}

failed=0

# 1. release 1.4's RTL: each run fails by its own checks
for run in $RUNS; do
  status=$(simulate_on release-1.4 "$release14" $run)
  log=$out/release-1.4/$run.log
  last=$(last_verdict "$log")
  case $run in
    reenable) named="F1 F2 F3" ;;
    reset_ahb) named="cut" ;;
  esac
  echo "release 1.4's RTL, run $run: exit $status, ${last:-no verdict} ($log)"
  missing=""
  for check in $named; do
    # the bench's error line of the check: "ERROR: FILE:LINE: CHECK, ..." or "ERROR: FILE:LINE: CHECK: ..."
    found=$(grep -E "^ERROR: [^ ]+: $check[,:]" "$log" 2>/dev/null)
    if [ -n "$found" ]; then
      echo "$found" | head -n 2 | sed 's/^/  /'
      echo "  ($(echo "$found" | wc -l) errors of $check)"
    else
      missing="$missing $check"
    fi
  done
  if [ "$status" = 0 ] || [ "$status" = 124 ] || [ "$last" != "BENCH FAIL" ] || [ -n "$missing" ]; then
    echo "FAIL release 1.4's RTL: run $run must fail by its checks $named (missing:${missing:- none})"
    failed=1
  fi
done

# 2. the repaired copy: both runs pass
for run in $RUNS; do
  status=$(simulate_on release-1.8 "$repaired" $run)
  log=$out/release-1.8/$run.log
  last=$(last_verdict "$log")
  echo "release 1.8's RTL, run $run: exit $status, ${last:-no verdict} ($log)"
  if [ "$status" != 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "^BENCH FAIL" "$log"; then
    echo "FAIL release 1.8's RTL: run $run must pass"
    failed=1
  fi
done

[ $failed -eq 0 ] && verdict PASS
verdict FAIL
