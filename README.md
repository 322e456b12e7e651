# Hartebeest-TCEQ

Hartebeest-TCEQ is an eight-subcarrier trellis-coded 4D equalizer and decoder for the hub receiver of a point-to-multipoint coherent DSP, in ASAP7 at 800 MHz.
Each subcarrier carries one leaf's 0.8 GBd dual-polarization 16QAM, trellis-coded at 7 bits per 4D symbol.
A partition `tceq_sc` (2x2 complex T/2 FIR, 4D subset metrics, 8-state radix-4 Viterbi decoder, delayed LMS on the 400 MHz clock) is hardened once and placed eight times in the top `tceq_top`, which holds the sample history and tap store in 17 SRAM macros, the 800-to-200 MHz gearbox, the dividers and the AHB-Lite register slave.

<img src="runs/top-pr-05-routed.png" width="320" alt="routed top: eight partitions in two rows around the SRAM spine, supply grid left out">

The documents are in `doc/`: the specification, the interface, the floorplan and clocking plan, the design review and the integration notes.
The tools and their versions are in `tools/README.rst`; `runs/README.rst` lists the runs.

## Release 1.0

Release 1.0 is commit ac90e7c, tagged `v1.0`; its layouts are the clean build top-pr-05.
`signoff run --release` (`make release`, the release bars, nothing open) gives SIGNOFF PASS at `tceq_sc` (28 checks) and at `tceq_top` (30 checks): `runs/release-1.0-sc.txt`, `runs/release-1.0-top.txt`.
The tag stands in this repository only: it has no remote to push to.
The hand-off folder of that build is listed in `runs/handoff-02.rst`.

## State

The figures come from the clean build top-pr-05 (`runs/top-pr-05.rst`): both levels built from an empty build folder, then `make signoff` at commit d542e9b, whose whole sign-off runs are `runs/signoff-sc-03.txt` and `runs/signoff-top-03.txt` (layouts: partition DEF sha256 ec5c60af3aa3, top DEF sha256 6dc22cc1ab05; no flow, constraint or RTL file changed after d9217f0).
Sign-off is the machine's `signoff` command; only SIGNOFF PASS is signed off.

**Signed off.** `make signoff` gives SIGNOFF PASS at `tceq_sc` (26 checks) and at `tceq_top` (28 checks), after the project's own scripts pass on the same layouts. `signoff/pending` is empty (removed).

