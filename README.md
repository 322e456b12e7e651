# Hartebeest-TCEQ

Hartebeest-TCEQ is an eight-subcarrier trellis-coded 4D equalizer and decoder for the hub receiver of a point-to-multipoint coherent DSP, in ASAP7 at 800 MHz.
Each subcarrier carries one leaf's 0.8 GBd dual-polarization 16QAM, trellis-coded at 7 bits per 4D symbol.
A partition `tceq_sc` (2x2 complex T/2 FIR, 4D subset metrics, 8-state radix-4 Viterbi decoder, delayed LMS on the 400 MHz clock) is hardened once and placed eight times in the top `tceq_top`, which holds the sample history and tap store in 17 SRAM macros, the 800-to-200 MHz gearbox, the dividers and the AHB-Lite register slave.

<img src="runs/top-pr-06-routed.png" width="320" alt="routed top: eight partitions in two rows around the SRAM spine, supply grid left out">

The documents are in `doc/`: the specification, the interface, the floorplan and clocking plan, the design review and the integration notes.
The tools and their versions are in `tools/README.rst`; `runs/README.rst` lists the runs.

## Release 1.1

Release 1.1 is commit 7ad71f5, tagged `v1.1`; its layouts are the clean build top-pr-06 (`make signoff` from a fresh clone with an empty build folder at commit 7cac382).
`signoff run --release` gives SIGNOFF PASS at `tceq_sc` (28 checks) and at `tceq_top` (30 checks): `runs/release-1.1-sc.txt`, `runs/release-1.1-top.txt`.
The tag stands in this repository only: it has no remote to push to.
The hand-off folder of that build is listed in `runs/handoff-03.rst`; its `MANIFEST.txt` says which files changed from 1.0.

What changed from release 1.0 (commit ac90e7c, tag `v1.0`):
1. The flow has an ECO stage at both levels, between detailed route and fill (`flow/eco/`, `flow/sc/eco.tcl`, `flow/top/eco.tcl`; floorplan document and integration notes). It takes an ECO list, times the routed database at SS and FF in both modes, and in mode `all` sizes and moves cells and runs the router's repair; mode `metal` refuses any change that needs a cell.
2. The top's layout is a metal-only change of 1.0's: a VDD strap on M5 along each edge of the tap store, 32 via stacks, 174 nets routed again (runs record eco-01). VDD drop 1.063% became 0.855% at TT.
3. The partition's layout is 1.0's: its final DEF and GDS equal 1.0's byte for byte (`make base-check`). The top rebuilt with an empty ECO list equals 1.0's top byte for byte; 1.1's top keeps its 37 front-end layers XOR-equal and every instance's master, place and orientation (`make metal-only-top`).
4. RTL, committed constraints and netlists are 1.0's. Of the hand-off (runs record handoff-03), the top's layout, parasitics and timing models changed, and so did the figures of its resolved constraint files (the clock arrivals at the ports, up to 0.4 ps); the top's netlist and abstract and every partition file equal 1.0's.
5. The benches are hardened: the gaps case compares taps at both levels, runs `limits` saturate the LMS accumulators at both levels, and register checks around the sign-off benches (`make registers`) kill four mutants that no port shows.

Release 1.0 is commit ac90e7c, tagged `v1.0` (layouts of top-pr-05; `runs/release-1.0-sc.txt`, `runs/release-1.0-top.txt`).

## State

