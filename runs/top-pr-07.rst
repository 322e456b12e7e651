top-pr-07: release candidate rc1 of release 1.2
================================================

Inputs
------

1. Commit 207d372 in a work tree of its own, at 8 threads; the synthesized netlists of
   top-pr-06 copied in (same RTL, same synthesis script and stamps). Both levels built to
   final, then ``make base-top``.
2. The layouts of this run are the recorded base of release 1.2 (``make base-check``):
   partition final DEF sha256 4abe0cc19388, GDS 7c3526eedf9e; the top rebuilt with an empty ECO
   list, DEF 8ff60bb512e6, GDS d8cd0a1bb417.

Supply ECO of 1.1 on the new base
---------------------------------

The top's ECO list still held 1.1's two VDD straps beside the tap store.
On the new base the ECO stage took up the nets near the straps and routed them again; the
router ended with one M6 spacing marker after 25 passes, and the extraction of the result
refused it::

  [WARNING RCX-0572] Net _04715_ touches metal of another net.
  [WARNING RCX-0572] Net net3109 touches metal of another net.
  [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

Sign-off's ir on the base alone (``--only ir``, a copy of the top's configuration naming the
base's DEF and GDS): VDD 0.975% (6.82 mV at ``clkbuf_leaf_5_clk_dsp_spine``), VSS 0.855%
(5.99 mV at ``u_sc1``), against the top's 1.2% share.
The straps are therefore left out of release 1.2 (commit 71f53f7): the top's ECO list is empty
and its release layout is the base.

Results
-------

===================================  =====================  ====================  ==================
figure                               partition              top                   source
===================================  =====================  ====================  ==================
hold buffers, final                  541 (21, 182, 338)     1,859 after DR        stage logs; census
                                                                                  of the top
utilization (cells, spares in)       60.0% (3,530.1 um2)    55.3% (2,972.1 um2    area report
                                                            and 5,301.4 SRAM)
spare cells                          168 in 12 clusters,    112 in 8 clusters,    area report,
                                     17.15 um2, 0.49%       11.43 um2, 0.38%      spares listing
setup slack, SS                      +190.0 ps              +123.1 ps             sign-off groups
hold slack                           +3.9 ps (shift FF)     +0.6 ps (shift FF)    sign-off groups
power, TT, workload                  9.946 mW               154.27 mW             sign-off groups
IR drop                              0.18%                  VDD 0.975%, VSS       sign-off groups
                                                            0.855%
skew, derated SS, clk_dsp            -                      52.9 ps (28.8 nom.)   clock report
skew, derated SS, clk_dsp-clk_half   -                      89.6 ps (59.0 nom.)   clock report
insertion clk_dsp, derated SS        -                      360.9 ps              clock report
===================================  =====================  ====================  ==================

1. The partition's whole sign-off run (``--out`` of its own, no ``--record``) passed every check
   but ``record``, whose figures are 1.1's (setup 0.190 ns against the recorded 0.262 ns).
2. The top's sign-off groups (all but lock, bench, coverage, mutants and drc) passed, except
   ``goals``, which wants the bench's figure from the bench that this run left out.
3. The project's scripts: flat timing failed first on the spare flops, whose clock pin no clock
   reaches (12 a mode and corner); they are now counted apart (commit 6f6a599). Then flat timing
   12 of 12 and 56 of 56, clock report 20 of 20 and 34 of 34, crossings 8 of 8 and 36 of 36,
   area 3 of 3 and 10 of 10, scan flush 5 of 5 and 37 of 37, divider phase 3 of 3.
   ``make test-spares`` passed with its five refusals.
4. The partition's placement checks (``make check-sc``) failed on the same spare flops
   (unclocked, unconstrained); they are left out of that check's session (commit 1b36e66).
5. Skew over the release's 80 ps: the pairs that reach it end at SRAM clock pins
   (``u_hist.first_hold[306]`` to ``u_hist_x6``), whose branch came 36 ps ahead of the
   registers at the tree's estimate; register pairs between ``clk_dsp`` and ``clk_half``
   reach 52.9 ps.
