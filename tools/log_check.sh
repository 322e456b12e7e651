#!/bin/bash
# log_check.sh LOG: fails on a constraint that matches nothing, or an error, in a layout stage's log
set -euo pipefail
log=$1
if grep -E "\[WARNING STA-[0-9]+\] .*(not found|does nothing)|\[ERROR " "$log"; then
  echo "log_check: $log names an object that matches nothing, or holds an error" >&2
  exit 1
fi