| target (requirements) | limit | measured | corner, run |
|---|---|---|---|
| clock | 800 MHz, 3% setup uncertainty, 10 ps hold | partition setup +261.7 ps, hold +5.2 ps; top setup +270.0 ps, hold +5.0 ps (func +5.1 ps, shift +5.0 ps) | SS / FF with 5% OCV, signoff-sc-03, signoff-top-03 |
| flat timing across the hierarchy | setup and hold met | 56 of 56 items in func and shift at SS and FF; worst hold +3.7 ps at FF (ports), +5.8 ps register to register | flat timing, top-pr-05 |
| throughput | 44.8 Gb/s per block | 44,800 Mb/s decoded | bench, signoff-top-03 |
| power | - | 155.52 mW per block: 145.5 mW in macros as sign-off counts them (eight partitions at 10.08 mW each, 80.6 mW; the 17 SRAMs 64.9 mW) | TT, workload activity, signoff-top-03 |
| ACS recursion | 1 core cycle | 1 core cycle (assertion in `sc_vit`) | benches and unit benches |
| sample to updated tap | at most 28 core cycles | 20 or 21 core cycles (assertion in `tceq_sc`) | partition unit bench, `make units` |
| partition size | about 28,000 instances | 22,418 synthesized cells, 24,638 placed instances at TAPS = 4, the largest FIR length allowed | signoff-sc-03 |
| top's own size | about 13,000 instances | 14,210 synthesized cells; 23,649 placed instances, 4,498 of them hold buffers | signoff-top-03, area report and hold census of top-pr-05 |
| utilization | 58% partition, 52% top's own area | partition 60.7% final; top 53.7% after placement, 56.7% final | area report, top-pr-05 |
| channels between partitions | at most 12 um | 3.672 um | area report, top-pr-05 |
| insertion from the clk_dsp pin | 595 ps clk_dsp, 714 ps divided | clk_dsp 369.6 ps, clk_half 363.8 ps, clk_qtr 356.7 ps (latest register) | SS derated, clock report, top-pr-05 |
| skew | 100 ps in a domain and at crossing registers | 89.2 ps in clk_dsp; 89.8 ps clk_dsp to clk_half; 49.4 ps clk_dsp to clk_qtr | SS derated, func and shift, clock report, top-pr-05 |
| SLVT share | at most 28% of instances | 2.6% partition, 3.1% top | area report, top-pr-05 |
| static IR drop | 3% per rail: 1.8% partition, 1.2% top | partition 0.17%; top 1.063% VDD (7.44 mV at `load_slew2105`, west of the tap store), 0.867% VSS | TT, signoff-sc-03, signoff-top-03 |
| scan | chains inside each level, at most 2,000 flops | 36 chains, longest 1,378 flops; every chain shifts in simulation (37 of 37 items) | scan flush on the final netlists, top-pr-05 |
| crossing table | no negative slack | 36 of 36 checks met; worst hold +8.5 ps at FF (clk_dsp to the partitions' clk_half) | crossings, top-pr-05 |
| divider phase | phase held through reset and realignment | RTL 5 of 5 runs; final netlists of both levels 3 of 3 seeds each from random starts, 2.500 and 5.000 ns minimum periods | `make divider-phase`, top-pr-05 |
| benches | - | partition: 100% lines and branches, mutants 27 of 30, control 19 of 20; top: 99.7% lines, 99.1% branches, mutants 28 of 30, control 20 of 20 | signoff-sc-03, signoff-top-03 |

Closed:
1. Static drop of the top: was 1.67% VDD and 1.54% VSS; the grid was fixed at its causes (runs record top-pr-04): M7 at 5.4 um, M8 and M9 at 2.0 um on 6.48 um, the SRAMs' M5 at 1.08 um, and a via on every SRAM supply stripe. The floorplan document derives each size.
2. A transfer in the first two hclk cycles after `hresetn` now waits and completes (interface, Writes).
3. The divider-phase check runs on both levels' final netlists; `make signoff` runs the project's scripts; the tools' names stand only in `tools/`.
4. Hand-off views, stand-alone constraints and the integration notes: `make handoff` ran whole on the clean build and its read-back passed (runs records handoff-01 and handoff-02).

Open:
1. The top's VDD drop is 1.063% against 1.2% at one buffer west of the tap store's south-west corner (116.6, 114.8 um). Failing case: more power there. Fix: an M5 strap along the tap store's west edge, or a keep-out for large buffers at that corner.
2. Placed size: the partition holds 24,638 instances against the 28,000 estimate at TAPS = 4, the largest FIR length allowed, so the block is 7% under its estimate (220,753 instances against 237,000). The top's own 23,649 instances are 1.8 times the 13,000 estimate: 4,498 hold buffers, port buffers and the clock tree. Nothing was padded or cut.
3. Hold buffers (finding R4): 4,498 on the final top (about 4,924 on top-pr-02, 5,468 at global route before this work). The scan chains' order by clock branch took scan inputs from 1,516 to 414. A 45 ps SRAM clock lead would spare 827 more but breaks the 100 ps skew, so it stays 30 ps. The sample registers' branch and the divided branches' residue stay (runs records top-pr-04 and top-pr-05, Open).
4. Nominal skew 51.7 ps in clk_dsp and 52.1 ps clk_dsp to clk_half against the plan's 50 ps (the derated figures meet the requirements' 100 ps). Four partitions' clock pins stand up to 6.3 ps past the plan's 220 ps share at the tree's estimate.
5. Timing from the hand-off files alone reads setup 17.2 ps below sign-off at SS, since the flow's extraction gives up to 7% more capacitance; output budgets in those files count as the router's timer does, up to 44 ps more pessimistic than sign-off at `scan_out[9]`.
6. The SRAM views are typical only; paths that touch them, and their power and drop, are estimates.
7. Two mutants in `sc_vit.sv` (line 234) survive both benches; `top_hist.sv` line 107 and `sc_lms.sv` line 64 are never reached.
8. The gaps case compares no taps: the model counts its update delay in symbols.

RTL freeze: declared at commit 647de2c. Later RTL changes name the finding that calls for them (R1: commit 8a6e61c).

## Test command

```
make ci
```

It runs the lock comparison, the model's self-test and vector check, the unit benches, the divider-phase check, the four-state start-up check, both levels' design, bench, coverage and mutants in sign-off, the partition through synthesis, floorplan, scan, power grid and placement with its equivalence proofs and placement checks, early sign-off of both levels, and both floorplan checks.
`.ci/run` calls it.

## Build, sign off and hand off

1. Make `build/` a link to a folder of your own (it is not committed).
2. `make signoff`: both levels to GDS, the project's scripts on the final layouts (`make reports-sc reports`), then both whole sign-off runs, which record their figures in `runs/signoff.csv`. About 100 minutes on 8 threads (top-pr-05).
3. `make release`: the release bars on both levels.
4. `make handoff`: the views of both levels with stand-alone constraints in `build/handoff/`, read back; `MANIFEST.txt` lists them.

## Needed on the machine

1. `signoff` (the sign-off command of this machine), which alone signs off.
2. The synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD for pictures, Verilator, and the ASAP7 platform of the open flow in `$FLOW_HOME`.
3. Python 3 with NumPy, for the model.
