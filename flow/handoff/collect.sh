#!/bin/bash
# collects the hand-off folder: each level's layout, abstract, Liberty at SS, TT and FF, final
# netlist and one SPEF; the constraints of each mode and corner with the port budgets resolved
# (constraints.tcl); the crossing table; a manifest with sizes and sha256. The folder is built
# beside the old one and replaces it only once the read-back passes.
# usage: collect.sh
# env: TIMER (the router at a pinned thread count), HANDOFF_DIR, HANDOFF_WORK, HANDOFF_LEVELS,
#      SC_FINAL, SC_VIEWS, SC_DB, TOP_FINAL, TOP_VIEWS, TOP_DB, CROSSINGS (the crossing report's
#      summary), HANDOFF_AGAINST (the release compared with, default 1.3), HANDOFF_DROPIN (the
#      folder of the release's pin and outline tables, for the drop-in check), HANDOFF_DROPIN_LEVELS
#      (the levels that keep that release's outline and pins, default all), HANDOFF_EXPECT (each
#      file's expected state against HANDOFF_AGAINST, with its reason), HANDOFF_MAKE (the make command
#      named in the manifest, default make handoff), TCEQ_DSP_PERIOD_PS (a speed grade's period for
#      the func constraints in the generator's sessions), HANDOFF_PERIOD_PS (the period that the
#      read-back requires, read without TCEQ_DSP_PERIOD_PS), TOP_STORE_MASTER (the tap store's
#      master, default release 1.4's); the kit's variables as tools/tools.mk exports them
set -uo pipefail
cd "$(dirname "$0")/../.."
. flow/handoff/files.sh
fail() { echo "collect: FAIL $*"; exit 1; }
for name in TIMER HANDOFF_DIR HANDOFF_WORK SC_FINAL SC_VIEWS SC_DB PLATFORM_DIR CELL_LEFS; do
  [ -n "${!name:-}" ] || fail "$name is not set: run through make (flow/handoff.mk)"
done
dir=$HANDOFF_DIR
new=$dir.new
work=$HANDOFF_WORK
commit=$(git rev-parse --short HEAD) || fail "no git commit"
srams="$PLATFORM_DIR/lib/NLDM/fakeregfile_64x64.lib $PLATFORM_DIR/lib/NLDM/${TOP_STORE_MASTER:-fakeram7_64x256}.lib"

# inputs of a level: "FILE NAME_IN_HANDOFF"
inputs() {
  local level=$1 final views corner
  if [ "$level" = tceq_sc ]; then final=$SC_FINAL; views=$SC_VIEWS; else final=$TOP_FINAL; views=$TOP_VIEWS; fi
  echo "$final/final.gds $level.gds"
  echo "$final/final.v $level.v"
  echo "$views/$level.lef $level.lef"
  for corner in $handoff_corners; do echo "$views/${level}_$corner.lib ${level}_$corner.lib"; done
}

# every input there before anything is written
missing=""
for level in $handoff_levels; do
  while read -r file name; do [ -s "$file" ] || missing="$missing $file"; done < <(inputs "$level")
  for mode in $handoff_modes; do [ -s "constraints/$level.$mode.sdc" ] || missing="$missing constraints/$level.$mode.sdc"; done
done
for corner in $handoff_corners; do [ -s "$SC_VIEWS/tceq_sc_$corner.spef" ] || missing="$missing $SC_VIEWS/tceq_sc_$corner.spef"; done
[ -s "$SC_DB" ] || missing="$missing $SC_DB"
case " $handoff_levels " in
  *" tceq_top "*)
    for file in "$TOP_VIEWS/tceq_top.spef" "$TOP_DB" "$CROSSINGS"; do [ -s "$file" ] || missing="$missing $file"; done ;;
esac
[ -z "$missing" ] || fail "inputs missing:$missing"
for level in $handoff_levels; do
  for mode in $handoff_modes; do
    git diff --quiet HEAD -- "constraints/$level.$mode.sdc" || fail "constraints/$level.$mode.sdc differs from commit $commit: commit it first"
  done
done

# the crossing table must be that of the top's final layout
case " $handoff_levels " in
  *" tceq_top "*)
    def_sum=$(sha256sum "$TOP_FINAL/final.def" | cut -c1-12)
    grep -q "^layout $TOP_FINAL/final.def sha256 $def_sum " "$CROSSINGS" \
      || fail "$CROSSINGS is not the crossing table of $TOP_FINAL/final.def (sha256 $def_sum)" ;;
esac

rm -rf "$new"
mkdir -p "$new" "$work/ports" "$work/logs"

# one SPEF a level: the partition's three corner extractions must be one set of parasitics
python3 flow/handoff/spef_compare.py "$SC_VIEWS/tceq_sc_ss.spef" "$SC_VIEWS/tceq_sc_tt.spef" "$SC_VIEWS/tceq_sc_ff.spef" \
  | tee "$work/spef_compare.txt" || fail "the partition's corner extractions differ: see $work/spef_compare.txt"
