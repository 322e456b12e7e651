# Hartebeest-TCEQ

Hartebeest-TCEQ is an eight-subcarrier trellis-coded 4D equalizer and decoder for the hub receiver of a point-to-multipoint coherent DSP, in ASAP7 at 800 MHz.
Each subcarrier carries one leaf's 0.8 GBd dual-polarization 16QAM, trellis-coded at 7 bits per 4D symbol.
A partition `tceq_sc` (2x2 complex T/2 FIR, 4D subset metrics, 8-state radix-4 Viterbi decoder, delayed LMS on the 400 MHz clock) is hardened once and placed eight times in the top `tceq_top`, which holds the sample history and tap store in 17 SRAM macros, the 800-to-200 MHz gearbox, the dividers and the AHB-Lite register slave.

<img src="runs/top-pr-08-routed.png" width="320" alt="routed top of releases 1.2 and 1.3: eight partitions in two rows around the SRAM spine, supply grid left out"> <img src="runs/eco-02-spares.png" width="240" alt="release 1.3's ECO in the partition: the two used spare cells and the changed nets, signal wiring hidden">

The documents are in `doc/`: the specification, the interface, the floorplan and clocking plan, the design review and the integration notes.
The tools and their versions are in `tools/README.rst`; `runs/README.rst` lists the runs.

## Releases

| release | commit | layouts | sign-off runs |
|---|---|---|---|
| 1.3 | dc63140 | clean build top-pr-09 (`make signoff` at commit b50fa28): 1.2's bases rebuilt to their sums, the partition ECO'd in metal only (DEF 31088fe53a45), the top's DEF 1.2's (8ff60bb512e6) with the new partition in its GDS | `runs/signoff-sc-06.txt`, `runs/signoff-top-06.txt`; release bars `runs/release-1.3-sc.txt`, `runs/release-1.3-top.txt` |
| 1.2 | 9002b72 | clean build top-pr-08 (`make signoff` at commit 6f6a599); partition DEF 4abe0cc19388, top DEF 8ff60bb512e6 | `runs/signoff-sc-05.txt`, `runs/signoff-top-05.txt`; release bars `runs/release-1.2-sc.txt`, `runs/release-1.2-top.txt` |
| 1.1 | 7ad71f5 | clean build top-pr-06 (commit 7cac382); partition DEF ec5c60af3aa3, top DEF 76b56c3bcac2 | `runs/signoff-sc-04.txt`, `runs/signoff-top-04.txt`; `runs/release-1.1-sc.txt`, `runs/release-1.1-top.txt` |
| 1.0 | ac90e7c | clean build top-pr-05 (commit d542e9b); partition DEF ec5c60af3aa3, top DEF 6dc22cc1ab05 | `runs/signoff-sc-03.txt`, `runs/signoff-top-03.txt`; `runs/release-1.0-sc.txt`, `runs/release-1.0-top.txt` |

