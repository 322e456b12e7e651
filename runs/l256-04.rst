l256-04: release 1.7's working runs
===================================

The derivative's top with ``l256/repairs.patch`` (RTL at commit 55dc261), built with ``make
l256-layouts`` in the working checkout at 8 threads; release 1.4's partition rebuilt to DEF
600f74964d47.

1. Release 1.6 rebuilt first on this machine: partition 600f74964d47, top 48a6e8551023 (top-pr-12's).
2. The repaired top: DEF fbda3aaf30db, 3 min; floorplan 51.9%, 5,169 flops swapped for scan twins
   (release 1.6: 5,177 less the eight ``dec_valid`` registers, which have an asynchronous clear;
   the two plain synchronizer outputs kept out by ``plan(scan_kept)``).
3. ``make signoff-scripts-l256``: every script passed.
4. Whole runs: tceq_sc_g900 SIGNOFF PASS (29 checks); tceq_top_l256 SIGNOFF FAIL, 30 passed,
   crossings 8 of 10: ``reset/hresetn: u_ahb.u_rst_sync.rst_out_n: matches no crossing`` and
   the same for ``u_clk.u_rst_logic.rst_out_n``. Cause: the plain output registers take no reset
   at a clear pin, so the reset entries name the first stage alone. Fix: hresetn's entry leaves
   ``signoff/tceq_top.common.toml`` for each configuration; ``--only crossings``: 10 of 10.
5. The bench run ``frames`` as a thirteenth run failed sign-off's design check (twelve runs at
   most); its checks run inside run ``reenable``. The first try failed ``dec_phase level of 53
   clk_dsp cycles``: the port monitors stayed on through the second power-up; the frames checks
   now turn them off first. Then bench 12 of 12 and faults 9 of 9.
6. ``make handoff`` on this layout: 29 of 29 files as expected against release 1.6's hand-off.