The figures come from the clean build top-pr-06 (`runs/top-pr-06.rst`): `make signoff` at commit 7cac382 from a fresh clone with an empty build folder, whose whole sign-off runs are `runs/signoff-sc-04.txt` and `runs/signoff-top-04.txt` (layouts: partition DEF sha256 ec5c60af3aa3, equal to 1.0's; top DEF sha256 76b56c3bcac2).
Sign-off is the machine's `signoff` command; only SIGNOFF PASS is signed off.

**Signed off.** `make signoff` gives SIGNOFF PASS at `tceq_sc` (26 checks) and at `tceq_top` (28 checks), after the project's own scripts pass on the same layouts. `signoff/pending` is empty (removed).

| target (requirements) | limit | measured | corner, run |
|---|---|---|---|
| clock | 800 MHz, 3% setup uncertainty, 10 ps hold | partition setup +261.7 ps, hold +5.2 ps; top setup +269.7 ps, hold +4.7 ps (func +5.1 ps, shift +4.7 ps) | SS / FF with 5% OCV, signoff-sc-04, signoff-top-04 |
| flat timing across the hierarchy | setup and hold met | 56 of 56 items in func and shift at SS and FF; worst setup +250.8 ps at SS; worst hold +2.8 ps at FF (ports), +5.8 ps register to register | flat timing, top-pr-06 |
| throughput | 44.8 Gb/s per block | 44,800 Mb/s decoded | bench, signoff-top-04 |
| power | - | 155.53 mW per block, each partition counted at 10.08 mW | TT, workload activity, signoff-top-04 |
| ACS recursion | 1 core cycle | 1 core cycle (assertion in `sc_vit`) | benches and unit benches |
| sample to updated tap | at most 28 core cycles | 20 or 21 core cycles (assertion in `tceq_sc`) | partition unit bench, `make units` |
| partition size | about 28,000 instances | 22,418 synthesized cells, 24,638 placed instances at TAPS = 4, the largest FIR length allowed | signoff-sc-04 |
| top's own size | about 13,000 instances | 14,210 synthesized cells; 23,649 placed instances, 4,498 of them hold buffers | signoff-top-04, area report of top-pr-06, hold census of top-pr-05 |
| utilization, read at the floorplan (floorplan document, Utilization) | 58% partition, 52% top's own area | met at the floorplan: partition 57.9%, top 51.8%; over after it: after placement 58.6% and 53.7%, final 60.7% and 56.7% (open: the top's 4,498 hold buffers are 2.2 points; 54.5% without them) | stage logs and final DEFs, area report, top-pr-05 (1.1 places no cell anew) |
| channels between partitions | at most 12 um | 3.672 um | area report, top-pr-06 |
| insertion from the clk_dsp pin | 595 ps clk_dsp, 714 ps divided | clk_dsp 369.8 ps, clk_half 363.4 ps, clk_qtr 356.7 ps (latest register) | SS derated, clock report, top-pr-06 |
| skew | 100 ps in a domain and at crossing registers | 89.4 ps in clk_dsp; 90.1 ps clk_dsp to clk_half; 49.4 ps clk_dsp to clk_qtr | SS derated, func and shift, clock report, top-pr-06 |
| SLVT share | at most 28% of instances | 2.6% partition, 3.1% top | area report, top-pr-06 |
| static IR drop | 3% per rail: 1.8% partition, 1.2% top | partition 0.17%; top VDD 0.855% (5.98 mV at `u_sc5`'s supply pin), VSS 0.867% (6.07 mV at `u_sc1`) | TT, signoff-sc-04, signoff-top-04 |
| scan | chains inside each level, at most 2,000 flops | 36 chains, longest 1,378 flops; every chain shifts in simulation (37 of 37 items) | scan flush on the final netlists, top-pr-06 |
| crossing table | no negative slack | 36 of 36 checks met; worst hold +8.5 ps at FF (clk_dsp to the partitions' clk_half) | crossings, top-pr-06 |
| divider phase | phase held through reset and realignment | RTL 5 of 5 runs; final netlists of both levels 3 of 3 seeds each from random starts | `make divider-phase`, top-pr-06 |
| benches | - | partition: 100% lines and branches, mutants 28 of 30, control 19 of 20; top: 100% lines (785 of 785) and branches (318 of 318), mutants 28 of 30, control 20 of 20; the register checks kill partition 22 and control 97, top 3 and 28 | signoff-sc-04, signoff-top-04, `make registers` |

Closed:
1. Static drop of the top: 1.063% VDD (release 1.0) is 0.855% after the metal-only ECO of 1.1; VSS 0.867%. The floorplan document derives the straps (Supply ECO of release 1.1); runs record eco-01 has the cause and the drop map.
2. The flow has an ECO stage at both levels, with its refusals (`make test-eco-refuse`, in `make ci`; `test-eco-scene-refuse`), a repair test (`make test-eco-repair`: a buffer moved 58 um from its port is resized and every scene met), and the base and metal-only checks, all in `make signoff`.
3. The gaps case compares taps at both levels: the model counts its update delay in core cycles where the stream has gaps.
4. `top_hist.sv` line 107 is reached by the gaps run and `sc_lms.sv` line 64 by the `limits` runs, at both levels.
5. The partition's survivor 28 is killed by run `limits`; survivors 22 and control 97 of the partition and 3 and 28 of the top are killed by the register checks (`make registers`), which sign-off's design check cannot take into its bench.
6. Utilization is given at each stage, read at the floorplan (floorplan document, Utilization); the runs' reports stand in one folder a run.

Open:
1. Sign-off's mutant check still lists five survivors: partition 21, 22 and control 97, top 3 and 28, since it sees the ports only. Four are killed by the register checks; partition 21 (the tap write's phase qualifier, `tceq_sc.sv` line 137) has no effect on any register or port, by the proof in the specification (Mutants that no port shows), so the crossing's timing does not rest on it.
2. In metal-only mode the ECO stage fixes no timing by routing alone (layer or detour): it stops with the failing paths. The ECO of 1.1 missed nothing.
3. Releases 1.0 and 1.1 hold no spare cells: a functional change needs all layers (integration notes, Changes after hand-off).
4. Placed size: the partition holds 24,638 instances against the 28,000 estimate at TAPS = 4, the largest FIR length allowed, so the block is 7% under its estimate (220,753 instances against 237,000). The top's own 23,649 instances are 1.8 times the 13,000 estimate: 4,498 hold buffers, port buffers and the clock tree. Nothing was padded or cut.
5. Utilization grows past the targets after the floorplan: partition +2.7 points, top +4.7 points at the final layout; the top's 4,498 hold buffers take 334.2 um2 (2.2 points).
6. Hold buffers (finding R4): 4,498 on the final top. A 45 ps SRAM clock lead would spare 827 more but breaks the 100 ps skew, so it stays 30 ps (runs records top-pr-04 and top-pr-05).
7. Nominal skew 51.9 ps in clk_dsp and 52.3 ps clk_dsp to clk_half against the plan's 50 ps (the derated figures meet the requirements' 100 ps). Four partitions' clock pins stand up to 6.3 ps past the plan's 220 ps share at the tree's estimate.
8. Timing from the hand-off files alone reads setup below sign-off at SS, since the flow's extraction gives up to 7% more capacitance; output budgets in those files count as the router's timer does, up to 44 ps more pessimistic than sign-off at `scan_out[9]` (handoff-01).
9. The SRAM views are typical only; paths that touch them, and their power and drop, are estimates.
10. The top bench holds 12 runs, sign-off's limit: a later top run has to replace one.

