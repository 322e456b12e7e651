#!/usr/bin/env bash
# unit tests of the top's own modules: each bench on Verilator (two-state, random start values) and on
# the four-state simulator, through the tools' hook (env SIMULATE, default tools/simulate.sh); arguments
# name benches, none runs all
set -u
cd "$(dirname "$0")"
simulate=${SIMULATE:-tools/simulate.sh}
[ "${simulate#/}" = "$simulate" ] && simulate=../../../$simulate
build=../../../build/top/units
benches=${*:-$(ls tb_*.sv | sed 's/\.sv$//')}
passed=0
failed=0

for bench in $benches; do
  out=$build/$bench
  mkdir -p $out
  if timeout 900 verilator --binary --timing --timescale 1ps/1ps --assert -Wno-fatal -Wno-lint -Wno-style \
       --top-module $bench -f $bench.f -Mdir $out/verilator -o sim > $out/verilator_build.log 2>&1 \
     && timeout 900 $out/verilator/sim +verilator+rand+reset+2 > $out/verilator.log 2>&1 \
     && grep -q "^PASS $bench" $out/verilator.log; then
    passed=$((passed + 1))
    echo "pass $bench verilator"
  else
    failed=$((failed + 1))
    echo "FAIL $bench verilator ($out/verilator.log)"
  fi
  if timeout 900 $simulate $bench.f $bench $out/simulator.log --timescale 1ps/1ps --seed 1 \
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