for level in $handoff_levels; do
  while read -r file name; do cp "$file" "$new/$name" || fail "copy of $file"; done < <(inputs "$level")
done

# spare cells of each level, listed from its final layout; a level without spares fails
for level in $handoff_levels; do
  if [ "$level" = tceq_sc ]; then final=$SC_FINAL; else final=$TOP_FINAL; fi
  python3 flow/handoff/spares.py "$final/final.def" $CELL_LEFS --out "$work/$level.spares.table" > "$work/$level.spares.summary" \
    || fail "spare cells of $level: $(tail -1 "$work/$level.spares.summary")"
  { echo "# spare cells of $level, listed by flow/handoff/spares.py from $final/final.def"
    sed 's/^/# /' "$work/$level.spares.summary"
    cat "$work/$level.spares.table"; } > "$new/$level.spares.txt"
done
cp "$SC_VIEWS/tceq_sc_ss.spef" "$new/tceq_sc.spef"
case " $handoff_levels " in
  *" tceq_top "*)
    cp "$TOP_VIEWS/tceq_top.spef" "$new/tceq_top.spef"
    cp "$CROSSINGS" "$new/crossings.txt" ;;
esac

# constraints: one session a level, mode and corner
for level in $handoff_levels; do
  if [ "$level" = tceq_sc ]; then db=$SC_DB; else db=$TOP_DB; fi
  for mode in $handoff_modes; do
    source_commit=$(git log -1 --format=%h -- "constraints/$level.$mode.sdc")
    for corner in $handoff_corners; do
      libs=""
      [ "$level" = tceq_top ] && libs="$srams $new/tceq_sc_$corner.lib"
      log=$work/logs/$level.$mode.$corner.log
      HANDOFF_SDC=constraints/$level.$mode.sdc HANDOFF_OUT=$new/$level.$mode.$corner.sdc \
        HANDOFF_PORTS=$work/ports/$level.$mode.$corner.ports HANDOFF_CORNER=$corner HANDOFF_DB=$db \
        HANDOFF_SPEF=$new/$level.spef HANDOFF_LIBS="$libs" HANDOFF_COMMIT=$commit HANDOFF_SOURCE_COMMIT=$source_commit \
        $TIMER flow/handoff/constraints.tcl > "$log" 2>&1 || { tail -5 "$log"; fail "constraints of $level $mode $corner: see $log"; }
      tools/log_check.sh "$log" || fail "constraints of $level $mode $corner: see $log"
      grep "^handoff constraints:" "$log"
    done
  done
done

# the manifest: commit, then each file with its size, sha256 and what it is
{
  echo "# hand-off of Hartebeest-TCEQ, written by flow/handoff/collect.sh (${HANDOFF_MAKE:-make handoff})"
  echo "# commit $commit; uncommitted in flow/, constraints/, tools/: $(git status --porcelain -- flow constraints tools | awk '{print $2}' | tr '\n' ' ')"
  echo "# name bytes sha256 what"
  handoff_files | while read -r name what; do
    [ -s "$new/$name" ] || continue
    echo "$name $(stat -c %s "$new/$name") $(sha256sum "$new/$name" | cut -d' ' -f1) $what"
  done
} > "$new/MANIFEST.txt"

# what changed from the hand-off of the release before (HANDOFF_AGAINST, default 1.3; its sums:
# flow/handoff/release-RELEASE.sums), each file against its expected state where HANDOFF_EXPECT names them
against=${HANDOFF_AGAINST:-1.3}
python3 flow/handoff/changes.py compare "flow/handoff/release-$against.sums" "$new" "$against" ${HANDOFF_EXPECT:+"$HANDOFF_EXPECT"} \
  > "$work/changes.txt" || fail "the comparison with release $against failed: see $work/changes.txt"
cat "$work/changes.txt" >> "$new/MANIFEST.txt"

# a speed grade keeps its release's outline and pins: each level's abstract against the release's
# pin and outline table (HANDOFF_DROPIN: the folder of those tables, LEVEL_release13.txt)
if [ -n "${HANDOFF_DROPIN:-}" ]; then
  for level in ${HANDOFF_DROPIN_LEVELS:-$handoff_levels}; do
    python3 flow/handoff/dropin.py "$new/$level.lef" "$HANDOFF_DROPIN/${level}_release13.txt" > "$work/$level.dropin.txt" \
      || fail "$(cat "$work/$level.dropin.txt")"
    sed 's/^/# /' "$work/$level.dropin.txt" >> "$new/MANIFEST.txt"
  done
fi

TIMER=$TIMER flow/handoff/readback.sh "$new" | tee "$work/readback.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the read-back of $new failed; the old $dir stays"
rm -rf "$dir"
mv "$new" "$dir"
echo "collect: $dir holds $(grep -c '^[^#][^ ]* [0-9]* [0-9a-f]\{64\} ' "$dir/MANIFEST.txt") files at commit $commit; against release $against: $(grep '^# [0-9]* equal' "$work/changes.txt" | cut -c3-)"
