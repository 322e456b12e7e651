#!/bin/bash
# metal-only checks refuse bad inputs, written from a good level (GOOD, default the partition's final
# layout) into build/metal/refuse: a GDS with one cell instance moved (in the hierarchical and in the
# flat XOR), a GDS with a layer that the kit's map lacks, a GDS cut in half, a layer map without a
# front-end layer, and a DEF with one component moved and one resized. A refusal passes only when the
# check fails for the reason it stands for. Two controls must pass: the good level against itself
# (checks 1 to 3), and a DEF whose header alone differs (check 3).
# env: KLAYOUT_PYTHON (a Python with the klayout module), THREADS, KLAYOUT_TECH, GOOD, WORK (the
# folder of the bad inputs and outputs, default build/metal/refuse)
set -uo pipefail
cd "$(dirname "$0")/../.."
good=${GOOD:-build/tceq_sc/final}
python=${KLAYOUT_PYTHON:-python3}
threads=${THREADS:-4}
work=${WORK:-build/metal/refuse}
mkdir -p "$work/bad_level" "$work/tech"
passed=0
failed=0

# expect NAME REASON COMMAND...: the command must exit non-zero and print a line matching REASON
expect() {
  local name=$1 reason=$2
  shift 2
  "$@" > "$work/$name.txt" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    failed=$((failed + 1)); echo "FAIL $name: the check passed the bad input"
  elif grep -q -E "$reason" "$work/$name.txt"; then
    passed=$((passed + 1)); echo "pass $name: $(grep -m1 -E "$reason" "$work/$name.txt" | cut -c1-160)"
  else
    failed=$((failed + 1)); echo "FAIL $name: refused for another reason, see $work/$name.txt"
  fi
}

# control NAME VERDICT COMMAND...: the command must exit 0 and print a line matching VERDICT
control() {
  local name=$1 verdict=$2
  shift 2
  "$@" > "$work/$name.txt" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q -E "$verdict" "$work/$name.txt"; then
    passed=$((passed + 1)); echo "pass $name: $(grep -m1 -E "$verdict" "$work/$name.txt" | cut -c1-160)"
  else
    failed=$((failed + 1)); echo "FAIL $name: the good input did not pass (exit $status), see $work/$name.txt"
  fi
}

for file in final.gds final.def; do
  [ -f "$good/$file" ] || { echo "FAIL no $good/$file"; exit 1; }
done
[ -n "${KLAYOUT_TECH:-}" ] || { echo "FAIL KLAYOUT_TECH is not set"; exit 1; }

# the bad inputs
"$python" tests/metal_only/damage_gds.py "$good/final.gds" "$work" || { echo "FAIL damage_gds.py"; exit 1; }
python3 tests/metal_only/damage_def.py "$good/final.def" "$work/bad.def" || { echo "FAIL damage_def.py"; exit 1; }
ln -sf ../moved.gds "$work/bad_level/final.gds"
ln -sf ../bad.def "$work/bad_level/final.def"
# the kit's technology and layer properties, copied here with the layer LISD renamed LXSD
lyp=$(sed -n 's|.*<layer-properties_file>\(.*\)</layer-properties_file>.*|\1|p' "$KLAYOUT_TECH")
cp "$KLAYOUT_TECH" "$work/tech/"
sed 's/LISD/LXSD/g' "$(dirname "$KLAYOUT_TECH")/$lyp" > "$work/tech/$lyp"
echo "map without LISD: $(grep -c LXSD "$work/tech/$lyp") names renamed in $work/tech/$lyp"
# the good DEF with another VERSION line and a comment: its header alone differs
{ echo "# header-only change"; sed '1s/^VERSION .*/VERSION 5.7 ;/' "$good/final.def"; } > "$work/header_only.def"

check1() { "$python" tests/metal_only/base_layers.py --threads "$threads" "$@"; }
expect base_layers_moved "FAIL base layers: [1-9][0-9]* of [0-9]+ compared layers differ .*deep mode" \
  check1 "$good/final.gds" "$work/moved.gds"
expect base_layers_moved_flat "FAIL base layers: [1-9][0-9]* of [0-9]+ compared layers differ .*flat mode" \
  check1 --mode flat "$good/final.gds" "$work/moved.gds"
expect base_layers_unknown_layer "FAIL GDS layers missing from the map: 200/0" \
  check1 "$good/final.gds" "$work/unknown_layer.gds"
expect base_layers_truncated "FAIL .*truncated.gds: can't be read" \
  check1 "$good/final.gds" "$work/truncated.gds"
expect base_layers_map_without_lisd "FAIL layer map: front-end layers missing from the map: LISD" \
  check1 --tech "$work/tech/$(basename "$KLAYOUT_TECH")" "$good/final.gds" "$good/final.gds"
expect instances_moved_resized "FAIL instances: 2 differences \(location 1, master 1\)" \
  python3 tests/metal_only/instances.py "$good/final.def" "$work/bad.def"
expect def_equal_moved_resized "FAIL DEF equal: 2 of [0-9]+ compared line pairs differ" \
  python3 tests/metal_only/def_equal.py "$good/final.def" "$work/bad.def"
expect check_bad_level "METAL-ONLY FAIL: 3 of 3 checks" \
  env OUT="$work/check_bad_level" tests/metal_only/check.sh "$good" "$work/bad_level" equal
control check_self "METAL-ONLY PASS: 3 of 3 checks" \
  env OUT="$work/check_self" tests/metal_only/check.sh "$good" "$good" equal
control def_equal_header_only "PASS DEF equal" \
  python3 tests/metal_only/def_equal.py "$good/final.def" "$work/header_only.def"

echo "metal-only refusals: $passed passed, $failed failed (outputs in $work)"
[ $failed -eq 0 ]
