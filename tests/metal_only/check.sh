#!/bin/bash
# metal-only checks between a base level and a new one: check.sh BASE NEW [equal]
# BASE and NEW are folders that hold final.gds and final.def of one level. Runs check 1 (base
# layers by XOR, base_layers.py) and check 2 (instances, instances.py), and check 3 (DEF equal
# apart from the header, def_equal.py) when the third argument is 'equal'. Each check's output goes
# to OUT/NAME.txt and to the screen; every check runs, and the script exits 1 when any of them fails.
# env: KLAYOUT_PYTHON (a Python with the klayout module), THREADS (check 1), OUT, KLAYOUT_TECH
set -uo pipefail
cd "$(dirname "$0")/../.."
base=${1:-}
new=${2:-}
diff_def=${3:-}
out=${OUT:-build/metal/check}
python=${KLAYOUT_PYTHON:-python3}
threads=${THREADS:-4}
if [ -z "$base" ] || [ -z "$new" ]; then
  echo "FAIL usage: check.sh BASE NEW [equal]"; exit 1
fi
if [ -n "$diff_def" ] && [ "$diff_def" != equal ]; then
  echo "FAIL third argument '$diff_def': only 'equal' is known"; exit 1
fi
for folder in "$base" "$new"; do
  for file in final.gds final.def; do
    [ -f "$folder/$file" ] || { echo "FAIL no $folder/$file"; exit 1; }
  done
done
mkdir -p "$out"
failed=0
summary=()

# run NAME COMMAND...: the check passes on exit 0 with a PASS line, fails otherwise
run() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" 2>&1 | tee "$out/$name.txt"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(grep -E -m1 "^(PASS|FAIL) " "$out/$name.txt" | tail -1)
  if [ "$status" -eq 0 ] && [[ "$verdict" == PASS* ]]; then
    summary+=("pass $name ($((SECONDS - start)) s): $verdict")
  else
    failed=$((failed + 1))
    summary+=("FAIL $name (exit $status, $((SECONDS - start)) s): ${verdict:-no verdict line}")
  fi
}

run base_layers "$python" tests/metal_only/base_layers.py --threads "$threads" "$base/final.gds" "$new/final.gds"
run instances python3 tests/metal_only/instances.py "$base/final.def" "$new/final.def"
if [ "$diff_def" = equal ]; then
  run def_equal python3 tests/metal_only/def_equal.py "$base/final.def" "$new/final.def"
fi
echo "metal-only checks, $base against $new (logs in $out):"
printf '  %s\n' "${summary[@]}"
if [ $failed -ne 0 ]; then
  echo "METAL-ONLY FAIL: $failed of ${#summary[@]} checks"
  exit 1
fi
echo "METAL-ONLY PASS: ${#summary[@]} of ${#summary[@]} checks"
