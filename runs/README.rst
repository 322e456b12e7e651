Runs
====

One row a run that decided something.
Each run has a record (``NAME.rst``) with its failing paths or report lines, the diagnosis,
the fix that followed and the figures before and after; ``runs.csv`` holds every figure of
every run, one a row.
Setup slack (WNS) is at SS and hold at FF unless the record says otherwise; TNS was 0 in every
run; area is the standard cells' area.

==============  ========  ===============  ==========  ==========  ========  =========  ========  ==========
run             level     stage reached    WNS (ps)    hold (ps)   overflow  DRC        area um2  decided
==============  ========  ===============  ==========  ==========  ========  =========  ========  ==========
sc-01           tceq_sc   placement        +292.1      -10.5 SS    -         -          2,883.2   TAPS 3 placed at 58%
sc-02           tceq_sc   clock repair     +259.0      +5.0        -         -          2,990.7   hold margin 5 ps, not 15
sc-03           tceq_sc   detailed route   +262.5      +6.8        1 track   0          3,588.3   density 0.64 from 0.70
sc-04           tceq_sc   views            +257.6      +7.0        0         0          3,610.8   TAPS 4 to GDS and views
sc-05           tceq_sc   sign-off         +261.7      +5.2        0         0          3,572.7   port buffers; via R
top-fp-01       tceq_top  power grid       -           -           -         -          -         floorplan, 51.5%
top-pr-01       tceq_top  sign-off groups  +174.3      +1.8        0         0          3,000.1   routed on real views
signoff-sc-01   tceq_sc   whole sign-off   +261.7      +5.2        0         0 judged   3,572.7   OPEN: mutants only
signoff-sc-02   tceq_sc   whole sign-off   +261.7      +5.2        0         0 judged   3,572.7   SIGNOFF PASS
top-pr-02       tceq_top  sign-off groups  +258.3      +5.2        0         0          3,302.0   tree per divided clock
top-pr-03       tceq_top  whole sign-off   +39.0       +1.7        0         0 judged   3,269.4   FAIL: IR drop only
signoff-top-02  tceq_top  whole sign-off   +258.3      +5.2        0         0 judged   3,302.0   SIGNOFF OPEN
top-pr-04       tceq_top  sign-off groups  +244.9      +6.4        0         0 judged   3,156.2   grid; hold census
handoff-01      both      hand-off         -           -           -         -          -         views stand alone
top-pr-05       both      clean build      +270.0      +5.0        0         0 judged   3,185.9   16 ps delay steps
signoff-sc-03   tceq_sc   whole sign-off   +261.7      +5.2        0         0 judged   3,572.7   SIGNOFF PASS
signoff-top-03  tceq_top  whole sign-off   +270.0      +5.0        0         0 judged   3,185.9   SIGNOFF PASS
handoff-02      both      hand-off         +255.4      +8.1        -         -          -         clean build views
eco-01          tceq_top  ECO, sign-off    +255.6      +6.4        -         0          3,185.9   VDD drop 0.855%
                          groups                                                                  by metal only
top-pr-06       both      clean build      +269.7      +4.7        0         0 judged   3,185.9   release 1.1
signoff-sc-04   tceq_sc   whole sign-off   +261.7      +5.2        0         0 judged   3,572.7   SIGNOFF PASS
signoff-top-04  tceq_top  whole sign-off   +269.7      +4.7        0         0 judged   3,185.9   SIGNOFF PASS
handoff-03      both      hand-off         -           -           -         -          -         1.1 views
rec-01          both      diagnosis        -           -           -         -          -         causes of 1.1's
                                                                                                  hold and power
exp-01          both      trials           +179.0      +5.0        -         -          3,505.6   1.2's changes
ci-01           -         make ci          -           -           -         -          -         18.0 min
top-pr-07       both      candidate rc1    +123.1      +0.6        0         0          2,972.1   1.2's base
top-pr-08       both      clean build      +123.1      +0.6        0         0 judged   2,972.1   release 1.2
signoff-sc-05   tceq_sc   whole sign-off   +190.0      +3.9        0         0 judged   3,530.1   SIGNOFF PASS
signoff-top-05  tceq_top  whole sign-off   +123.1      +0.6        0         0 judged   2,972.1   SIGNOFF PASS
drc-01          both      DRC draws        -           -           -         0          -         2 more draws
handoff-04      both      hand-off         -           -           -         -          -         1.2 views
eco-02          tceq_sc   ECO, sign-off    +176.2      +4.6        -         0          3,530.1   tap save in
                          groups                                                                  metal only
