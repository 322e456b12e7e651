#!/usr/bin/env bash
# four-state simulation of a file list: simulate.sh FILES.f TOP LOG
set -u
poppy sim -f "$1" --top "$2" --timescale 1ps/1ps --seed 1 > "$3" 2>&1
