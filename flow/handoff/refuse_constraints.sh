#!/bin/bash
# the constraint generator (constraints.tcl) must refuse a committed SDC that its rule does not cover:
# copies of the partition's func SDC with a line that reads dsp_period between its two sets, an
# incr of dsp_period, an "if" that holds another command than a set, and an [expr] word in set_load.
# Each copy must end the generator with its FAIL line; the committed SDC itself must pass, written
# with no test of the environment. usage: refuse_constraints.sh WORK
# env: TIMER, TCEQ_DSP_PERIOD_PS, SC_DB, SC_VIEWS (the partition's final database and views); the
#      kit's variables as tools/tools.mk exports them
set -uo pipefail
work=${1:?usage: refuse_constraints.sh WORK}
cd "$(dirname "$0")/../.."
fail() { echo "refuse_constraints: FAIL $*"; exit 1; }
for name in TIMER TCEQ_DSP_PERIOD_PS SC_DB SC_VIEWS TECH_LEF CELL_LEFS LIBS_SS; do
  [ -n "${!name:-}" ] || fail "$name is not set: run through make (l256/scripts.mk)"
done
sdc=constraints/tceq_sc.func.sdc
for file in "$sdc" "$SC_DB" "$SC_VIEWS/tceq_sc_ss.spef"; do [ -s "$file" ] || fail "no $file"; done
commit=$(git rev-parse --short HEAD) || fail "no git commit"
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# generate CASE SDC: the generator on one SDC at SS; its exit status
generate() {
  local case=$1 source=$2
  HANDOFF_SDC=$source HANDOFF_OUT=$work/$case.out.sdc HANDOFF_PORTS=$work/$case.ports HANDOFF_CORNER=ss \
    HANDOFF_DB=$SC_DB HANDOFF_SPEF=$SC_VIEWS/tceq_sc_ss.spef HANDOFF_LIBS="" HANDOFF_COMMIT=$commit \
    HANDOFF_SOURCE_COMMIT=$commit $TIMER flow/handoff/constraints.tcl > "$work/$case.log" 2>&1
}

# refuse CASE SED_SCRIPT REASON: a copy of the SDC changed by the sed script must fail with REASON
refuse() {
  local case=$1 script=$2 reason=$3
  sed "$script" "$sdc" > "$work/$case.sdc"
  if cmp -s "$sdc" "$work/$case.sdc"; then
    echo "refuse_constraints: FAIL $case: the change did not apply"
    failed=$((failed + 1))
    return
  fi
  generate "$case" "$work/$case.sdc"
  local status=$?
  if [ $status -ne 0 ] && grep -q "^handoff constraints: FAIL .*$reason" "$work/$case.log"; then
    echo "refuse_constraints: pass: $case refused: $(grep -m1 '^handoff constraints: FAIL' "$work/$case.log")"
    passed=$((passed + 1))
  else
    echo "refuse_constraints: FAIL $case: the generator ended with $status without '$reason', see $work/$case.log"
    failed=$((failed + 1))
  fi
}

generate committed "$sdc"
status=$?
if [ $status -eq 0 ] && [ -s "$work/committed.out.sdc" ] && ! grep -q "env" "$work/committed.out.sdc"; then
  echo "refuse_constraints: pass: $sdc written with no test of the environment: $(grep '^handoff constraints:' "$work/committed.log")"
  passed=$((passed + 1))
else
  echo "refuse_constraints: FAIL $sdc: the generator ended with $status or wrote 'env', see $work/committed.log"
  failed=$((failed + 1))
fi
refuse read 's/^set half_setup_least .*/&\nset_load $dsp_period [get_ports dec_valid]/' "reads dsp_period between its sets"
refuse incr 's/^set half_setup_least .*/&\nincr dsp_period 0/' "writes dsp_period, which the rule does not cover"
refuse if_command 's/^  set half_period .*/&\n  set_load 9 [get_ports dec_valid]/' "the if holds 'set_load"
refuse expr_word 's/^set_load \$output_load /set_load [expr {$output_load * 1}] /' "an \\[expr\\] word in 'set_load"
echo "refuse_constraints: $passed passed, $failed failed"
[ $failed -eq 0 ]
