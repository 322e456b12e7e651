#!/bin/bash
# The ECO stage must refuse what it stands against, each case in a scratch folder:
# 1. a list that sizes a cell in metal-only mode; 2. a list that moves a cell in metal-only mode;
# 3. a list line that does not parse; 4. a list with no mode. Each must stop the stage with its reason.
#    (part lists: the stage stops before it reads the database, so any of the partition's serves)
# 6. one nand gate more than the partition has nand spares (counted in the database's DEF, beside it);
# 7. a gate on the spare flop; 8. a gate on an unknown net. Each must stop the stage with its reason,
#    before anything changes (part lists: the stage checks these lines on the database it reads, so
#    its pins must be there: _40530_, the AND5 of the LMS update, stands from synthesis on)
# 5. The timing scene must count limit violations: with a 20 ps slew limit read last, the partition's
#    routed database must show slew violations; it shows none under the committed constraints
#    (part scene).
# usage: tests/eco/refuse.sh lists|scene SCRATCH_DIR DATABASE   (env: ECO_ROUTER, the flow's kit environment;
#        lists needs the database's DEF beside it)
set -uo pipefail
part=${1:?lists or scene}
dir=${2:?scratch folder}
db=${3:?partition database}
mkdir -p "$dir"
[ -e "$db" ] || { echo "FAIL no partition database: $db"; exit 1; }
pass=0; fail=0

refused() {  # NAME LIST_TEXT EXPECTED_TEXT
  local name=$1 text=$2 expected=$3
  printf '%s\n' "$text" > "$dir/$name.list"
  rm -f "$dir/$name.odb"
  if env STAGE_OUT="$dir/$name.odb" STAGE_IN="$db" ECO_LIST="$dir/$name.list" \
      $ECO_ROUTER -log "$dir/$name.log" flow/sc/eco.tcl > /dev/null 2>&1; then
    echo "FAIL $name: the stage accepted the list"; fail=$((fail + 1)); return
  fi
  if grep -q "$expected" "$dir/$name.log" && [ ! -e "$dir/$name.odb" ]; then
    echo "refused $name: $(grep -m1 -o "eco: .*" "$dir/$name.log")"; pass=$((pass + 1))
  else
    echo "FAIL $name: stopped without the expected reason '$expected' (see $dir/$name.log)"; fail=$((fail + 1))
  fi
}

if [ "$part" = lists ]; then
refused size_metal $'mode metal\nsize _20000_ BUFx4_ASAP7_75t_L {bad input}' "refused in metal-only mode"
refused move_metal $'mode metal\nmove _20000_ 10.0 10.0 {bad input}' "refused in metal-only mode"
refused no_parse $'mode metal\nstrap VDD M5 {1.0' "does not parse"
refused no_mode $'strap VDD M5 1.0 0.12 1.0 2.0 {bad input}' "names no mode"

# 6. nand spares of the database, one gate more than there are
spares=$(grep -cE -- "^ *- spare_[0-9]+_nand[0-9]+ " "${db%.odb}.def")
if [ "$spares" -gt 0 ]; then
  list=$'mode metal'
  for i in $(seq 0 "$spares"); do
    list+=$'\n'"net eco_t_out$i {test}"$'\n'"gate eco_t_nand$i nand {A _40530_/Y B _40530_/Y Y eco_t_out$i} {test: gate $((i + 1)) of $((spares + 1))}"
  done
  refused nand_none "$list" "no free spare of kind nand left"
else
  echo "FAIL nand_none: no nand spare counted in ${db%.odb}.def"; fail=$((fail + 1))
fi
refused dff_gate $'mode metal\nnet eco_t_q {test}\ngate eco_t_flop dff {D _40530_/Y QN eco_t_q} {test: a spare flop}' \
  "does not stitch a spare flop into a scan chain"
refused unknown_net $'mode metal\nnet eco_t_n {test}\ngate eco_t_nand nand {A eco_no_such_net B _40530_/Y Y eco_t_n} {test: an unknown net}' \
  "unknown net or pin eco_no_such_net"
fi

# 5. limits counted under a tightened slew limit
if [ "$part" = scene ]; then
echo "set_max_transition 20 [current_design]" > "$dir/tight.sdc"
env ECO_LEVEL=sc ECO_DB="$db" ECO_SPEF="$dir/sc.spef" $ECO_ROUTER -log "$dir/extract.log" flow/eco/extract.tcl > /dev/null 2>&1
env ECO_LEVEL=sc ECO_DB="$db" ECO_SPEF="$dir/sc.spef" ECO_MODE=func ECO_CORNER=ss ECO_OUT="$dir/tight.dict" \
  ECO_EXTRA_SDC="$dir/tight.sdc" $ECO_ROUTER -log "$dir/tight.log" flow/eco/scene.tcl > /dev/null 2>&1
slew=$(grep -o "slew [0-9]*" "$dir/tight.dict" 2>/dev/null | awk '{print $2}')
if [ -n "$slew" ] && [ "$slew" -gt 0 ]; then
  echo "refused tight_slew: $slew slew violations counted under a 20 ps limit"; pass=$((pass + 1))
else
  echo "FAIL tight_slew: no slew violation counted under a 20 ps limit (see $dir/tight.log)"; fail=$((fail + 1))
fi
fi
echo "eco refusals: $pass refused, $fail failed"
[ "$fail" -eq 0 ]
