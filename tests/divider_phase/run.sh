#!/bin/bash
# Divider-phase check of tceq_top in Verilator and in the simulator.
# usage: tests/divider_phase/run.sh [RTL_DIR] [OUT_DIR]
# env: SIMULATE, the tools' simulation hook (default tools/simulate.sh); TOP_STORE_MASTER and
#      TOP_STORE_MODEL, the tap store's master and its model (default release 1.4's)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
out=${2:-$root/build/bench/divider_phase}
simulate=${SIMULATE:-tools/simulate.sh}
store_model=${TOP_STORE_MODEL:-tb/models/${TOP_STORE_MASTER:-fakeram7_64x256}.sv}
mkdir -p "$out"
cd "$root"
[ -s "$store_model" ] || { echo "no model $store_model of the tap store"; exit 1; }

# the top's files from its design file, taken from RTL_DIR
python3 - "$rtl" "$store_model" > "$out/files.f" <<'EOF'
import json, sys
rtl, store_model = sys.argv[1:3]
print("tb/cells/icg_model.sv")
print("tb/models/fakeregfile_64x64.sv")
print(store_model)
for name in json.load(open("designs/tceq_top.json"))["files"]:
    print(name.replace("rtl/", rtl + "/", 1))
print("tests/divider_phase/divider_phase_tb.sv")
EOF

status=0

# verilator: every counter state, then random start states
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-assign unique --x-initial unique \
  --top-module divider_phase_tb --Mdir "$out/verilator" -o divider_phase -j 4 \
  -f "$out/files.f" > "$out/verilator_build.log" 2>&1 || { echo "verilator build failed, see $out/verilator_build.log"; exit 1; }

for seed in 1 2 3; do
  states=64
  [ $seed = 1 ] && states=2048
  log="$out/verilator_seed$seed.log"
  "$out/verilator/divider_phase" +verilator+rand+reset+2 +verilator+seed+$seed +states=$states > "$log" 2>&1
  rc=$?
  if [ $rc -ne 0 ] || ! grep -q "^DIVIDER PHASE PASS" "$log"; then
    echo "verilator seed $seed: FAIL (exit $rc), see $log"
    grep -m 5 -E "Error|FAIL" "$log"
    status=1
  else
    echo "verilator seed $seed: PASS, $(grep -c '^FIGURE' "$log") clocks measured, $(grep 'counter states' "$log")"
  fi
done

# the simulator, through the tools' hook: random two-state starts of the whole top
for seed in 1 2; do
  log="$out/simulator_seed$seed.log"
  "$simulate" "$out/files.f" divider_phase_tb "$log" --seed $seed --timescale 1ns/1ps \
    --random-start $seed tceq_top +states=32
  rc=$?
  if [ $rc -ne 0 ] || ! grep -q "^DIVIDER PHASE PASS" "$log"; then
    echo "simulator seed $seed: FAIL (exit $rc), see $log"
    grep -m 5 -E "rror|FAIL" "$log"
    status=1
  else
    echo "simulator seed $seed: PASS, $(grep 'counter states' "$log")"
  fi
done

grep -h "^FIGURE" "$out/verilator_seed1.log" 2>/dev/null
exit $status
