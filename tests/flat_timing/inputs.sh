# inputs of the flat sessions, sourced by the report scripts: each level's netlist and parasitics,
# sign-off's where a whole run of it read the same DEF, else the final netlist and an extraction of
# the final DEF made here as the flow makes it
# env: TIMER (the layout tool's command line), SIGNOFF_SC_OUT and SIGNOFF_TOP_OUT (sign-off's output
# folders, default build/signoff/NAME), SC_NETLIST and TOP_NETLIST (a netlist in place of the level's,
# on the same parasitics), TOP_STORE_MASTER (the tap store's master, default release 1.4's); the kit's
# variables as the flow's make files export them

sc_final=${SC_FINAL:-build/tceq_sc/final}
top_final=${TOP_FINAL:-build/tceq_top/final}
sc_signoff=${SIGNOFF_SC_OUT:-build/signoff/tceq_sc}
top_signoff=${SIGNOFF_TOP_OUT:-build/signoff/tceq_top}
sc_lef=${SC_LEF:-build/tceq_sc/views/tceq_sc.lef}
store_master=${TOP_STORE_MASTER:-fakeram7_64x256}

fail() { echo "FAIL $*" >&2; exit 1; }

require_tools() {
  [ -n "${TIMER:-}" ] || fail "TIMER is not set: run through make (tests/reports.mk)"
  for name in TECH_LEF CELL_LEFS LIBS_SS LIBS_FF PLATFORM_DIR RC_TCL; do
    [ -n "${!name:-}" ] || fail "$name is not set: run through make (tools/tools.mk exports it)"
  done
}

# sha256 and time of a layout, for the excerpts
layout_stamp() {
  echo "$1 sha256 $(sha256sum "$1" | cut -c1-12) of $(date -u -r "$1" '+%Y-%m-%d %H:%M UTC')"
}

# parasitics of a DEF, extracted once for each content of it
extract() {
  local def=$1 spef=$2 lefs=$3
  local sum
  sum=$(sha256sum "$def" | cut -d' ' -f1)
  if [ -s "$spef" ] && [ "$(cat "$spef.sha256" 2>/dev/null)" = "$sum" ]; then return 0; fi
  mkdir -p "$(dirname "$spef")"
  rm -f "$spef" "$spef.sha256"
  EXTRACT_DEF=$def EXTRACT_SPEF=$spef EXTRACT_LEFS=$lefs \
    $TIMER tests/flat_timing/extract.tcl > "${spef%.spef}.log" 2>&1 \
    || fail "extraction of $def: see ${spef%.spef}.log"
  [ -s "$spef" ] || fail "extraction of $def wrote no $spef"
  echo "$sum" > "$spef.sha256"
}

# netlist and parasitics of one level: sets LEVEL_netlist, LEVEL_spef, LEVEL_def, LEVEL_source
# usage: level_inputs sc|top WORK
level_inputs() {
  local level=$1 work=$2 final signoff lefs=""
  if [ "$level" = sc ]; then final=$sc_final; signoff=$sc_signoff; else final=$top_final; signoff=$top_signoff; fi
  [ -s "$final/final.def" ] || fail "no $final/final.def: the level has no final layout yet"
  [ -s "$final/final.v" ] || fail "no $final/final.v"
  local spef_ss spef_ff
  spef_ss=$(ls "$signoff"/parasitics/SS.spef 2>/dev/null)
  spef_ff=$(ls "$signoff"/parasitics/FF.spef 2>/dev/null)
  if [ -n "$spef_ss" ] && [ -n "$spef_ff" ] && [ -s "$signoff/layout/final.v" ] \
     && cmp -s "$signoff/layout/final.def" "$final/final.def"; then
    eval "${level}_netlist=$signoff/layout/final.v ${level}_spef_ss=$spef_ss ${level}_spef_ff=$spef_ff"
    eval "${level}_source='sign-off run $signoff'"
  else
    if [ "$level" = top ]; then
      [ -s "$sc_lef" ] || fail "no $sc_lef for the top's extraction"
      lefs="$PLATFORM_DIR/lef/fakeregfile_64x64.lef $PLATFORM_DIR/lef/$store_master.lef $sc_lef"
    fi
    extract "$final/final.def" "$work/extract/$level.spef" "$lefs"
    eval "${level}_netlist=$final/final.v ${level}_spef_ss=$work/extract/$level.spef ${level}_spef_ff=$work/extract/$level.spef"
    eval "${level}_source='final netlist, own extraction of the final DEF'"
  fi
  eval "${level}_def=$final/final.def"
  local replaced
  replaced=$([ "$level" = sc ] && echo "${SC_NETLIST:-}" || echo "${TOP_NETLIST:-}")
  if [ -n "$replaced" ]; then
    [ -s "$replaced" ] || fail "no $replaced"
    eval "${level}_netlist=$replaced ${level}_source=\"\$${level}_source; netlist replaced\""
  fi
}

# one session of a script: usage session SCRIPT LEVEL MODE CORNER OUT
session() {
  local script=$1 level=$2 mode=$3 corner=$4 out=$5
  local sc_spef top_spef
  if [ "$corner" = ss ]; then sc_spef=$sc_spef_ss; top_spef=${top_spef_ss:-none}; else sc_spef=$sc_spef_ff; top_spef=${top_spef_ff:-none}; fi
  rm -f "$out"
  FLAT_LEVEL=$level FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out \
    FLAT_SC_NETLIST=$sc_netlist FLAT_SC_SPEF=$sc_spef FLAT_TOP_NETLIST=${top_netlist:-none} FLAT_TOP_SPEF=$top_spef \
    timeout "${SESSION_TIMEOUT:-1200}" $TIMER "$script" > "${out%.txt}.log" 2>&1
  local status=$?
  [ $status -eq 0 ] && [ -s "$out" ] || fail "$script $level $mode $corner did not finish (exit $status): see ${out%.txt}.log"
}

# inputs of a level of the flat design: the partition alone, or the top with every copy
# usage: flat_inputs top|partition WORK
flat_inputs() {
  local level=$1 work=$2
  require_tools
  level_inputs sc "$work"
  if [ "$level" = top ]; then level_inputs top "$work"; fi
  echo "commit $(git rev-parse --short HEAD)"
  [ "$level" = top ] && echo "tap store $store_master"
  echo "layout $(layout_stamp "$sc_def")"
  echo "  partition netlist $sc_netlist, parasitics $sc_spef_ss ($sc_source)"
  if [ "$level" = top ]; then
    echo "layout $(layout_stamp "$top_def")"
    echo "  top netlist $top_netlist, parasitics $top_spef_ss ($top_source)"
  fi
}
