#!/usr/bin/env bash
# unit tests of one folder of tests/units (top, partition, trellis): each bench on Verilator (two-state,
# random start values) and on the four-state simulator, through the tools' hook (env SIMULATE, default
# tools/simulate.sh); usage: run.sh FOLDER [BENCH...], no bench runs all of the folder's
set -u
folder=${1:?usage: run.sh FOLDER [BENCH...]}
shift
cd "$(dirname "$0")/$folder" || { echo "FAIL no unit folder $folder"; exit 1; }
simulate=${SIMULATE:-tools/simulate.sh}
[ "${simulate#/}" = "$simulate" ] && simulate=../../../$simulate
build=../../../build/units/$folder
benches=${*:-$(ls tb_*.sv | sed 's/\.sv$//')}
[ -n "$benches" ] || { echo "FAIL no bench in $folder"; exit 1; }
passed=0
failed=0

for bench in $benches; do
  out=$build/$bench
  mkdir -p $out
  # a bench with a vector generator of its own name (tb_NAME and NAME.py) reads the vectors it writes
  plusargs=()
  generator=${bench#tb_}.py
  if [ -f "$generator" ]; then
    if ! python3 "$generator" "$out/vectors.hex" > "$out/vectors.log" 2>&1; then
      failed=$((failed + 1))
      echo "FAIL $bench vectors ($out/vectors.log)"
      continue
    fi
    plusargs=("+vectors=$out/vectors.hex")
  fi
  if timeout 900 verilator --binary --timing --timescale 1ps/1ps --assert -Wno-fatal -Wno-lint -Wno-style \
       --top-module $bench -f $bench.f -Mdir $out/verilator -o sim > $out/verilator_build.log 2>&1 \
     && timeout 900 $out/verilator/sim +verilator+rand+reset+2 "${plusargs[@]}" > $out/verilator.log 2>&1 \
     && grep -q "^PASS $bench" $out/verilator.log; then
    passed=$((passed + 1))
    echo "pass $bench verilator"
  else
    failed=$((failed + 1))
    echo "FAIL $bench verilator ($out/verilator.log)"
  fi
  if timeout 900 $simulate $bench.f $bench $out/simulator.log --timescale 1ps/1ps --seed 1 "${plusargs[@]}" \
     && grep -q "^PASS $bench" $out/simulator.log; then
    passed=$((passed + 1))
    echo "pass $bench simulator"
  else
    failed=$((failed + 1))
    echo "FAIL $bench simulator ($out/simulator.log)"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
