# Hartebeest-TCEQ

Hartebeest-TCEQ is an eight-subcarrier trellis-coded 4D equalizer and decoder for the hub receiver of a point-to-multipoint coherent DSP, in ASAP7 at 800 MHz; release 1.4 is its 900 MHz speed grade g900 (clk_dsp at 1.110 ns), releases 1.5 to 1.7 the derivative l256 of that grade, a hub for up to 256 leaves, and release 1.8 the grade with release 1.7's repairs of the top.
Each subcarrier carries one leaf's 0.8 GBd dual-polarization 16QAM, trellis-coded at 7 bits per 4D symbol.
A partition `tceq_sc` (2x2 complex T/2 FIR, 4D subset metrics, 8-state radix-4 Viterbi decoder, delayed LMS on the 400 MHz clock) is hardened once and placed eight times in the top `tceq_top`, which holds the sample history and tap store in SRAM macros (17 in the base and the grade, 24 in the derivative from release 1.6 on), the 800-to-200 MHz gearbox, the dividers and the AHB-Lite register slave.

<img src="runs/top-pr-14-top.png" width="300" alt="routed top of release 1.8, the grade g900: eight partitions in two rows around the SRAM spine with the tap store at its middle; supply grid shown"> <img src="runs/top-pr-13-top.png" width="300" alt="routed top of release 1.7: eight partitions in two rows around an SRAM spine 65.6 um tall, the history pairs in two tiers at their partitions' pins, the tap store's eight 256x32 in four pairs between them; supply grid left out"> <img src="runs/top-pr-13-placed.png" width="300" alt="placed top of release 1.7 before the clock tree: the 24 SRAMs of the spine, history pairs above and below, the store's pairs between their columns"> <img src="runs/top-pr-10-sc.png" width="140" alt="routed partition of releases 1.4 to 1.6">

The documents are in `doc/`: the specification, the interface, the floorplan and clocking plan, the design review and the integration notes.
The tools and their versions are in `tools/README.rst`; `runs/README.rst` lists the runs.

## Releases

| release | commit | layouts | sign-off runs |
|---|---|---|---|
| 1.8 | the commit that adds this row (code of 933d9a7) | clean build top-pr-14 (`make signoff-release18` at commit 933d9a7): release 1.4 with `grade/repairs.patch`, release 1.4's partition (DEF 600f74964d47) and a new top (DEF 2479eba50d47) | `runs/signoff-sc-11.txt`, `runs/signoff-top-11.txt`; release bars `runs/release-1.8-sc.txt`, `runs/release-1.8-top.txt` |
| 1.7 | aa6ac5c (code of f1adaa5) | clean build top-pr-13 (`make signoff` at commit f1adaa5): release 1.6 with `l256/repairs.patch`, release 1.4's partition (DEF 600f74964d47) and a new top (DEF fbda3aaf30db) | `runs/signoff-sc-10.txt`, `runs/signoff-top-10.txt`; release bars `runs/release-1.7-sc.txt`, `runs/release-1.7-top.txt` |
| 1.6 | 9ed1d7d | clean build top-pr-12 (`make signoff` at commit 6ae0c67): the derivative l256 with the tap store in eight `fakeram7_256x32`, release 1.4's partition (DEF 600f74964d47) and a new top (DEF 48a6e8551023) | `runs/signoff-sc-09.txt`, `runs/signoff-top-09.txt`; release bars `runs/release-1.6-sc.txt`, `runs/release-1.6-top.txt` |
| 1.5 | 70c36c1 | clean build top-pr-11 (`make signoff` at commit 6ccf43d): the derivative l256 with one `fakeram7_256x256`, release 1.4's partition (DEF 600f74964d47) and a new top (DEF c5cbd75333a9) | `runs/signoff-sc-08.txt`, `runs/signoff-top-08.txt`; release bars `runs/release-1.5-sc.txt`, `runs/release-1.5-top.txt` |
| 1.4 | c25ccf1 | clean build top-pr-10 (`make signoff` at commit 824b260): the speed grade g900, both levels new at 1.110 ns; partition DEF 600f74964d47, top DEF 708cdb6487aa | `runs/signoff-sc-07.txt`, `runs/signoff-top-07.txt`; release bars `runs/release-1.4-sc.txt`, `runs/release-1.4-top.txt` |
| 1.3 | dc63140 | clean build top-pr-09 (`make signoff` at commit b50fa28): 1.2's bases rebuilt to their sums, the partition ECO'd in metal only (DEF 31088fe53a45), the top's DEF 1.2's (8ff60bb512e6) with the new partition in its GDS | `runs/signoff-sc-06.txt`, `runs/signoff-top-06.txt`; release bars `runs/release-1.3-sc.txt`, `runs/release-1.3-top.txt` |
| 1.2 | 9002b72 | clean build top-pr-08 (`make signoff` at commit 6f6a599); partition DEF 4abe0cc19388, top DEF 8ff60bb512e6 | `runs/signoff-sc-05.txt`, `runs/signoff-top-05.txt`; release bars `runs/release-1.2-sc.txt`, `runs/release-1.2-top.txt` |
| 1.1 | 7ad71f5 | clean build top-pr-06 (commit 7cac382); partition DEF ec5c60af3aa3, top DEF 76b56c3bcac2 | `runs/signoff-sc-04.txt`, `runs/signoff-top-04.txt`; `runs/release-1.1-sc.txt`, `runs/release-1.1-top.txt` |
| 1.0 | ac90e7c | clean build top-pr-05 (commit d542e9b); partition DEF ec5c60af3aa3, top DEF 6dc22cc1ab05 | `runs/signoff-sc-03.txt`, `runs/signoff-top-03.txt`; `runs/release-1.0-sc.txt`, `runs/release-1.0-top.txt` |


Releases are named by commit; this repository has no remote, and a clone holds no tag.
To tag them in a clone: `git tag v1.7 aa6ac5c`, `git tag v1.6 9ed1d7d`, `git tag v1.5 70c36c1`, `git tag v1.4 c25ccf1`, `git tag v1.3 dc63140`, `git tag v1.2 9002b72`, `git tag v1.1 7ad71f5`, `git tag v1.0 ac90e7c`.

