#!/bin/bash
# times one level from the hand-off folder alone, in a session of its own (timing.tcl), then compares:
# each port's slack less its common path credit with the generator's records under the committed SDC
# (ports_compare.py), and the worst slacks with sign-off's report of the same layout (compare_signoff.py).
# The session runs without TCEQ_DSP_PERIOD_PS, as a chip integrator's does: the files' own figures
# give the periods.
# usage: time_level.sh tceq_sc|tceq_top
# env: TIMER (the router at a pinned thread count), HANDOFF_DIR, HANDOFF_WORK, SIGNOFF_OUT (sign-off's
#      output folder of the level, default build/signoff/LEVEL), FINAL_DEF (the level's final DEF, which
#      that folder's layout/final.def must equal); the kit's variables as tools/tools.mk exports them
set -uo pipefail
level=${1:?usage: time_level.sh tceq_sc|tceq_top}
cd "$(dirname "$0")/../.."
fail() { echo "time_level: FAIL $*"; exit 1; }
for name in TIMER HANDOFF_DIR HANDOFF_WORK FINAL_DEF; do
  [ -n "${!name:-}" ] || fail "$name is not set: run through make (flow/handoff.mk)"
done
signoff=${SIGNOFF_OUT:-build/signoff/$level}
work=$HANDOFF_WORK/timing/$level
mkdir -p "$work"
failed=0

# the session reads the hand-off folder and the kit, nothing else
env -u TCEQ_DSP_PERIOD_PS HANDOFF_DIR="$HANDOFF_DIR" HANDOFF_LEVEL=$level HANDOFF_OUT="$work/figures.txt" \
  HANDOFF_PORTS="$work/ports.txt" timeout "${SESSION_TIMEOUT:-3600}" $TIMER flow/handoff/timing.tcl > "$work/session.log" 2>&1
status=$?
[ $status -eq 0 ] && [ -s "$work/figures.txt" ] || { tail -5 "$work/session.log"; fail "the timing session ended with $status: see $work/session.log"; }
tools/log_check.sh "$work/session.log" || fail "the session's log holds an error or a name that matches nothing"
cat "$work/figures.txt"

python3 flow/handoff/ports_compare.py "$level" "$HANDOFF_WORK/ports" "$work/ports.txt" | tee "$work/ports_compare.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || failed=$((failed + 1))

if [ ! -s "$signoff/report.json" ]; then
  echo "time_level: FAIL no sign-off report $signoff/report.json to compare with" | tee "$work/signoff_compare.txt"
  failed=$((failed + 1))
elif ! cmp -s "$signoff/layout/final.def" "$FINAL_DEF"; then
  echo "time_level: FAIL $signoff times another layout than $FINAL_DEF" | tee "$work/signoff_compare.txt"
  failed=$((failed + 1))
else
  python3 flow/handoff/compare_signoff.py "$work/figures.txt" "$signoff/report.json" | tee "$work/signoff_compare.txt"
  [ "${PIPESTATUS[0]}" -eq 0 ] || failed=$((failed + 1))
fi
echo "time_level: $level: $((3 - failed)) passed, $failed failed"
[ $failed -eq 0 ]