Releases are named by commit; this repository has no remote, and a clone holds no tag.
To tag them in a clone: `git tag v1.3 dc63140`, `git tag v1.2 9002b72`, `git tag v1.1 7ad71f5`, `git tag v1.0 ac90e7c`.
Each release rebuilds from its commit: 1.2 from 9002b72 (`make signoff` there signs off 1.2's configurations), 1.1 from 7ad71f5.
Release 1.2's configurations, `signoff/tceq_sc.toml` and `signoff/tceq_top.toml`, stay runnable on the bases (`make signoff-sc signoff-top`) and are 1.2's record.

## Release 1.3

Release 1.3 makes one functional change as a metal-only ECO of release 1.2's routed partition: a save of an adapting subcarrier holds one consistent set of taps, so software no longer freezes a subcarrier to save it (specification, Tap save and restore).
`signoff run --release` gives SIGNOFF PASS at `tceq_sc_eco1` (30 checks) and at `tceq_top_eco1` (31 checks) on the clean build top-pr-09 (`runs/release-1.3-sc.txt`, `runs/release-1.3-top.txt`).
The hand-off of that build is listed in `runs/handoff-05.rst`; its `MANIFEST.txt` says which files changed from 1.2.

What changed from release 1.2, and why:
1. The change: the partition drops the LMS update at every clk_half edge of a save's beats, as `cfg_freeze` drops it, so every beat holds the taps at the save's first edge. 1.2's beats each held the taps at their own edge, and a save of an adapting subcarrier mixed up to three updates. No port, register or command changes (interface, Requests that meet, items 4 and 5; integration notes, Changes after hand-off).
2. It was reviewed before any netlist work, cycle by cycle (design review E1 to E6); the specification and the patch's assertions follow the findings.
3. `rtl/`, `tb/` and the flow's stages stay 1.2's, and `make` rebuilds 1.2's layouts from them, held to their sums by `make base-check`. The RTL, model and bench change is `eco/eco1.patch`, which `make eco1-source` applies to a copy in `build/eco1/src`.
4. The layout change is the ECO stage on 1.2's signed-off partition with `eco/eco1.sc.list`: one NAND2 and one NOR2 spare (`spare_9_nand1`, `spare_9_nor1`), chosen by query as the free spares nearest to the logic they join, 7 nets routed again, no cell added, removed, resized or moved (runs record eco-02). The ECO stage now rewires spares from its list and refuses a change that no free spare serves.
5. The top's own layout is 1.2's byte for byte; its GDS holds the new partition in its eight places.
6. Sign-off configurations of the ECO, `signoff/tceq_sc_eco1.toml` and `signoff/tceq_top_eco1.toml`, with the same locked limits, a `[frozen]` table each and the ECO's own goals; settings common with 1.2's stand in `signoff/tceq_sc.common.toml` and `signoff/tceq_top.common.toml`. The project's own metal-only checks are retired, since the frozen check judges the same (design review G4).
7. The bench run `save_adapt` (partition bench, patched copy) saves an adapting subcarrier eight times under traffic and checks every beat against the model's taps at the save's first edge and the decisions after it; it fails on 1.2's RTL (`make test-eco1-bench`), and three faults of the change, planted in the patch, fail it in sign-off.

## Release 1.2

Release 1.2 is a new all-layer base that turns 1.1's setup surplus into area and power, with spare cells at both levels; its layouts are release 1.3's base.
`signoff run --release` gave SIGNOFF PASS at `tceq_sc` (28 checks) and at `tceq_top` (30 checks) on the clean build top-pr-08 (`runs/release-1.2-sc.txt`, `runs/release-1.2-top.txt`); its hand-off is `runs/handoff-04.rst`.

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

The figures come from the clean build top-pr-09 (`runs/top-pr-09.rst`): `make signoff` at commit b50fa28 from a fresh clone with an empty build folder, 98 min, whose whole sign-off runs are `runs/signoff-sc-06.txt` and `runs/signoff-top-06.txt` (layouts: ECO'd partition DEF sha256 31088fe53a45, top DEF 8ff60bb512e6; the bases equal to their recorded sums). Later commits change documents, records, CI and the ECO picture's make target only.
Sign-off is the machine's `signoff` command; only SIGNOFF PASS is signed off.

**Signed off.** `make signoff` gives SIGNOFF PASS at `tceq_sc_eco1` (28 checks) and at `tceq_top_eco1` (29 checks), after the project's own scripts pass on the same layouts. `signoff/pending` is empty (removed).

| target (requirements) | limit | measured | corner, run |
|---|---|---|---|
| clock | 800 MHz, 3% setup uncertainty, 10 ps hold | partition setup +190.0 ps, hold +3.9 ps; top setup +123.1 ps, hold +0.6 ps | SS / FF with 5% OCV, signoff-sc-06, signoff-top-06 |
| flat timing across the hierarchy | setup and hold met | 56 of 56 items in func and shift at SS and FF; worst setup +83.4 ps at SS (`scan_out[8]`); worst hold +3.4 ps at FF (ports), +5.1 ps register to register | flat timing, top-pr-09 |
| throughput | 44.8 Gb/s per block | 44,800 Mb/s decoded | bench, signoff-top-06 |
| power | - | 154.27 mW per block, each partition counted at 9.946 mW | TT, workload activity, signoff-top-06 |
| ACS recursion | 1 core cycle | 1 core cycle (assertion in `sc_vit`) | benches and unit benches |
| sample to updated tap | at most 28 core cycles | 20 or 21 core cycles (assertion in `tceq_sc`) | partition unit bench, `make units` |
| partition size | about 28,000 instances | 22,418 synthesized cells (the patched copy 22,407), 24,129 placed instances at TAPS = 4, the largest FIR length allowed, spare cells aside | area report, top-pr-09 |
| top's own size | about 13,000 instances | 14,202 synthesized cells; 20,026 placed instances, 1,859 of them hold buffers, spare cells aside | area report, top-pr-09; hold census, top-pr-08 |
| chip size | about 237,000 instances | 213,058 (top and eight partitions, spare cells aside) | area report, top-pr-09 |
| utilization | 58% partition, 52% top's own area | at the floorplan, where the outline is sized from them: 57.9% and 51.8%, met; final: 60.0% (over by 2.0 points) and 55.3% (over by 3.3 points), from placement repair, the clock tree and hold buffers (floorplan document, Utilization) | floorplan stage logs, top-pr-08; area report, top-pr-09 |
| channels between partitions | at most 12 um | 3.672 um | area report, top-pr-09 |
| insertion from the clk_dsp pin | 595 ps clk_dsp, 714 ps divided | clk_dsp 360.9 ps, clk_half 360.5 ps, clk_qtr 322.6 ps (latest register) | SS derated, clock report, top-pr-09 |
| skew | 100 ps in a domain and at crossing registers | 53.0 ps in clk_dsp; 89.6 ps clk_dsp to clk_half (at an SRAM clock pin; 52.9 ps between registers); 68.0 ps clk_dsp to clk_qtr | SS derated, func and shift, clock report, top-pr-09 |
| SLVT share | at most 28% of instances | 0.9% partition, 3.9% top | area report, top-pr-09 |
| static IR drop | 3% per rail: 1.8% partition, 1.2% top | partition 0.18%; top VDD 0.975% (6.82 mV at `clkbuf_leaf_5_clk_dsp_spine`), VSS 0.855% (5.99 mV at `u_sc1`) | TT, signoff-sc-06, signoff-top-06 |
| scan | chains inside each level, at most 2,000 flops | 36 chains; every chain shifts in simulation; spare flops outside the chains | scan flush on the final netlists, top-pr-09 |
| crossing table | no negative slack | 36 of 36 checks met; worst hold +5.3 ps at FF (clk_dsp to the partitions' clk_half, and back) | crossings, top-pr-09 |
| divider phase | phase held through reset and realignment | RTL 5 of 5 runs; final netlists of both levels 3 of 3 seeds each from random starts | `make divider-phase`, top-pr-09 |
| benches | - | partition (patched copy, 6 runs with `save_adapt`): 100% lines and branches, mutants 28 of 30, control 19 of 20, faults of the change 3 of 3; top: 100% lines and branches, mutants 28 of 30, control 20 of 20; the register checks kill partition 22 and control 97, top 3 and 28 | signoff-sc-06, signoff-top-06, `make registers` |

Targets of the ECO (release 1.3), from its configurations and top-pr-09:

| target of the ECO | measured | state |
|---|---|---|
| sign-off's `cells_added`, `cells_removed`, `cells_resized`, `cells_moved` 0 | partition 0, 0, 0, 0 (`nets_rerouted` 7); top 0, 0, 0 from its netlist, and its DEF equal to 1.2's (`make eco1-top-same`) | met; the top's `cells_moved` is not a sign-off figure (Open, item 11) |
| `[frozen]`: pins, pin order, outline, placement and base layers of 1.2's partition | 5 of 5 | met |
| `[frozen]`: the top's ports, netlist, clock tree and logic | 4 of 4 | met |
| setup and hold at SS and FF in func and shift | partition +190.0 / +3.9 ps; top +123.1 / +0.6 ps; through the two spares +390.3 ps setup (SS), +19.6 ps hold (FF); the new path from the top's `u_tapctl.tap_cmd_save[7]` into `u_sc7/tap_cmd_save` is now the top's worst register setup, +205.1 ps (handoff-05) | met |
| spares used, named in the hand-off, with the count left by kind | 2 used; nand 23 and nor 23 of 24 left, every other kind all free | met |
| the new run fails on 1.2's RTL and passes on the patch | fails (29 beats unlike the model's), passes (8 saves, 32 beats) | met |
| equivalence of the ECO'd netlist with the changed RTL | sign-off's equiv 5 of 5; the project's proofs both equivalent | met |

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
1. The tap-save change: specified, reviewed (E1 to E6), patched in `eco/`, and made in metal only through two spare cells of 1.2's routed partition, with SIGNOFF PASS on both ECO configurations from one clean build.
2. The ECO stage rewires spare cells from its list (`net`, `gate`, `loads`), chooses each spare by query, routes only the changed nets and refuses a list that no free spare serves (`make test-eco-refuse`: 7 refused).
3. `[frozen]` tables in sign-off (G4): the partition 5 of 5, the top 4 of 4; the project's metal-only checks are retired; `base-check` stays.
4. The requirements' utilization targets have a row in the table above (G5).
5. From 1.2: hold repair without padding, spare cells at both levels, derated skew in clk_dsp 53.0 ps, shared tie cells, partition utilization 60.0% against 1.2's own target of 60.0%, releases named by commit, two more DRC draws.

Open (release 1.2's items stand, with 1.2's figures, since 1.3 changes no cell):
1. Top hold buffers 1,859 against 1,500 and partition 541 against 500 (three attempts each, exp-01 and top-pr-07). At the top, the sample ports' hold (505 buffers before register data, ends at `u_in.edge_data`) and the crossings through inverters (454 chains) remain; in the partition, 498 are before scan inputs, on shift paths whose neighbouring flops sit on different leaves of the tree.
2. Skew at the SRAM clock pins: 89.6 ps derated and 59.0 ps nominal between clk_dsp registers and SRAM clock pins, against this release's 80 and 50 ps (the requirements' 100 ps is met). The 30 ps SRAM lead (36 ps at the tree's estimate) causes it; a 20 ps lead is the next step, at the cost of hold cells at the SRAM inputs.
3. Top utilization 55.3% against 55.0% at the final layout (floorplan document, Utilization).
4. Power: block 154.27 mW against 150.0 mW, partition 9.946 mW against 9.6 mW. The SRAM clock pins take 35.50 mW of the top's own 47.70 mW and toggle on every clk_half cycle of the workload; cutting them needs a clock gate on the history SRAMs in the RTL, which this release keeps. In the partition the register clock pins take 3.44 mW of 9.95 mW.
5. The top's sign-off hold is +0.6 ps (shift, FF): the routed repair holds each end at its 8 ps margin and no further.
6. Sign-off's mutant check still lists five survivors: partition 21, 22 and control 97, top 3 and 28 (it sees the ports only); the register checks kill four, and partition 21 has no effect by the specification's proof (Mutants that no port shows).
7. The ECO stage fixes no timing by routing alone in metal-only mode. It does not stitch a spare flop into a scan chain, so a change that needs a flop is refused. Its retry after a router stop on a pin without access (DRT-1231) was never needed and is unexercised.
8. Placed size: the block holds 213,058 instances against the 237,000 estimate at TAPS = 4, the largest FIR length allowed; the top's own 20,026 are 1.5 times the 13,000 estimate.
9. Partition clock pins can stand up to 6 ps past the plan's 220 ps share after routing (design review C5).
10. Timing from the hand-off files alone is more pessimistic than sign-off (integration notes); the SRAM views are typical only; the top bench holds 12 runs, sign-off's limit.
11. The frozen check refuses a start layout equal to the final one ("frozen.start is the final layout itself"), and the top's own layout is 1.2's byte for byte. The top's `[frozen]` table therefore starts from 1.2's top netlist (ports, netlist, clock tree, logic), and `make eco1-top-same` (the DEF equal to the base's, seen to refuse a moved cell) stands in for its placement, pins, outline and base layers; `cells_moved` is no figure of that run.
12. No kept bench run resets the partition during a save (design review E4). A trial on the patched copy (not kept) reset it at 13 offsets around a save's first edge and found the specification's statement to hold; it needed internal signals, and a kept run would observe the ports only.
13. The change was seen by sign-off's random mutant draw only under other seeds (seed 4 drew `save_window` stuck at 0, which `save_adapt` kills); the three faults of the change in `signoff/tceq_sc_eco1.toml` are the standing test of the changed lines.
14. The flow's hold repair runs with the SS and FF corners loaded; sign-off's notes on closing (`signoff help closing`) say that a divided clock then gets the slow corner's latency at FF, so the flow repairs hold misses that sign-off, one corner at a time, does not see. This is a likely share of the hold buffers of item 1, for the next all-layer base; a metal-only release cannot remove cells.

RTL freeze: declared at commit 647de2c. Later RTL changes name the finding that calls for them (R1: commit 8a6e61c). Releases 1.1 and 1.2 change no RTL; release 1.3's RTL change is `eco/eco1.patch`, applied to a copy.

## Test command

```
make ci
```

It runs the lock comparison, the model's self-test and vector check, the unit benches, the register checks around both sign-off benches, the divider-phase check, the four-state start-up check, both levels' design, bench, coverage and mutants in sign-off, the same for release 1.3's partition configuration with the new run against release 1.2's RTL (`function-sc-eco1`: `make eco1-source`, then `make test-eco1-bench`), the partition through synthesis, floorplan, scan, power grid and placement with its equivalence proofs and placement checks, the ECO stage's refusals, early sign-off of both levels, and both floorplan checks.
`.ci/run` calls it.
The steps run side by side within 16 threads (`tests/ci.mk`): the flow lane (`ci-flow`, then `test-floorplan-top`, one target at a time on 8 cores) beside two other steps of at most 4 threads each; each of those prints its output in one piece when it ends.
From a clean clone of commit 421f245 with an empty build folder and an empty HOME, `.ci/run` passed in 18.5 min on this machine (15 cores), with release 1.3's step in; CI aims at 20 min (runs record ci-02; release 1.2's 18.0 min in ci-01).

## Build, sign off and hand off

1. Make `build/` a link to a folder of your own (it is not committed).
2. `make signoff`: release 1.2's layouts of both levels (with their ECO stages, `flow/sc/eco.list` and `flow/top/eco.list`, both empty) and the top's base; the ECO (`flow/eco1.mk`: the patched copy, its synthesis, the ECO stage on the partition with `eco/eco1.sc.list`, its final layout and views, the top's final layout with the new partition); the project's scripts (the bases against their recorded sums, `eco1-top-same`, the ECO'd partition's equivalence, the ECO and spare-cell tests, `test-eco1-bench`, `make reports-eco1`); then the whole sign-off runs of `tceq_sc_eco1` and `tceq_top_eco1`, which record their figures in `runs/signoff.csv`. About 100 minutes on 8 threads (top-pr-09: 98 min).
3. `make release`: the release bars on both ECO configurations.
4. `make handoff`: the views of both levels of release 1.3 with stand-alone constraints and the spare-cell listings in `build/handoff/`, read back; `MANIFEST.txt` lists them and says which equal release 1.2's. `make handoff-timing` times each level from those files alone.
5. `make signoff-sc signoff-top`: release 1.2's configurations on the bases.
6. `make eco1-logic-diff`, `make picture-eco1`: the ECO's logic difference and its picture (runs record eco-02).
7. `make diagnosis`: hold buffers by class with their clock paths, power by group and area by kind on the base layouts and sign-off's folders (runs record rec-01).

## Needed on the machine

1. `signoff` (the sign-off command of this machine), which alone signs off.
2. The synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD for pictures, Verilator, and the ASAP7 platform of the open flow in `$FLOW_HOME`.
3. Python 3 with NumPy, for the model.
4. A Python with the klayout module (`$PYTHON_EXE`), for the hand-off's read-back of the GDS.
5. `patch`, to apply `eco/eco1.patch` to the copy.
