# Hartebeest-TCEQ

Hartebeest-TCEQ is an eight-subcarrier trellis-coded 4D equalizer and decoder for the hub receiver of a point-to-multipoint coherent DSP, in ASAP7 at 800 MHz.
Each subcarrier carries one leaf's 0.8 GBd dual-polarization 16QAM, trellis-coded at 7 bits per 4D symbol.
A partition `tceq_sc` (2x2 complex T/2 FIR, 4D subset metrics, 8-state radix-4 Viterbi decoder, delayed LMS on the 400 MHz clock) is hardened once and placed eight times in the top `tceq_top`, which holds the sample history and tap store in 17 SRAM macros, the 800-to-200 MHz gearbox, the dividers and the AHB-Lite register slave.

<img src="runs/top-pr-01-routed.png" width="320" alt="routed top: eight partitions in two rows around the SRAM spine">

The documents are in `doc/`: the specification, the interface, the floorplan and clocking plan, the design review and the integration notes.
The tools and their versions are in `tools/README.rst`.

## State

FIGURES_PLACEHOLDER

## Test command

```
make ci
```

It runs the lock comparison, the model's self-test and vector check, the divider-phase check, the four-state start-up check, both levels' design, bench, coverage and mutants in sign-off, the partition through synthesis, floorplan, scan, power grid and placement with its equivalence proofs and placement checks, early sign-off of both levels, and both floorplan checks.
`.ci/run` calls it.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the whole sign-off of each.
`make reports` runs the project's own reports on the final layouts, and `make handoff` collects the hand-off views in `build/handoff/`.

## Needed on the machine

1. `signoff` (the sign-off command of this machine), which alone signs off.
2. The synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD for pictures, Verilator, and the ASAP7 platform of the open flow in `$FLOW_HOME`.
3. Python 3 with NumPy, for the model.