RTL freeze: declared at commit 647de2c. Later RTL changes name the finding that calls for them (R1: commit 8a6e61c). Release 1.1 changes no RTL.

## Test command

```
make ci
```

It runs the lock comparison, the model's self-test and vector check, the unit benches, the register checks around both sign-off benches, the divider-phase check, the four-state start-up check, both levels' design, bench, coverage and mutants in sign-off, the partition through synthesis, floorplan, scan, power grid and placement with its equivalence proofs and placement checks, the ECO stage's refusals, early sign-off of both levels, and both floorplan checks.
`.ci/run` calls it.
The steps run side by side within 16 threads (`tests/ci.mk`): the flow lane (`ci-flow`, then `test-floorplan-top`, one target at a time on 8 cores) beside two other steps of at most 4 threads each; each of those prints its output in one piece when it ends.
From a clean checkout with an empty build folder, on this machine (15 cores) while other work loaded it: 18.0 min, against 31.0 min one step after another; CI aims at 20 min (run record ci-01).

## Build, sign off and hand off

1. Make `build/` a link to a folder of your own (it is not committed).
2. `make signoff`: both levels to GDS (with the ECO stage of each, `flow/sc/eco.list` and `flow/top/eco.list`), the project's scripts on the final layouts (the bases against release 1.0, the metal-only checks, the ECO tests, `make reports-sc reports`), then both whole sign-off runs, which record their figures in `runs/signoff.csv`. About 95 minutes on 8 threads (top-pr-06: 93 min).
3. `make release`: the release bars on both levels.
4. `make handoff`: the views of both levels with stand-alone constraints in `build/handoff/`, read back; `MANIFEST.txt` lists them and says which equal release 1.0's.
5. `make base-top base-check metal-only-top`: the top rebuilt from its routed database with an empty ECO list, both bases against release 1.0, and the top against its base in metal only (also in `make signoff`).

## Needed on the machine

1. `signoff` (the sign-off command of this machine), which alone signs off.
2. The synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD for pictures, Verilator, and the ASAP7 platform of the open flow in `$FLOW_HOME`.
3. Python 3 with NumPy, for the model.
4. A Python with the klayout module (`$PYTHON_EXE`), for the base-layer check of a metal-only change and the hand-off's read-back of the GDS.
