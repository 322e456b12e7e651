# Hartebeest-TCEQ

Hartebeest-TCEQ is an eight-subcarrier trellis-coded 4D equalizer and decoder for the hub receiver of a point-to-multipoint coherent DSP, in ASAP7 at 800 MHz.
Each subcarrier carries one leaf's 0.8 GBd dual-polarization 16QAM, trellis-coded at 7 bits per 4D symbol.
A partition `tceq_sc` (2x2 complex T/2 FIR, 4D subset metrics, 8-state radix-4 Viterbi decoder, delayed LMS on the 400 MHz clock) is hardened once and placed eight times in the top `tceq_top`, which holds the sample history and tap store in 17 SRAM macros, the 800-to-200 MHz gearbox, the dividers and the AHB-Lite register slave.

<img src="runs/top-pr-08-routed.png" width="320" alt="routed top of release 1.2: eight partitions in two rows around the SRAM spine, supply grid left out">

The documents are in `doc/`: the specification, the interface, the floorplan and clocking plan, the design review and the integration notes.
The tools and their versions are in `tools/README.rst`; `runs/README.rst` lists the runs.

## Releases

| release | commit | layouts | sign-off runs |
|---|---|---|---|
| 1.2 | 9002b72 | clean build top-pr-08 (`make signoff` at commit 6f6a599); partition DEF 4abe0cc19388, top DEF 8ff60bb512e6 | `runs/signoff-sc-05.txt`, `runs/signoff-top-05.txt`; release bars `runs/release-1.2-sc.txt`, `runs/release-1.2-top.txt` |
| 1.1 | 7ad71f5 | clean build top-pr-06 (commit 7cac382); partition DEF ec5c60af3aa3, top DEF 76b56c3bcac2 | `runs/signoff-sc-04.txt`, `runs/signoff-top-04.txt`; `runs/release-1.1-sc.txt`, `runs/release-1.1-top.txt` |
| 1.0 | ac90e7c | clean build top-pr-05 (commit d542e9b); partition DEF ec5c60af3aa3, top DEF 6dc22cc1ab05 | `runs/signoff-sc-03.txt`, `runs/signoff-top-03.txt`; `runs/release-1.0-sc.txt`, `runs/release-1.0-top.txt` |

Releases are named by commit; this repository has no remote, and a clone holds no tag.
To tag them in a clone: `git tag v1.2 9002b72`, `git tag v1.1 7ad71f5`, `git tag v1.0 ac90e7c`.
Each release rebuilds from its commit; the base and metal-only checks of 1.1 against 1.0 run from 7ad71f5.

## Release 1.2

Release 1.2 is a new all-layer base that turns 1.1's setup surplus into area and power, with spare cells at both levels.
`signoff run --release` gives SIGNOFF PASS at `tceq_sc` (28 checks) and at `tceq_top` (30 checks) on the clean build top-pr-08 (`runs/release-1.2-sc.txt`, `runs/release-1.2-top.txt`).
The hand-off of that build is listed in `runs/handoff-04.rst`; its `MANIFEST.txt` says which files changed from 1.1.

What changed from release 1.1:
1. Hold repair before routing repairs only the ends that miss, each to its margin: -15 ps after the tree, 0 ps at global route, and the routed repair without padding (runs records rec-01 and exp-01). The padding of narrowly met ends was the cause of most hold buffers.
2. Clock plan (floorplan document, Clock tree; reviewed, design review C1 to C6): the sample input registers are sinks of the spine tree, not of a delayed branch of their own; the dividers are fed from the spine tree's first buffer, not from the trunk's end.
3. The partition's clock gates stand at the middle of their loads and stay ICGx4 (LVT); the tree builder had sized 58 of 102 to ICGx8DC.
4. Power and area recovery after the tree keeps 150 ps of setup; the SRAMs' tied pins share 82 tie cells instead of 1,322.
5. Spare cells at both levels: 12 clusters (168 cells, 0.49% of cell area) in the partition, 8 clusters (112 cells, 0.38%) at the top, named `spare_*`, listed in the hand-off (integration notes, Changes after hand-off).
6. The top's release layout is its base: 1.1's two supply straps are left out, since their reroute left two shorts on the new base and the base meets the drop share without them (VDD 0.975%, runs record top-pr-07).
7. `make signoff` checks 1.2's own bases by sum and the metal-only checks run against them; `make ci` runs its steps side by side (18.0 min, runs record ci-01).
8. RTL, constraints and the benches are 1.1's.

