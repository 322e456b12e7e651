#!/usr/bin/env bash
# The partition bench's run save_reset of speed grade g900 (design review, finding K1: a reset during a
# save), in the simulator, on the grade's copy build/g900/src (make g900-source):
# 1. the copy: the run must pass at both core periods, 1.25 ns (release 1.3) and 1.11 ns (the grade);
# 2. faulty copies, each made as make g900-source makes the copy, with one fault patch planted in a
#    scratch copy of the patch it names (eco/eco1.patch or grade/g900.patch): the run must fail on
#    each with a miss of its own (a line 'save_reset: ...' among the errors), and BENCH FAIL.
# usage: k1_bench.sh [OUT]    OUT defaults to build/g900/k1/bench
# env: SIMULATE (the tools' simulation hook, default tools/simulate.sh), SIMULATE_THREADS (default 4),
#      K1_FAULTS (the fault patches, default eco/faults/save_window_cut.patch and grade/faults/*.patch)
# Ends TEST G900 K1 PASS, or FAIL with exit 1: a wrong outcome, a missing log line, a patch that does
# not apply, a crash or a time-out is a failure.
set -u
cd "$(dirname "$0")/.." || exit 1
top=$(pwd)
# OUT under the repository, as a relative path
out=${1:-build/g900/k1/bench}
case $out in /*) echo "FAIL OUT must be a path under the repository: $out"; echo "TEST G900 K1 FAIL"; exit 1 ;; esac
simulate=${SIMULATE:-tools/simulate.sh}
export SIMULATE_THREADS=${SIMULATE_THREADS:-4}
# the run's limit in seconds (it takes about 1 s in the simulator)
RUN_LIMIT=300
RUN=save_reset
DESIGN=designs/tceq_sc_g900.json
SRC=build/g900/src
# the core periods, ns: release 1.3's and the grade's (grade/g900.vars.mk); the design file's own period is replaced
PERIODS="1.25 1.11"
# resets of the run: 2 saves x 12 offsets (E0 - 4 to E0 + 7) and one after the save
RESETS=25
# the patches of the copy, in the order of grade/g900.mk
PATCHES="eco/eco1.patch grade/g900.patch"
# the faults: one of release 1.3's change, the grade's own of a reset during a save
FAULTS=${K1_FAULTS:-eco/faults/save_window_cut.patch $(ls grade/faults/*.patch 2>/dev/null | tr '\n' ' ')}

verdict() {
  echo "TEST G900 K1 $1"
  [ "$1" = PASS ]
  exit
}

[ -x "$simulate" ] || { echo "FAIL no simulation hook $simulate"; verdict FAIL; }
for f in $DESIGN $SRC/.applied $PATCHES grade/g900.mk; do
  [ -f "$f" ] || { echo "FAIL no $f (make g900-source)"; verdict FAIL; }
done
for f in $PATCHES; do
  [ "$f" -nt $SRC/.applied ] && { echo "FAIL $SRC is older than $f (make g900-source)"; verdict FAIL; }
done
[ "$(ls grade/faults/*.patch 2>/dev/null | wc -l)" -ge 1 ] || { echo "FAIL no fault in grade/faults"; verdict FAIL; }

# KEY: a list from the design file (rtl, bench, run)
read_design() {
  python3 - "$1" "$DESIGN" "$RUN" <<'EOF'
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

plusargs=$(read_design run) || { echo "FAIL $DESIGN has no run $RUN"; verdict FAIL; }
rtl_files=$(read_design rtl) || { echo "FAIL $DESIGN unread"; verdict FAIL; }
bench_files=$(read_design bench) || { echo "FAIL $DESIGN unread"; verdict FAIL; }
# the model's cases whose vectors the patched model writes (grade/g900.mk)
cases=$(sed -n 's/^G900_VECTOR_CASES *:= *//p' grade/g900.mk)
[ -n "$cases" ] || { echo "FAIL grade/g900.mk names no G900_VECTOR_CASES"; verdict FAIL; }

