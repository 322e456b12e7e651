sc-01: tceq_sc to placement repair, first partition RTL
=======================================================

Inputs
------

1. RTL with ``TAPS = 3``; synthesis: 18,607 cells, 3,146 registers, 2,636.5 um2 (SS, LVT first).
2. Commands: ``make place-sc check-sc equivalence-sc early-sc`` (early on a project copy of the
   configuration with the ``[[timing.port]]`` entries that the report asks for).

Figures
-------

======================================  ==========================================
figure                                  value
======================================  ==========================================
core, die                               49.626 x 99.360 um, 51.786 x 101.520 um
pins                                    292 on the south edge, M5, 10.9 to 44.0 um
scan                                    3,146 flops in four chains of 786 to 787
clk_dsp worst setup, SS, ideal clocks   +292.1 ps (target: no worse than -62 ps)
clk_half worst setup, SS, ideal clocks  +438.2 ps
cells after repair                      19,090, 2,883.2 um2, 58.3% of the core
equivalence, RTL to synthesis           equivalent, under 1 min
equivalence, synthesis to placement     equivalent, 2.5 min
early sign-off                          lock, placement, exceptions, constrained, sdc
======================================  ==========================================

Diagnosis
---------

1. A first RTL-to-placed proof in one job ended inconclusive after 10 min (2,854 points).
   Fix: two proofs, RTL to synthesis with the synthesis stages as hints, synthesis to placed
   netlist; both pass.
2. The early check failed ``sdc`` until the configuration gives each port's budget, driver and
   load (``[[timing.port]]``): a project entry, not a constraint fault.
