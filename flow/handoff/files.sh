# the hand-off's files, sourced by collect.sh and readback.sh: one line each, "NAME WHAT"
# env: HANDOFF_LEVELS (default: tceq_sc tceq_top)
handoff_levels=${HANDOFF_LEVELS:-tceq_sc tceq_top}
# modes of the constraints (interface, modes) and the kit's corners
handoff_modes="func shift"
handoff_corners="ss tt ff"

handoff_files() {
  local level mode corner
  for level in $handoff_levels; do
    if [ "$level" = tceq_top ]; then
      echo "$level.gds layout, partitions merged; the kit's SRAMs are empty cells (the kit ships no SRAM layout)"
    else
      echo "$level.gds layout"
    fi
    echo "$level.lef abstract"
    for corner in $handoff_corners; do
      echo "${level}_$corner.lib timing model at ${corner^^}"
    done
    echo "$level.v final netlist, scan chains stitched"
    echo "$level.spef parasitics of the final layout, one file for every corner (one set of RC rules)"
    for mode in $handoff_modes; do
      for corner in $handoff_corners; do
        echo "$level.$mode.$corner.sdc constraints of mode $mode at ${corner^^}, port budgets resolved (generated)"
      done
    done
  done
  case " $handoff_levels " in
    *" tceq_top "*) echo "crossings.txt crossing table of the ratio clocks, mode func, SS and FF" ;;
  esac
}
