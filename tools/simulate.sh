#!/usr/bin/env bash
# simulation of a file list: simulate.sh FILES.f TOP LOG [OPTION...]
# Four states from X, unless a random start is asked for. Exit 0 only where the simulator ended without
# $error or a failed assertion; the bench's own verdict is read from LOG by its caller.
# options:
#   --timescale U/P        time unit and precision where a file sets none (default 1ps/1ps)
#   --seed N               the bench's seed (default 1)
#   --random-start S MOD   every instance of module MOD, with all below it, starts in two states from
#                          values drawn with seed S
#   --no-specify           cells' path delays and timing checks off (gate-level netlists)
#   --define NAME[=VALUE]  a macro for every file
#   +NAME[=VALUE]          a plusarg to the bench
# env: SIMULATE_THREADS (default 4): threads of the build and of the run
set -u
files=$1 top=$2 log=$3
shift 3
threads=${SIMULATE_THREADS:-4}
timescale=1ps/1ps
seed=1
extra=()
while [ $# -gt 0 ]; do
  case $1 in
    --timescale) timescale=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --random-start) extra+=("--two-state=random:$2" --two-state-module "$3"); shift 3 ;;
    --no-specify) extra+=(-nospecify); shift ;;
    --define) extra+=(-D "$2"); shift 2 ;;
    +*) extra+=("$1"); shift ;;
    *) echo "simulate.sh: unknown option $1" > "$log"; cat "$log" >&2; exit 2 ;;
  esac
done
poppy sim -f "$files" --top "$top" --timescale "$timescale" --seed "$seed" \
  --threads "$threads" --build-threads "$threads" "${extra[@]}" > "$log" 2>&1
