#!/bin/bash
# the read-back must refuse a damaged hand-off: a copy of the folder (hard links) with one file
# missing, one empty, one Liberty cut short, one SDC that reads the sign-off helper again, one func
# SDC whose clk_dsp period is release 1.3's 1,250 ps, and one func SDC that takes the grade's period
# from TCEQ_DSP_PERIOD_PS again, refused though this script runs with that variable set.
# Each damaged copy must fail, naming the file. A damaged constraint file keeps its manifest line's
# size and sha256 true, as a faulty generator writes them, so that the read-back's own check of the
# text or of the clocks must refuse it, with the reason that each case names. usage: refuse.sh DIR WORK
# env: TIMER, HANDOFF_PERIOD_PS, HANDOFF_LEVELS; the kit's variables
set -uo pipefail
dir=${1:?usage: refuse.sh DIR WORK}
work=${2:?usage: refuse.sh DIR WORK}
cd "$(dirname "$0")/../.."
. flow/handoff/files.sh
[ -s "$dir/MANIFEST.txt" ] || { echo "refuse: FAIL no hand-off in $dir"; exit 1; }
[ -n "${HANDOFF_PERIOD_PS:-}" ] || { echo "refuse: FAIL HANDOFF_PERIOD_PS is not set: run through make (flow/handoff.mk)"; exit 1; }
level=${handoff_levels##* }
# release 1.3's core period, ps, which a file without the grade's figures gives (specification, Speed grades)
base_period=1250
passed=0
failed=0

# resum NAME COPY: the copy's manifest line of NAME with the damaged file's size and sha256
resum() {
  local name=$1 copy=$2
  local size sum
  size=$(stat -c %s "$copy/$name")
  sum=$(sha256sum "$copy/$name" | cut -d' ' -f1)
  awk -v name="$name" -v size="$size" -v sum="$sum" '$1 == name { $2 = size; $3 = sum } { print }' \
    "$dir/MANIFEST.txt" > "$copy/MANIFEST.txt.new"
  rm "$copy/MANIFEST.txt"
  mv "$copy/MANIFEST.txt.new" "$copy/MANIFEST.txt"
}

# damage NAME HOW [REASON...]: copy, damage one file without touching the original, expect a FAIL
# naming it, and one FAIL naming it with each REASON
damage() {
  local name=$1 how=$2
  shift 2
  local copy=$work/$how
  rm -rf "$copy"
  cp -al "$dir" "$copy"
  case $how in
    missing) rm "$copy/$name" ;;
    empty) rm "$copy/$name"; : > "$copy/$name" ;;
    cut) rm "$copy/$name"; head -c 20000 "$dir/$name" > "$copy/$name" ;;
    helper) rm "$copy/$name"; sed 's|^# (the sign-off helper is not read.*|source /opt/signoff/sdc.tcl|' "$dir/$name" > "$copy/$name" ;;
    period) rm "$copy/$name"; sed "s/^set dsp_period [0-9.]*\$/set dsp_period $base_period/" "$dir/$name" > "$copy/$name" ;;
    environment) rm "$copy/$name"
      sed "s/^set dsp_period [0-9.]*\$/set dsp_period $base_period\\
if {[info exists ::env(TCEQ_DSP_PERIOD_PS)]} {\\
  set dsp_period \$::env(TCEQ_DSP_PERIOD_PS)\\
}/" "$dir/$name" > "$copy/$name" ;;
  esac
  if [ "$how" != missing ] && cmp -s "$dir/$name" "$copy/$name"; then
    echo "refuse: FAIL: $how $name: the damage did not change the file"
    failed=$((failed + 1))
    rm -rf "$copy"
    return
  fi
  case $how in helper|period|environment) resum "$name" "$copy" ;; esac
  TIMER=$TIMER flow/handoff/readback.sh "$copy" > "$copy.log" 2>&1
  local status=$?
  local reason lacking=""
  for reason in "$@"; do grep -q "FAIL.*$name.*$reason" "$copy.log" || lacking="$lacking '$reason'"; done
  if [ -n "$lacking" ]; then
    echo "refuse: FAIL: $how $name: no FAIL with$lacking (exit $status), see $copy.log"
    failed=$((failed + 1))
  elif [ $status -ne 0 ] && grep -q "FAIL.*$name" "$copy.log"; then
    echo "refuse: pass: $how $name refused:"
    grep "FAIL.*$name" "$copy.log" | sed 's/^/  /'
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
damage "$level.shift.ss.sdc" helper "still reads the sign-off helper"
damage "$level.func.ss.sdc" period "clk_dsp $base_period.000 ps, not $HANDOFF_PERIOD_PS ps"
damage "$level.func.tt.sdc" environment "tests a setting outside the file" "clk_dsp $base_period.000 ps, not $HANDOFF_PERIOD_PS ps"
echo "refuse: $passed passed, $failed failed"
[ $failed -eq 0 ]
