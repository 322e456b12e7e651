#!/bin/bash
# eqcheck.sh TOP WORKDIR GOLDEN CANDIDATE STAGES: proves CANDIDATE, a netlist, equal to GOLDEN in mode func.
# GOLDEN is a file list of RTL (a reference is written from it, with the synthesis stages as hints) or a
# netlist of gates; scan_en is held at 0 and a netlist's scan outputs, which the RTL ties low, are taken off.
# The checker refuses paths through links and inputs in its working folder, so it runs in the real folder
# with its inputs one folder below.
set -euo pipefail
top=$1 work=$2 golden=$3 candidate=$4 stages=$5
root=$(pwd -P)
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/result.json" "$work/eqcheck.log" "$work/run.log"
mkdir -p "$work/in"

# a netlist without its scan outputs
strip_scan_out() {
  python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
PY
}

quoted() { local out=""; for f in "$@"; do out+="${out:+, }'$f'"; done; echo "[$out]"; }
hints=""
if [ "${golden##*.}" = "v" ]; then
  strip_scan_out "$root/$golden" "$work/in/golden.v"
  cells="coarse_cells: false"
else
  libs=(); for f in $LIBS_SS; do libs+=(--lib "$f"); done
  rtl=(); for f in $(cat "$golden"); do rtl+=("$root/$f"); done
  gatesyn ref --top "$top" "${libs[@]}" --remove-port scan_out --findings "$work/in/findings.txt" \
    -o "$work/in/golden.v" "${rtl[@]}" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
  cp -r "$root/$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
  cells="coarse_cells: true"
fi
strip_scan_out "$root/$candidate" "$work/in/candidate.v"

cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quoted $LIBS_SS)
mode: replace
golden_x: dont_care
$cells
clock: ['clk_dsp']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL']
$hints
report_json: 'result.json'
log_file: 'eqcheck.log'
threads: $THREADS
budget_wall_s: ${EQCHECK_WALL:-1800}
JOB
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep -i "verdict\|pass" run.log | tail -3
echo "eqcheck: $golden against $candidate: exit $status (0 equivalent, 1 not, 2 no answer)"
exit $status
