# Hartebeest-TCEQ

Hartebeest-TCEQ is an eight-subcarrier trellis-coded 4D equalizer and decoder for the hub receiver of a point-to-multipoint coherent DSP, in ASAP7 at 800 MHz; release 1.4 is its 900 MHz speed grade g900 (clk_dsp at 1.110 ns).
Each subcarrier carries one leaf's 0.8 GBd dual-polarization 16QAM, trellis-coded at 7 bits per 4D symbol.
A partition `tceq_sc` (2x2 complex T/2 FIR, 4D subset metrics, 8-state radix-4 Viterbi decoder, delayed LMS on the 400 MHz clock) is hardened once and placed eight times in the top `tceq_top`, which holds the sample history and tap store in 17 SRAM macros, the 800-to-200 MHz gearbox, the dividers and the AHB-Lite register slave.

<img src="runs/top-pr-10-top.png" width="320" alt="routed top of release 1.4 at 900 MHz: eight partitions in two rows around the SRAM spine, supply grid left out"> <img src="runs/top-pr-10-sc.png" width="150" alt="routed partition of release 1.4">

The documents are in `doc/`: the specification, the interface, the floorplan and clocking plan, the design review and the integration notes.
The tools and their versions are in `tools/README.rst`; `runs/README.rst` lists the runs.

## Releases

| release | commit | layouts | sign-off runs |
|---|---|---|---|
| 1.4 | c25ccf1 | clean build top-pr-10 (`make signoff` at commit 824b260): the speed grade g900, both levels new at 1.110 ns; partition DEF 600f74964d47, top DEF 708cdb6487aa | `runs/signoff-sc-07.txt`, `runs/signoff-top-07.txt`; release bars `runs/release-1.4-sc.txt`, `runs/release-1.4-top.txt` |
| 1.3 | dc63140 | clean build top-pr-09 (`make signoff` at commit b50fa28): 1.2's bases rebuilt to their sums, the partition ECO'd in metal only (DEF 31088fe53a45), the top's DEF 1.2's (8ff60bb512e6) with the new partition in its GDS | `runs/signoff-sc-06.txt`, `runs/signoff-top-06.txt`; release bars `runs/release-1.3-sc.txt`, `runs/release-1.3-top.txt` |
| 1.2 | 9002b72 | clean build top-pr-08 (`make signoff` at commit 6f6a599); partition DEF 4abe0cc19388, top DEF 8ff60bb512e6 | `runs/signoff-sc-05.txt`, `runs/signoff-top-05.txt`; release bars `runs/release-1.2-sc.txt`, `runs/release-1.2-top.txt` |
| 1.1 | 7ad71f5 | clean build top-pr-06 (commit 7cac382); partition DEF ec5c60af3aa3, top DEF 76b56c3bcac2 | `runs/signoff-sc-04.txt`, `runs/signoff-top-04.txt`; `runs/release-1.1-sc.txt`, `runs/release-1.1-top.txt` |
| 1.0 | ac90e7c | clean build top-pr-05 (commit d542e9b); partition DEF ec5c60af3aa3, top DEF 6dc22cc1ab05 | `runs/signoff-sc-03.txt`, `runs/signoff-top-03.txt`; `runs/release-1.0-sc.txt`, `runs/release-1.0-top.txt` |

Releases are named by commit; this repository has no remote, and a clone holds no tag.
To tag them in a clone: `git tag v1.4 c25ccf1`, `git tag v1.3 dc63140`, `git tag v1.2 9002b72`, `git tag v1.1 7ad71f5`, `git tag v1.0 ac90e7c`.

How each release is rebuilt:
1. 1.4: `make signoff`, then `make release` and `make handoff`, at its commit or later (the grade builds in `build/g900`).
2. 1.3: at its commit dc63140, `make signoff`. On later commits its sequence stays in the Makefile (`make signoff-release13`, `make release-1.3`) and its configurations stay runnable on such a build; it was not rebuilt from a later commit (Open, item 12).
3. 1.2 from 9002b72, 1.1 from 7ad71f5, 1.0 from ac90e7c; release 1.2's configurations, `signoff/tceq_sc.toml` and `signoff/tceq_top.toml`, stay runnable on its layouts (`make signoff-sc signoff-top`).

