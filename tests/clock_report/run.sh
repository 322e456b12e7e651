#!/bin/bash
# clock insertion from the clk_dsp pin to every register clock pin and skew, by domain (clk_dsp, clk_half
# of all nine gates, clk_qtr), derated and nominal, in both modes; the floorplan's limits fail a miss
# usage: run.sh top|partition [WORK]
# env: DSP_INSERTION_PS, DIVIDED_INSERTION_PS, SKEW_PS (the limits), MODES (func shift), CORNERS (ss)
set -uo pipefail
level=${1:-top}
work=${2:-build/reports/clock_report/$level}
# limits: floorplan, clock tree (insertion at SS with OCV; derated skew)
dsp_limit=${DSP_INSERTION_PS:-595}
divided_limit=${DIVIDED_INSERTION_PS:-714}
skew_limit=${SKEW_PS:-100}
modes=${MODES:-func shift}
corners=${CORNERS:-ss}
cd "$(dirname "$0")/../.."
. tests/flat_timing/inputs.sh
mkdir -p "$work"
flat_inputs "$level" "$work" > "$work/inputs.txt" || { cat "$work/inputs.txt"; exit 1; }

failed=0
passed=0
table=$work/summary.txt
miss() { failed=$((failed + 1)); echo "FAIL $*" >> "$table"; }
{
  cat "$work/inputs.txt"
  echo "limits: insertion clk_dsp $dsp_limit ps, divided $divided_limit ps (derated, latest register); skew $skew_limit ps (derated, register pairs that a path joins, common path's pessimism removed)"
} > "$table"
for mode in $modes; do
  for corner in $corners; do
    out=$work/${mode}_$corner.txt
    session tests/clock_report/clocks.tcl "$level" "$mode" "$corner" "$out"
    {
      echo
      echo "mode $mode, corner $corner: insertion from the clk_dsp pin (ps)"
      printf '%-9s %-8s %8s %8s %8s %9s\n' domain kind latest mean earliest registers
      awk '$1 == "insertion" { printf "%-9s %-8s %8s %8s %8s %9s\n", $2, $3, $4, $5, $6, $7 }' "$out"
      echo "mode $mode, corner $corner: skew of register pairs, capture minus launch (ps)"
      printf '%-9s %-9s %-6s %-8s %8s %8s %8s %9s\n' launch capture check kind worst least most pairs
      awk '$1 == "skew" { printf "%-9s %-9s %-6s %-8s %8s %8s %8s %9s\n", $2, $3, $4, $5, $6, $7, $8, $9 }' "$out"
    } >> "$table"
    for domain in clk_dsp clk_half clk_qtr; do
      limit=$divided_limit; [ $domain = clk_dsp ] && limit=$dsp_limit
      latest=$(awk -v d=$domain '$1 == "insertion" && $2 == d && $3 == "derated" {print $4}' "$out")
      if [ "$level" = partition ] && [ $domain = clk_qtr ]; then continue; fi
      if [ -z "$latest" ]; then miss "$mode $corner: no register of $domain"; continue; fi
      if awk -v v="$latest" -v l="$limit" 'BEGIN { exit !(v > l) }'; then
        miss "$mode $corner: $domain insertion $latest ps over $limit ps"
      else
        passed=$((passed + 1))
      fi
    done
    # skew within each domain and between clk_dsp and the divided clocks
    while read -r _ launch capture check kind worst _ _ _ first second; do
      case "$launch $capture" in
        "clk_dsp clk_dsp"|"clk_half clk_half"|"clk_qtr clk_qtr"|"clk_dsp clk_half"|"clk_half clk_dsp"|"clk_dsp clk_qtr"|"clk_qtr clk_dsp") ;;
        *) continue ;;
      esac
      if awk -v v="$worst" -v l="$skew_limit" 'BEGIN { exit !(v > l) }'; then
        miss "$mode $corner: $check skew $launch to $capture $worst ps over $skew_limit ps, $first to $second"
      else
        passed=$((passed + 1))
      fi
    done < <(awk '$1 == "skew" && $5 == "derated"' "$out")
  done
done
cat "$table"
echo "clock_report: $passed passed, $failed failed" | tee -a "$table"
[ $failed -eq 0 ]
