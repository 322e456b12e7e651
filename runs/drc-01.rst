drc-01: more draws of sign-off's DRC on release 1.2
===================================================

Sign-off's DRC on ASAP7 runs the flow's KLayout deck on a draw of the die's 10 um windows: 36 of
the partition's 72 and 135 of the top's 672 (``--seed`` draws others).
Beyond the whole runs' default draw (signoff-sc-05, signoff-top-05), two more draws ran on each
level: ``signoff run CONFIG --only drc --seed N --out FOLDER`` with seeds 2 and 3, on the layouts
of top-pr-07, equal byte for byte to those of top-pr-08 (``make base-check``), 2 and 4 cores.
``flow/diag/drc_windows.py`` names each window by the median centre of its layers' shapes in the
window's GDS; the windows of each draw are in ``drc-01-windows.txt`` (written by that script).

=========  =======  =======  ========  ==========  ============  =======================
level      draw     windows  judged    stock       result        time
                             markers   markers
=========  =======  =======  ========  ==========  ============  =======================
tceq_sc    default  36       0         15,680      pass          in signoff-sc-05
tceq_sc    seed 2   36       0         16,256      pass          1,678 s
tceq_sc    seed 3   36       0         15,829      pass          1,477 s
tceq_top   default  135      0         231,284     pass          in signoff-top-05
tceq_top   seed 2   135      0         229,917     pass          4,261 s
tceq_top   seed 3   135      0         230,377     pass          3,657 s
=========  =======  =======  ========  ==========  ============  =======================

1. Stock markers lie in the rules that the kit's stock blocks break too (9 rules in the
   partition's draws, 16 in the top's); sign-off does not judge them (``signoff help decks``).
2. By their centres, binned at 3 um, the partition's three draws cover 62 distinct windows of its
   72 and the top's three draws about 228 of its 672 (the binning merges a few neighbours, so a
   draw of 135 counts 133 or 134).
3. The top's seed runs took 3,657 to 4,261 s beside the release runs and the clean build; its
   default draw took 1,902 s in signoff-top-05.
