#!/bin/bash
# four-state start of the top RTL in the four-state simulator: no control output (ahb_readyout, ahb_resp,
# dec_valid, dec_phase, scan_out) may be unknown after reset
# usage: run.sh [WORK]
# env: SIMULATE (the tools' simulation hook, default tools/simulate.sh), RTL_FILES (default: the top's design file),
#      TOP_STORE_MASTER and TOP_STORE_MODEL (the tap store's master and its model, default release 1.4's)
set -uo pipefail
work=${1:-build/reports/four_state}
simulate=${SIMULATE:-tools/simulate.sh}
store_master=${TOP_STORE_MASTER:-fakeram7_64x256}
store_model=${TOP_STORE_MODEL:-tb/models/$store_master.sv}
cd "$(dirname "$0")/../.."
mkdir -p "$work"
[ -x "$simulate" ] || { echo "FAIL no simulation hook $simulate: the tools need one (FILES.f TOP LOG)"; exit 1; }
[ -s "$store_model" ] || { echo "FAIL no model $store_model of the tap store $store_master"; exit 1; }

# the top's RTL from its design file, the bench's models of the clock gate and the SRAMs
{
  echo tb/cells/icg_model.sv
  echo tb/models/fakeregfile_64x64.sv
  echo "$store_model"
  if [ -n "${RTL_FILES:-}" ]; then
    tr ' ' '\n' <<< "$RTL_FILES"
  else
    python3 -c 'import json; print("\n".join(json.load(open("designs/tceq_top.json"))["files"]))'
  fi
  echo tests/four_state/four_state_tb.sv
} > "$work/files.f"

log=$work/four_state.log
timeout 900 "$simulate" "$work/files.f" four_state_tb "$log"
status=$?
{
  echo "commit $(git rev-parse --short HEAD)"
  echo "rtl: designs/tceq_top.json files$( [ -n "${RTL_FILES:-}" ] && echo ", replaced by RTL_FILES")"
  echo "tap store: $store_master, model $store_model"
  grep -E "^FOUR STATE" "$log"
} > "$work/summary.txt"
cat "$work/summary.txt"
if [ $status -eq 0 ] && grep -q "^FOUR STATE PASS" "$log" && ! grep -q "^FOUR STATE \(FAIL\|UNKNOWN\)" "$log"; then
  echo "four_state: 1 passed, 0 failed"
  exit 0
fi
echo "FAIL four-state start (exit $status), see $log"
echo "four_state: 0 passed, 1 failed"
exit 1
