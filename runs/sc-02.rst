sc-02: hold margin of the repair after the clock tree
=====================================================

Inputs: the placed partition of sc-01; ``make clock-repair-sc`` with ``sc_hold_margin`` 15 ps, then 5 ps.

Report lines
------------

::

  margin 15: [INFO RSZ-0046] Found 2483 endpoints with hold violations.
             [INFO RSZ-0032] Inserted 2369 hold buffers.
  margin 5:  [INFO RSZ-0046] Found 410 endpoints with hold violations.
             [INFO RSZ-0032] Inserted 542 hold buffers.

Diagnosis
---------

1. Most endpoints are scan inputs: each SDFH takes the QN of its neighbour in the chain, about
   15 ps at FF, against 10 ps of hold uncertainty and the hold time.
2. A 15 ps margin pads every such path; 5 ps pads only those that miss.

Figures
-------

=========================  ===============  ===============
figure                     margin 15 ps     margin 5 ps
=========================  ===============  ===============
hold cells                 2,614            787
utilization after repair   62.6%            60.4%
clk_dsp setup, SS          +259.0 ps        +259.0 ps
worst hold, SS and FF      +15.0 ps         +5.0 ps
=========================  ===============  ===============

Decision: margin 5 ps. Risk: flat timing at the top reads hold 4 to 6 ps worse than the block
alone; the fix is a margin of 10 ps on the ports' paths only, if the top's flat check misses.
