#!/usr/bin/env bash
# Register checks (register_checks.sv) around one level's sign-off bench, in Verilator.
# usage: run.sh LEVEL [OUT]    LEVEL sc or top; OUT defaults to build/units/registers/LEVEL
#
# 1. On the RTL: every run of designs/tceq_LEVEL.json's bench passes with the checks, from the
#    stated start (seed 1) and from random starts (+verilator+rand+reset+2, seeds 1 to 3).
# 2. On each hand-made mutant of mutants.py for the level: some run fails its named check. The
#    bench's own verdict is listed beside it: BENCH PASS there means that no port showed the mutant.
# Ends REGISTER CHECKS PASS or FAIL; a build or run that does not finish, a missing summary line or
# an unread log fails.
# env: REGISTERS_DESIGN (a design file other than designs/tceq_LEVEL.json), REGISTERS_MODELS (the SRAM
# models' folder, default tb/models) and REGISTERS_RTL (the RTL folder the mutants are written from,
# default rtl), for a derivative's copy
set -u
level=${1:?usage: run.sh LEVEL [OUT]}
cd "$(dirname "$0")/../../.." || exit 1
here=tests/units/registers
out=${2:-build/units/registers/$level}
design=${REGISTERS_DESIGN:-designs/tceq_$level.json}
[ -f "$design" ] || { echo "FAIL no $design"; echo "REGISTER CHECKS FAIL"; exit 1; }
case $level in
  sc) wrapper=sc_registers_tb; instances=1; models="tb/cells/icg_model.sv" ;;
  top) wrapper=top_registers_tb; instances=8; models="tb/cells/icg_model.sv $(ls ${REGISTERS_MODELS:-tb/models}/*.sv | tr '\n' ' ')" ;;
  *) echo "FAIL unknown level $level"; echo "REGISTER CHECKS FAIL"; exit 1 ;;
esac
# seeds of the random starts
RANDOM_SEEDS="1 2 3"
# a run's limit in seconds, against sign-off's 40 s for all runs of a bench
RUN_LIMIT=120
mkdir -p "$out"

