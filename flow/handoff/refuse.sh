#!/bin/bash
# the read-back must refuse a damaged hand-off: a copy of the folder (hard links) with one file
# missing, one empty, one Liberty cut short and one SDC that reads the sign-off helper again.
# Each damaged copy must fail, naming the file. usage: refuse.sh DIR WORK
# env: TIMER, HANDOFF_LEVELS; the kit's variables
set -uo pipefail
dir=${1:?usage: refuse.sh DIR WORK}
work=${2:?usage: refuse.sh DIR WORK}
cd "$(dirname "$0")/../.."
. flow/handoff/files.sh
[ -s "$dir/MANIFEST.txt" ] || { echo "refuse: FAIL no hand-off in $dir"; exit 1; }
level=${handoff_levels##* }
passed=0
failed=0

# damage NAME HOW: copy, damage one file without touching the original, expect a FAIL naming it
damage() {
  local name=$1 how=$2
  local copy=$work/$how
  rm -rf "$copy"
  cp -al "$dir" "$copy"
  case $how in
    missing) rm "$copy/$name" ;;
    empty) rm "$copy/$name"; : > "$copy/$name" ;;
    cut) rm "$copy/$name"; head -c 20000 "$dir/$name" > "$copy/$name" ;;
    helper) rm "$copy/$name"; sed 's|^# (the sign-off helper is not read.*|source /opt/signoff/sdc.tcl|' "$dir/$name" > "$copy/$name" ;;
  esac
  TIMER=$TIMER flow/handoff/readback.sh "$copy" > "$copy.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "FAIL.*$name" "$copy.log"; then
    echo "refuse: pass: $how $name refused: $(grep -m1 "FAIL.*$name" "$copy.log")"
    passed=$((passed + 1))
  else
    echo "refuse: FAIL: $how $name passed the read-back (exit $status), see $copy.log"
    failed=$((failed + 1))
  fi
  rm -rf "$copy"
}

mkdir -p "$work"
damage "${level}_ff.lib" missing
damage "$level.lef" empty
damage "${level}_tt.lib" cut
damage "$level.shift.ss.sdc" helper
echo "refuse: $passed passed, $failed failed"
[ $failed -eq 0 ]
