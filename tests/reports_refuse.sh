#!/bin/bash
# each report refuses a bad input, on the partition alone where the report reads a layout: a netlist whose
# hold buffers became fast buffers, tightened targets, a cut scan chain, a missing layout and RTL with a
# register left without reset. A case passes only when the report fails for the reason it stands for.
# env: as the reports (run through make)
set -uo pipefail
cd "$(dirname "$0")/.."
work=build/reports/refuse
mkdir -p "$work"
passed=0
failed=0

# expect NAME REASON COMMAND...: the command must exit non-zero and print a line matching REASON
expect() {
  local name=$1 reason=$2
  shift 2
  "$@" > "$work/$name.txt" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    failed=$((failed + 1)); echo "FAIL $name: the report passed the bad input"
  elif grep -q -E "$reason" "$work/$name.txt"; then
    passed=$((passed + 1)); echo "pass $name: $(grep -m1 -E "$reason" "$work/$name.txt" | cut -c1-150)"
  else
    failed=$((failed + 1)); echo "FAIL $name: refused for another reason, see $work/$name.txt"
  fi
}

# the partition netlist with every hold buffer (HB*) swapped for a fast BUFx2 of the same pins
sed -E 's/^( *)HB[123]xp67_ASAP7_75t_(L|SL) /\1BUFx2_ASAP7_75t_SL /' "${SC_FINAL:-build/tceq_sc/final}/final.v" > "$work/fast_hold.v"
swapped=$(grep -c '^ *BUFx2_ASAP7_75t_SL ' "$work/fast_hold.v")
echo "damaged netlist: $swapped cells are BUFx2_ASAP7_75t_SL after the swap of the hold buffers"

# the partition netlist with one scan input cut: the first SI pin tied to 0
python3 - "${SC_FINAL:-build/tceq_sc/final}/final.v" "$work/cut_chain.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r"\.SI\(([^)]+)\)", text)
open(sys.argv[2], "w").write(text[:match.start()] + ".SI(1'b0)" + text[match.end():])
print(f"cut chain: {match.group(1)} no longer reaches the first SI pin")
EOF

# the top RTL with dec_phase's reset removed
mkdir -p "$work/rtl"
sed '/^      dec_phase <= 1.b0;$/d' rtl/top_gear.sv > "$work/rtl/top_gear.sv"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/tceq_top.json"))["files"]))' | sed "s|rtl/top_gear.sv|$work/rtl/top_gear.sv|")

expect flat_timing_damaged "FAIL (func|shift) (ss|ff) clk_[a-z_]+: hold slack -" \
  env SC_NETLIST="$work/fast_hold.v" tests/flat_timing/run.sh partition "$work/flat_timing"
expect flat_timing_missing "FAIL no .*final.def" \
  env SC_FINAL="$work/nothing" tests/flat_timing/run.sh partition "$work/flat_timing_missing"
expect clock_report_tightened "FAIL func ss: clk_dsp insertion .* over 100 ps" \
  env DSP_INSERTION_PS=100 tests/clock_report/run.sh partition "$work/clock_report"
expect crossings_damaged "FAIL clk_[a-z_]+>clk_[a-z_]+ hold_(ss|ff): slack -" \
  env SC_NETLIST="$work/fast_hold.v" tests/crossings/run.sh partition "$work/crossings"
expect area_report_tightened "FAIL partition SLVT share: .* outside 0 to 1 %" \
  env SLVT_PCT=1 tests/area_report/run.sh partition "$work/area_report"
expect scan_flush_cut "FAIL chain [0-9]+: the stream never arrives" \
  env SC_NETLIST="$work/cut_chain.v" tests/scan_flush/run.sh partition "$work/scan_flush"
expect four_state_no_reset "FOUR STATE UNKNOWN .* dec_phase x" \
  env RTL_FILES="$rtl" tests/four_state/run.sh "$work/four_state"

echo "reports_refuse: $passed passed, $failed failed"
[ $failed -eq 0 ]
