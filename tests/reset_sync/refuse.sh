#!/bin/bash
# The reset-synchronizer check must refuse the RTL of release 1.6's and of release 1.4's top, whose
# tceq_rst_sync output clears with its reset port and is read as data:
# 1. tests/reset_sync/run.sh on such a copy ends with exit 1 and the rule's line
#    "reset-sync: FAIL K registers read an asynchronous net as data" (an error, exit 2, is no refusal);
# 2. its offenders include, one at least of each:
#    | instance | module   | registers                    | net read in the RTL | its driver, as the check names it |
#    | u_clk    | top_clk  | release_count, rst_source_n  | released_n          | u_clk.u_rst_sync.rst_out_n        |
#    | u_gear   | top_gear | dec_valid                    | rst_early_n         | u_clk.u_rst_sync.rst_out_n        |
#    | u_ahb    | top_ahb  | any                          | bus_rst_n           | u_ahb.u_rst_sync.rst_out_n        |
# Ends "reset-sync refuse: PASS" (exit 0) or "reset-sync refuse: FAIL" (exit 1).
# usage: tests/reset_sync/refuse.sh SRC DESIGN OUT
#   SRC release 1.6's copy (build/reset_sync/r16/src) or release 1.4's (build/g900_r14/src), DESIGN its
#   design file, OUT the run's folder
set -uo pipefail
src=${1:?usage: refuse.sh SRC DESIGN OUT}
design=${2:?usage: refuse.sh SRC DESIGN OUT}
out=${3:?usage: refuse.sh SRC DESIGN OUT}
cd "$(dirname "$0")/../.." || exit 1
# the rule's verdict line (tests/reset_sync/check.py)
VERDICT='^reset-sync: FAIL [0-9]+ registers read an asynchronous net as data$'
# offender lines that must appear: one pattern for each row of the table above
EXPECTED=(
  '^  u_clk\.(release_count|rst_source_n)[[ ].* pin [A-Z]+: .*u_clk\.u_rst_sync\.rst_out_n'
  '^  u_gear\.dec_valid[[ ].* pin [A-Z]+: .*u_clk\.u_rst_sync\.rst_out_n'
  '^  u_ahb\.[^ ]+ .* pin [A-Z]+: .*u_ahb\.u_rst_sync\.rst_out_n'
)

mkdir -p "$(dirname "$out")" || exit 1
tests/reset_sync/run.sh "$src" "$design" "$out" > "$out.log" 2>&1
rc=$?
fail=0
if [ $rc -ne 1 ] || ! tail -1 "$out.log" | grep -qE "$VERDICT"; then
  echo "FAIL the check did not refuse release 1.6 by its rule: exit $rc, last line: $(tail -1 "$out.log")"
  fail=1
else
  echo "refused: $(tail -1 "$out.log")"
  for pattern in "${EXPECTED[@]}"; do
    line=$(grep -m1 -E "$pattern" "$out.log")
    if [ -n "$line" ]; then
      echo "named:$line"
    else
      echo "FAIL no offender matches $pattern"
      fail=1
    fi
  done
fi
echo "log of the run: $out.log"
[ $fail -eq 0 ] && { echo "reset-sync refuse: PASS"; exit 0; }
echo "reset-sync refuse: FAIL"; exit 1
