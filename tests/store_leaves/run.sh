#!/bin/bash
# The tap store's wrapper (tceq_tap_ram, g_refuse) must refuse a leaf count that its eight
# fakeram7_256x32 do not hold, at elaboration, in both tools that read the RTL:
# 1. A scratch copy of the derivative's copy with LEAF_BITS = 9 (512 leaves) in rtl/tceq_pkg.sv:
#    elaboration of tceq_top fails in gatesyn (gatesyn elab, read_slang) and in Verilator
#    (--lint-only, USERFATAL as an error), each printing the wrapper's message as an error.
# 2. A scratch copy as it stands (LEAF_BITS = 8, 256 leaves): both elaborate, with no such message.
# Files: the design's RTL (designs/tceq_top_l256.json, taken from the copy by file name), the SRAM
# models of the copy's tb/models and the clock gate's stand-in tb/cells/icg_model.sv.
# Ends STORE LEAVES PASS (exit 0) or STORE LEAVES FAIL (exit 1); a tool that is missing, crashes
# or runs past its limit fails the case.
# usage: tests/store_leaves/run.sh SRC SCRATCH   SRC the derivative's copy (build/l256/src),
#        SCRATCH a folder that the script empties (build/ci/store_leaves)
# env: gatesyn, verilator and python3 on PATH; HOME is not read; no kit file is read.
set -uo pipefail
src=${1:?usage: run.sh SRC SCRATCH}
scratch=${2:?usage: run.sh SRC SCRATCH}
cd "$(dirname "$0")/../.." || exit 1
design=designs/tceq_top_l256.json
# the wrong count: one leaf bit more than the derivative's 8 (tceq_pkg.sv, LEAF_BITS)
WRONG_BITS=9
# the wrapper's message for 2**9 leaves against the macro's 256 words (tceq_tap_ram.sv, g_refuse)
MESSAGE="tceq_tap_ram: 512 leaves, the fakeram7_256x32 holds 256 words"
# a tool's limit in seconds; each took under 5 s
TOOL_LIMIT=120
fail=0

[ -f "$src/rtl/tceq_pkg.sv" ] || { echo "FAIL no copy at $src"; echo "STORE LEAVES FAIL"; exit 1; }
rtl=$(python3 -c 'import json, os, sys
print(" ".join("rtl/" + os.path.basename(f) for f in json.load(open(sys.argv[1]))["files"]))' "$design") \
  || { echo "FAIL $design unread"; echo "STORE LEAVES FAIL"; exit 1; }

# copy NAME BITS [set]: the copy in SCRATCH/NAME, LEAF_BITS set to BITS or found at BITS
copy() {
  local dir=$scratch/$1
  rm -rf "$dir" && mkdir -p "$dir" && cp -r "$src/rtl" "$src/tb" "$dir/" || return 1
  [ "${3:-}" = set ] && sed -i "s/^\( *localparam int LEAF_BITS = \)[0-9]*;/\1$2;/" "$dir/rtl/tceq_pkg.sv"
  grep -q "^ *localparam int LEAF_BITS = $2;" "$dir/rtl/tceq_pkg.sv"
}

# elaborate NAME TOOL: elaboration of tceq_top in SCRATCH/NAME; log in SCRATCH/NAME/TOOL.log
elaborate() {
  local dir=$scratch/$1 files
  files="tb/cells/icg_model.sv $(cd "$dir" && ls tb/models/*.sv | tr '\n' ' ') $rtl"
  case $2 in
    gatesyn) (cd "$dir" && timeout $TOOL_LIMIT gatesyn elab --top tceq_top -o elab.v $files) ;;
    verilator) (cd "$dir" && timeout $TOOL_LIMIT verilator --lint-only -Wno-fatal -Werror-USERFATAL \
                 -Wno-lint -Wno-style -Mdir obj --top-module tceq_top $files) ;;
  esac > "$dir/$2.log" 2>&1
}

# refused NAME TOOL: elaboration fails with the wrapper's message as an error
refused() {
  elaborate "$1" "$2"
  local rc=$?
  if [ $rc -ne 0 ] && grep -qE "^(%Error|ERROR).*$MESSAGE" "$scratch/$1/$2.log"; then
    echo "refused $1 in $2: $(grep -m1 -oE "tceq_tap_ram: .*words" "$scratch/$1/$2.log")"
  else
    echo "FAIL $1 in $2: exit $rc, the wrapper's message $(grep -q "$MESSAGE" "$scratch/$1/$2.log" \
      || echo "not ")printed as an error (see $scratch/$1/$2.log)"; fail=1
  fi
}

# elaborated NAME TOOL: elaboration passes without the wrapper's message
elaborated() {
  elaborate "$1" "$2"
  local rc=$?
  if [ $rc -eq 0 ] && ! grep -q "tceq_tap_ram: .* leaves" "$scratch/$1/$2.log"; then
    echo "elaborated $1 in $2"
  else
    echo "FAIL $1 in $2: exit $rc (see $scratch/$1/$2.log)"; fail=1
  fi
}

mkdir -p "$scratch" || exit 1
if copy leaves_wrong $WRONG_BITS set; then
  refused leaves_wrong gatesyn
  refused leaves_wrong verilator
else
  echo "FAIL the copy's rtl/tceq_pkg.sv takes no LEAF_BITS = $WRONG_BITS"; fail=1
fi
if copy leaves_right 8; then
  elaborated leaves_right gatesyn
  elaborated leaves_right verilator
else
  echo "FAIL the copy's rtl/tceq_pkg.sv has no LEAF_BITS = 8 as it stands"; fail=1
fi
[ $fail -eq 0 ] && { echo "STORE LEAVES PASS"; exit 0; }
echo "STORE LEAVES FAIL"; exit 1
