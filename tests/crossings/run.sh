#!/bin/bash
# crossing table of the ratio clocks in mode func: for each launch and capture clock of the clk_dsp family,
# path count, worst setup and hold slack at SS and FF and launch-to-capture skew; the eight partition
# copies of clk_half make one row. A negative slack or a missing crossing fails.
# usage: run.sh top|partition [WORK]
# env: SLACK_FLOOR_PS (default 0)
set -uo pipefail
level=${1:-top}
work=${2:-build/reports/crossings/$level}
floor=${SLACK_FLOOR_PS:-0}
cd "$(dirname "$0")/../.."
. tests/flat_timing/inputs.sh
mkdir -p "$work"
flat_inputs "$level" "$work" > "$work/inputs.txt" || { cat "$work/inputs.txt"; exit 1; }

# crossings that the design has: interface document, partition ports, and the top's units
if [ "$level" = top ]; then
  required="clk_dsp>clk_half clk_half>clk_dsp clk_dsp>clk_qtr clk_dsp>clk_half_scN clk_half_scN>clk_dsp clk_half>clk_half_scN clk_half_scN>clk_half"
else
  required="clk_dsp>clk_half clk_half>clk_dsp"
fi

for corner in ss ff; do
  session tests/crossings/crossings.tcl "$level" func "$corner" "$work/func_$corner.txt"
done

# one row a crossing: paths, slack at each corner, skew of setup paths at SS and of hold paths at FF
awk -v floor="$floor" -v required="$required" '
  FNR == 1 { corner = (FILENAME ~ /_ss\.txt$/) ? "ss" : "ff" }
  $1 != "crossing" { next }
  {
    launch = $2; capture = $3; sub(/_sc[0-9]$/, "_scN", launch); sub(/_sc[0-9]$/, "_scN", capture)
    key = launch ">" capture; check = $4; slot = check "_" corner
    if (!(key in seen)) { seen[key] = 1; order[++rows] = key }
    if (corner == "ss" && check == "setup") paths[key] += $5
    if (!((key, slot) in slack) || $6 < slack[key, slot]) { slack[key, slot] = $6; at[key, slot] = $11 }
    if ((check == "setup" && corner == "ss") || (check == "hold" && corner == "ff")) {
      if ($8 != "none" && (!((key, check) in low) || $8 < low[key, check])) low[key, check] = $8
      if ($9 != "none" && (!((key, check) in high) || $9 > high[key, check])) high[key, check] = $9
    }
  }
  END {
    printf "%-13s %-13s %6s %9s %9s %9s %9s %17s %17s\n", "launch", "capture", "paths", "setup SS", "setup FF", "hold SS", "hold FF", "skew setup SS", "skew hold FF"
    failed = 0; passed = 0
    for (i = 1; i <= rows; i++) {
      key = order[i]; split(key, part, ">")
      printf "%-13s %-13s %6d %9s %9s %9s %9s %17s %17s\n", part[1], part[2], paths[key], slack[key, "setup_ss"], slack[key, "setup_ff"], \
        slack[key, "hold_ss"], slack[key, "hold_ff"], low[key, "setup"] ".." high[key, "setup"], low[key, "hold"] ".." high[key, "hold"]
      for (s = 1; s <= 4; s++) {
        slot = (s <= 2 ? "setup_" : "hold_") (s % 2 ? "ss" : "ff")
        if (!((key, slot) in slack)) { failures[++failed] = key " " slot ": no path"; continue }
        if (slack[key, slot] + 0 < floor + 0) failures[++failed] = key " " slot ": slack " slack[key, slot] " ps under " floor " ps at " at[key, slot]
        else passed++
      }
    }
    n = split(required, need, " ")
    for (i = 1; i <= n; i++) if (!(need[i] in seen)) failures[++failed] = need[i] ": no path, the crossing is missing"
    for (i = 1; i <= failed; i++) print "FAIL " failures[i]
    print "crossings: " passed " passed, " failed " failed"
  }' "$work/func_ss.txt" "$work/func_ff.txt" > "$work/table.txt"

{
  cat "$work/inputs.txt"
  echo "mode func; slack in ps (floor $floor ps); skew in ps, capture minus launch clock arrival at register pairs, derated, common path's pessimism removed; clk_half_scN: the eight partition copies together"
  cat "$work/table.txt"
} > "$work/summary.txt"
cat "$work/summary.txt"
grep -q "^crossings: [0-9]* passed, 0 failed$" "$work/table.txt"