## Release 1.4

Release 1.4 is a faster grade of release 1.3: its function at a core period of 1.110 ns (900.9 MHz), leaves at 0.9 GBd, 50.4 Gb/s decoded per block, with release 1.3's outlines, pins and ports, so that it drops into the same chip floorplan. It is a new all-layer implementation of both levels (specification, Speed grades; floorplan document, Speed grade g900; integration notes, Speed grade g900).
`make signoff` on the clean build top-pr-10 gives SIGNOFF PASS at `tceq_sc_g900` (28 checks) and `tceq_top_g900` (29 checks); `make release` (`signoff run --release`) on the same layouts in the working checkout gives SIGNOFF PASS at `tceq_sc_g900` (30 checks) and `tceq_top_g900` (31 checks), lock and record passing (`runs/release-1.4-sc.txt`, `runs/release-1.4-top.txt`); its hand-off is `runs/handoff-06.rst`.

What changed from release 1.3, and why:
1. The period is one make variable of the grade (`G900_PERIOD_PS` in `grade/g900.vars.mk`), carried to synthesis, the layout stages, the views, the benches (`+period_ns=1.11`) and sign-off (`[[mode]] vars`). The func constraints take it from `TCEQ_DSP_PERIOD_PS` and keep setup uncertainty at 37.5, 75 and 150 ps, the locked limits' figures, which exceed 3% of the grade's periods. `make GRADE=g900 TARGET` builds any level target of the grade in `build/g900`; without `GRADE` the targets build release 1.2's base as before.
2. 1.110 ns, not 1.111 ns: the benches make `clk_dsp` from half the period at 1 ps, so 1.111 ns ran at 1.112 ns and decoded 50,360 Mb/s, under the grade's 50,400 (design review S2).
3. Function: release 1.3's patched copy (`eco/eco1.patch`, unchanged), then `grade/g900.patch`, which adds the partition bench run `save_reset` and no RTL (design review K1). No path needed an RTL change.
4. Flow: synthesis at the grade's period; the power recovery after the tree keeps 100 ps of setup (150 ps at 1.25 ns); the partition's core fixed to release 1.3's (`sc_core_size`); the top's pins placed from release 1.3's pin and outline table (`plan(pins_table)`, `signoff/frozen/tceq_top_release13.txt`), since the pins stage had moved 689 of them with the new netlist; the top's ECO stage in mode all (`grade/g900.top.list`).
5. Hold repair (design review K2): measured first, the trap of sign-off's notes does not act in this flow (FF misses after the tree's repair are equal with FF alone and with both corners loaded). Hold at FF alone in stages of its own (`flow/sc/hold.tcl`, `flow/top/hold.tcl`) was tried and added 14 hold buffers in the partition and 635 at the top, so the grade keeps the combined sessions (runs record g900-03). With release 1.3's pins and the grade's flow the top has 1,376 hold buffers (1.2: 1,859) and the partition 371 (541).
6. Plan before layout: release 1.3's layouts timed at 1.110 ns (runs record g900-01: flat timing -0.6 ps at `scan_out[8]`, every other path met), restated clock budgets, the power margin, reviewed by a review with no part in the plan (design review S1 to S9).
7. Sign-off configurations `signoff/tceq_sc_g900.toml` and `signoff/tceq_top_g900.toml`, each with its level's locked limits, the grade's modes and port budgets, a `[frozen]` table that starts from release 1.3's layout and keeps pins, pin order and outline (partition) or ports, pins and outline (top), and the grade's goals. The start is built in `build/frozen` (`make frozen-starts`, `grade/frozen_start.py`): release 1.3's die, rows and pins from its committed pin and outline table (`signoff/frozen/LEVEL_release13.txt`, generated by `grade/frozen_table.py` from release 1.3's final DEF, whose sha256 it records), with the components of the level's own final DEF, since the frozen check reads the start as a netlist and fails on one with no cell; `make test-frozen-start` shows both starts pass and a pin moved by 0.1 um fail. The settings shared by every release moved into `signoff/*.common.toml`; 1.2 and 1.3's modes and budgets at 1.25 ns into `signoff/*.modes.toml`.
8. `make signoff`, `make release` and `make handoff` are now release 1.4's; the hand-off's `MANIFEST.txt` compares with release 1.3's hand-off (`flow/handoff/release-1.3.sums`) and states the drop-in: both abstracts keep release 1.3's outline and every signal pin of its table (`flow/handoff/dropin.py`, refusals in `make test-dropin`). In the hand-off of top-pr-10 (`runs/handoff-06.rst`) both abstracts, `tceq_sc.lef` and `tceq_top.lef`, are release 1.3's byte for byte; the other 27 files changed.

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

