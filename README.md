# Hartebeest-TCEQ

Hartebeest-TCEQ is an eight-subcarrier trellis-coded 4D equalizer and decoder for the hub receiver of a point-to-multipoint coherent DSP, in ASAP7 at 800 MHz; release 1.4 is its 900 MHz speed grade g900 (clk_dsp at 1.110 ns), and release 1.5 the derivative l256 of that grade, a hub for up to 256 leaves.
Each subcarrier carries one leaf's 0.8 GBd dual-polarization 16QAM, trellis-coded at 7 bits per 4D symbol.
A partition `tceq_sc` (2x2 complex T/2 FIR, 4D subset metrics, 8-state radix-4 Viterbi decoder, delayed LMS on the 400 MHz clock) is hardened once and placed eight times in the top `tceq_top`, which holds the sample history and tap store in 17 SRAM macros, the 800-to-200 MHz gearbox, the dividers and the AHB-Lite register slave.

<img src="runs/top-pr-11-top.png" width="300" alt="routed top of release 1.5: eight partitions in two rows around an SRAM spine 85 um tall, the tap store upright at its centre, the history pairs in two tiers; supply grid left out"> <img src="runs/top-pr-10-sc.png" width="140" alt="routed partition of releases 1.4 and 1.5">

The documents are in `doc/`: the specification, the interface, the floorplan and clocking plan, the design review and the integration notes.
The tools and their versions are in `tools/README.rst`; `runs/README.rst` lists the runs.

## Releases

| release | commit | layouts | sign-off runs |
|---|---|---|---|
| 1.5 | 70c36c1 | clean build top-pr-11 (`make signoff` at commit 6ccf43d): the derivative l256, release 1.4's partition (DEF 600f74964d47) and a new top (DEF c5cbd75333a9) | `runs/signoff-sc-08.txt`, `runs/signoff-top-08.txt`; release bars `runs/release-1.5-sc.txt`, `runs/release-1.5-top.txt` |
| 1.4 | c25ccf1 | clean build top-pr-10 (`make signoff` at commit 824b260): the speed grade g900, both levels new at 1.110 ns; partition DEF 600f74964d47, top DEF 708cdb6487aa | `runs/signoff-sc-07.txt`, `runs/signoff-top-07.txt`; release bars `runs/release-1.4-sc.txt`, `runs/release-1.4-top.txt` |
| 1.3 | dc63140 | clean build top-pr-09 (`make signoff` at commit b50fa28): 1.2's bases rebuilt to their sums, the partition ECO'd in metal only (DEF 31088fe53a45), the top's DEF 1.2's (8ff60bb512e6) with the new partition in its GDS | `runs/signoff-sc-06.txt`, `runs/signoff-top-06.txt`; release bars `runs/release-1.3-sc.txt`, `runs/release-1.3-top.txt` |
| 1.2 | 9002b72 | clean build top-pr-08 (`make signoff` at commit 6f6a599); partition DEF 4abe0cc19388, top DEF 8ff60bb512e6 | `runs/signoff-sc-05.txt`, `runs/signoff-top-05.txt`; release bars `runs/release-1.2-sc.txt`, `runs/release-1.2-top.txt` |
| 1.1 | 7ad71f5 | clean build top-pr-06 (commit 7cac382); partition DEF ec5c60af3aa3, top DEF 76b56c3bcac2 | `runs/signoff-sc-04.txt`, `runs/signoff-top-04.txt`; `runs/release-1.1-sc.txt`, `runs/release-1.1-top.txt` |
| 1.0 | ac90e7c | clean build top-pr-05 (commit d542e9b); partition DEF ec5c60af3aa3, top DEF 6dc22cc1ab05 | `runs/signoff-sc-03.txt`, `runs/signoff-top-03.txt`; `runs/release-1.0-sc.txt`, `runs/release-1.0-top.txt` |


Releases are named by commit; this repository has no remote, and a clone holds no tag.
To tag them in a clone: `git tag v1.5 70c36c1`, `git tag v1.4 c25ccf1`, `git tag v1.3 dc63140`, `git tag v1.2 9002b72`, `git tag v1.1 7ad71f5`, `git tag v1.0 ac90e7c`.