## State

The figures come from the clean build top-pr-08 (`runs/top-pr-08.rst`): `make signoff` at commit 6f6a599 from a fresh clone with an empty build folder, whose whole sign-off runs are `runs/signoff-sc-05.txt` and `runs/signoff-top-05.txt` (layouts: partition DEF sha256 4abe0cc19388, top DEF 8ff60bb512e6, equal to the recorded base).
Sign-off is the machine's `signoff` command; only SIGNOFF PASS is signed off.

**Signed off.** `make signoff` gives SIGNOFF PASS at `tceq_sc` (26 checks) and at `tceq_top` (28 checks), after the project's own scripts pass on the same layouts. `signoff/pending` is empty (removed).

| target (requirements) | limit | measured | corner, run |
|---|---|---|---|
| clock | 800 MHz, 3% setup uncertainty, 10 ps hold | partition setup +190.0 ps, hold +3.9 ps; top setup +123.1 ps, hold +0.6 ps (func +3.3 ps, shift +0.6 ps) | SS / FF with 5% OCV, signoff-sc-05, signoff-top-05 |
| flat timing across the hierarchy | setup and hold met | 56 of 56 items in func and shift at SS and FF; worst setup +82.6 ps at SS (`scan_out[8]`); worst hold +3.0 ps at FF (ports), +5.1 ps register to register | flat timing, top-pr-08 |
| throughput | 44.8 Gb/s per block | 44,800 Mb/s decoded | bench, signoff-top-05 |
| power | - | 154.27 mW per block, each partition counted at 9.946 mW | TT, workload activity, signoff-top-05 |
| ACS recursion | 1 core cycle | 1 core cycle (assertion in `sc_vit`) | benches and unit benches |
| sample to updated tap | at most 28 core cycles | 20 or 21 core cycles (assertion in `tceq_sc`) | partition unit bench, `make units` |
| partition size | about 28,000 instances | 22,418 synthesized cells, 24,129 placed instances at TAPS = 4, the largest FIR length allowed, spare cells aside | area report, top-pr-08 |
| top's own size | about 13,000 instances | 14,202 synthesized cells; 20,026 placed instances, 1,859 of them hold buffers, spare cells aside | area report and hold census, top-pr-08 |
| chip size | about 237,000 instances | 213,058 (top and eight partitions, spare cells aside) | area report, top-pr-08 |
| channels between partitions | at most 12 um | 3.672 um | area report, top-pr-08 |
| insertion from the clk_dsp pin | 595 ps clk_dsp, 714 ps divided | clk_dsp 360.9 ps, clk_half 360.5 ps, clk_qtr 322.6 ps (latest register) | SS derated, clock report, top-pr-08 |
| skew | 100 ps in a domain and at crossing registers | 52.9 ps in clk_dsp; 89.6 ps clk_dsp to clk_half (at an SRAM clock pin; 52.9 ps between registers); 68.0 ps clk_dsp to clk_qtr | SS derated, func and shift, clock report, top-pr-08 |
| SLVT share | at most 28% of instances | 0.9% partition, 3.9% top | area report, top-pr-08 |
| static IR drop | 3% per rail: 1.8% partition, 1.2% top | partition 0.18%; top VDD 0.975% (6.82 mV at `clkbuf_leaf_5_clk_dsp_spine`), VSS 0.855% (5.99 mV at `u_sc1`) | TT, signoff-sc-05, signoff-top-05 |
| scan | chains inside each level, at most 2,000 flops | 36 chains; every chain shifts in simulation; spare flops outside the chains | scan flush on the final netlists, top-pr-08 |
| crossing table | no negative slack | 36 of 36 checks met; worst hold +5.3 ps at FF (clk_dsp to the partitions' clk_half, and back) | crossings, top-pr-08 |
| divider phase | phase held through reset and realignment | RTL 5 of 5 runs; final netlists of both levels 3 of 3 seeds each from random starts | `make divider-phase`, top-pr-08 |
| benches | - | partition: 100% lines and branches, mutants 28 of 30, control 19 of 20; top: 100% lines and branches, mutants 28 of 30, control 20 of 20; the register checks kill partition 22 and control 97, top 3 and 28 | signoff-sc-05, signoff-top-05, `make registers` |

Targets of release 1.2, beside release 1.1 (top-pr-06):

| target of release 1.2 | release 1.1 | release 1.2 | state |
|---|---|---|---|
| top hold buffers at most 1,500 | 4,498 | 1,859 (884 before register data, 505 of them for the 384 sample ports' hold; 148 scan; 86 SRAM inputs) | open after three attempts (exp-01 c and d, top-pr-07) |
| partition hold buffers at most 500 | 1,068 | 541 (498 before scan inputs) | open after three attempts (exp-01 b, c, g); 434 in exp-01 g, before the spare cells moved the placement |
| derated skew in clk_dsp at most 80 ps | 89.4 ps | 52.9 ps | met |
| derated skew clk_dsp to clk_half at crossing registers at most 80 ps | 90.1 ps | 52.9 ps between registers; 89.6 ps at SRAM clock pins | open at the SRAM pins (design review C1) |
| nominal skew at most 50 ps | 51.9 ps, 52.3 ps | 28.8 ps in clk_dsp; 59.0 ps clk_dsp to clk_half at SRAM pins | met in clk_dsp; open at the SRAM pins |
| insertion within 595 and 714 ps | 369.8, 363.4, 356.7 ps | 360.9, 360.5, 322.6 ps | met |
| crossing table with no negative slack | 36 of 36 | 36 of 36 | met |
| setup slack at SS at least 60 ps | +261.7 ps, +269.7 ps | +190.0 ps, +123.1 ps | met |
| partition utilization at most 60.0%, final, spare cells in | 60.7% | 60.0% | met |
| top's own utilization at most 55.0%, final, spare cells in | 56.7% | 55.3% | open (floorplan document, Utilization) |
| block power at most 150.0 mW | 155.53 mW | 154.27 mW | open: the SRAM clock pins take 35.50 mW (runs record rec-01) |
| partition power at most 9.6 mW | 10.08 mW | 9.946 mW | open after three attempts (exp-01 b, c to g) |
| spare cells, at most 1% of each level's cell area | none | 0.49% partition, 0.38% top | met |

Closed:
1. Hold repair without padding: hold buffers 4,498 to 1,859 at the top and 1,068 to 541 in the partition; the cause is in runs record rec-01.
2. Spare cells at both levels, outside the chains, listed in the hand-off; sign-off, equivalence, LVS and DRC pass with them (signoff-sc-05, signoff-top-05). The project's placement check and flat timing count the spare flops apart, since no clock reaches them.
3. Derated skew in clk_dsp 52.9 ps (from 89.4 ps): the sample input registers are on the spine tree.
4. The SRAMs' tied pins share 82 tie cells (from 1,322, 53.8 um2).
5. Partition utilization 60.0% at the final layout, spare cells in.
6. `make ci` takes 18.0 min (from 31.0), no step dropped (runs record ci-01).
7. Releases are named by commit (Releases above); `make base-check` holds 1.2's own layouts to their sums.
8. Two more draws of sign-off's DRC on both levels (runs record drc-01).

Open:
1. Top hold buffers 1,859 against 1,500 and partition 541 against 500 (three attempts each, exp-01 and top-pr-07). At the top, the sample ports' hold (505 buffers before register data, ends at `u_in.edge_data`) and the crossings through inverters (454 chains) remain; in the partition, 498 are before scan inputs, on shift paths whose neighbouring flops sit on different leaves of the tree.
2. Skew at the SRAM clock pins: 89.6 ps derated and 59.0 ps nominal between clk_dsp registers and SRAM clock pins, against this release's 80 and 50 ps (the requirements' 100 ps is met). The 30 ps SRAM lead (36 ps at the tree's estimate) causes it; a 20 ps lead is the next step, at the cost of hold cells at the SRAM inputs.
3. Top utilization 55.3% against 55.0% at the final layout (floorplan document, Utilization).
4. Power: block 154.27 mW against 150.0 mW, partition 9.946 mW against 9.6 mW. The SRAM clock pins take 35.50 mW of the top's own 47.70 mW and toggle on every clk_half cycle of the workload; cutting them needs a clock gate on the history SRAMs in the RTL, which this release keeps. In the partition the register clock pins take 3.44 mW of 9.95 mW.
5. The top's sign-off hold is +0.6 ps (shift, FF): the routed repair holds each end at its 8 ps margin and no further.
6. Sign-off's mutant check still lists five survivors: partition 21, 22 and control 97, top 3 and 28 (it sees the ports only); the register checks kill four, and partition 21 has no effect by the specification's proof (Mutants that no port shows).
7. The ECO stage fixes no timing by routing alone in metal-only mode, and does not yet rewire spare cells from its list.
8. Placed size: the block holds 213,058 instances against the 237,000 estimate at TAPS = 4, the largest FIR length allowed; the top's own 20,026 are 1.5 times the 13,000 estimate.
9. Partition clock pins can stand up to 6 ps past the plan's 220 ps share after routing (design review C5).
10. Timing from the hand-off files alone is more pessimistic than sign-off (integration notes); the SRAM views are typical only; the top bench holds 12 runs, sign-off's limit.

RTL freeze: declared at commit 647de2c. Later RTL changes name the finding that calls for them (R1: commit 8a6e61c). Releases 1.1 and 1.2 change no RTL.

## Test command

```
make ci
```

It runs the lock comparison, the model's self-test and vector check, the unit benches, the register checks around both sign-off benches, the divider-phase check, the four-state start-up check, both levels' design, bench, coverage and mutants in sign-off, the partition through synthesis, floorplan, scan, power grid and placement with its equivalence proofs and placement checks, the ECO stage's refusals, early sign-off of both levels, and both floorplan checks.
`.ci/run` calls it.
The steps run side by side within 16 threads (`tests/ci.mk`): the flow lane (`ci-flow`, then `test-floorplan-top`, one target at a time on 8 cores) beside two other steps of at most 4 threads each; each of those prints its output in one piece when it ends.
From a clean checkout with an empty build folder, on this machine (15 cores) while other work loaded it: 18.0 min, against 31.0 min one step after another; CI aims at 20 min (run record ci-01).
`.ci/run` with an empty HOME passed on a clean clone of commit 4f7730d in 19.1 min, beside the clean build top-pr-08.

## Build, sign off and hand off

1. Make `build/` a link to a folder of your own (it is not committed).
2. `make signoff`: both levels to GDS (with the ECO stage of each, `flow/sc/eco.list` and `flow/top/eco.list`, both empty in 1.2), the project's scripts on the final layouts (the bases against their recorded sums, the metal-only checks, the ECO and spare-cell tests, `make reports-sc reports`), then both whole sign-off runs, which record their figures in `runs/signoff.csv`. About 105 minutes on 8 threads (top-pr-08: 103.5 min).
3. `make release`: the release bars on both levels.
4. `make handoff`: the views of both levels with stand-alone constraints and the spare-cell listings in `build/handoff/`, read back; `MANIFEST.txt` lists them and says which equal release 1.1's.
5. `make base-top base-check metal-only-top`: the top rebuilt from its routed database with an empty ECO list, both bases against their recorded sums, and the top against its base in metal only (also in `make signoff`).
6. `make diagnosis`: hold buffers by class with their clock paths, power by group and area by kind on the final layouts and sign-off's folders (runs record rec-01).

## Needed on the machine

1. `signoff` (the sign-off command of this machine), which alone signs off.
2. The synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD for pictures, Verilator, and the ASAP7 platform of the open flow in `$FLOW_HOME`.
3. Python 3 with NumPy, for the model.
4. A Python with the klayout module (`$PYTHON_EXE`), for the base-layer check of a metal-only change and the hand-off's read-back of the GDS.
