#!/bin/bash
# scan flush of the final netlists in Verilator, cells modelled from the kit's Liberty: a random stream
# shifts through every chain and must arrive at its scan_out, upright or inverted (SDFH has only QN),
# after at most 2,000 flops, and the chains together must hold every scan flop of the netlist
# usage: run.sh top|partition [WORK]
# env: CHAIN_MAX (2,000, interface, scan), SC_NETLIST and TOP_NETLIST (default: the final netlists),
#      TOP_STORE_MASTER and TOP_STORE_MODEL (the tap store's master and its model, default release 1.4's)
set -uo pipefail
level=${1:-top}
work=${2:-build/reports/scan_flush/$level}
chain_max=${CHAIN_MAX:-2000}
store_model=${TOP_STORE_MODEL:-tb/models/${TOP_STORE_MASTER:-fakeram7_64x256}.sv}
cd "$(dirname "$0")/../.."
. tests/flat_timing/inputs.sh
mkdir -p "$work"
for name in LIBS_SS CELL_LEFS; do [ -n "${!name:-}" ] || fail "$name is not set: run through make"; done
sc_netlist=${SC_NETLIST:-$sc_final/final.v}
top_netlist=${TOP_NETLIST:-$top_final/final.v}
[ -s "$sc_netlist" ] || fail "no $sc_netlist"
[ "$level" = partition ] || [ -s "$top_netlist" ] || fail "no $top_netlist: the top has no final netlist yet"
[ "$level" = partition ] || [ -s "$store_model" ] || fail "no model $store_model of the tap store"

# cell models from the slow Liberty of each threshold; the clock gates, which read_liberty leaves out,
# as a latch and an AND gate, as the kit's own model has them; taps, decaps and fillers empty
cells=$work/cells
mkdir -p "$cells"
for lib in $LIBS_SS; do
  name=$(basename "${lib%.gz}")
  [ -s "$cells/$name" ] || { case $lib in *.gz) zcat "$lib" ;; *) cat "$lib" ;; esac > "$cells/$name"; }
done
if [ ! -s "$cells/cells.v" ]; then
  script=""
  for lib in "$cells"/*.lib; do script="$script read_liberty -ignore_miss_func -ignore_miss_dir $lib;"; done
  yosys -q -p "$script write_verilog -noattr $cells/cells.v" > "$cells/yosys.log" 2>&1 || fail "cell models: see $cells/yosys.log"
  for gate in $(grep -ho 'cell (ICG[^)]*)' "$cells"/*.lib | sed 's/cell (\(.*\))/\1/' | sort -u); do
    printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n  reg enable_latched;\n  always @(*) if (!CLK) enable_latched = ENA | SE;\n  assign GCLK = CLK & enable_latched;\nendmodule\n' "$gate"
  done > "$cells/gates.v"
  awk '/^MACRO / { name = $2 } /^ *CLASS CORE (SPACER|WELLTAP)/ { print "module " name " ();\nendmodule" }' $CELL_LEFS >> "$cells/gates.v"
fi

files="$cells/cells.v $cells/gates.v $sc_netlist"
define=""
# spare flops (spare_*) stand outside the chains, their scan pins tied
expected=$(grep -E '^ *SDFH' "$sc_netlist" | grep -vc ' spare_')
if [ "$level" = top ]; then
  python3 tests/scan_flush/rename.py "$top_netlist" "$work/top_netlist.v" > "$work/rename.txt" || fail "netlist copy of $top_netlist"
  files="$files $work/top_netlist.v tb/models/fakeregfile_64x64.sv $store_model"
  define=-DLEVEL_TOP
  expected=$((expected * 8 + $(grep -E '^ *SDFH' "$top_netlist" | grep -vc ' spare_')))
fi
{
  echo "commit $(git rev-parse --short HEAD)"
  echo "netlist $sc_netlist sha256 $(sha256sum "$sc_netlist" | cut -c1-12)"
  [ "$level" = top ] && echo "netlist $top_netlist sha256 $(sha256sum "$top_netlist" | cut -c1-12), $(cat "$work/rename.txt")"
  [ "$level" = top ] && echo "tap store model $store_model"
} > "$work/summary.txt"

rm -rf "$work/obj" "$work/flush.txt"
timeout 1800 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-MULTIDRIVEN \
  --x-assign unique --x-initial unique $define --top-module scan_flush_tb --Mdir "$work/obj" -o flush -j 4 \
  $files tests/scan_flush/scan_flush_tb.sv > "$work/build.log" 2>&1 || fail "verilator build: see $work/build.log"
timeout 900 "$work/obj/flush" +verilator+rand+reset+2 +verilator+seed+1 +out="$work/flush.txt" > "$work/run.log" 2>&1 \
  || fail "flush run: see $work/run.log"
python3 tests/scan_flush/flush.py "$work/flush.txt" "$expected" "$chain_max" >> "$work/summary.txt"
status=$?
cat "$work/summary.txt"
exit $status
