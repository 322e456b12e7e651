#!/bin/bash
# read-back of the hand-off folder: every file of the list present and non-empty and as the manifest
# gives it, the layouts, SPEF headers, constraint headers and crossing table (readback.py), then a
# timer session per level that links the netlist, reads its SPEF, every SDC with its clocks' periods,
# the LEF and the Liberty (readback.tcl). The session runs without TCEQ_DSP_PERIOD_PS, as a chip
# integrator's does. Fails on any miss, and on a session whose log holds an error or a name that
# matches nothing.
# usage: readback.sh DIR
# env: TIMER (the router at a pinned thread count, from make), HANDOFF_PERIOD_PS (the grade's core
#      period in ps, make's G900_PERIOD_PS), HANDOFF_LEVELS; the kit's variables
set -uo pipefail
dir=${1:?usage: readback.sh DIR}
cd "$(dirname "$0")/../.."
. flow/handoff/files.sh
[ -n "${TIMER:-}" ] || { echo "readback: FAIL TIMER is not set: run through make (flow/handoff.mk)"; exit 1; }
[ -n "${HANDOFF_PERIOD_PS:-}" ] || { echo "readback: FAIL HANDOFF_PERIOD_PS is not set: run through make (flow/handoff.mk)"; exit 1; }
[ -d "$dir" ] || { echo "readback: FAIL no folder $dir"; exit 1; }
work=$(mktemp -d "${TMPDIR:-/tmp}/readback.XXXXXX")
trap 'rm -rf "$work"' EXIT
handoff_files > "$work/files.txt"
failed=0
python3 flow/handoff/readback.py "$dir" "$work/files.txt" || failed=$((failed + 1))
for level in $handoff_levels; do
  needed="$level.v $level.spef $level.lef"
  [ "$level" = tceq_top ] && needed="$needed tceq_sc.lef tceq_sc_ss.lib"
  lacking=""
  for name in $needed; do [ -s "$dir/$name" ] || lacking="$lacking $name"; done
  if [ -n "$lacking" ]; then
    echo "readback: FAIL $level: no timer session without$lacking"
    failed=$((failed + 1))
    continue
  fi
  log=$work/$level.log
  env -u TCEQ_DSP_PERIOD_PS READBACK_DIR="$dir" READBACK_LEVEL=$level READBACK_MODES="$handoff_modes" \
    READBACK_CORNERS="$handoff_corners" READBACK_PERIOD_PS="$HANDOFF_PERIOD_PS" $TIMER flow/handoff/readback.tcl > "$log" 2>&1
  status=$?
  grep "^readback" "$log"
  if [ $status -ne 0 ] || ! grep -q "^readback: $level: [0-9]* passed, 0 failed$" "$log"; then
    echo "readback: FAIL $level: timer session ended with $status"; tail -5 "$log"
    failed=$((failed + 1))
  elif ! tools/log_check.sh "$log" > "$work/log_check.txt" 2>&1; then
    echo "readback: FAIL $level: the session's log holds an error or a name that matches nothing"; cat "$work/log_check.txt"
    failed=$((failed + 1))
  fi
done
echo "readback: $dir: $([ $failed -eq 0 ] && echo 1 || echo 0) passed, $([ $failed -eq 0 ] && echo 0 || echo 1) failed"
[ $failed -eq 0 ]