How each release is rebuilt:
1. 1.5: `make signoff`, then `make release` and `make handoff`, at its commit or later (release 1.4's partition in `build/g900`, the derivative's top in `build/l256`).
2. 1.4: `make signoff-release14` and `make release-1.4`, at release 1.5's commit or later; `make g900-check` rebuilds both levels and holds their final DEF and GDS to the sums of top-pr-10 (it passed in the clean build top-pr-11 at commit 6ccf43d).
3. 1.3: at its commit dc63140, `make signoff`; its sequence is no longer in the Makefile (it rebuilt release 1.2's layouts and ran the ECO on them, which no later release needs).
4. 1.2 from 9002b72, 1.1 from 7ad71f5, 1.0 from ac90e7c; release 1.2's configurations, `signoff/tceq_sc.toml` and `signoff/tceq_top.toml`, stay runnable on its layouts (`make signoff-sc signoff-top`).

## Release 1.5

Release 1.5 is the derivative l256 of release 1.4: converged taps for up to 256 leaves instead of 64, in one single-port `fakeram7_256x256` (33.25 x 84.0 um) instead of the `fakeram7_64x256`, around release 1.4's hardened partition, unchanged, on a new top outline (specification, Derivative l256; interface, Derivative l256; floorplan document, Derivative l256; integration notes, Derivative l256 (release 1.5)).
`make signoff` on the clean build top-pr-11 gives SIGNOFF PASS at `tceq_sc_g900` (28 checks) and SIGNOFF OPEN at `tceq_top_l256` (29 checks pass and the lock is not applicable in the clone; goals open on `die_area_um2` alone, which is on the pending list: Open, item 1).
`make release` (`signoff run --release`) on the same layouts in the working checkout gives SIGNOFF PASS at `tceq_sc_g900` (30 checks, lock and record passing) and SIGNOFF FAIL at `tceq_top_l256` (31 checks pass, lock and record among them; goals fail on `die_area_um2`, since the release bar allows nothing open) (`runs/release-1.5-sc.txt`, `runs/release-1.5-top.txt`); its hand-off is `runs/handoff-07.rst`.

What changed from release 1.4, and why:
1. Function (`l256/l256.patch`, applied after `eco/eco1.patch` and `grade/g900.patch` to a copy in `build/l256/src` by `make l256-source`; `rtl/` and `tb/` stay as they are): the leaf count is `LEAF_BITS` = 8 in `tceq_pkg`; `LEAF0` to `LEAF7` take eight bits; leaf valid bits for 256 leaves, `LEAFVLD0` and `LEAFVLD1` as before and `LEAFVLD2` to `LEAFVLD7` at 0x064 to 0x078; the tap store's wrapper `tceq_tap_ram` holds the 256x256. No port changes; a release 1.4 driver runs unchanged on leaves 0 to 63. The model takes the leaf count (`model/tapstore.py`).
2. The derivative's top bench keeps the bench's 12 runs and extends four: saves and restores at leaves 0, 64, 127, 128 and 255 under traffic, a restore of an empty leaf above 63, a save and a restore of one leaf back to back, every valid bit of the eight words set and read, the new registers' reset values and an access in the first cycle after each reset ends. The locked bench's expected values needed no change. Five faults of the change, planted as patches (`l256/faults/`), fail the bench in sign-off.
3. Outline: 235.008 x 308.880 um (72,589 um2), set by the tap store's height. The 84.0 um macro stands upright in an 85.32 um spine; it cannot lie on its side (one gate direction, and no router access to its M4 pins at R90: 522 shorts in a route test, runs record l256-01). The plan's outline of about 67,600 um2, sized by the 52% rule, cannot hold it (design review L1).
4. Floorplan: the history pairs stand in two tiers at their partitions' pins (`plan(pair_tiers)`), within 2.4 um of them, beside the store at the spine's centre; channels 2.376 um; release 1.4's pins moved onto the outline with their edges and order (`l256/pins_move.py`); the supply grid generated over the new outline (32 VDD and 31 VSS pads).
5. Flow: the tap store's master is a setting (`plan(store_master)`, `GRADE_TOP_STORE`); the SRAM lead is 36 ps (release 1.4: 30), since the derivative's SRAM branch otherwise came 27.1 ps ahead and the top took 1,860 hold buffers (runs record l256-02; design review L4). `make GRADE=l256 TARGET` builds any top target of the derivative in `build/l256` around the partition of `build/g900`.
6. Sign-off: `signoff/tceq_top_l256.toml` with the locked `signoff/tceq_top_l256.limits.toml`, the 256x256 at 3.4 mW (the requirements' 3.0 mW for the 64x256 plus the leakage of three times more bit cells by its Liberty), a `[frozen]` table that keeps release 1.4's ports and their order along each edge, and the goals. Release 1.4's tap store moved from `signoff/tceq_top.common.toml` to `signoff/tceq_top.tap64.toml`.
7. Project scripts: every report and check takes the tap store's master from `TOP_STORE_MASTER`; `make signoff-scripts-l256` runs the supply feed-point check, the spare cells, the floorplan check, the partition's drop-in and the reports on the derivative. The area report and the floorplan check list known misses with their reasons (`l256/misses.txt`) and fail a listed item that is met.
8. Frozen starts (design review N1): `signoff/frozen/` holds release 1.3's pins, die and rows as text tables (102 kB, `grade/frozen_table.py`) instead of two DEFs (3.5 MB); make builds each start in `build/frozen` from the table and the level's own final DEF (`grade/frozen_start.py`: sign-off's frozen check reads the start as a netlist and fails on one with no cell). `make test-frozen-start` shows the frozen check failing on a pin moved by 0.1 um; `make test-dropin` refuses a LEF pin and a table pin moved by 0.1 um.
9. Earlier releases (N2): `make g900-check` rebuilt release 1.4's layouts at commit 6ccf43d to their sums; release 1.3's sequence left the Makefile.
10. `make signoff`, `make release` and `make handoff` are release 1.5's; release 1.4's are `make signoff-release14`, `make release-1.4`, `make handoff-1.4`. The hand-off's `MANIFEST.txt` compares with release 1.4's hand-off (`flow/handoff/release-1.4.sums`): the partition's 14 files equal, the top's 15 changed, each with its reason (`flow/handoff/release-1.5.expect`).

## State

The figures come from the clean build top-pr-11 (`runs/top-pr-11.rst`): `make signoff` at commit 6ccf43d from a fresh clone with an empty build folder, whose whole sign-off runs are `runs/signoff-sc-08.txt` and `runs/signoff-top-08.txt` (layouts: partition DEF sha256 600f74964d47, release 1.4's; top DEF c5cbd75333a9). Release 1.4's column is its clean build top-pr-10. Later commits change documents, records, make targets and CI only; release 1.5 is commit 70c36c1.
Sign-off is the machine's `signoff` command; only SIGNOFF PASS is signed off.

**Signed off:** the partition, `tceq_sc_g900`. **Open:** the derivative's top, `tceq_top_l256`, SIGNOFF OPEN on the die-area goal alone (`signoff/pending`).

| target (requirements) | limit | release 1.5, the derivative l256 (top-pr-11) | release 1.4 (top-pr-10) | corner, run |
|---|---|---|---|---|
| clock | 900 MHz grade, setup uncertainty at least 37.5, 75, 150 and 120 ps, 10 ps hold | partition (release 1.4's) setup +130.7 ps, hold +4.3 ps; top setup +61.2 ps (`scan_out[8]` from `u_sc2/scan_out[0]`; +157.1 ps register to register), hold +5.7 ps | partition +130.7 / +4.3 ps; top +153.1 / +6.3 ps | SS / FF with 5% OCV, signoff-sc-08, signoff-top-08 |
| flat timing across the hierarchy | setup and hold met | 56 of 56 items in func and shift at SS and FF; worst setup +22.9 ps at SS (clk_dsp, the scan port path), +123.9 ps register to register; worst hold +1.6 ps at FF | 56 of 56; +121.3 ps; +5.0 ps | flat timing (own extraction), top-pr-11 |
| throughput | 50.4 Gb/s per block at the grade | 50,450 Mb/s decoded | 50,450 Mb/s | bench at `+period_ns=1.11`, signoff-top-08 |
| energy per decoded bit | at most 3.4435 pJ/bit (the grade's goal) | 170.88 mW, 3.3872 pJ/bit (1.6% under the goal); each partition 11.161 mW | 170.26 mW, 3.3749 pJ/bit (2.0% under) | TT, workload activity at 1.110 ns |
| ACS recursion | 1 core cycle | 1 core cycle (assertion in `sc_vit`, in every bench run) | 1 core cycle | benches, signoff-top-08 |
| sample to updated tap | at most 28 core cycles | 20 or 21 core cycles (assertion in `tceq_sc`) | 20 or 21 | benches |
| partition size | about 28,000 instances | release 1.4's: 22,394 synthesized cells, 23,981 placed instances (spare cells aside) | the same | area report, top-pr-11 |
| top's own size | about 13,500 instances (13,000 plus the valid bits of 192 more leaves) | 16,276 synthesized cells; 22,880 placed (spare cells aside), 1,278 of them hold buffers | 14,207; 20,587, 1,376 | sign-off size, area report and hold census, top-pr-11 |
| chip size | about 237,000 instances | 214,728 | 212,435 | area report |
| utilization | 58% partition, 52% top's own area | partition 57.9% and 59.7% (release 1.4's); top 41.2% at the floorplan and 43.8% final, set by the tap store's height (listed miss) | 57.9% and 59.7%; 51.8% and 55.6% | floorplan stage logs; area report |
| die | at most 68,500 um2 (locked goal) | 235.008 x 308.880 um = 72,589 um2 (pending: the 84.0 um macro stands upright in the spine); aspect 1.31 | 238.896 x 271.620 um = 64,889 um2 | sign-off goals, signoff-top-08 |
| channels between partitions | at most 12 um | 2.376 um | 3.672 um | area report |
| insertion from the clk_dsp pin | 528 ps clk_dsp, 634 ps divided at the grade | clk_dsp 364.8 ps, clk_half 366.4 ps, clk_qtr 353.7 ps | 368.2, 370.3, 341.9 ps | SS derated, clock report |
| skew | 100 ps in a domain and at crossing registers | 54.0 ps in clk_dsp; 83.7 ps clk_dsp to clk_half; 88.2 ps in clk_half (`u_sc2/u_lms.hist_pop` to the clock pin of `u_hist_y2`); 36.2 ps clk_dsp to clk_qtr | 48.8; 78.3; 92.5; 44.8 ps | SS derated, clock report |
| SLVT share | at most 28% of instances | partition 1.7%; top 7.5% (1,722 SLVT, 21,158 LVT); chip 2.3% | 1.7%, 6.3% | final DEFs, area report |
| static IR drop | 3% per rail: 1.8% partition, 1.2% top | partition VDD 0.145%, VSS 0.223%; top VDD 0.916% (6.41 mV at `u_sc4`), VSS 0.949% (6.64 mV at `u_sc1`), 0.25 points under the share | 0.145%, 0.223%; 1.132%, 0.960% | TT, signoff-sc-08, signoff-top-08 |
| scan | chains inside each level, at most 2,000 flops | 36 chains at the top, at most 1,508 flops; 34,057 of 34,057 scan flops shift in simulation | at most 903 flops | scan flush, top-pr-11 |
| crossing table | no negative slack | 36 of 36; worst setup +241.0 ps (clk_half to clk_dsp, SS), worst hold +5.2 ps (the partitions' clk_half to clk_dsp, FF); skew of the tap writes (clk_half_scN to clk_half) down to -88.3 ps | 36 of 36; +185.8; +5.2 ps | crossings, top-pr-11 |
| divider phase | phase held through reset and realignment | final netlists, 3 of 3 seeds | same | divider phase, top-pr-11 |
| four-state start-up | no control output unknown after reset | pass (the derivative's RTL) | pass | four-state, top-pr-11 |
| benches | - | top (12 runs at 1.11 ns): 100% lines and branches (787 and 320), mutants 28 of 30, control 20 of 20, faults 5 of 5 of the derivative; partition release 1.4's | top: 100%, 28 of 30, 20 of 20 | signoff-top-08 |

Targets of the derivative (release 1.5):

| target of the derivative | measured | state |
|---|---|---|
| SIGNOFF PASS at `tceq_sc_g900` and `tceq_top_l256` from one clean build | `tceq_sc_g900` PASS (28 checks); `tceq_top_l256` OPEN: 29 checks pass, goals open on `die_area_um2` alone (top-pr-11) | open (Open, item 1) |
| locked limits of `tceq_top_l256`: clocks, port budgets, M7, IR drop 1.2%, cells 27,000, `bench_decoded_mbps` at least 50,400 | every one met: slack 42 of 42, 16,276 cells, 50,450 Mb/s, VDD 0.916% | met |
| `die_area_um2` at most 68,500 (locked goal) | 72,589 um2; the smallest die with the macro upright in a central spine is 69,654 um2 (design review L1) | open, pending: the limit rests on an outline that cannot hold the macro |
| `period_ns` at most 1.111; energy per decoded bit at most 3.4435 pJ, beside release 1.4's 3.3749 | 1.11; 3.3872 pJ/bit (1.6% margin) | met |
| outline sized by the 52% rule, roughly square, two rows of four facing the spine, channels by the rule | rows, spine and channels as the plan; 1.31 aspect; sized by the tap store's height, 41.2% at the floorplan | open: the 52% rule cannot size it (listed miss) |
| tap store from the data flow; each partition's pair at its pins | store at the spine's centre, 12.4 um from the tap ports' mean; every pair within 2.4 um of its pins | met |
| ports: release 1.4's, same edges, same order | sign-off frozen: ports and pin order pass | met |
| supply grid: top drop within 1.2% with the margin stated; the 256x256's `macro_mw` derived, at least 3.0 mW | VDD 0.916%, VSS 0.949% (0.25 points margin; release 1.4: 0.07); 3.4 mW | met |
| partition: release 1.4's DEF by sum, configuration `tceq_sc_g900` | partition DEF 600f74964d47 | met |
| flat timing in func and shift at SS and FF; crossing table with no negative slack | 56 of 56; 36 of 36 | met |
| skew at most 100 ps derated in a domain and at crossing registers; insertion within 528 and 634 ps | 88.2 ps worst; 364.8, 366.4, 353.7 ps | met |
| SLVT at most 28% with the count by threshold; utilization at the floorplan and final against 52% | top 7.5% (1,722 SLVT, 21,158 LVT); 41.2% and 43.8% | SLVT met; utilization open (listed miss) |
| chains of at most 2,000 flops; divider phase; four-state start-up | 1,508; 3 of 3; pass | met |
| ACS recursion in one core cycle; a sample's effect on its taps within 28 core cycles | 1 cycle; 20 or 21 cycles | met |
| spare cells at most 1% of the top's cell area, listed in the hand-off | 9 clusters, 126 cells, 0.38%; `tceq_top.spares.txt` | met |
| hold buffers at the top against release 1.4's 1,376, aiming at no more than 1,500 | 1,278 | met |
| headroom, as release 1.4 recorded it: shortest clk_dsp period at which the worst func setup at SS still meets | partition 979 ps (release 1.4's); top 1,049 ps (1,110 less 61.2 ps, `scan_out[8]`, whose 40% budget moves with the period, so that path alone would hold to 1,008 ps); registers 953 ps | recorded (release 1.4: 957 ps and 855 ps for `scan_out[8]`) |
| coverage 100% lines and branches on the derivative's top; mutant survivors get better tests | 100% and 100%; survivors 3 and 28 are release 1.4's (in `sc_vit`); the register check `survivor_clear` catches them on the derivative's bench too (`make registers-l256`: 12 of 12 and 6 of 12 runs, in CI) | met |

Closed:
1. Release 1.5: the derivative l256, its function, bench, plan and review (design review L1 to L11), layouts and sign-off from one clean build; every target of the derivative but the die area met.
2. N1: frozen starts from committed tables; N2: release 1.4 rebuilt to its sums at release 1.5's commit, release 1.3's sequence out of the Makefile; N3: both margins stated (Targets of the derivative).
3. From 1.4 and before: the items closed there stand.

Open:
1. Die area: 72,589 um2 against the locked goal of at most 68,500 um2, so `tceq_top_l256` gives SIGNOFF OPEN and `make release` fails on the top (its bar allows nothing open). The goal rests on an outline sized by the 52% rule with a spine of about 62 um; the 84.0 um tap store stands upright (a FinFET macro turns only by R0, R180, MX and MY, and the router reaches no M4 pin at R90), so the smallest die with the requirements' floorplan is 69,654 um2. The item is on `signoff/pending`; the locked limit misstates what the requirements' floorplan allows (design review L1).
2. The top's own utilization is 41.2% at the floorplan and 43.8% final against the requirements' 52%: the outline is set by the tap store's height, not by the 52% rule. The area report and the floorplan check list it as a miss (`l256/misses.txt`).
3. Skew at the SRAM clock pins: 88.2 ps derated and 56.7 ps nominal in clk_half (`u_sc2/u_lms.hist_pop` to the clock pin of `u_hist_y2`), against release 1.2's own aims of 80 and 50 ps (the requirements' 100 ps is met); the derivative's 36 ps SRAM lead takes 6 ps of it and spares 582 hold buffers.
4. Setup at the scan ports: +61.2 ps at SS in sign-off and +22.9 ps in flat timing (own extraction), against release 1.4's +153.1 and +121.3 ps: north partitions' scan outputs run 37.26 um further to the south edge. The shortest clk_dsp period at which the top still meets rises from 957 to 1,049 ps.
5. Power: 170.88 mW block and 11.161 mW partition at 900 MHz against release 1.2's aims set at 800 MHz; the SRAM clock pins need an RTL clock gate to fall. The 256x256 counts 3.4 mW by a derivation from its Liberty (typical view only) and its array, an estimate.
6. Sign-off's mutant check lists release 1.4's five survivors (partition 21, 22 and control 97; top 3 and 28); the register checks kill four, on release 1.4's top and on the derivative's (`make registers`, `make registers-l256`), and partition 21 has no effect by the specification's proof.
7. The ECO stage does not stitch a spare flop into a chain, and its retry after DRT-1231 is unexercised.
8. Placed size: 214,728 instances against the 237,000 estimate; the top's own 22,880 against the derivative's plan of 13,500 (16,276 synthesized: 2,034 more cells than release 1.4, design review L7).
9. The top's tree reaches the partitions' clock pins at 217 to 231 ps at its estimate, over release 1.4's share of 220 ps; the derivative's share is 231 ps within the 528 ps budget (design review L6).
10. Timing from the hand-off files alone is more pessimistic than sign-off; the SRAM views are typical only; the top bench holds 12 runs, sign-off's limit, and its back-to-back case on leaf 183 took only the "restore ignored" outcome.
11. The divider-phase benches run at 1.25 ns; they are cycle-based, on zero-delay netlists, so the period enters no result.
12. The derivative's placed top is checked against its floorplan in `make signoff`, not in CI, which builds no partition views.
13. `tceq_tap_ram` names the 256x256 directly: a `LEAF_BITS` other than 8 would leave the macro's address width unmatched, which the simulator only warns about.
14. Sign-off's `.odb` reader refuses the router's databases (schema 0.139 against 0.129), so frozen starts are DEFs, built from the committed tables and the level's final DEF.

RTL freeze: declared at commit 647de2c. Later RTL changes name the finding that calls for them (R1: commit 8a6e61c). Releases 1.1 and 1.2 change no RTL; release 1.3's RTL change is `eco/eco1.patch`, applied to a copy; release 1.4 adds a bench run in `grade/g900.patch` and no RTL; release 1.5's change is `l256/l256.patch`, applied to a copy.

## Release 1.4

Release 1.4 is a faster grade of release 1.3: its function at a core period of 1.110 ns (900.9 MHz), leaves at 0.9 GBd, 50.4 Gb/s decoded per block, with release 1.3's outlines, pins and ports, so that it drops into the same chip floorplan. It is a new all-layer implementation of both levels (specification, Speed grades; floorplan document, Speed grade g900; integration notes, Speed grade g900).
`make signoff` on the clean build top-pr-10 gives SIGNOFF PASS at `tceq_sc_g900` (28 checks) and `tceq_top_g900` (29 checks); `make release` (`signoff run --release`, now `make release-1.4`) on the same layouts in the working checkout gave SIGNOFF PASS at `tceq_sc_g900` (30 checks) and `tceq_top_g900` (31 checks), lock and record passing (`runs/release-1.4-sc.txt`, `runs/release-1.4-top.txt`); its hand-off is `runs/handoff-06.rst`.

What changed from release 1.3, and why:
1. The period is one make variable of the grade (`G900_PERIOD_PS` in `grade/g900.vars.mk`), carried to synthesis, the layout stages, the views, the benches (`+period_ns=1.11`) and sign-off (`[[mode]] vars`). The func constraints take it from `TCEQ_DSP_PERIOD_PS` and keep setup uncertainty at 37.5, 75 and 150 ps, the locked limits' figures, which exceed 3% of the grade's periods. `make GRADE=g900 TARGET` builds any level target of the grade in `build/g900`; without `GRADE` the targets build release 1.2's base as before.
2. 1.110 ns, not 1.111 ns: the benches make `clk_dsp` from half the period at 1 ps, so 1.111 ns ran at 1.112 ns and decoded 50,360 Mb/s, under the grade's 50,400 (design review S2).
3. Function: release 1.3's patched copy (`eco/eco1.patch`, unchanged), then `grade/g900.patch`, which adds the partition bench run `save_reset` and no RTL (design review K1). No path needed an RTL change.
4. Flow: synthesis at the grade's period; the power recovery after the tree keeps 100 ps of setup (150 ps at 1.25 ns); the partition's core fixed to release 1.3's (`sc_core_size`); the top's pins placed from release 1.3's pin and outline table (`plan(pins_table)`, `signoff/frozen/tceq_top_release13.txt`), since the pins stage had moved 689 of them with the new netlist; the top's ECO stage in mode all (`grade/g900.top.list`).
5. Hold repair (design review K2): measured first, the trap of sign-off's notes does not act in this flow (FF misses after the tree's repair are equal with FF alone and with both corners loaded). Hold at FF alone in stages of its own (`flow/sc/hold.tcl`, `flow/top/hold.tcl`) was tried and added 14 hold buffers in the partition and 635 at the top, so the grade keeps the combined sessions (runs record g900-03). With release 1.3's pins and the grade's flow the top has 1,376 hold buffers (1.2: 1,859) and the partition 371 (541).
6. Plan before layout: release 1.3's layouts timed at 1.110 ns (runs record g900-01: flat timing -0.6 ps at `scan_out[8]`, every other path met), restated clock budgets, the power margin, reviewed by a review with no part in the plan (design review S1 to S9).
7. Sign-off configurations `signoff/tceq_sc_g900.toml` and `signoff/tceq_top_g900.toml`, each with its level's locked limits, the grade's modes and port budgets, a `[frozen]` table that starts from release 1.3's layout and keeps pins, pin order and outline (partition) or ports, pins and outline (top), and the grade's goals. The start is built in `build/frozen` (`make frozen-starts`, `grade/frozen_start.py`): release 1.3's die, rows and pins from its committed pin and outline table (`signoff/frozen/LEVEL_release13.txt`, generated by `grade/frozen_table.py` from release 1.3's final DEF, whose sha256 it records), with the components of the level's own final DEF, since the frozen check reads the start as a netlist and fails on one with no cell; `make test-frozen-start` shows both starts pass and a pin moved by 0.1 um fail. The settings shared by every release moved into `signoff/*.common.toml`; 1.2 and 1.3's modes and budgets at 1.25 ns into `signoff/*.modes.toml`.
8. At release 1.4's commit, `make signoff`, `make release` and `make handoff` were release 1.4's (now `make signoff-release14`, `make release-1.4`, `make handoff-1.4`); the hand-off's `MANIFEST.txt` compares with release 1.3's hand-off (`flow/handoff/release-1.3.sums`) and states the drop-in: both abstracts keep release 1.3's outline and every signal pin of its table (`flow/handoff/dropin.py`, refusals in `make test-dropin`). In the hand-off of top-pr-10 (`runs/handoff-06.rst`) both abstracts, `tceq_sc.lef` and `tceq_top.lef`, are release 1.3's byte for byte; the other 27 files changed.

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

## Test command

```
make ci
```

It runs the lock comparison, the model's self-test and vector check, the unit benches, the register checks around both sign-off benches, the divider-phase check, the four-state start-up check, both levels' design, bench, coverage and mutants in sign-off, the same for release 1.3's partition configuration with the new run against release 1.2's RTL (`function-sc-eco1`), the grade's configurations' lock and design at both levels with the bench run of K1 at both periods (`function-g900`), the derivative's model self-test with lock, design and bench of `tceq_top_l256` and the register checks around its bench (`function-l256`), the partition through synthesis, floorplan, scan, power grid and placement with its equivalence proofs and placement checks, the ECO stage's refusals, early sign-off of both levels, and both floorplan checks.
`.ci/run` calls it.
The steps run side by side within 16 threads (`tests/ci.mk`): the flow lane (`ci-flow`, then `test-floorplan-top`, one target at a time on 8 cores) beside two other steps of at most 4 threads each; each of those prints its output in one piece when it ends.
`.ci/run` passed on a fresh clone of commit 91300cd with an empty `HOME` in 1,025 s (17.1 min), against the aim of 20 min (runs record ci-04); on release 1.5's commit 70c36c1, before `function-l256` took in the register checks, it took 796 s (13.3 min), and release 1.4's 14.9 min (ci-03).
The derivative's placed top is checked against its floorplan in `make signoff` (`test-floorplan-l256`), not in CI: it needs release 1.4's partition views, which CI does not build.

## Build, sign off and hand off

1. Make `build/` a link to a folder of your own (it is not committed).
2. `make signoff`: release 1.5. Release 1.4's partition in `build/g900` and the derivative's top in `build/l256` (`make l256-layouts`); the project's scripts on them (`make signoff-scripts-l256`: supply feed points, spare cells, the floorplan check, the partition's drop-in, `make reports-l256`); then the whole sign-off runs of `tceq_sc_g900` and `tceq_top_l256`, each after its frozen start in `build/frozen`, which record their figures in `runs/signoff.csv`. 40.3 min on 8 threads (top-pr-11).
3. `make release`: the release bars on `tceq_sc_g900` and `tceq_top_l256`.
4. `make handoff`: the views of both levels of release 1.5 with stand-alone constraints at the grade's period, the spare-cell listings and the crossing table in `build/handoff_l256/`, read back; `MANIFEST.txt` lists them and says which equal release 1.4's. `make handoff-timing` times each level from those files alone.
5. `make signoff-release14`, `make release-1.4`, `make handoff-1.4`, `make g900-check`: release 1.4's sequence, release bars, hand-off and its rebuild against its sums; `make signoff-sc signoff-top`: release 1.2's configurations on its layouts.
6. `make g900-k2-corners`, `make g900-k2-trial-top`: design review K2's measurement and the trial of hold at FF alone (runs record g900-03); `make picture-g900`, `make picture-l256`: the pictures of the layouts. `make test-frozen-start`: sign-off's frozen check on both starts, on a start with a pin moved by 0.1 um and on the top's start with the derivative's keeps (3.0 min at 4 threads).
7. `make eco1-logic-diff`, `make picture-eco1`: release 1.3's ECO (runs record eco-02); `make diagnosis`: hold buffers, power and area by class on release 1.2's layouts (runs record rec-01).

## Needed on the machine

1. `signoff` (the sign-off command of this machine), which alone signs off.
2. The synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD for pictures, Verilator, and the ASAP7 platform of the open flow in `$FLOW_HOME`.
3. Python 3 with NumPy, for the model.
4. A Python with the klayout module (`$PYTHON_EXE`), for the hand-off's read-back of the GDS.
5. `patch`, to apply `eco/eco1.patch`, `grade/g900.patch` and `l256/l256.patch` to the copies.
