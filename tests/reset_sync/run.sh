#!/bin/bash
# Reset-synchronizer check of a copy's RTL: no register outside tceq_rst_sync and tceq_sync reads an
# asynchronous reset as data (the rule is stated in tests/reset_sync/check.py).
# 1. Elaboration (tests/reset_sync/elaborate.tcl in gatesyn): the design file's RTL, taken from the
#    copy by file name, partitions included, as one flat generic netlist; the design file's macros
#    with a model in the copy's tb/models and the clock gate's cell are black boxes.
# 2. The rule on that netlist (tests/reset_sync/check.py), with the reset ports of the design file.
# Ends with the check's line "reset-sync: PASS ..." (exit 0) or "reset-sync: FAIL ..." (exit 1 by the
# rule, 2 when the check cannot judge). A missing tool, file or copy, a crash or a run past its limit
# fails with exit 2.
# usage: tests/reset_sync/run.sh SRC DESIGN OUT
#   SRC the copy (build/l256/src), DESIGN its design file (designs/tceq_top_l256.json), OUT a folder
#   that the script empties (build/ci/reset_sync/l256)
# env: GATESYN (default gatesyn), python3 on PATH; no kit file is read.
set -uo pipefail
src=${1:?usage: run.sh SRC DESIGN OUT}
design=${2:?usage: run.sh SRC DESIGN OUT}
out=${3:?usage: run.sh SRC DESIGN OUT}
cd "$(dirname "$0")/../.." || exit 2
gatesyn=${GATESYN:-gatesyn}
# the clock gate's kit cell, instantiated by rtl/tceq_icg.sv, and its stand-in for the project's tools
ICG_CELL=ICGx2_ASAP7_75t_L
ICG_MODEL=tb/cells/icg_model.sv
# gatesyn's threads: the elaboration is one thread's work (2 s on the derivative's copy, make test-reset-sync)
THREADS=1
# a tool's limit in seconds; on the derivative's copy elaboration took 2 s and the rule 1 s
TOOL_LIMIT=300

fail() { echo "reset-sync: FAIL $*"; exit 2; }

command -v "$gatesyn" > /dev/null || fail "no gatesyn ($gatesyn)"
[ -d "$src/rtl" ] || fail "no copy at $src"
[ -f "$design" ] || fail "no design file $design"
[ -f "$src/$ICG_MODEL" ] || fail "no model $src/$ICG_MODEL of the clock gate"
rm -rf "$out" && mkdir -p "$out" || fail "cannot make $out"

# the inputs: the RTL from the copy, black boxes and their models (the design's macros that the copy
# models in tb/models; a macro without a model must be a module of the RTL, as the partition tceq_sc is)
python3 - "$design" "$src" > "$out/inputs.txt" 2>&1 <<'EOF' || fail "the inputs of $design: $(tail -1 "$out/inputs.txt")"
import json, os, re, sys
design, src = sys.argv[1:]
spec = json.load(open(design))
rtl = [os.path.join(src, "rtl", os.path.basename(name)) for name in spec["files"]]
missing = [name for name in rtl if not os.path.isfile(name)]
if missing:
    print(f"no file {' '.join(missing)}")
    sys.exit(1)
text = "".join(open(name).read() for name in rtl)
boxes, models, partitions = [], [], []
for macro in spec.get("macros", []):
    model = os.path.join(src, "tb", "models", macro + ".sv")
    if os.path.isfile(model):
        boxes.append(macro)
        models.append(model)
    elif re.search(r"^\s*module\s+" + re.escape(macro) + r"\b", text, re.M):
        partitions.append(macro)
    else:
        print(f"macro {macro} has no model in {src}/tb/models and no module in the RTL")
        sys.exit(1)
print("# generated-by: tests/reset_sync/run.sh; inputs of", design)
print("top", spec["top"])
print("boxes", " ".join(boxes))
print("models", " ".join(models))
print("partitions", " ".join(partitions))
print("rtl", " ".join(rtl))
EOF
field() { sed -n "s/^$1 //p" "$out/inputs.txt"; }
top=$(field top)
echo "reset-sync: $design on $src: top $top, partitions in the RTL: $(field partitions), black boxes: $(field boxes) $ICG_CELL"

start=$SECONDS
RESET_SYNC_TOP=$top RESET_SYNC_OUT=$out RESET_SYNC_THREADS=$THREADS \
  RESET_SYNC_BLACKBOXES="$(field boxes) $ICG_CELL" \
  RESET_SYNC_FILES="$src/$ICG_MODEL $(field models) $(field rtl)" \
  timeout $TOOL_LIMIT "$gatesyn" tests/reset_sync/elaborate.tcl > "$out/elaborate.log" 2>&1
rc=$?
[ $rc -eq 0 ] || { tail -20 "$out/elaborate.log"; fail "elaboration exit $rc (see $out/elaborate.log)"; }
[ -s "$out/netlist.json" ] || fail "elaboration wrote no $out/netlist.json"
echo "elaborated in $((SECONDS - start)) s: $(grep -vc '^#' "$out/instances.tsv") instances in $out/instances.tsv"

start=$SECONDS
timeout $TOOL_LIMIT python3 tests/reset_sync/check.py --design "$design" --netlist "$out/netlist.json" \
  --instances "$out/instances.tsv" > "$out/report.txt" 2>&1
rc=$?
echo "checked in $((SECONDS - start)) s; report in $out/report.txt"
cat "$out/report.txt"
last=$(tail -1 "$out/report.txt")
case $rc:$last in
  0:"reset-sync: PASS "*) exit 0 ;;
  1:"reset-sync: FAIL "*) exit 1 ;;
  *) echo "reset-sync: FAIL the check ended with exit $rc"; exit 2 ;;
esac
