top-pr-06: the clean build of release 1.1
=========================================

Inputs
------

1. A fresh clone of the repository at commit 7cac382 with an empty build folder (a link made by
   hand to a new folder).
2. Command: ``make signoff`` (8 threads; the ECO stage's timing scenes 2 threads each, the
   project's scripts 4): both levels to GDS with their ECO stages, the project's scripts, then
   the whole sign-off runs of the partition and of the top (``--record``). Started 20:28 UTC; the
   layouts were written by about 20:59 UTC (31 min, beside a CI run on the same machine).
3. Layouts: partition ``build/tceq_sc/final/final.def`` sha256 ec5c60af3aa3 (1.0's); top
   ``build/tceq_top/final/final.def`` sha256 76b56c3bcac2 (1.0's with the metal-only ECO of
   eco-01; the same sum as the ECO's development run and an earlier clean build at commit
   a10687d).

What changed from top-pr-05
---------------------------

1. The ECO stage at both levels (``10_1_eco``, ``11_1_eco``). The partition's list is empty and
   every scene met, so its routed database passed through unchanged; fill and final then wrote
   1.0's layout byte for byte. The top's list holds the two VDD straps of eco-01.
2. The scripts step checks the bases (``make base-check``): the top rebuilt from its routed
   database with an empty ECO list in ``build/tceq_top/base/``, and the partition, equal to
   1.0's final DEF and GDS; then the top against that base in metal only (``make
   metal-only-top``), the ECO scene's refusal and the ECO repair test.

ECO stage of the top
--------------------

Report ``build/tceq_top/reports/11_1_eco.eco.rpt``: two straps, 16 via stacks to the rails and
one M5-M6 via each; 174 nets taken up, 799 wires changed; no instance added, removed or changed;
0 wiring faults, 0 router violations; every scene met before and after (the table of eco-01).

Project scripts
---------------

==================================  ==============================================================
check                               result
==================================  ==============================================================
supply feed points                  ``signoff/tceq_top.supply.toml`` equals the power stage's
base-check                          top's base and partition: final DEF and GDS equal 1.0's
metal-only-top                      37 layers XOR-equal (83 s, 4 threads); 43,684 components equal
ECO scene refusal                   89,829 slew violations counted under a 20 ps limit
ECO repair test                     output1695 moved 58 um, resized by the repair; scenes met
partition scripts                   flat timing 12 of 12, clock report 20 of 20, crossings 8 of 8,
                                    area 2 of 2, scan flush 5 of 5, divider phase 3 of 3 seeds
top scripts                         flat timing 56 of 56, clock report 34 of 34, crossings 36 of
                                    36, area 8 of 8, scan flush 37 of 37, four-state start 1 of 1,
                                    divider phase 3 of 3 seeds
==================================  ==============================================================

Figures against top-pr-05 (release 1.0), from the reports; SS derated unless named:

======================================  ============  ============
figure                                  top-pr-05     top-pr-06
======================================  ============  ============
insertion, clk_dsp latest (ps)          369.6         369.8
skew in clk_dsp (ps)                    89.2          89.4
skew clk_dsp to clk_half (ps)           89.8          90.1
flat timing, worst setup (ps, SS)       +250.8        +250.8
flat timing, worst hold (ps, FF)        +3.7 ports    +2.8 ports
flat timing, register to register (FF)  +5.8          +5.8
crossings, worst hold (ps, FF)          +8.5          +8.5
======================================  ============  ============

The router moved clock wires beside the rerouted nets: the clock figures move by up to 0.4 ps.

Sign-off
--------

1. ``make signoff`` ran 93 min from the empty build folder to the second verdict.
2. Partition (``runs/signoff-sc-04.txt``): SIGNOFF PASS, 26 checks; setup +261.7 ps at SS, hold
   +5.2 ps at FF; drop 0.17%; mutants 28 of 30 (survivors 21 and 22), control 19 of 20
   (survivor 97); 100% of lines and branches.
3. Top (``runs/signoff-top-04.txt``): SIGNOFF PASS, 28 checks; setup +269.7 ps at SS, hold
   +5.1 ps (func) and +4.7 ps (shift) at FF; 155.53 mW; drop VDD 0.855% and VSS 0.867%; 0 router
   violations, 0 DRC violations judged; mutants 28 of 30 (survivors 3 and 28), control 20 of 20;
   785 of 785 lines and 318 of 318 branches.
4. The five survivors are those of the README's Open list: the register checks kill four of them
   (``make registers``), and partition 21 stands on the specification's proof.

Reports: ``runs/reports/top-pr-06/``; sign-off excerpts ``runs/signoff-sc-04.txt`` and
``runs/signoff-top-04.txt`` (their lock line, not applicable in a clone without the lock folder,
left out).
