#!/bin/bash
# stamp.sh TARGET INPUT.. -- COMMAND..
# runs COMMAND unless TARGET exists and TARGET.sha256 holds the sum of the inputs' contents and the command
set -euo pipefail
target=$1; shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do inputs+=("$1"); shift; done
shift
sum=$( { for f in "${inputs[@]}"; do printf '%s ' "$f"; sha256sum < "$f"; done; printf '%s\n' "$*"; } | sha256sum | cut -d' ' -f1)
if [ -e "$target" ] && [ -e "$target.sha256" ] && [ "$(cat "$target.sha256")" = "$sum" ]; then
  echo "stamp: $target is current"
  touch "$target"
  exit 0
fi
rm -f "$target.sha256"
"$@"
[ -e "$target" ] || { echo "stamp: $target was not written" >&2; exit 1; }
echo "$sum" > "$target.sha256"