The figures come from the clean build top-pr-10 (`runs/top-pr-10.rst`): `make signoff` at commit 824b260 from a fresh clone with an empty build folder, 59 min, whose whole sign-off runs are `runs/signoff-sc-07.txt` and `runs/signoff-top-07.txt` (layouts: partition DEF sha256 600f74964d47, top DEF 708cdb6487aa). Release 1.3's column is its clean build top-pr-09 at 1.25 ns. Later commits change documents, records and CI only.
Sign-off is the machine's `signoff` command; only SIGNOFF PASS is signed off.

**Signed off.** `make signoff` gives SIGNOFF PASS at `tceq_sc_g900` (28 checks) and at `tceq_top_g900` (29 checks), after the project's own scripts pass on the same layouts. `signoff/pending` is empty (removed).

| target (requirements) | limit | release 1.4 at 1.110 ns (top-pr-10) | release 1.3 at 1.25 ns (top-pr-09) | corner, run |
|---|---|---|---|---|
| clock | 900 MHz grade (800 MHz base), setup uncertainty at least 37.5, 75, 150 and 120 ps, 10 ps hold | partition setup +130.7 ps, hold +4.3 ps; top setup +153.1 ps, hold +6.3 ps | partition +190.0 / +3.9 ps; top +123.1 / +0.6 ps | SS / FF with 5% OCV, signoff-sc-07, signoff-top-07 |
| flat timing across the hierarchy | setup and hold met | 56 of 56 items in func and shift at SS and FF; worst setup +121.3 ps at SS (clk_dsp), +123.9 ps register to register; worst hold +5.0 ps at FF | 56 of 56; +83.4 ps (`scan_out[8]`); +3.4 ps | flat timing, top-pr-10 |
| throughput | 50.4 Gb/s per block at the grade (44.8 at the base) | 50,450 Mb/s decoded | 44,800 Mb/s | bench at `+period_ns=1.11`, signoff-top-07 |
| energy per decoded bit | no worse than 1.3's 3.4435 pJ/bit | 170.26 mW, 3.375 pJ/bit; each partition counted at 11.161 mW | 154.27 mW, 3.444 pJ/bit; 9.946 mW | TT, workload activity at the run's period |
| ACS recursion | 1 core cycle | 1 core cycle (assertion in `sc_vit`, in every bench run at 1.11 ns) | 1 core cycle | benches, signoff-sc-07 |
| sample to updated tap | at most 28 core cycles | 20 or 21 core cycles (assertion in `tceq_sc`) | 20 or 21 | benches and the partition unit bench |
| partition size | about 28,000 instances | 22,394 synthesized cells, 23,981 placed instances (spare cells aside) | 22,418 (patched copy 22,407); 24,129 | area report, top-pr-10 |
| top's own size | about 13,000 instances | 14,207 synthesized cells; 20,587 placed, 1,376 of them hold buffers | 14,202; 20,026, 1,859 | area report and hold census, top-pr-10 |
| chip size | about 237,000 instances | 212,435 | 213,058 | area report |
| utilization | 58% partition, 52% top's own area | at the floorplan 57.9% (release 1.3's core) and 51.8%; final 59.7% and 55.6% | 57.9% and 51.8%; 60.0% and 55.3% | floorplan stage logs; area report |
| channels between partitions | at most 12 um | 3.672 um | 3.672 um | area report |
| insertion from the clk_dsp pin | 595 and 714 ps at 800 MHz; at the grade 528 ps clk_dsp, 634 ps divided (the same shares of the period) | clk_dsp 368.2 ps, clk_half 370.3 ps, clk_qtr 341.9 ps | 360.9, 360.5, 322.6 ps | SS derated, clock report |
| skew | 100 ps in a domain and at crossing registers | 48.8 ps in clk_dsp; 78.3 ps clk_dsp to clk_half; 92.5 ps in clk_half (`u_sc2/u_lms.hist_pop` to the clock pin of `u_hist_y2`); 44.8 ps clk_dsp to clk_qtr | 53.0; 89.6; 84.6; 68.0 ps | SS derated, clock report |
| SLVT share | at most 28% of instances | partition 1.7% (398 SLVT, 23,751 LVT); top 6.3% (1,306 SLVT, 19,393 LVT, 25 macros) | 0.9%, 3.9% | final DEFs, area report |
| static IR drop | 3% per rail: 1.8% partition, 1.2% top | partition VDD 0.145%, VSS 0.223%; top VDD 1.132% (7.93 mV at `_17514_`), VSS 0.960% (6.72 mV at `u_sc1`) | 0.18%; 0.975%, 0.855% | TT, signoff-sc-07, signoff-top-07 |
| scan | chains inside each level, at most 2,000 flops | 36 chains, at most 903 flops each (partition); every chain shifts in simulation | same | scan flush, top-pr-10 |
| crossing table | no negative slack | 36 of 36; worst setup +185.8 ps (clk_qtr to clk_dsp, SS), worst hold +5.2 ps (the partitions' clk_half to clk_dsp, FF) | 36 of 36; +5.3 ps | crossings, top-pr-10 |
| divider phase | phase held through reset and realignment | final netlists of both levels 3 of 3 seeds each; RTL in `make ci` | same | divider phase, top-pr-10 |
| four-state start-up | no control output unknown after reset | pass (the grade's RTL) | pass | four-state, top-pr-10 |
| benches | - | partition (7 runs with `save_adapt` and `save_reset`): 100% lines and branches, mutants 28 of 30, control 19 of 20, faults 6 of 6; top (12 runs at 1.11 ns): 100% lines and branches, mutants 28 of 30, control 20 of 20 | the same but 6 partition runs and 3 faults | signoff-sc-07, signoff-top-07 |

Targets of the grade (release 1.4):

| target of the grade | measured | state |
|---|---|---|
| `period_ns` at most 1.111 at both levels | 1.11 at both (the benches run at 1.110 ns) | met |
| port budgets: `rx_*` 500 ps, `dec_*` 2.0 ns on clk_qtr, `ahb_*` 2.2 ns; scan ports in func 40% of the core period (444.0 ps) | in the constraints; sign-off's sdc check passes at both levels | met |
| SIGNOFF PASS at both levels from one clean build, every locked limit | `tceq_sc_g900` 28, `tceq_top_g900` 29 checks (top-pr-10) | met |
| `bench_decoded_mbps` at least 50,400 | 50,450 | met |
| energy per decoded bit no worse than 1.3's (goal `energy_pj_per_bit` at most 3.4435) | 3.3749 pJ/bit (170.26 mW at 50,450 Mb/s); partition 11.161 mW beside 1.3's 9.946 mW | met |
| drop-in: partition pins, pin order and outline, top ports, pins and outline of 1.3 | frozen 3 of 3 at each level; hand-off abstracts equal in outline and all 292 and 784 signal pins | met |
| the requirements' other targets at 900 MHz | the table above | met |
| headroom: shortest clk_dsp period at which the worst func setup at SS still meets, from sign-off's slack | partition 979 ps (1,110 less 130.7 ps; a clk_dsp FIR path); top 957 ps (1,110 less 153.1 ps; `scan_out[8]`, whose 40% budget moves with the period, so that path alone would hold to 855 ps) | recorded; an estimate that moves every path with the core period |
| hold buffers, against 1.2's 1,859 and 541 and its aims 1,500 and 500 | top 1,376, partition 371 | met; the K2 change removed none (design review K2) |
| spare cells, at most 1% of each level's cell area | 0.49% partition (12 clusters), 0.38% top (8 clusters), listed in the hand-off | met |

Closed:
1. Release 1.4: the 900 MHz speed grade of release 1.3, a new all-layer implementation of both levels with 1.3's outlines, pins and ports, signed off from one clean build with the goals above.
2. The plan (floorplan document, Speed grade g900) and its review (design review S1 to S9), each finding with its fix or reason and its run.
3. K1: the kept bench run `save_reset` resets the partition during a save at 25 offsets and checks from the ports; it fails on four faults (design review K1). E4 is covered by it.
4. K2: the premise measured and the split tried (runs record g900-03); the grade keeps the combined sessions, and its hold buffers meet 1.2's aims at both levels.
5. From 1.3 and before: the items closed there stand; 1.2's open item on hold buffers is met by the grade.

Open:
1. Skew at the SRAM clock pins: 92.5 ps derated and 60.7 ps nominal in clk_half, between `u_sc2/u_lms.hist_pop` and the clock pin of `u_hist_y2`, against release 1.2's own aims of 80 and 50 ps (the requirements' 100 ps is met). clk_dsp to clk_half now meets them (78.3 and 47.7 ps). The 30 ps SRAM lead is the cause, as in 1.2.
2. Top's own utilization 55.6% at the final layout against release 1.2's aim of 55.0% (the requirements' 52% is met at the floorplan, 51.8%).
3. Power: release 1.2's aims (150.0 mW block, 9.6 mW partition) were set at 800 MHz; at the grade the block is 170.26 mW and the partition 11.161 mW. The SRAM clock pins take 42.42 mW of the top's own 53.49 mW by their Liberty; cutting them needs a clock gate on the history SRAMs in the RTL.
4. The top's VDD drop is 1.132% against its 1.2% share, 0.07 points of margin at 900 MHz (1.3: 0.975%).
5. Sign-off's mutant check lists the five survivors of 1.3 (partition 21, 22 and control 97, top 3 and 28); the register checks kill four, and partition 21 has no effect by the specification's proof.
6. The ECO stage does not stitch a spare flop into a chain, and its retry after DRT-1231 is unexercised.
7. Placed size: 212,435 instances against the 237,000 estimate at TAPS = 4, the largest FIR length allowed; the top's own 20,587 are 1.6 times the 13,000 estimate.
8. Partition clock pins stand 206 to 220 ps from the top's pin at the tree's estimate, at the edge of the plan's 220 ps share (design review C5).
9. Timing from the hand-off files alone is more pessimistic than sign-off; the SRAM views are typical only; the top bench holds 12 runs, sign-off's limit.
10. The divider-phase benches run at 1.25 ns; they are cycle-based, on zero-delay netlists, so the period enters no result (design review S6).
11. The headroom figures move every path with the core period; clk_half paths move twice as fast and 40%-share ports 0.6 times.
12. The func constraints' text changed for the grade (the period from the environment, setup uncertainty as the larger of 3% and the 1.25 ns figure); their values at 1.25 ns are 1.3's. Release 1.3 was not rebuilt from this commit; it rebuilds from its own (dc63140).
13. Sign-off's `.odb` reader refuses the router's databases (schema 0.139 against 0.129), so frozen starts are DEFs.

RTL freeze: declared at commit 647de2c. Later RTL changes name the finding that calls for them (R1: commit 8a6e61c). Releases 1.1 and 1.2 change no RTL; release 1.3's RTL change is `eco/eco1.patch`, applied to a copy; release 1.4 adds a bench run in `grade/g900.patch` and no RTL.

## Test command

```
make ci
```

It runs the lock comparison, the model's self-test and vector check, the unit benches, the register checks around both sign-off benches, the divider-phase check, the four-state start-up check, both levels' design, bench, coverage and mutants in sign-off, the same for release 1.3's partition configuration with the new run against release 1.2's RTL (`function-sc-eco1`), the grade's configurations' lock and design at both levels with the bench run of K1 at both periods (`function-g900`), the partition through synthesis, floorplan, scan, power grid and placement with its equivalence proofs and placement checks, the ECO stage's refusals, early sign-off of both levels, and both floorplan checks.
`.ci/run` calls it.
The steps run side by side within 16 threads (`tests/ci.mk`): the flow lane (`ci-flow`, then `test-floorplan-top`, one target at a time on 8 cores) beside two other steps of at most 4 threads each; each of those prints its output in one piece when it ends.
`.ci/run` passed on a fresh clone of commit c25ccf1 (release 1.4) with an empty `HOME` in 896 s (14.9 min), against the aim of 20 min (runs record ci-03); release 1.3's took 18.5 min (ci-02).

## Build, sign off and hand off

1. Make `build/` a link to a folder of your own (it is not committed).
2. `make signoff`: release 1.4. Both levels of the grade at 1.110 ns in `build/g900` (`make g900-layouts`: the grade's copy `build/g900/src`, synthesis and every layout stage with `GRADE=g900`); the project's scripts on them (`make signoff-scripts-g900`: supply feed points, equivalence, the ECO stage's refusals and repair, spare cells, the drop-in check, `test-g900-k1`, `make reports-g900`); then the whole sign-off runs of `tceq_sc_g900` and `tceq_top_g900`, each after its frozen start in `build/frozen` (`make frozen-starts`), which record their figures in `runs/signoff.csv`. 59 min on 8 threads (top-pr-10).
3. `make release`: the release bars on both grade configurations.
4. `make handoff`: the views of both levels of release 1.4 with stand-alone constraints at the grade's period, the spare-cell listings and the crossing table in `build/handoff/`, read back; `MANIFEST.txt` lists them, says which equal release 1.3's, and states the drop-in of both abstracts. `make handoff-timing` times each level from those files alone.
5. `make signoff-release13`, `make release-1.3`: release 1.3's sequence (release 1.2's layouts, the ECO, its scripts and configurations); `make signoff-sc signoff-top`: release 1.2's configurations on its layouts.
6. `make g900-k2-corners`, `make g900-k2-trial-top`: design review K2's measurement and the trial of hold at FF alone (runs record g900-03); `make picture-g900`: the pictures of the grade's layouts. `make test-frozen-start`: sign-off's frozen check on both starts, on a start with a pin moved by 0.1 um and on the top's start with the derivative's keeps (3.0 min at 4 threads).
7. `make eco1-logic-diff`, `make picture-eco1`: release 1.3's ECO (runs record eco-02); `make diagnosis`: hold buffers, power and area by class on release 1.2's layouts (runs record rec-01).

## Needed on the machine

1. `signoff` (the sign-off command of this machine), which alone signs off.
2. The synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD for pictures, Verilator, and the ASAP7 platform of the open flow in `$FLOW_HOME`.
3. Python 3 with NumPy, for the model.
4. A Python with the klayout module (`$PYTHON_EXE`), for the hand-off's read-back of the GDS.
5. `patch`, to apply `eco/eco1.patch` and `grade/g900.patch` to the copies.