top-pr-09       both      clean build      +123.1      +0.6        0         0 judged   2,972.1   release 1.3
signoff-sc-06   tceq_sc   whole sign-off   +190.0      +3.9        0         0 judged   3,530.1   SIGNOFF PASS
signoff-top-06  tceq_top  whole sign-off   +123.1      +0.6        0         0 judged   2,972.1   SIGNOFF PASS
handoff-05      both      hand-off         -           -           -         -          -         1.3 views
ci-02           -         make ci          -           -           -         -          -         18.5 min
g900-01         tceq_top  flat timing of   -0.6        +3.4        -         -          -         plan of the
                          1.3 at 1.110 ns                                                         grade
g900-02         both      grade at         +131.2      +4.2        0         0          3,495.2   1.110 ns;
                          1.111 ns                                                                hold at FF
                                                                                                  repairs hold
g900-03         both      grade trials     +130.7      +4.3        0         0          3,511.1   K2: combined
                          at 1.110 ns                                                             sessions kept
top-pr-10       both      clean build      +153.1      +6.3        0         0 judged   3,021.3   release 1.4
signoff-sc-07   tceq_sc   whole sign-off   +130.7      +4.3        0         0 judged   3,511.1   SIGNOFF PASS
signoff-top-07  tceq_top  whole sign-off   +153.1      +6.3        0         0 judged   3,021.3   SIGNOFF PASS
handoff-06      both      hand-off         -           -           -         -          -         1.4 views
ci-03           -         make ci          -           -           -         -          -         14.9 min
l256-01         tceq_top  placement;       +186.4      +12.6       -         -          3,170.9   outline set
                          route test                                                              by the store
l256-02         tceq_top  whole sign-off   +61.2       +5.7        0         0 judged   3,389.2   SRAM lead 36
                                                                                                  ps
top-pr-11       both      clean build      +61.2       +5.7        0         0 judged   3,389.2   release 1.5
signoff-sc-08   tceq_sc   whole sign-off   +130.7      +4.3        0         0 judged   3,511.1   SIGNOFF PASS
signoff-top-08  tceq_top  whole sign-off   +61.2       +5.7        0         0 judged   3,389.2   SIGNOFF OPEN:
                                                                                                  die area
handoff-07      both      hand-off         -           -           -         -          -         1.5 views
ci-04           -         make ci          -           -           -         -          -         17.1 min
l256-03         tceq_top  sign-off groups  +85.4       +5.5        0         0          3,451.4   store branch;
                                                                                                  lead 42 ps
top-pr-12       both      clean build      +85.4       +5.5        0         0 judged   3,451.4   release 1.6
signoff-sc-09   tceq_sc   whole sign-off   +130.7      +4.3        0         0 judged   3,511.1   SIGNOFF PASS
signoff-top-09  tceq_top  whole sign-off   +85.4       +5.5        0         0 judged   3,451.4   SIGNOFF PASS
handoff-08      both      hand-off         -           -           -         -          -         1.6 views
ci-05           -         make ci          -           -           -         -          -         11.6 min
l256-04         tceq_top  whole sign-off   +99.6       +4.9        0         0 judged   3,505.8   reset crossings
                                                                                                  named again
top-pr-13       both      clean build      +99.6       +4.9        0         0 judged   3,505.8   release 1.7
signoff-sc-10   tceq_sc   whole sign-off   +130.7      +4.3        0         0 judged   3,511.1   SIGNOFF PASS
signoff-top-10  tceq_top  whole sign-off   +99.6       +4.9        0         0 judged   3,505.8   SIGNOFF PASS
handoff-09      both      hand-off         -           -           -         -          -         1.7 views
ci-06           -         make ci          -           -           -         -          -         14.5 min
g900-04         tceq_top  whole sign-off   +106.4      +5.2        0         0 judged   3,044.3   grade's top
                                                                                                  repaired
