handoff-04: hand-off views of release 1.2
=========================================

Inputs
------

1. The layouts of the clean build top-pr-08 (partition DEF sha256 4abe0cc19388, top DEF sha256
   8ff60bb512e6) and its whole sign-off runs signoff-sc-05 and signoff-top-05.
2. Commands: ``make handoff`` and ``make handoff-timing`` in the clone of top-pr-08 (commit
   6f6a599), then ``make handoff`` again at commit f740fb1 in the working checkout with ``build/``
   linked to that build's folder, since the first manifest named release 1.0 as the release it
   compared with (4 threads; about 8 min a collection).

Results
-------

1. ``make handoff``: 29 files and ``MANIFEST.txt`` in ``build/handoff/``; the read-back passed
   (12 of 12 on each level, and the folder's own check). Two files are new: each level's list of
   spare cells (``tceq_sc.spares.txt``, 168 cells in 12 clusters; ``tceq_top.spares.txt``, 112
   cells in 8 clusters), written by ``flow/handoff/spares.py`` from the final DEFs.
2. Against release 1.1 (``flow/handoff/release-1.1.sums``), as ``MANIFEST.txt`` lists them: 1
   equal, 26 changed, 2 new, 0 missing. The partition's abstract (``tceq_sc.lef``) is equal: its
   outline and pins did not move. Every other file changed, since both levels were built anew
   (new hold repair, clock gates, spare cells, tie cells and clock plan).
3. ``make handoff-timing``: each level timed in one session from the hand-off files alone,
   against its sign-off run's own figure for the same check (register paths, or output ports),
   slack in ps:

   ============  ============  ============  ========  ========  ==========
   level         check         mode, corner  hand-off  sign-off  difference
   ============  ============  ============  ========  ========  ==========
   ``tceq_sc``   setup         func, SS      176.2     190.0     -13.8
   ``tceq_sc``   hold          shift, FF     5.1       3.9       +1.2
   ``tceq_sc``   output setup  func, SS      349.9     381.2     -31.3
   ``tceq_top``  setup         func, SS      239.9     268.1     -28.2
   ``tceq_top``  hold          shift, FF     3.5       0.6       +2.9
   ``tceq_top``  output setup  func, SS      71.2      123.1     -51.9
   ``tceq_top``  output hold   shift, FF     7.4       34.7      -27.3
   ============  ============  ============  ========  ========  ==========

   The output budgets in the hand-off count as the router's timer does, more pessimistic than
   sign-off at the scan outputs (integration notes).
   ``time_level: tceq_sc: 3 passed``, ``time_level: tceq_top: 3 passed``.