# the design's RTL, the bench's files, its runs and the first clock's period, from design.json
read_design() {
  python3 - "$design" "$1" <<'EOF'
import json, sys
d = json.load(open(sys.argv[1]))
what = sys.argv[2]
if what == "rtl":
    print("\n".join(d["files"]))
elif what == "bench":
    print("\n".join(d["bench"]["files"]))
elif what == "runs":
    print("\n".join(d["bench"]["plusargs"]))
elif what == "period":
    print(d["clocks"][0]["period_ns"])
EOF
}
rtl_files=$(read_design rtl) || { echo "FAIL $design unread"; echo "REGISTER CHECKS FAIL"; exit 1; }
bench_files=$(read_design bench)
period=$(read_design period)
mapfile -t runs < <(read_design runs)
[ ${#runs[@]} -gt 0 ] || { echo "FAIL $design has no runs"; echo "REGISTER CHECKS FAIL"; exit 1; }

failed=0

# build DIR RTLDIR: the wrapper with the RTL of RTLDIR (file names as in design.json)
build() {
  local dir=$1 rtl_dir=$2 files=""
  for f in $rtl_files; do files="$files $rtl_dir/$(basename "$f")"; done
  mkdir -p "$dir"
  timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 --x-initial unique --x-assign unique \
    --top-module $wrapper -Mdir "$dir/obj" -o sim -Itb -I"$rtl_dir" $models $files $bench_files \
    $here/register_checks.sv > "$dir/build.log" 2>&1 && [ -x "$dir/obj/sim" ]
}

# run DIR NAME PLUSARGS...: one run, log in DIR/NAME.log
run() {
  local dir=$1 name=$2
  shift 2
  timeout $RUN_LIMIT "$dir/obj/sim" "$@" +period_ns=$period +verilator+error+limit+1000 > "$dir/$name.log" 2>&1
}

# verdict of a run's log: bench (last BENCH line), checks (REGISTER CHECK lines) and errors
bench_verdict() { grep -E "^BENCH (PASS|FAIL)" "$1" | tail -1 | cut -d' ' -f2; }
check_lines() { grep -c "^REGISTER CHECK " "$1"; }
check_misses() { grep "^REGISTER CHECK " "$1" | grep -vc ", 0 misses$"; }

# 1. the RTL
rtl_dir=$out/rtl
mkdir -p "$rtl_dir/src"
for f in $rtl_files; do cp "$f" "$rtl_dir/src/"; done
if ! build "$rtl_dir" "$rtl_dir/src"; then
  echo "FAIL rtl: build ($rtl_dir/build.log)"
  echo "REGISTER CHECKS FAIL"
  exit 1
fi
index=0
for plusargs in "${runs[@]}"; do
  for start in stated $RANDOM_SEEDS; do
    if [ "$start" = stated ]; then
      name="run$index"
      extra="+verilator+seed+1"
    else
      name="run$index.random$start"
      extra="+verilator+seed+$start +verilator+rand+reset+2"
    fi
    # shellcheck disable=SC2086
    run "$rtl_dir" "$name" $extra $plusargs
    status=$?
    log=$rtl_dir/$name.log
    verdict=$(bench_verdict "$log")
    lines=$(check_lines "$log")
    misses=$(check_misses "$log")
    errors=$(grep -c "%Error" "$log")
    if [ $status -eq 0 ] && [ "$verdict" = PASS ] && [ "$lines" -eq $((2 * instances)) ] && [ "$misses" -eq 0 ] \
       && [ "$errors" -eq 0 ]; then
      echo "pass rtl $plusargs ($start start): $(grep '^REGISTER CHECK survivor_clear' "$log" | head -1 | cut -d: -f2)"
    else
      failed=$((failed + 1))
      echo "FAIL rtl $plusargs ($start start): exit $status, bench ${verdict:-none}, $lines check lines, $misses with misses, $errors errors ($log)"
    fi
  done
  index=$((index + 1))
done

# 2. the mutants
mapfile -t mutants < <(python3 $here/mutants.py list "$level")
for entry in "${mutants[@]}"; do
  name=${entry%% *}
  check=${entry#* }
  dir=$out/$name
  rm -rf "$dir"
  if ! python3 $here/mutants.py write "$name" "${REGISTERS_RTL:-rtl}" "$dir/src" > "$dir.write.log" 2>&1; then
    failed=$((failed + 1))
    echo "FAIL $name: copy ($dir.write.log)"
    continue
  fi
  if ! build "$dir" "$dir/src"; then
    failed=$((failed + 1))
    echo "FAIL $name: build ($dir/build.log)"
    continue
  fi
  caught=0
  ports=0
  index=0
  for plusargs in "${runs[@]}"; do
    # shellcheck disable=SC2086
    run "$dir" "run$index" +verilator+seed+1 $plusargs
    log=$dir/run$index.log
    [ "$(bench_verdict "$log")" = FAIL ] && ports=$((ports + 1))
    if grep -q "%Error.*$check " "$log"; then
      caught=$((caught + 1))
      echo "  $name $plusargs: $(grep -m1 "%Error.*$check " "$log" | sed 's/.*Error: [^ ]* //')"
    fi
    index=$((index + 1))
  done
  if [ $caught -gt 0 ]; then
    echo "pass $name: $check fails in $caught of ${#runs[@]} runs; the bench's port checks fail in $ports"
  else
    failed=$((failed + 1))
    echo "FAIL $name: $check never fails ($dir); the bench's port checks fail in $ports of ${#runs[@]} runs"
  fi
done

if [ $failed -eq 0 ]; then
  echo "REGISTER CHECKS PASS"
else
  echo "REGISTER CHECKS FAIL ($failed)"
  exit 1
fi