# simulate DIR ROOT PERIOD: the run on the copy at ROOT (the design file's build/g900/src moved
# there), logged in DIR/save_reset.log; prints the exit status
simulate_in() {
  local dir=$1 root=$2 period=$3
  mkdir -p "$dir"
  { echo "$root/tb/cells/icg_model.sv"; echo "$rtl_files"; echo "$bench_files"; } | sed "s#^$SRC/#$root/#" \
    > "$dir/files.f" || return 99
  # shellcheck disable=SC2086
  timeout $RUN_LIMIT "$simulate" "$dir/files.f" tceq_sc_tb "$dir/$RUN.log" \
    $(echo "$plusargs" | sed -e "s#=$SRC/#=$root/#g" -e 's/ *+period_ns=[0-9.]*//') +period_ns=$period
  echo $?
}

failed=0

# 1. the copy at both periods: the run passes with every reset
for period in $PERIODS; do
  dir=$out/copy-$period
  status=$(simulate_in "$dir" $SRC "$period")
  log=$dir/$RUN.log
  last=$(grep -E "^BENCH (PASS|FAIL)" "$log" 2>/dev/null | tail -1)
  rounds=$(grep -cE "^$RUN: save [0-9]+ \(E0 at line [0-9]+\), rst_sync_n low at .*: beats of the save [0-9]+, after R [01]$" \
    "$log" 2>/dev/null)
  echo "copy at $period ns: exit $status, $last, ${rounds:-0} resets ($log)"
  grep -E "^$RUN: [0-9]+ resets" "$log" 2>/dev/null | sed 's/^/  /'
  if [ "$status" != 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "^BENCH FAIL" "$log" \
     || [ "${rounds:-0}" != $RESETS ] || ! grep -qE "^$RUN: $RESETS resets" "$log"; then
    echo "FAIL the copy at $period ns: the run $RUN must pass with $RESETS resets"
    failed=1
  fi
done

# 2. each fault: a faulty copy as make g900-source makes it, then the run must fail on a miss of its own
for fault in $FAULTS; do
  name=$(basename "$fault" .patch)
  dir=$out/fault-$name
  rm -rf "$dir"
  mkdir -p "$dir/patches" "$dir/src"
  for p in $PATCHES; do mkdir -p "$dir/patches/$(dirname "$p")" && cp "$p" "$dir/patches/$p"; done
  if ! head -1 "$fault" | grep -q "^deliberate test bug"; then
    echo "FAIL $fault: its first line is not 'deliberate test bug'"
    failed=1
    continue
  fi
  planted=1
  (cd "$dir/patches" && patch -p1 --no-backup-if-mismatch --batch < "$top/$fault") > "$dir/plant.log" 2>&1 || planted=0
  changed=0
  for p in $PATCHES; do cmp -s "$dir/patches/$p" "$p" || changed=1; done
  if [ $planted = 0 ] || [ $changed = 0 ]; then
    echo "FAIL $fault does not plant in $PATCHES ($dir/plant.log)"
    failed=1
    continue
  fi
  cp -r rtl model tb "$dir/src/"
  rm -rf "$dir/src/model/__pycache__"
  built=1
  for p in $PATCHES; do
    (cd "$dir/src" && patch -p1 --no-backup-if-mismatch --batch < "$top/$dir/patches/$p") >> "$dir/build.log" 2>&1 \
      || built=0
  done
  for c in $cases; do
    (cd "$dir/src" && python3 model/gen_vectors.py --case "$c") >> "$dir/build.log" 2>&1 || built=0
  done
  if [ $built = 0 ]; then
    echo "FAIL the faulty copy of $fault was not built ($dir/build.log)"
    failed=1
    continue
  fi
  status=$(simulate_in "$dir" "$dir/src" 1.25)
  log=$dir/$RUN.log
  last=$(grep -E "^BENCH (PASS|FAIL)" "$log" 2>/dev/null | tail -1)
  misses=$(grep -cE "(ERROR|Error|error).*$RUN: " "$log" 2>/dev/null)
  echo "fault $name: exit $status, $last, ${misses:-0} misses of $RUN ($log)"
  grep -m 2 -E "(ERROR|Error|error).*$RUN: " "$log" 2>/dev/null | sed 's/^.*save_reset: /  save_reset: /'
  if [ "$status" = 0 ] || [ "$status" = 124 ] || [ "$last" != "BENCH FAIL" ] || [ "${misses:-0}" -lt 1 ]; then
    echo "FAIL fault $name: the run $RUN must fail on a miss of its own"
    failed=1
  fi
done

[ $failed -eq 0 ] && verdict PASS
verdict FAIL
