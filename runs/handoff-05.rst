handoff-05: hand-off views of release 1.3
=========================================

Inputs
------

1. The layouts of the clean build top-pr-09: the ECO'd partition (DEF sha256 31088fe53a45), the
   top (DEF sha256 8ff60bb512e6, 1.2's) with the new partition in its GDS, and the whole sign-off
   runs signoff-sc-06 and signoff-top-06.
2. Commands: ``make handoff`` and ``make handoff-timing`` in the working checkout with ``build/``
   linked to that build's folder (4 threads; 3 min for both). ``make handoff`` writes the top's
   views of release 1.3 (``build/eco1/tceq_top/views``) and the crossing table of the ECO'd
   hierarchy first.

Results
-------

1. ``make handoff``: 29 files and ``MANIFEST.txt`` in ``build/handoff/``; the read-back passed.
2. Against release 1.2 (``flow/handoff/release-1.2.sums``), as ``MANIFEST.txt`` lists them:
   10 equal, 19 changed, 0 new, 0 missing.

======================================  =======  ===============================================
files                                   state    why
======================================  =======  ===============================================
``tceq_sc.gds``, ``tceq_sc.v``,         changed  the ECO: two spares joined, 7 nets routed again
``tceq_sc.spef``, ``tceq_sc_*.lib``
``tceq_sc.lef``                         equal    pins and outline unchanged; the abstract was
                                                 expected equal
``tceq_sc.*.sdc`` (6)                   changed  the budgets resolved at register clock pins
                                                 moved by up to 0.26 ps (``clk_half`` max input
                                                 1,109.212 to 1,109.474 ps at SS) with the
                                                 ECO'd extraction
``tceq_top.gds``                        changed  it holds the new partition in its eight places
``tceq_top_*.lib``                      changed  the top's timing views read the new partition's
``tceq_top.v``, ``tceq_top.spef``,      equal    the top's own layout is 1.2's
``tceq_top.lef``, ``tceq_top.*.sdc``
``tceq_sc.spares.txt``,                 changed  the listing now marks used spares and counts
``tceq_top.spares.txt``                          the free ones by kind; the top's has none used
``crossings.txt``                       changed  the crossing table of the ECO'd hierarchy; its
                                                 worst figures are 1.2's (hold +5.3 ps at FF)
======================================  =======  ===============================================

3. The partition's listing: ``spare_9_nand1`` drives ``eco1_update_n``, ``spare_9_nor1`` drives
   ``eco1_update``; free: nand 23 of 24, nor 23 of 24, aoi 12, buf 24, dff 12, inv 24, mux 12,
   oai 12.
4. ``make handoff-timing``: each level timed in one session from the hand-off files alone,
   against its sign-off run's own figure for the same check, slack in ps:

   ============  ============  ============  ========  ========  ==========
   level         check         mode, corner  hand-off  sign-off  difference
   ============  ============  ============  ========  ========  ==========
   ``tceq_sc``   setup         func, SS      176.2     190.0     -13.8
   ``tceq_sc``   hold          shift, FF     5.1       3.9       +1.2
   ``tceq_sc``   output setup  func, SS      349.9     381.2     -31.3
   ``tceq_top``  setup         func, SS      185.4     205.1     -19.7
   ``tceq_top``  hold          shift, FF     3.5       0.6       +2.9
   ``tceq_top``  output setup  func, SS      71.2      123.1     -51.9
   ============  ============  ============  ========  ========  ==========

   ``time_level: tceq_sc: 3 passed``, ``time_level: tceq_top: 3 passed``; the port sides of
   both levels agree with the generator's records (``ports_compare: 0 port sides differ``).
5. Against handoff-04 (release 1.2) the partition's rows are equal to 0.1 ps. The top's register
   setup row reads 185.4 ps where 1.2's read 239.9 ps: its worst register path is now the
   change's new path, ``u_tapctl.tap_cmd_save[7]$_DFF_P_`` to ``u_sc7/tap_cmd_save``, whose setup
   arc in the partition's new views runs on to the LMS update through the two spares. Sign-off's
   own figure for that row is 205.1 ps in this run (268.1 ps in 1.2's), well clear of 0.
