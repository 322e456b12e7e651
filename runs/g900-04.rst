g900-04: release 1.8's working runs
===================================

The grade's top with ``grade/repairs.patch`` and ``grade/repairs_bench.patch`` (code of commit
0bc2e00 but for the SDC comment, see item 3), built with ``make g900-layouts`` in the working
checkout at 8 threads on a replaced machine with an empty build folder.

1. Release 1.4's partition rebuilt first: DEF 600f74964d47. With ``grade/repairs.patch`` in the
   grade's copy the partition's synthesis ran again (``tceq_rst_sync.sv`` is in its file list,
   unused) and wrote the same netlist byte for byte; every later stage of the partition was
   current.
2. The derivative's copy with the RTL repairs moved to ``grade/repairs.patch`` equals release
   1.7's copy byte for byte (``diff -r`` of both copies).
3. The repaired grade top: DEF 2479eba50d47, GDS 03e0092be7aa, 9 min. The top's ECO stage
   (``grade/g900.top.list``, mode all): nothing to mend, func SS setup +94.5 ps, FF hold +8.1 ps.
   The comment of ``constraints/tceq_top.func.sdc`` then changed, which remade every top stage:
   the same DEF; ``make l256-layouts`` at that code gave release 1.7's DEF fbda3aaf30db and GDS
   e83a2adaeca8 again.
4. Bench: the grade's bench at 1.110 ns, 16 of 16 with the frames checks in run ``reenable``
   and the cut checks in run ``reset_ahb``. ``make test-g900-repairs-bench`` run with the
   simulator's default time unit (1 ps) first failed run ``reenable`` on the repaired RTL (F3:
   an enable governing 6 clk_dsp cycles after its write, bound 5): the bench's fractional
   delays lose their meaning at 1 ps. The script now compiles as sign-off's bench does (1 ns /
   1 ps, ``FUNCTIONAL``, ``UNIT_DELAY``, seed 1): release 1.4's RTL fails F1 (8 errors), F2 (16)
   and F3 (16) in run ``reenable`` and the cut checks (3) in run ``reset_ahb``; release 1.8's
   passes both.
5. Reset synchronizers: ``make test-reset-sync-g900`` PASS (2,952 registers, 14 asynchronous
   nets); ``make test-reset-sync-refuse-g900``: release 1.4's copy refused with 28 registers.
6. The derivative's configuration with the fault moved to the grade's folder: ``--only
   design,bench,faults`` 9 of 9 faults.
7. ``make signoff-release18`` on these layouts: tceq_sc_g900 SIGNOFF PASS (29 checks, lock
   passing in the working checkout); tceq_top_g900 SIGNOFF PASS (31 checks): setup +106.4 ps
   SS (``rx_data[182]``), hold +5.2 ps FF, 170.17 mW, 3.3731 pJ/bit, VDD 0.947%, VSS 0.960%,
   crossings 10 of 10, faults 2 of 2, coverage 792 of 792 lines and 321 of 321 branches,
   mutants 28 of 30.
8. The first clean build at commit 0bc2e00 reached the same layouts and stopped at
   ``test-g900-k1``: that script plants every patch of ``grade/faults/`` in the partition's
   bench, and the two faults of the repairs were there. They moved to ``grade/repairs_faults/``
   (commit 933d9a7); the clean build top-pr-14 ran again from a fresh clone.

Hold buffers
------------

By ``flow/diag/hold_census.tcl`` on the final databases (instances that the repair named hold*).
Release 1.4's top was rebuilt for it at commit ed9674a in a folder of its own: DEF 708cdb6487aa,
and ``make g900-check`` there passed (release 1.4's sums).

==============================  ======================  ======================
class                           release 1.4             release 1.8
==============================  ======================  ======================
all                             1,376 (1,105 chains)    1,739 (1,420 chains)
register data                   448                     424
SRAM inputs                     56 (55 pins)            212 (177 pins)
scan inputs                     133                     151
other                           739                     952
==============================  ======================  ======================

1. The SRAM class carries most of the rise: the tap store's write data ``wd_in`` has 89 buffered
   pins (release 1.4: 9) and its ``ce_in`` 1 (0), the history macros' inputs 87 (46).
2. In the other class the chains at ``AO32x1`` inputs (A2, A3, B1) rise from 64 to 195 buffers
   and those at ``INVx2`` from 41 to 127, the gates on the way to those SRAM inputs; the chains
   at ``INVx1`` stay (600 and 583).
3. Cause, as far as read: the new netlist gives a new placement and clock tree, and the tap
   store's clock pin ends later against the registers that launch its write data. The clock
   arrival at that pin was not measured; the grade's flow has no SRAM lead of its own
   (the derivative's tree has one, 42 ps). No fix was tried: cell area 3,044.3 um2 against
   release 1.4's 3,021.3, power 170.17 against 170.26 mW.

Power-up from random values (design review R5)
----------------------------------------------

Sign-off's bench build of the clean build top-pr-14 (``build/signoff/tceq_top_g900/bench/obj/bench``),
run ``reset_ahb`` with ``+verilator+rand+reset+2 +verilator+seed+N``, N = 1 to 10: seed 4 stops at
9 ns on the bench's monitor (``during hresetn: ahb_readyout 0 ahb_resp 0``), at power-up; the other
nine end BENCH PASS. The same as release 1.7's top (R5).
