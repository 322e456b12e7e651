#!/bin/bash
# The netlist divider-phase check refuses damaged copies of the partition's final netlist:
#   swap:  the divider flop (u_clk.half_phase) swapped for the falling-edge flop of the same size
#   enable: the divider gate's enable pin (u_clk.u_divider_gate ENA) cut
#   clear: the clear flop's D pin (u_clk.clear, div_clr at the port) cut
# Each must fail with the bench's own verdict (DIVIDER PHASE FAIL); a copy that fails to build or
# to run counts as a failure of this test.
# usage: tests/divider_phase/refuse.sh [OUT_DIR]; env: SC_FINAL (default build/tceq_sc/final), SIMULATE
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${1:-build/reports/divider_phase/refuse}
sc_final=${SC_FINAL:-build/tceq_sc/final}
mkdir -p "$out"
passed=0 failed=0
[ -s "$sc_final/final.v" ] || { echo "FAIL no final netlist $sc_final/final.v"; echo "divider_phase refuse: 0 passed, 1 failed"; exit 1; }

for damage in swap enable clear; do
  mkdir -p "$out/$damage/final"
  if ! python3 - "$damage" "$sc_final/final.v" "$out/$damage/final/final.v" <<'EOF'
import re, sys
damage, source, target = sys.argv[1:]
text = open(source).read()

def instance(name):
    """The span of one instance: from its cell name to the closing ');'."""
    match = re.search(r"(\w+)\s+" + re.escape(name) + r"\s*\(.*?\);", text, re.S)
    if not match:
        sys.exit(f"refuse: no instance {name}")
    return match

if damage == "swap":
    match = instance("\\u_clk.half_phase$_DFF_P_")
    cell = match.group(1)
    if not cell.startswith("SDFH"):
        sys.exit(f"refuse: divider flop is {cell}, not a rising-edge scan flop")
    text = text[:match.start(1)] + "SDFL" + cell[4:] + text[match.end(1):]
else:
    name, pin = {"enable": ("\\u_clk.u_divider_gate.u_cell", "ENA"), "clear": ("\\u_clk.clear$_DFF_P_", "D")}[damage]
    match = instance(name)
    body, count = re.subn(r"\." + pin + r"\([^)]*\)", "." + pin + "()", match.group(0))
    if count != 1:
        sys.exit(f"refuse: pin {pin} of {name} found {count} times")
    text = text[:match.start()] + body + text[match.end():]
open(target, "w").write(text)
EOF
  then
    failed=$((failed + 1)); echo "FAIL $damage: the damaged copy could not be made"; continue
  fi
  SC_FINAL=$out/$damage/final SEEDS=1 STATES=4 tests/divider_phase/netlist.sh partition "$out/$damage/run" \
    > "$out/$damage/run.txt" 2>&1
  rc=$?
  log=$out/$damage/run/seed1.log
  if [ $rc -eq 0 ]; then
    failed=$((failed + 1)); echo "FAIL $damage: the check passed a damaged netlist"
  elif grep -q "^DIVIDER PHASE FAIL" "$log" 2>/dev/null; then
    passed=$((passed + 1))
    echo "PASS the check refuses $damage: $(grep -m1 -E '^(ERROR|Error|%Error)' "$log" | cut -c1-140)"
  else
    failed=$((failed + 1)); echo "FAIL $damage: refused without the bench's verdict, see $out/$damage/run.txt"
  fi
done
echo "divider_phase refuse: $passed passed, $failed failed"
[ $failed -eq 0 ]