How each release is rebuilt:
1. 1.8: `make signoff-release18`, then `make release-1.8` and `make handoff-1.8`, at its commit or later (both levels in `build/g900`, the partition release 1.4's); `make g900-check` rebuilds both levels and holds their final DEF and GDS to the sums of top-pr-14.
2. 1.7: `make signoff`, then `make release` and `make handoff`, at its commit or later (release 1.4's partition in `build/g900`, the derivative's top in `build/l256`); at the code of commit 0bc2e00 `make l256-layouts` gave release 1.7's top DEF fbda3aaf30db and GDS e83a2adaeca8 again (runs record g900-04).
3. 1.6: at its commit 9ed1d7d, the same targets (`l256/repairs.patch` is not there).
4. 1.5: at its commit 70c36c1, `make signoff`, `make release` and `make handoff` (the same targets, with the 256x256 store; `l256/store.patch` is not there).
5. 1.4: `make signoff-release14`, `make release-1.4` and `make handoff-1.4`, at a commit from release 1.5's to ed9674a (from commit 0bc2e00 on, the grade's targets build release 1.8); `make g900-check` there rebuilds both levels and holds their final DEF and GDS to the sums of top-pr-10 (it passed at commit 4f40151 in 9.2 min, and at ed9674a on the top rebuilt for runs record g900-04). `make handoff-sums-1.4`, which recorded release 1.4's hand-off sums, needs a hand-off made at one of those commits.
6. 1.3: at its commit dc63140, `make signoff`; its sequence is no longer in the Makefile (it rebuilt release 1.2's layouts and ran the ECO on them, which no later release needs).
7. 1.2 from 9002b72, 1.1 from 7ad71f5, 1.0 from ac90e7c; release 1.2's configurations, `signoff/tceq_sc.toml` and `signoff/tceq_top.toml`, stay runnable on its layouts (`make signoff-sc signoff-top`).

## Release 1.8

Release 1.8 is release 1.4, the speed grade g900, with the two repairs of the top that release 1.7 made in the derivative; everything else is release 1.4's (specification, Speed grades and Repairs of the top; design review R6, R7).
`make signoff-release18` on the clean build top-pr-14 (fresh clone at commit 0bc2e00, 38.5 min) gives SIGNOFF PASS at `tceq_sc_g900` (28 checks) and `tceq_top_g900` (30 checks); `make release-1.8` on the same layouts gives SIGNOFF PASS at both (30 and 32 checks), lock and record passing (`runs/release-1.8-sc.txt`, `runs/release-1.8-top.txt`); its hand-off is `runs/handoff-10.rst`.

What changed from release 1.4, and why:
1. Function (`grade/repairs.patch`, applied after `grade/g900.patch` by `make g900-source`): release 1.7's repairs of `top_in`, `tceq_rst_sync`, `top_clk`, `top_gear` and `top_ahb`. With frames of one symbol release 1.4 never applied an ENABLE write; a write whose data phase ended at the first hclk edge after `hresetn` fell was dropped; the slave, the reset sequence and `dec_valid` read asynchronous synchronizer outputs as data. The same patch serves the derivative, whose copy stays release 1.7's byte for byte (`l256/repairs.patch` keeps its bench checks).
2. Tests of the grade's top: bench run `reenable` runs the frames checks F1 to F4; bench run `reset_ahb` runs the cut checks, writes of `LEAF1`, `ENABLE` and a `TAPCMD` save whose data phase ends at the first hclk edge after `hresetn` falls, each taken whole (`grade/repairs_bench.patch`). `make test-g900-repairs-bench` shows both runs failing on release 1.4's RTL (F1 8 errors, F2 16, F3 16; cut 3) and passing on release 1.8's. `make test-reset-sync-g900` passes on release 1.8's RTL and `test-reset-sync-refuse-g900` refuses release 1.4's with 28 registers (23 in `top_ahb`, 3 in `top_clk`, 2 in `top_gear`). All three are in CI (`function-g900`, with the top's bench). Faults `enable_frame_start_ignored` and `ahb_reset_read_async`, planted in `grade/repairs.patch`, fail the bench in sign-off (faults 2 of 2; release 1.4 listed none at the top).
3. Layout: the top laid out again by the grade's flow, unchanged: release 1.3's outline and pins, the same settings; the partition is release 1.4's (DEF 600f74964d47). The top's ECO stage (`grade/g900.top.list`, mode all) found nothing to mend (func SS setup +94.5 ps, FF hold +8.1 ps in the flow's view). Top DEF 2479eba50d47.
4. Sign-off: `signoff/tceq_top_g900.toml` names the reset crossings' first stages and lists the two faults; `constraints/tceq_top.func.sdc` states which tops its reset paths hold for.
5. Hand-off: `make handoff-1.8` against release 1.4's hand-off (`flow/handoff/release-1.4.sums`, `flow/handoff/release-1.8.expect`).
6. Targets: `make signoff-release18`, `make release-1.8`, `make handoff-1.8`, `make handoff-timing-1.8`; `make g900-check` holds release 1.8's layouts to the sums of top-pr-14.

State of release 1.8 (top-pr-14; signoff-sc-11, signoff-top-11; `runs/top-pr-14.rst`):

| target | release 1.8 | release 1.4 (top-pr-10) |
|---|---|---|
| sign-off | SIGNOFF PASS at both levels from one clean build; release bars PASS | the same |
| top setup / scan outputs / hold (SS / SS / FF) | +106.4 ps (`rx_data[182]`) / +206.0 ps (`scan_out[8]`) / +5.2 ps | +153.1 ps (`scan_out[8]`) / - / +6.3 ps |
| recovery / removal at `dec_valid`'s clear pins | +236.8 ps SS / +15.2 ps FF | - (no register past the synchronizers had an asynchronous clear) |
| power, energy per bit (TT, goal 3.4435) | 170.17 mW, 3.3731 pJ/bit | 170.26 mW, 3.3749 pJ/bit |
| die, utilization | 64,889 um2 (release 1.3's outline); 51.8% at the floorplan, 55.8% final | the same die; 55.6% final |
| IR drop (1.2% top share) | VDD 0.947%, VSS 0.960% | 1.132%, 0.960% |
| flat timing, clock report, crossings, area, scan flush | 56/56, 34/34 (skew 83.9 ps clk_half, the worst), 36/36, 14/14, 37/37 | 56/56, 34/34 (92.5 ps), 36/36, 10/10, 37/37 |
| bench, coverage, mutants, faults, gatesim | 12 of 12 runs; 792/792 lines, 321/321 branches; 28 of 30; 2 of 2; 24 of 24 | 12; 3 of 3 items; 2 of 2 items; none listed; 24 of 24 |
| SLVT share at the top; chip instances | 7.1%; 212,614 | 6.3%; 212,435 |
| hold buffers at the top (release 1.2's aim 1,500) | 1,739: 239 over the aim | 1,376 |
| hand-off | 9 equal (the partition's views and the top's abstract), 20 changed against release 1.4; read-back at 1,110 ps with no variable | 2 equal (both abstracts), 27 changed against release 1.3 |

Open in release 1.8:
1. Hold buffers 1,739 at the top, 363 more than release 1.4's 1,376 and 239 over release 1.2's own aim of 1,500 (runs record g900-04, hold census of both layouts): the rise is at the tap store's write data (89 buffered pins, release 1.4: 9), the history macros' inputs (87, 46) and the gates on the way to them. The clock arrival at the tap store's clock pin was not measured and no fix was tried; cell area is 3,044.3 um2 (release 1.4: 3,021.3) and power 170.17 mW (170.26).
2. Design review R5 holds for this top as for release 1.7's: from a random start the slave's outputs settle at the third hclk edge, and the bench's `hresetn` monitor, an existing check, keeps two cycles. On sign-off's bench build of top-pr-14 (`+verilator+rand+reset+2`, run `reset_ahb`) seed 4 fails the monitor at 9 ns, at power-up; seeds 1 to 3 and 5 to 10 pass (runs record g900-04).
3. The tops of releases 1.2 and 1.3 (`rtl/`, and `rtl/` with `eco/eco1.patch`) keep both faults; `constraints/tceq_top.func.sdc` says so. No release repairs them.
4. Release 1.7's other open items stand.
5. CI passed at ce9e653 (runs record ci-07) and at dd7dda1 (ci-08); later commits change documents and records only, and CI was not run on them.

## Release 1.7

Release 1.7 repairs three faults of release 1.6 and changes nothing else (specification, Repairs of the top; design review R1 to R5).
`make signoff` on the clean build top-pr-13 (fresh clone at commit f1adaa5, 35.5 min) gives SIGNOFF PASS at `tceq_sc_g900` (28 checks) and `tceq_top_l256` (30 checks); `make release` on the same layouts gives SIGNOFF PASS at both (30 and 32 checks), lock and record passing; its hand-off is `runs/handoff-09.rst`.

What changed, and why:
1. Pair boundary at a frame start (`top_in`; since release 1.8 in `grade/repairs.patch`, with the derivative's bench checks in `l256/repairs.patch`): `lane_enable` also takes `reg_enable` when the port carries `rx_valid` and `rx_frame`. With frames of one symbol release 1.6 never applied an ENABLE write, and after any odd frame it applied a change one symbol late. Test: the frames checks F1 to F4 in bench run `reenable` (sign-off takes twelve runs at most); fault `enable_frame_start_ignored` fails it.
2. Reset synchronizer outputs: `tceq_rst_sync` takes `ASYNC_OUTPUT`; the AHB slave (`u_ahb.u_rst_sync`) and the reset sequence (`u_clk.u_rst_logic`) read plain output registers of their clock; the one asynchronous output (`u_clk.u_rst_sync`, `rst_clear_n`) reaches only the clear pins of `dec_valid`'s eight registers, so `dec_valid` is still 0 from the first clk_qtr edge. A write whose data phase ends at the first hclk edge after `hresetn` falls is taken whole; a later one is not taken. The slave's outputs are 1 and OKAY from the second hclk edge after `hresetn` falls (the third at power-up from random values); `rst_sync_n` and `STATUS[0]` follow the fall of `rst_n` one clk_dsp edge later than release 1.6. Test: `make test-reset-sync` (in CI) fails on release 1.6's copy with 28 registers and passes on release 1.7's. The floorplan stage keeps the two plain synchronizer outputs out of the chains (`plan(scan_kept)`); the reset crossings name the first stages.
3. Hand-off constraints: `flow/handoff/constraints.tcl` writes every value derived from the core period as a figure, with no test of the environment; the read-back sources each file without `TCEQ_DSP_PERIOD_PS` and refuses a clock off the grade's period (`make test-handoff-readback-l256`, 6 of 6 refused). The hand-off compares with release 1.6's (`flow/handoff/release-1.6.sums`, `flow/handoff/release-1.7.expect`).
4. Documents: the specification, the interface and the integration notes state the repaired behaviour and close the gaps of the documents' review (encoder polynomials h1 = 04 and h2 = 02, beat format, `TAPCMD` reads 0, read wait states, the first pair after reset, a change at a boundary already reached, the restore's hold, latencies of a write and of a `TAPCMD`, both resets' overlap, `dec_phase` in reset, `ahb_readyout` in `hresetn`).

State of release 1.7 (top-pr-13; signoff-sc-10, signoff-top-10; `runs/top-pr-13.rst`):

| target | release 1.7 | release 1.6 (top-pr-12) |
|---|---|---|
| sign-off | SIGNOFF PASS at both levels from one clean build; release bars PASS | the same |
| top setup / scan outputs / hold (SS / SS / FF) | +99.6 ps (`rx_data[153]`) / +245.1 ps / +4.9 ps | +85.4 / +190.6 / +5.5 ps |
| recovery / removal at `dec_valid`'s clear pins | +395.9 ps SS / +13.8 ps FF | - |
| power, energy per bit (TT, goal 3.4435) | 170.92 mW, 3.3879 pJ/bit | 170.97 mW, 3.3888 pJ/bit |
| die, utilization | 67,957 um2; 51.9% at the floorplan, 55.8% final | 67,957 um2; 51.8%, 55.5% |
| IR drop (1.2% top share) | VDD 0.919%, VSS 0.847% | 0.919%, 0.872% |
| flat timing, clock report, crossings, area, scan flush | 56/56, 34/34 (skew 88.4 ps worst), 36/36, 14/14, 37/37 | 56/56, 34/34 (89.5 ps), 36/36, 14/14, 37/37 |
| bench, coverage, mutants, faults, gatesim | 12 of 12 runs; 794/794 lines, 323/323 branches; 28 of 30; 9 of 9; 24 of 24 | 12; 787/787, 320/320; 28 of 30; 8 of 8 |
| SLVT share; chip instances | 6.1%; 216,463 | 6.5%; 215,822 |
| hold buffers at the top (release 1.2's aim 1,500) | 1,510: 10 over the aim, not diagnosed | 1,132 |
| hand-off | 29 of 29 as expected; read-back at 1,110 ps with no variable | constraint files at 1,250 ps without the variable |

Open in release 1.7:
1. Hold buffers 1,510 against release 1.2's own aim of 1,500; the hold census of top-pr-13 was not run.
2. Design review R5: from a random start (`+verilator+rand+reset+2 +verilator+seed+4`, run `reset_ahb`), the bench's `hresetn` monitor fails at power-up, since `ahb_readyout` settles at the third hclk edge; seeds 1 to 3 and 5 pass, and sign-off's runs and its random starts pass. The monitor, an existing check, is unchanged; the interface states the third edge at power-up.
3. Release 1.6's open items stand (SRAM-pin skew against release 1.2's aim of 80 ps, global-route overflow edges with free tracks, slice 7's unused bits, Verilator's warning-level `$fatal`, the inherited items).
4. CI passed at 4b96021 (runs record ci-06); later commits change documents and records only, and CI was not run on them.

## Release 1.6

Release 1.6 re-implements the top of the derivative l256 with the tap store in eight `fakeram7_256x32` (8.36 x 42.0 um each) at one address, behind a clock gate, in an outline sized by the 52% rule; everything else is release 1.5's (specification, Derivative l256, Tap store of release 1.6; floorplan document, Derivative l256, the Release 1.6 sections; integration notes, Derivative l256 (releases 1.6 and 1.7)).
`make signoff` on the clean build top-pr-12 gives SIGNOFF PASS at `tceq_sc_g900` (28 checks) and at `tceq_top_l256` (30 checks; the lock is not applicable in the clone).
`make release` (`signoff run --release`) on the same layouts in the working checkout gives SIGNOFF PASS at `tceq_sc_g900` (30 checks) and at `tceq_top_l256` (32 checks), lock and record passing (`runs/release-1.6-sc.txt`, `runs/release-1.6-top.txt`); its hand-off is `runs/handoff-08.rst`.

What changed from release 1.5, and why:
1. The memory (design review P1): release 1.5's one 84.0 um `fakeram7_256x256` stood upright and set an 85.32 um spine and a 72,589 um2 die, over the locked 68,500 um2. The requirements fix no tap-store macro for a derivative; eight 256x32 hold the same 256 leaves of 256 bits in the same Liberty area (2,752 against 2,751.9 um2) and stand in a spine that the 52% rule sizes. The records no longer say that the locked limit misstates the requirements: the derivative's memory set release 1.5's outline (P3).
2. Function (`l256/store.patch`, applied after `l256/l256.patch` by `make l256-source`; `rtl/`, `tb/`, `eco/eco1.patch` and `grade/g900.patch` unchanged): `tceq_tap_ram` holds `g_slice[0].u_macro` to `g_slice[7].u_macro`, slice s holding bits 32s to 32s+31, with no bank select; every port and register and the read latency are release 1.5's. The derivative's top bench runs unchanged and passes.
3. Clock gate (P2): the store's clock passes `tceq_icg u_gate`, enabled by the store's access enable and opened by `scan_en` in shift. Each macro's Liberty charges 2.69 pJ a clock cycle, accessed or not: release 1.5's 256x256 drew 1.2115 mW at its clock pin (signoff-top-08), and eight ungated 256x32 would draw 9.69 mW. In release 1.6 each slice draws 2.75 uW; the store's share of sign-off's power falls from 4.74 to 4.45 mW, with 0.90 mW more Liberty leakage in eight macros.
4. Leaf count (P4): the wrapper refuses at elaboration a `LEAVES` above the macros' 256 words (`$fatal` in `g_refuse`); `make test-store-leaves` (in CI) shows synthesis and Verilator refusing `LEAF_BITS` = 9 and taking 8, and fails on a copy without the `$fatal`.
5. Faults and checks: three faults of the store (two slices' write data exchanged, one macro's write enable held low, the gate not enabled for a write), planted in `l256/store.patch`, fail the bench in sign-off; release 1.5's fault of the six-bit address moves into the store's wrapper. Coverage 100% of lines and branches, mutants 28 of 30 (release 1.4's two `sc_vit` survivors; none in the store's RTL).
6. Outline: 235.008 x 289.170 um (67,957 um2, aspect 1.23): the floorplan stage keeps the least channel (2.376 um) and grows the spine on the row grid to the 52% rule's own area, 65.61 um (`plan(channel_planned_max)`, `plan(spine_max)` in `grade/l256.top.tcl`). The top's own utilization is 51.8% at the floorplan and 55.5% final; `l256/misses.txt` lists nothing, and `signoff/pending` is empty.
7. Macros (`flow/top/macros.tcl`, `place_spine_macros_gaps`): the history pairs in two tiers at their partitions' pins, a south partition's below its north twin's; the store's four pairs of slices, each pair's macros facing one corridor, at the spine's middle height in the gaps between the history columns (`plan(store_gaps)` {0 1 2 1 0}: two in the middle gap, nearest the tap ports, one on each side of it, none at the west end, which the sample registers take).
8. Clock tree (design review M1): the store's gate and its branch root stand beside clk_half's gate, and delay cells ahead of the root give the store's pins the SRAM lead; the lead is 42 ps (release 1.5: 36), one 16 ps delay cell on each SRAM branch, which took the hold buffers from 1,699 to 1,132 (runs record l256-03).
9. Sign-off: `macro_mw.fakeram7_256x32 = 0.425` (32 accessed bits at the requirements' 11.72 uW, plus the leakage of four times the bit cells of the 64x256's share: eight at 3.40 mW, release 1.5's figure); the feed points of the new outline; the locked limits copied again (their comments name the eight macros).
10. Project scripts: the area report takes the store's macro count (`TOP_STORE_COUNT`), the floorplan check the derivative's spine and 24 SRAMs; `make handoff` compares with release 1.5's hand-off (`flow/handoff/release-1.5.sums`, recorded by `make handoff-sums-1.5`) against `flow/handoff/release-1.6.expect`.
11. Plan and review: the floorplan document's derivative section for release 1.6, with release 1.5's plan kept as its record; design review rows M1 to M11 from a review with no part in the plan, and P1 to P4.

## State of release 1.6

Release 1.7's state is in its section above. The figures below come from the clean build top-pr-12 (`runs/top-pr-12.rst`): `make signoff` at commit 6ae0c67 from a fresh clone with an empty build folder, 29.4 min, whose whole sign-off runs are `runs/signoff-sc-09.txt` and `runs/signoff-top-09.txt` (layouts: partition DEF sha256 600f74964d47, release 1.4's; top DEF 48a6e8551023). Release 1.5's column is its clean build top-pr-11, release 1.4's top-pr-10. Later commits change documents, records, the pictures' make target and CI only; release 1.6 is commit 9ed1d7d.
Sign-off is the machine's `signoff` command; only SIGNOFF PASS is signed off.

**Signed off:** the partition, `tceq_sc_g900`, and the derivative's top, `tceq_top_l256`.

| target (requirements) | limit | release 1.6 (top-pr-12) | release 1.5 (top-pr-11) | release 1.4 (top-pr-10) | corner, run |
|---|---|---|---|---|---|
| clock | 900 MHz grade, setup uncertainty at least 37.5, 75, 150 and 120 ps, 10 ps hold | partition (release 1.4's) setup +130.7 ps, hold +4.3 ps; top setup +85.4 ps (`rx_data[183]` to `u_in.edge_data[183]`), scan outputs +190.6 ps (`scan_out[32]`), hold +5.5 ps | top +61.2 ps (`scan_out[8]`) / +5.7 ps | top +153.1 / +6.3 ps | SS / FF with 5% OCV, signoff-sc-09, signoff-top-09 |
| flat timing across the hierarchy | setup and hold met | 56 of 56 items in func and shift at SS and FF; worst setup +77.2 ps at SS (clk_dsp, `rx_data[183]`), +124.0 ps register to register; worst hold +3.1 ps at FF | 56 of 56; +22.9 ps; +123.9; +1.6 ps | 56 of 56; +121.3 ps; +5.0 ps | flat timing (own extraction) |
| throughput | 50.4 Gb/s per block at the grade | 50,450 Mb/s decoded | 50,450 Mb/s | 50,450 Mb/s | bench at `+period_ns=1.11` |
| energy per decoded bit | at most 3.4435 pJ/bit (the grade's goal) | 170.97 mW, 3.3888 pJ/bit (1.6% under the goal) | 170.88 mW, 3.3872 pJ/bit (1.6%) | 170.26 mW, 3.3749 pJ/bit (2.0%) | TT, workload activity at 1.110 ns |
| tap store's share of that power | - | 4.45 mW: eight macros' Liberty power 1.053 mW (2.75 uW each at the clock pin) and 3.40 mW of `macro_mw` | 4.74 mW: 1.2115 mW at the clock pin, 0.129 mW leakage, 3.4 mW of `macro_mw` | 64x256 at 3.0 mW of `macro_mw` | sign-off `power/instances.tsv` |
| ACS recursion | 1 core cycle | 1 core cycle (assertion in `sc_vit`, in every bench run) | 1 | 1 | benches |
| sample to updated tap | at most 28 core cycles | 20 or 21 core cycles (assertion in `tceq_sc`) | 20 or 21 | 20 or 21 | benches |
| partition size | about 28,000 instances | release 1.4's: 22,394 synthesized cells, 23,981 placed instances (spare cells aside) | the same | the same | area report |
| top's own size | about 13,500 instances (13,000 plus the valid bits of 192 more leaves) | 16,270 synthesized cells; 23,974 placed (spare cells aside), 1,132 of them hold buffers | 16,276; 22,880, 1,278 | 14,207; 20,587, 1,376 | sign-off size, area report, final DEF |
| chip size | about 237,000 instances | 215,822 | 214,728 | 212,435 | area report |
| SRAMs | 17 (16 history, one tap store) | 24: 16 history and the tap store's eight 256x32 (256 words of 256 bits in 32-bit slices at one address) | 17 (one 256x256) | 17 (one 64x256) | area report |
| utilization | 58% partition, 52% top's own area | partition 57.9% and 59.7% (release 1.4's); top 51.8% at the floorplan and 55.5% final | 41.2% and 43.8% (listed miss) | 51.8% and 55.6% | floorplan stage log; area report |
| die | at most 68,500 um2 (locked goal) | 235.008 x 289.170 um = 67,957 um2 (0.8% under); aspect 1.23 | 72,589 um2 (pending), aspect 1.31 | 64,889 um2 | sign-off goals |
| channels between partitions | at most 12 um | 2.376 um | 2.376 um | 3.672 um | area report |
| insertion from the clk_dsp pin | 528 ps clk_dsp, 634 ps divided at the grade | clk_dsp 353.1 ps, clk_half 357.4 ps, clk_qtr 332.0 ps | 364.8, 366.4, 353.7 ps | 368.2, 370.3, 341.9 ps | SS derated, clock report |
| skew | 100 ps in a domain and at crossing registers | 57.0 ps in clk_dsp; 89.5 ps clk_dsp to clk_half (`u_hist.write_late[2]` to the clock pin of `u_hist_y2`), the worst at an SRAM pin; 82.7 ps in clk_half; 47.5 ps clk_dsp to clk_qtr | 54.0; 83.7; 88.2 (SRAM pin); 36.2 ps | 48.8; 78.3; 92.5; 44.8 ps | SS derated, clock report |
| SLVT share | at most 28% of instances | partition 1.7%; top 6.5% (1,564 SLVT, 22,410 LVT); chip 2.2% | 1.7%, 7.5%, 2.3% | 1.7%, 6.3% | final DEFs, area report |
| static IR drop | 3% per rail: 1.8% partition, 1.2% top | partition VDD 0.145%, VSS 0.223%; top VDD 0.919% (6.43 mV at `u_sc4`), VSS 0.872% (6.10 mV), 0.28 and 0.33 points under the share | top 0.916%, 0.949% | top 1.132%, 0.960% | TT, signoff-sc-09, signoff-top-09 |
| scan | chains inside each level, at most 2,000 flops | 36 chains at the top, at most 1,508 flops; 34,057 of 34,057 scan flops shift in simulation | 1,508 | 903 | scan flush |
| crossing table | no negative slack | 36 of 36; worst setup +138.0 ps (clk_half to clk_dsp, SS), worst hold +5.2 ps (the partitions' clk_half to clk_dsp, FF); skew of the tap writes (clk_half_scN to clk_half) down to -81.8 ps | 36 of 36; +241.0; +5.2 ps; -88.3 ps | 36 of 36; +185.8; +5.2 ps | crossings |
| divider phase | phase held through reset and realignment | final netlists, 3 of 3 seeds | same | same | divider phase |
| four-state start-up | no control output unknown after reset | pass (the derivative's RTL) | pass | pass | four-state |
| spare cells | at most 1% of the top's cell area | 9 clusters, 126 cells, 0.37%; `tceq_top.spares.txt` | 126, 0.38% | 112, 0.38% | area report, hand-off |
| benches | - | top (12 runs at 1.11 ns): 100% lines and branches (787 and 320), mutants 28 of 30, control 20 of 20, faults 8 of 8 of the derivative; partition release 1.4's | 100%, 28 of 30, 20 of 20, 5 of 5 | 100%, 28 of 30, 20 of 20 | signoff-top-09 |

Targets of release 1.6:

| target | measured | state |
|---|---|---|
| SIGNOFF PASS at `tceq_sc_g900` and `tceq_top_l256` from one clean build, every locked limit met | PASS (28 checks) and PASS (30 checks), top-pr-12; `die_area_um2` 67,957 um2; `signoff/pending` empty | met |
| `period_ns` at most 1.111; energy per decoded bit at most 3.4435 pJ beside release 1.5's and 1.4's | 1.11; 3.3888 pJ/bit (1.6% margin), against 3.3872 and 3.3749 | met |
| outline by the 52% rule; aspect stated; two rows of four facing the spine; channels by the rule | 235.008 x 289.170 um, spine 65.61 um, aspect 1.23, channels 2.376 um | met |
| top's own utilization in the area report's band around 52% at the floorplan, and final against 52% | 51.8% (band 51 to 53%); 55.5% final (release 1.4: 55.6%) | met |
| each partition's pair at its pins, distance stated | 2.32 to 5.18 um (centres against the mean of each partition's `hist_data` pins; release 1.5: within 2.4 um) | met, distance stated |
| ports: release 1.4's, same edges and order; what moves stated | sign-off frozen: ports and pin order pass; west and east pins 8.832 um up against release 1.4, 9.792 um down against release 1.5 | met |
| top drop within 1.2% with its margin; `macro_mw` of the 256x32 derived, eight no lower than 3.4 mW | VDD 0.919%, VSS 0.872% (0.28 and 0.33 points); 0.425 mW each, 3.40 mW | met |
| partition: release 1.4's DEF by sum, `tceq_sc_g900` | 600f74964d47 | met |
| flat timing; crossing table; skew at most 100 ps, at the SRAM pins against release 1.5's 88.2 ps; insertion within 528 and 634 ps | 56 of 56; 36 of 36; 89.5 ps worst (SRAM pin), 1.3 ps over release 1.5's; 353.1, 357.4, 332.0 ps | met; SRAM-pin skew 1.3 ps over release 1.5's |
| SLVT at most 28% with counts; chains of at most 2,000; divider phase; four-state; ACS in one cycle; sample to taps within 28 cycles; spares at most 1% | 6.5% (1,564 SLVT); 1,508; 3 of 3; pass; 1; 20 or 21; 0.37% | met |
| hold buffers at the top at most 1,500 | 1,132 (release 1.5: 1,278) | met |
| setup at the scan ports against release 1.5's +61.2 ps and release 1.4's +153.1 ps | scan outputs +190.6 ps (`scan_out[32]`, sign-off, SS); scan inputs at least +85.4 ps (sign-off's worst func setup at SS is `rx_data[183]`), +223.2 ps into the partitions' clk_half (`scan_in[7]`, flat timing) | met |
| headroom, as release 1.4 recorded it | top 1,025 ps (1,110 less 85.4 ps at `rx_data[183]`, whose 500 ps input budget stays); registers 986 ps (flat timing, +124.0 ps) | recorded (release 1.5: 1,049 and 953 ps) |
| layout picture and sign-off excerpts | `runs/top-pr-12-top.png`, `runs/signoff-top-09.txt` | met |
| P1 to P4 closed | design review P1 to P4 | met |

Closed:
1. Release 1.6: the derivative's top re-implemented with eight 256x32 behind a clock gate; SIGNOFF PASS at both levels from one clean build; the die-area goal met and its pending row gone; the utilization misses of release 1.5 met and delisted.
2. Design review P1 to P4 and M1 to M11 (M3, M5, M6 and M10 with no change, each with its reason).
3. From 1.5 and before: the items closed there stand.

Open:
1. Skew at the SRAM clock pins: 89.5 ps derated (clk_dsp to clk_half, `u_hist.write_late[2]` to `u_hist_y2`), 1.3 ps over release 1.5's 88.2 ps and against release 1.2's own aims of 80 ps derated and 50 ps nominal (the requirements' 100 ps is met). The 42 ps SRAM lead spares 567 hold buffers against 36 ps (runs record l256-03).
2. Global route leaves 608 gcell edges over the adjusted capacity (release 1.4: 391), with free tracks on each; the router ends with no violation. The spine has little room left: about 264 um2 more synthesized cells fit the die's margin to 68,500 um2 at 52%.
3. Slice 7 of the store holds bits that the 224-bit tap set writes as zero and nothing reads; it stays, as the 256x256 held them (design review M5).
4. Verilator takes the wrapper's refusal as a warning (USERFATAL): a simulator build that lets warnings through elaborates a `LEAVES` above 256; `make test-store-leaves` runs it as an error, and synthesis refuses it.
5. Power: 170.97 mW block and 11.161 mW partition at 900 MHz against release 1.2's aims set at 800 MHz; the 256x32's 0.425 mW is a derived estimate (typical view only).
6. Sign-off's mutant check lists release 1.4's five survivors (partition 21, 22 and control 97; top 3 and 28); the register checks kill four, on release 1.4's top and on the derivative's (`make registers`, `make registers-l256`), and partition 21 has no effect by the specification's proof.
7. The ECO stage does not stitch a spare flop into a chain, and its retry after DRT-1231 is unexercised.
8. Placed size: 215,822 instances against the 237,000 estimate; the top's own 23,974 against the derivative's plan of 13,500 (16,270 synthesized, design review L7).
9. The top's tree reaches the partitions' clock pins at up to 223.3 ps at its estimate, over release 1.4's share of 220 ps; the derivative's share is 231 ps within the 528 ps budget (design review L6, M10).
10. Timing from the hand-off files alone is more pessimistic than sign-off; the SRAM views are typical only; the top bench holds 12 runs, sign-off's limit, and its back-to-back case on leaf 183 took only the "restore ignored" outcome.
11. The divider-phase benches run at 1.25 ns; they are cycle-based, on zero-delay netlists, so the period enters no result.
12. The derivative's placed top is checked against its floorplan in `make signoff`, not in CI, which builds no partition views.
13. Sign-off's `.odb` reader refuses the router's databases (schema 0.139 against 0.129), so frozen starts are DEFs, built from the committed tables and the level's final DEF.

RTL freeze: declared at commit 647de2c. Later RTL changes name the finding that calls for them (R1: commit 8a6e61c). Releases 1.1 and 1.2 change no RTL; release 1.3's RTL change is `eco/eco1.patch`, applied to a copy; release 1.4 adds a bench run in `grade/g900.patch` and no RTL; release 1.5's change is `l256/l256.patch` and release 1.6's `l256/store.patch` (design review P1, P2, P4), each applied to a copy.

## Release 1.5

Release 1.5 is the derivative l256 of release 1.4: converged taps for up to 256 leaves instead of 64, in one single-port `fakeram7_256x256` (33.25 x 84.0 um), around release 1.4's hardened partition, on a new top outline (specification, Derivative l256; floorplan document, Derivative l256, Release 1.5's plan; integration notes, Derivative l256 (release 1.5)).
`make signoff` on the clean build top-pr-11 gave SIGNOFF PASS at `tceq_sc_g900` (28 checks) and SIGNOFF OPEN at `tceq_top_l256` (29 checks pass; goals open on `die_area_um2` alone, 72,589 um2, then on the pending list); `make release` on the same layouts gave SIGNOFF PASS at `tceq_sc_g900` and SIGNOFF FAIL at `tceq_top_l256` on that goal (`runs/release-1.5-sc.txt`, `runs/release-1.5-top.txt`); its hand-off is `runs/handoff-07.rst`.

What changed from release 1.4, and why:
1. Function (`l256/l256.patch`, applied after `eco/eco1.patch` and `grade/g900.patch` to a copy in `build/l256/src`): `LEAF_BITS` = 8 in `tceq_pkg`; `LEAF0` to `LEAF7` take eight bits; leaf valid bits for 256 leaves, `LEAFVLD2` to `LEAFVLD7` at 0x064 to 0x078; the tap store's wrapper held the 256x256. No port changes; a release 1.4 driver runs unchanged on leaves 0 to 63. The model takes the leaf count (`model/tapstore.py`).
2. The derivative's top bench keeps the bench's 12 runs and extends four (leaves 0, 64, 127, 128 and 255 under traffic, an empty leaf above 63, one leaf back to back, all 256 valid bits, the new registers' resets); five faults of the change fail it in sign-off.
3. Outline: 235.008 x 308.880 um (72,589 um2), set by the 84.0 um store standing upright in an 85.32 um spine (it cannot lie on its side: one gate direction, and no router access to its M4 pins at R90, runs record l256-01). The derivative's memory set the outline; release 1.6 changes the memory (design review L1, P1, P3).
4. Floorplan and flow: the history pairs in two tiers at their partitions' pins (`plan(pair_tiers)`); release 1.4's pins moved onto the outline with their edges and order (`l256/pins_move.py`); the tap store's master a setting (`plan(store_master)`, `GRADE_TOP_STORE`); the SRAM lead 36 ps.
5. Sign-off: `signoff/tceq_top_l256.toml` with the locked limits, a `[frozen]` table that keeps release 1.4's ports and their order, and the goals; frozen starts from committed tables (design review N1); `make g900-check` (N2).

## Release 1.4

Release 1.4 is a faster grade of release 1.3: its function at a core period of 1.110 ns (900.9 MHz), leaves at 0.9 GBd, 50.4 Gb/s decoded per block, with release 1.3's outlines, pins and ports, so that it drops into the same chip floorplan. It is a new all-layer implementation of both levels (specification, Speed grades; floorplan document, Speed grade g900; integration notes, Speed grade g900).
`make signoff` on the clean build top-pr-10 gives SIGNOFF PASS at `tceq_sc_g900` (28 checks) and `tceq_top_g900` (29 checks); `make release` (`signoff run --release`, later `make release-1.4`, until commit ed9674a) on the same layouts in the working checkout gave SIGNOFF PASS at `tceq_sc_g900` (30 checks) and `tceq_top_g900` (31 checks), lock and record passing (`runs/release-1.4-sc.txt`, `runs/release-1.4-top.txt`); its hand-off is `runs/handoff-06.rst`.

What changed from release 1.3, and why:
1. The period is one make variable of the grade (`G900_PERIOD_PS` in `grade/g900.vars.mk`), carried to synthesis, the layout stages, the views, the benches (`+period_ns=1.11`) and sign-off (`[[mode]] vars`). The func constraints take it from `TCEQ_DSP_PERIOD_PS` and keep setup uncertainty at 37.5, 75 and 150 ps, the locked limits' figures, which exceed 3% of the grade's periods. `make GRADE=g900 TARGET` builds any level target of the grade in `build/g900`; without `GRADE` the targets build release 1.2's base as before.
2. 1.110 ns, not 1.111 ns: the benches make `clk_dsp` from half the period at 1 ps, so 1.111 ns ran at 1.112 ns and decoded 50,360 Mb/s, under the grade's 50,400 (design review S2).
3. Function: release 1.3's patched copy (`eco/eco1.patch`, unchanged), then `grade/g900.patch`, which adds the partition bench run `save_reset` and no RTL (design review K1). No path needed an RTL change.
4. Flow: synthesis at the grade's period; the power recovery after the tree keeps 100 ps of setup (150 ps at 1.25 ns); the partition's core fixed to release 1.3's (`sc_core_size`); the top's pins placed from release 1.3's pin and outline table (`plan(pins_table)`, `signoff/frozen/tceq_top_release13.txt`), since the pins stage had moved 689 of them with the new netlist; the top's ECO stage in mode all (`grade/g900.top.list`).
5. Hold repair (design review K2): measured first, the trap of sign-off's notes does not act in this flow (FF misses after the tree's repair are equal with FF alone and with both corners loaded). Hold at FF alone in stages of its own (`flow/sc/hold.tcl`, `flow/top/hold.tcl`) was tried and added 14 hold buffers in the partition and 635 at the top, so the grade keeps the combined sessions (runs record g900-03). With release 1.3's pins and the grade's flow the top has 1,376 hold buffers (1.2: 1,859) and the partition 371 (541).
6. Plan before layout: release 1.3's layouts timed at 1.110 ns (runs record g900-01: flat timing -0.6 ps at `scan_out[8]`, every other path met), restated clock budgets, the power margin, reviewed by a review with no part in the plan (design review S1 to S9).
7. Sign-off configurations `signoff/tceq_sc_g900.toml` and `signoff/tceq_top_g900.toml`, each with its level's locked limits, the grade's modes and port budgets, a `[frozen]` table that starts from release 1.3's layout and keeps pins, pin order and outline (partition) or ports, pins and outline (top), and the grade's goals. The start is built in `build/frozen` (`make frozen-starts`, `grade/frozen_start.py`): release 1.3's die, rows and pins from its committed pin and outline table (`signoff/frozen/LEVEL_release13.txt`, generated by `grade/frozen_table.py` from release 1.3's final DEF, whose sha256 it records), with the components of the level's own final DEF, since the frozen check reads the start as a netlist and fails on one with no cell; `make test-frozen-start` shows both starts pass and a pin moved by 0.1 um fail. The settings shared by every release moved into `signoff/*.common.toml`; 1.2 and 1.3's modes and budgets at 1.25 ns into `signoff/*.modes.toml`.
8. At release 1.4's commit, `make signoff`, `make release` and `make handoff` were release 1.4's (from release 1.5's commit to ed9674a `make signoff-release14`, `make release-1.4`, `make handoff-1.4`); the hand-off's `MANIFEST.txt` compares with release 1.3's hand-off (`flow/handoff/release-1.3.sums`) and states the drop-in: both abstracts keep release 1.3's outline and every signal pin of its table (`flow/handoff/dropin.py`, refusals in `make test-dropin`). In the hand-off of top-pr-10 (`runs/handoff-06.rst`) both abstracts, `tceq_sc.lef` and `tceq_top.lef`, are release 1.3's byte for byte; the other 27 files changed.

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

It runs the lock comparison, the model's self-test and vector check, the unit benches, the register checks around both sign-off benches, the divider-phase check, the four-state start-up check, both levels' design, bench, coverage and mutants in sign-off, the same for release 1.3's partition configuration with the new run against release 1.2's RTL (`function-sc-eco1`), the grade's configurations' lock and design at both levels, the top's bench, the bench run of K1 at both periods, the bench checks of the repairs against release 1.4's RTL and the reset-synchronizer check with its refusal of release 1.4's RTL (`function-g900`), the derivative's model self-test with lock, design and bench of `tceq_top_l256`, the store's refusal of a wrong leaf count (`test-store-leaves`) and the register checks around its bench (`function-l256`), the partition through synthesis, floorplan, scan, power grid and placement with its equivalence proofs and placement checks, the ECO stage's refusals, early sign-off of both levels, and both floorplan checks.
`.ci/run` calls it.
The steps run side by side within 16 threads (`tests/ci.mk`): the flow lane (`ci-flow`, then `test-floorplan-top`, one target at a time on 8 cores) beside two other steps of at most 4 threads each; each of those prints its output in one piece when it ends.
`.ci/run` passed on a fresh clone of commit dd7dda1 (release 1.8's code of 933d9a7 with the corrected derivative documents) with an empty `HOME` in 1,017 s (17.0 min, runs record ci-08), and on commit ce9e653 in 852 s (14.2 min, ci-07); on commit 4b96021 (release 1.7's code) in 872 s (14.5 min, runs record ci-06); on release 1.6's commit 9ed1d7d in 804 s (13.4 min), and on commit 6ae0c67, its last code change, in 697 s (11.6 min), against the aim of 20 min (runs record ci-05); release 1.5's took 1,025 s (ci-04).
The derivative's placed top is checked against its floorplan in `make signoff` (`test-floorplan-l256`), not in CI: it needs release 1.4's partition views, which CI does not build.

## Build, sign off and hand off

1. Make `build/` a link to a folder of your own (it is not committed).
2. `make signoff`: release 1.7. Release 1.4's partition in `build/g900` and the derivative's top in `build/l256` (`make l256-layouts`); the project's scripts on them (`make signoff-scripts-l256`: supply feed points, spare cells, the floorplan check, the partition's drop-in, `make reports-l256`); then the whole sign-off runs of `tceq_sc_g900` and `tceq_top_l256`, each after its frozen start in `build/frozen`, which record their figures in `runs/signoff.csv`. 35.5 min on 8 threads (top-pr-13).
3. `make release`: the release bars on `tceq_sc_g900` and `tceq_top_l256`.
4. `make handoff`: the views of both levels of release 1.7 with stand-alone constraints at the grade's period, the spare-cell listings and the crossing table in `build/handoff_l256/`, read back; `MANIFEST.txt` lists them and says which equal release 1.6's (`flow/handoff/release-1.6.sums`, against `flow/handoff/release-1.7.expect`). `make handoff-timing` times each level from those files alone.
5. `make signoff-release18`, `make release-1.8`, `make handoff-1.8`, `make handoff-timing-1.8`, `make g900-check`: release 1.8's sequence, release bars, hand-off, its timing and its rebuild against its sums; `make signoff-sc signoff-top`: release 1.2's configurations on its layouts.
6. `make g900-k2-corners`, `make g900-k2-trial-top`: design review K2's measurement and the trial of hold at FF alone on the grade's current RTL (runs record g900-03 ran them on release 1.4's, at commits up to ed9674a); `make picture-g900`, `make picture-l256`: the pictures of the layouts. `make test-frozen-start`: sign-off's frozen check on both starts, on a start with a pin moved by 0.1 um and on the top's start with the derivative's keeps (3.0 min at 4 threads).
7. `make eco1-logic-diff`, `make picture-eco1`: release 1.3's ECO (runs record eco-02); `make diagnosis`: hold buffers, power and area by class on release 1.2's layouts (runs record rec-01); `make handoff-sums-1.5`: the sums of release 1.5's hand-off, from a hand-off folder of top-pr-11's layouts.

## Needed on the machine

1. `signoff` (the sign-off command of this machine), which alone signs off.
2. The synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD for pictures, Verilator, and the ASAP7 platform of the open flow in `$FLOW_HOME`.
3. Python 3 with NumPy, for the model.
4. A Python with the klayout module (`$PYTHON_EXE`), for the hand-off's read-back of the GDS.
5. `patch`, to apply `eco/eco1.patch`, `grade/g900.patch`, `grade/repairs.patch`, `grade/repairs_bench.patch`, `l256/l256.patch`, `l256/store.patch` and `l256/repairs.patch` to the copies.