top-pr-14       both      clean build      +106.4      +5.2        0         0 judged   3,044.3   release 1.8
signoff-sc-11   tceq_sc   whole sign-off   +130.7      +4.3        0         0 judged   3,511.1   SIGNOFF PASS
signoff-top-11  tceq_top  whole sign-off   +106.4      +5.2        0         0 judged   3,044.3   SIGNOFF PASS
handoff-10      both      hand-off         -           -           -         -          -         1.8 views
ci-07           -         make ci          -           -           -         -          -         14.2 min
ci-08           -         make ci          -           -           -         -          -         17.0 min
==============  ========  ===============  ==========  ==========  ========  =========  ========  ==========

``signoff-sc-01.txt`` and ``signoff-sc-02.txt`` are the sign-off reports of the whole partition
runs, ``signoff-top-01.txt`` that of the whole top run on the layout of top-pr-03, and
``signoff-top-02.txt`` that on the layout of top-pr-02's run 6, which the committed flow builds.
top-pr-03 is the flow of top-pr-02 run again after two changes: the hclk chain's scan ports timed
on hclk, and the final stage's removal of the tie buffers of ``scan_out[35:32]``.
The project's own reports are in ``reports/``, a folder for each run whose reports are kept, with
a README that names the layout read (run, commit, DEF sha256); the first line of each earlier
file says it is superseded.
``reports/top-pr-01/`` holds those of commit 7443141 on top-pr-01's final layout, with its eight
FAIL lines (clk_dsp to clk_qtr skew, port hold) that top-pr-02 fixed; ``reports/top-pr-02/``
those of top-pr-02's run 6 (``crossings-top.txt``, ``clock_report-top.txt``).
``signoff-sc-03.txt`` and ``signoff-top-03.txt`` are the whole runs of the clean build top-pr-05
(``make signoff`` at commit d542e9b), whose project reports are in ``reports/top-pr-05/``.
Their lock line (not applicable: the clone had no lock folder beside it) is left out; the release
runs ``release-1.0-sc.txt`` and ``release-1.0-top.txt``, on the same layouts in the working
checkout, show lock passing.
top-pr-04's figures come from the sign-off groups of its record; its layout has the SRAM lead of
45 ps that top-pr-05 gave back to the skew limit.
eco-01 is the metal-only supply ECO on 1.0's routed top (its WNS and hold are the ECO stage's own
scenes, SS and FF); ``eco-01-drop-vdd.png`` is its drop map.
``signoff-sc-04.txt`` and ``signoff-top-04.txt`` are the whole runs of the clean build top-pr-06
(``make signoff`` at commit 7cac382 in a fresh clone), whose project reports are in
``reports/top-pr-06/``; their lock line (not applicable in the clone) is left out, as for -03.
``release-1.1-sc.txt`` and ``release-1.1-top.txt`` are the release runs on the same layouts in
the working checkout.
rec-01 is the diagnosis of 1.1's layouts before release 1.2; exp-01 holds the trials of its
changes (its WNS, hold and area are those of the partition's run g). ci-01 times ``make ci`` side
by side. top-pr-07 is the release candidate whose layouts are 1.2's recorded base; top-pr-08 is
the clean build of release 1.2 (``make signoff`` at commit 6f6a599 in a fresh clone), whose
whole runs are ``signoff-sc-05.txt`` and ``signoff-top-05.txt`` and whose project reports are in
``reports/top-pr-08/``; their lock line (not applicable in the clone) is left out.
``release-1.2-sc.txt`` and ``release-1.2-top.txt`` are the release runs on the same layouts.
drc-01 records two more draws of sign-off's DRC windows on both levels.
eco-02 is release 1.3's functional ECO through two spare cells of 1.2's routed partition (its WNS
and hold are the ECO stage's own scenes, SS and FF; ``eco-02-spares.png`` is its picture).
top-pr-09 is the clean build of release 1.3 (``make signoff`` at commit b50fa28 in a fresh
clone), whose whole runs of the ECO configurations are ``signoff-sc-06.txt`` and
``signoff-top-06.txt`` and whose project reports are in ``reports/top-pr-09/``; their lock line
(not applicable in the clone) is left out. ``release-1.3-sc.txt`` and ``release-1.3-top.txt`` are
the release runs on the same layouts in the working checkout.
g900-01 times release 1.3's final layouts at the grade's period (1,110 ps) with the project's flat
timing and crossing scripts; it made no layout.
g900-02 is the grade's first build at 1,111 ps; g900-03 its trials at 1,110 ps, hold at FF alone
against both corners loaded (design review K2), with whole sign-off runs on copies of the grade's
configurations that are not kept.
``signoff-sc-07.txt`` and ``signoff-top-07.txt`` are the whole runs of the clean build top-pr-10
(``make signoff`` at commit 824b260 in a fresh clone), whose project reports are in
``reports/top-pr-10/``; their lock line (not applicable in the clone) is left out.
``release-1.4-sc.txt`` and ``release-1.4-top.txt`` are the release runs on the same layouts in
the working checkout; handoff-06 is the hand-off of that build, and ci-03 times ``make ci`` with
the grade's step.
``top-pr-10-top.png`` and ``top-pr-10-sc.png`` are its final layouts (``make picture-g900``).
l256-01 and l256-02 are the derivative's plan runs and first layouts (the second at the commit's
RTL and flow), with a whole sign-off run on a copy of the build that is not kept.
``signoff-sc-08.txt`` and ``signoff-top-08.txt`` are the whole runs of the clean build top-pr-11
(``make signoff`` at commit 6ccf43d in a fresh clone), whose project reports are in
``reports/top-pr-11/``; their lock line (not applicable in the clone) is left out.
``release-1.5-sc.txt`` and ``release-1.5-top.txt`` are the release runs on the same layouts in
the working checkout; handoff-07 is the hand-off of that build against release 1.4, and ci-04
times ``make ci`` with the derivative's step.
``top-pr-11-top.png`` is its final top (``make picture-l256``, scaled to 560 pixels wide with
256 colours by ImageMagick's ``convert``); the partition's picture is release 1.4's,
``top-pr-10-sc.png``.
l256-03 is release 1.6's plan runs: three layouts of the eight-macro store from one netlist (the
store's clock branch and the SRAM lead), with a partial sign-off run of the third.
``signoff-sc-09.txt`` and ``signoff-top-09.txt`` are the whole runs of the clean build top-pr-12
(``make signoff`` at commit 6ae0c67 in a fresh clone), whose project reports are in
``reports/top-pr-12/``; their lock line (not applicable in the clone) is left out.
``release-1.6-sc.txt`` and ``release-1.6-top.txt`` are the release runs on the same layouts in
the working checkout; handoff-08 is the hand-off of that build against release 1.5, and ci-05
times ``make ci`` with the store's refusal test.
``top-pr-12-top.png`` is its final top and ``top-pr-12-placed.png`` its placed top, whose macros no
wire hides (``make picture-l256``, scaled as top-pr-11's).
l256-04 is release 1.7's working runs; ``signoff-sc-10.txt`` and ``signoff-top-10.txt`` are the
whole runs of its clean build top-pr-13 (``make signoff`` at commit f1adaa5 in a fresh clone),
whose project reports are in ``reports/top-pr-13/``; ``release-1.7-sc.txt`` and
``release-1.7-top.txt`` its release runs, handoff-09 its hand-off against release 1.6 and ci-06
its ``make ci``; ``top-pr-13-top.png`` and ``top-pr-13-placed.png`` its pictures.
g900-04 is release 1.8's working runs, with the hold census of release 1.8's top against release
1.4's, rebuilt for it at commit ed9674a. ``signoff-sc-11.txt`` and ``signoff-top-11.txt`` are the
whole runs of the clean build top-pr-14 (``make signoff-release18`` at commit 933d9a7 in a fresh
clone), whose project reports are in ``reports/top-pr-14/``; their lock line (not applicable in the
clone) is left out. ``release-1.8-sc.txt`` and ``release-1.8-top.txt`` are the release runs on the
same layouts in the working checkout; handoff-10 is the hand-off of that build against release
1.4. ``top-pr-14-top.png`` is its final top (``make picture-g900``, with the supply grid).
ci-07 times ``make ci`` with the grade's checks of the repairs.
ci-08 times ``make ci`` on the same code after the derivative's documents were corrected.
