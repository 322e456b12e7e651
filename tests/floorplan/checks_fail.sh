#!/bin/bash
# the placement checks refuse an unconstrained endpoint, a constraint that matches nothing, an illegal
# cell and an unconnected supply, each in a copy of the placed partition
set -uo pipefail
placed=$1
# the router's command, from tools/tools.mk (make test-checks sets it)
: "${ROUTER:?ROUTER must name the command of the router (tools/tools.mk)}"
work=build/tceq_sc/tests/checks
mkdir -p "$work"
passed=0 failed=0
run_checks() {
  local name=$1; shift
  env "$@" STAGE_IN=$placed_db STAGE_OUT=$work/$name.pass \
    $ROUTER -log $work/$name.log flow/sc/checks.tcl > /dev/null 2>&1 && tools/log_check.sh $work/$name.log > /dev/null 2>&1
}
# each case names the message that must refuse it, so that a broken set-up counts as a failure
expect_refusal() {
  local name=$1 text=$2 reason=$3; shift 3
  if run_checks "$name" "$@"; then
    failed=$((failed + 1)); echo "FAIL the checks passed $text"
  elif grep -q -E "$reason" $work/$name.log; then
    passed=$((passed + 1)); echo "PASS the checks refuse $text: $(grep -h -m1 -E "$reason" $work/$name.log | cut -c1-110)"
  else
    failed=$((failed + 1)); echo "FAIL $text was refused for another reason: see $work/$name.log"
  fi
}
placed_db=$placed
if run_checks clean; then passed=$((passed + 1)); echo "PASS the placed partition passes its checks"; else failed=$((failed + 1)); echo "FAIL the placed partition fails its checks"; fi

grep -v "^set_output_delay .*dsp_outputs" constraints/tceq_sc.func.sdc > $work/unconstrained.sdc
expect_refusal unconstrained "an unconstrained endpoint" "unconstrained endpoint" SC_FUNC_SDC=$work/unconstrained.sdc
sed 's/^set_case_analysis 0 \[get_ports scan_mode\]/set_case_analysis 0 [get_ports scan_mode_missing]/' constraints/tceq_sc.func.sdc > $work/nothing.sdc
expect_refusal nothing "a constraint that matches nothing" "not found" SC_FUNC_SDC=$work/nothing.sdc
for damage in macro supply; do
  STAGE_IN=$placed STAGE_OUT=$work/$damage.odb DAMAGE=$damage $ROUTER -log $work/damage_$damage.log tests/floorplan/damage.tcl > /dev/null 2>&1
  placed_db=$work/$damage.odb
  case $damage in
    macro) expect_refusal $damage "a cell off its site, as an illegal macro" "illegal placement|DPL-" ;;
    supply) expect_refusal $damage "an unconnected supply pin" "supply pins are unconnected" ;;
  esac
  placed_db=$placed
done
echo "checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
