Hartebeest-TCEQ specification
==============================

Hartebeest-TCEQ equalizes and decodes eight digital subcarriers in the hub
receiver of a point-to-multipoint coherent DSP.
Each subcarrier carries one leaf transmitter's 0.8 GBd dual-polarization
16QAM, trellis-coded at 7 bits per 4D symbol.
The block decodes one 4D symbol per subcarrier per 800 MHz core cycle, which
is 44.8 Gb/s of decoded data per block.

The block has two levels.
The partition ``tceq_sc`` equalizes and decodes one subcarrier and is placed
eight times (``u_sc0`` to ``u_sc7``).
The top ``tceq_top`` registers the samples, keeps the sample history and the
converged taps in SRAM, packs the decisions for the FEC decoder, divides the
clocks and holds the AHB-Lite register slave.

Sizing parameter
----------------

``tceq_pkg::TAPS`` is the FIR length in T/2-spaced taps, from 2 to 4.
It is a package constant and never a per-instance override.
Every width below that depends on it is written in terms of ``TAPS``.

The 4D code
-----------

Constellation
~~~~~~~~~~~~~

Each polarization carries 16QAM, so each of the four dimensions (XI, XQ,
YI, YQ) carries PAM4.
A dimension's level index ``a`` is 0 to 3 and its level is ``L = 2a - 3``
(-3, -1, +1, +3).
The nominal received amplitude is ``A = 8`` sample units per unit of ``L``,
so the ideal received values are -24, -8, +8 and +24.

2D subsets
~~~~~~~~~~

The four 2D subsets of one polarization are the cosets of the lattice with
doubled spacing.
A point with level indices ``(aI, aQ)`` lies in the 2D subset
``c = 2*(aI mod 2) + (aQ mod 2)``.
Each 2D subset holds 4 points, selected by ``bI = aI div 2`` and
``bQ = aQ div 2``.
Subsets ``c`` and ``c ^ 3`` together form one checkerboard half.

4D subsets
~~~~~~~~~~

The 3-bit subset label ``z = {z2, z1, z0}`` names one of eight 4D subsets
D0 to D7.
Each is the union of two pairs of 2D subsets ``(cx, cy)``:

1. Pair 0: ``cx0 = z2`` and ``cy0 = 2*z1 + (z0 ^ z1 ^ z2)``.
2. Pair 1: ``cx1 = cx0 ^ 3`` and ``cy1 = cy0 ^ 3``.

The pair bit ``p`` selects the pair.
So ``z0`` is the parity of the sum of all four level indices, and subsets
with ``z0 = 0`` form the 4D checkerboard lattice.
Each 4D subset holds 2 x 16 = 32 points.

Labelling of the 7 bits
~~~~~~~~~~~~~~~~~~~~~~~

The 7 information bits of one 4D symbol are ``d[6:0]``:

=======  ========  ==========================================
bit      name      use
=======  ========  ==========================================
d[6]     u1        coded, gives ``z2``
d[5]     u0        coded, gives ``z1``
d[4]     p         uncoded, pair of 2D subsets
d[3]     bXI       uncoded, point in ``cx`` (XI)
d[2]     bXQ       uncoded, point in ``cx`` (XQ)
d[1]     bYI       uncoded, point in ``cy`` (YI)
d[0]     bYQ       uncoded, point in ``cy`` (YQ)
=======  ========  ==========================================

The point is then ``cx = (p ? cx1 : cx0)``, ``cy = (p ? cy1 : cy0)``,
``aXI = cx[1] + 2*bXI``, ``aXQ = cx[0] + 2*bXQ``, ``aYI = cy[1] + 2*bYI``
and ``aYQ = cy[0] + 2*bYQ``.

Encoder
~~~~~~~

The encoder is an 8-state rate-2/3 systematic feedback encoder with parity
check polynomials h0 = 11, h1 = 04 and h2 = 02 (octal, the coefficient of
D^j on bit j).
Its state is ``s = 4*s2 + 2*s1 + s0`` and starts at 0 after reset.
For inputs ``u1`` and ``u0``:

1. Output label: ``z2 = u1``, ``z1 = u0``, ``z0 = s0``.
2. Next state: ``s0' = s1 ^ u1``, ``s1' = s2 ^ u0``, ``s2' = s0``.

Every state has four successors and four predecessors, one for each
``u = 2*u1 + u0``.
The predecessor of state ``s'`` under ``u`` is ``s0 = s2'``,
``s1 = s0' ^ u1``, ``s2 = s1' ^ u0``, and the branch carries the subset
``z = {u1, u0, s2'}``.

Worked example
~~~~~~~~~~~~~~

From state 0, ``d = 7'b1011001``: ``u1 = 1``, ``u0 = 0``, ``p = 1``,
``bXI = 1``, ``bXQ = 0``, ``bYI = 0``, ``bYQ = 1``.
The label is ``z = 3'b100`` (D4) and the next state is ``s = 3'b001``.
Pair 0 is ``cx0 = 1``, ``cy0 = 2*0 + (0^0^1) = 1``; with ``p = 1`` the pair
is ``cx = 2``, ``cy = 2``.
The level indices are ``aXI = 1 + 2 = 3``, ``aXQ = 0``, ``aYI = 1``,
``aYQ = 0 + 2 = 2``, so the levels are (+3, -3, -1, +1) and the ideal
received values are (+24, -24, -8, +8).

Sample and word formats
-----------------------

Every value is two's complement.

==========================  =====  =========================================
item                        bits   format
==========================  =====  =========================================
sample component            6      integer, -32 to 31
sample (one T/2 instant)    12     ``{Q[5:0], I[5:0]}``
``smp_data`` (one symbol)   48     ``[11:0]`` X at 2n, ``[23:12]`` X at 2n+1,
                                   ``[35:24]`` Y at 2n, ``[47:36]`` Y at 2n+1
FIR tap component           7      Q1.5, -64 to 63 (unity = 32)
FIR output component        7      integer, -64 to 63, same scale as samples
LMS accumulator             20     the tap times 2^13
error component             3      -3 to 3
decision                    7      ``d[6:0]`` as in the labelling table
==========================  =====  =========================================

``rx_data[48i+47:48i]`` carries subcarrier ``i`` in the ``smp_data`` format.

Partition datapath
------------------

Per valid symbol ``n`` a partition receives the two T/2 samples ``2n`` (on
time) and ``2n+1`` for each polarization.
A cycle with ``smp_valid`` low advances nothing in the datapath.

FIR (``sc_fir``)
~~~~~~~~~~~~~~~~

The window of symbol ``n`` is ``w[k]`` for ``k = 0 .. TAPS-1`` with
``w[0] = s[2n+1]``, ``w[1] = s[2n]``, ``w[2] = s[2n-1]`` and
``w[3] = s[2n-2]``, for each polarization.
The delay line shifts only on a valid symbol.

The four filters are ``hXX``, ``hXY``, ``hYX`` and ``hYY``; filter ``pq``
takes input polarization ``q`` to output polarization ``p``.
For output ``p``:

1. ``acc_re = sum over q, k of (h_pq[k].re * w_q[k].I - h_pq[k].im * w_q[k].Q)``
2. ``acc_im = sum over q, k of (h_pq[k].re * w_q[k].Q + h_pq[k].im * w_q[k].I)``
3. ``y_p.I = sat7((acc_re + 16) >>> 5)`` and ``y_p.Q = sat7((acc_im + 16) >>> 5)``

``sat7`` clamps to -64 .. 63.
After reset every tap is 0 except ``hXX[1].re = hYY[1].re = 32``.

The FIR has three pipeline stages (products, sums, rounding).
The first valid symbol after reset and after an enable fills the delay line
and gives no output, since its window holds samples of an earlier symbol.
Each output carries the symbol's mark ``odd`` and pair parity.

Subset metrics (``sc_smet``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each dimension with FIR output ``y`` and each index parity ``c``:

1. Nearest level: for ``c = 0`` the candidates are ``a = 0`` and ``a = 2``,
   and ``a = 2`` is taken when ``y >= -8``; for ``c = 1`` they are ``a = 1``
   and ``a = 3``, and ``a = 3`` is taken when ``y >= 8``.
   The point bit is ``b = a div 2``.
2. Error ``e = y - 8*(2a - 3)``.
3. Metric ``m = q * q`` with ``q = min(|e| >> 2, 7)``, 6 bits.

The 2D metric of subset ``c`` is ``m2[c] = mI(c[1]) + mQ(c[0])``, 7 bits.
The 4D metric of a pair is ``m2x[cx] + m2y[cy]``, 8 bits.
The branch metric ``bm[z]`` is the smaller of the two pairs' metrics.
Its pair bit is ``p = 1`` only when pair 1 is strictly smaller.
Its 5 uncoded bits are ``{p, bXI, bXQ, bYI, bYQ}`` of the chosen pair's
nearest points.
The unit has two pipeline stages.

Viterbi decoder (``sc_vit``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Path metrics are 10 bits, modulo 1024.
   ``a`` is below ``b`` when ``(a - b) mod 1024 >= 512``.
   The branch metrics of one step differ by at most 80, so the path metrics
   lie within 160 of each other and the four candidates of one state within
   240.
   Both are below 512, so every modulo comparison is exact.
2. Add-compare-select: for each state ``s'``,
   ``pm'(s') = min over u of pm(pred(s', u)) + bm[z(u, s')]``.
   The lowest ``u`` wins a tie.
   The recursion completes in one core cycle: branch metrics are registered
   before it, and its decisions are registered after it.
3. Survivors: register exchange of 16 entries of 8 bits per state.
   Entry ``k`` of state ``s`` holds ``{z[2:0], p, bXI, bXQ, bYI, bYQ}`` of
   symbol ``n - k`` on the path ending in ``s`` after step ``n``.
   ``sv'(s')[0]`` is the chosen branch's label and uncoded bits;
   ``sv'(s')[k] = sv(pred(s', u*))[k-1]``.
4. Best state: the state with the lowest path metric after step ``n``; the
   lowest state wins a tie.
5. Tentative decision of symbol ``n - 3``: entry 3 of the best state after
   step ``n``, all 8 bits.
6. Final decision of symbol ``n - 15``: entry 15 of the best state after
   step ``n``, as ``d = {z2, z1, p, bXI, bXQ, bYI, bYQ}``.

The trellis steps once per valid FIR output.
Its path metric and survivor registers are clocked through a clock gate
that the step enables, so the one-cycle loop has no hold multiplexer.
Path metrics and survivors are 0 after reset and after an enable.
``restart`` clears them in its first cycle and may stay high.
A restart in the same cycle as a valid input clears the trellis, and that
input is not a step.
Tentative decisions are delivered from the 4th step and final decisions
from the 16th step after reset or enable.
A disable discards the 15 symbols still in the survivors.

Error (``sc_err``)
~~~~~~~~~~~~~~~~~~

For each tentative decision the ideal point is ``8*L`` per dimension, from
the decision's subset, pair and point bits.
The error of a dimension is ``e = y - 8*L``, with ``y`` the FIR output of
the same symbol.
It is reduced to 3 bits: magnitude ``min(|e| >> 2, 3)`` with the sign of
``e``.
Only marked symbols (``odd``) give an error to the LMS.

LMS update (``sc_lms``)
~~~~~~~~~~~~~~~~~~~~~~~

One error per 400 MHz cycle at most: that of the marked symbol, the second of
each pair.
Its window comes from the history (``hist_data``).
The pair parity ``h`` picks the half that is updated:

1. ``h = 0``: ``hXX`` and ``hXY`` with the error ``e_X``.
2. ``h = 1``: ``hYX`` and ``hYY`` with the error ``e_Y``.

For filter ``pq``, tap ``k``, window sample ``x = w_q[k]`` and error
``e = e_p``:

1. ``corr_re = e.I * x.I + e.Q * x.Q``
2. ``corr_im = e.Q * x.I - e.I * x.Q``
3. ``acc_re -= corr_re << step`` and ``acc_im -= corr_im << step``,
   saturating at -2^19 and 2^19 - 1.
4. The FIR tap is ``sat7((acc + 2^12) >>> 13)``.

``step`` is ``cfg_step`` (0 to 7).
After reset every accumulator holds its tap times 2^13.
``cfg_freeze`` stops every update.
A save drops the updates at the clk_half edges of its beats (Tap save and
restore).
The update takes two clk_half cycles, and the tap write reaches the FIR one
core period later.
The pair index counts the complete pairs that the partition has received
since the last frame start or since its enable, so the first pair of a
frame has ``h = 0``.
A frame may have an odd number of symbols.
Its last symbol is then not marked and has no history entry.

Tap save and restore (``sc_tapio``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Taps move in ``TAPS`` beats of 56 bits, beat ``k`` for tap ``k``:
``{hYY[k], hYX[k], hXY[k], hXX[k]}``, each ``{im[6:0], re[6:0]}``.
Beat ``k`` of a set is bits [56k+55:56k] of the tap store word and of
``TAPWORD0`` to ``TAPWORD6``.

1. Save: on ``tap_cmd_save`` the partition sends the FIR's current taps as
   ``TAPS`` beats on ``tap_out_data`` with ``tap_out_valid``, beat 0 first,
   in consecutive clk_half cycles.
2. Restore: the top sends ``TAPS`` beats on ``tap_in_data`` with
   ``tap_in_valid``, then pulses ``tap_cmd_restore``.
   The partition loads every FIR tap and every accumulator (tap times 2^13)
   at the next frame start while enabled, and at once while disabled.
   While enabled, the FIR taps load at the clk_dsp edge at which the port
   register takes the symbol with ``smp_frame``, so the restored taps filter
   the frame's first symbol.
   The accumulators load at the next clk_half edge.
3. A restore load cancels both LMS stages in flight and wins over a
   write-back in the same cycle.
   No accumulator update takes place at a clk_half edge up to 28 core
   cycles after the first clk_half edge at or after the FIR's load edge,
   whether the subcarrier is enabled or not.
4. ``sts_busy`` is high from ``tap_cmd_restore`` until the load.
5. Every beat of a save holds the FIR taps as they stand at the save's first
   clk_half edge, whether the subcarrier adapts or not.
   The partition drops the LMS update at each clk_half edge of a save's beats,
   as ``cfg_freeze`` drops it, so no tap write lands between two
   beats.

Save edges
~~~~~~~~~~

Edge ``E0`` is the clk_half edge at which the partition takes
``tap_cmd_save`` and registers beat 0.
Beat ``k`` is registered at edge ``Ek``, two core cycles after ``E(k-1)``,
and the last beat at ``E(TAPS-1)``.
A beat registers the FIR taps as they stand at its edge, so it holds every
tap write made at a clk_dsp edge before that edge.

1. The save window is the clk_half edges ``E0`` to ``E(TAPS-1)``.
   At an edge in it, the partition takes ``tap_cmd_save`` high or is in the
   middle of a save.
2. An update takes place at a clk_half edge ``U``: the accumulators change at
   ``U``, and the FIR tap write follows at the clk_dsp edge one core period
   after ``U``.
3. An update at an edge before ``E0`` has reached the accumulators.
   Its tap write lands at the latest one core period before ``E0``, so every
   beat holds it.
4. An update whose edge lies in the save window is dropped.
   This covers an update in flight at ``E0`` (its correlation registered at
   the edge before ``E0``) and the updates of the marked symbols that reach
   the LMS during the save.
   Its accumulators keep their values, and no tap write follows.
   With ``TAPS`` = 4, a save drops at most four updates, one a clk_half edge.
5. The update at ``E(TAPS-1)`` is dropped too, although its write would land
   after the last beat.
   The window is ``save_window = saving || tap_cmd_save``, and ``saving``
   clears only at ``E(TAPS-1)``.
   Ending the window one edge earlier needs a compare of the beat index,
   more logic than the change was allowed (two spare gates).
6. History pops go on through the window.
   A dropped update has popped its entry, as a frozen one has.
7. Updates resume at edge ``E(TAPS)``.
   Their corrections use the accumulators, which the dropped updates left
   unchanged.

How a save meets other events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. ``cfg_freeze``.
   The two drops are independent: an update takes place only at an edge at
   which the clk_half copy of ``cfg_freeze`` is low and that lies outside
   the save window.
   A freeze that rises or falls during a save changes no beat.
2. A disable.
   An update needs ``half_enable``, the clk_half copy of ``cfg_enable``,
   which falls 1 or 2 core cycles after the clk_dsp edge that takes
   ``cfg_enable`` low.
   An update at the clk_half edge at or just after that edge still takes
   place outside a save, and is dropped inside one.
   The save ends with all its beats, which hold the taps at ``E0``.
3. An enable.
   The first update comes at least 20 core cycles after the enable reaches
   the partition, so an enable during a save adds no update to the window.
4. ``rst_sync_n``.
   The save ends at the first clk_half edge at which ``half_rst_n`` is 0,
   2 or 3 core cycles after the clk_dsp edge that takes ``rst_sync_n`` low.
   A beat due 1 core cycle after that edge is still sent, and it holds the
   taps at ``E0``: the FIR's taps reset at that beat's own edge, and the
   beat register takes them as they stood before it.
   The accumulators and taps take their reset values, and no update is
   dropped after the reset until the next save.
5. A frame start.
   A frame start moves the pair index only, and changes neither the window
   nor the beats.
6. A restore load.
   No restore load may take place from ``E0`` to ``E(TAPS-1)``, since a load
   wins over every update and would change the taps between two beats.
   The top runs one tap command at a time, and ``sts_busy`` falls only after
   the load, so a save and a load of one subcarrier never overlap.
   The assertion ``no_load_in_save`` in ``tceq_sc`` checks the rule at every
   edge of the window.
7. A second save right after the first.
   A ``tap_cmd_save`` taken at ``E(TAPS)`` starts a new window at once, and
   its beats hold the taps at its own ``E0``, which equal the first save's.
   A ``tap_cmd_save`` at an edge inside a window is ignored and adds no
   edge to the window.

Release 1.2 dropped no update for a save: each beat held the taps at its own
clk_half edge.
A save of an adapting subcarrier then held a set mixed from up to
``TAPS`` - 1 updates, and a consistent set needed a freeze before the save.

Enable, disable and history alignment
-------------------------------------

Enable and disable of a subcarrier take effect at a pair boundary at the
top's input registers.
A frame start is a pair boundary, so a change waiting after an odd frame's
last symbol takes effect with the next frame's first symbol.
A change written while the last symbol ended a pair takes effect at once.
``cfg_enable`` rises a clk_dsp cycle before the first symbol that the
enable passes and falls a cycle after the last.
A disabled subcarrier receives ``smp_valid`` low, and its history FIFO is
flushed and held empty.
Every marked symbol that a partition receives has exactly one history
entry.
The partition pops exactly one entry per marked symbol that reaches the
error stage, whether or not that symbol gives an update.
When ``cfg_enable`` falls, the marks in flight in the partition are cleared.
A marked symbol that reaches the error stage after ``cfg_enable`` falls is
neither popped nor used.
An update that has reached the accumulators still writes its taps.
A disable keeps the taps and accumulators.
The FIR's output valid falls before its clock gates close.

A clock gate of the FIR and of the LMS is enabled by ``cfg_enable`` OR a
restore load OR reset.

Latencies
---------

==================================  =======================  ==========
stage                               unit                     core cycles
==================================  =======================  ==========
partition port register             ``tceq_sc``              1
FIR                                 ``sc_fir``               3
subset metrics                      ``sc_smet``              2
add-compare-select                  ``sc_vit``               1
survivor exchange                   ``sc_vit``               1
tentative depth (3 further steps)   ``sc_vit``               3
best-state select and output        ``sc_vit``               1
error                               ``sc_err``               2
wait for the clk_half edge          ``sc_lms``               1 or 2
correlation                         ``sc_lms``               2
accumulators and rounded taps       ``sc_lms``               2
tap write                           ``sc_fir``               1
total                                                        20 or 21
==================================  =======================  ==========

The first stage of the best-state select runs beside the survivor exchange.
The wait for the pair's second symbol is zero, since only the marked symbol
gives an error.

The requirement is at most 28 core cycles from the partition port to the
updated FIR tap, with no gap in the stream.
An assertion in ``tceq_sc`` checks it.
A sample whose update a disable, a freeze, a restore or a save drops has no
effect on the taps, and the assertion leaves out those cases.
Every update that takes place meets the bound.
The add-compare-select recursion completes in one core cycle, which an
assertion in ``sc_vit`` checks.

Clocks and reset
----------------

=============  =====================================  ========  =====================
clock          source                                 period    setup / hold uncert.
=============  =====================================  ========  =====================
``clk_dsp``    port ``clk_dsp``                       1.25 ns   37.5 / 10 ps
``clk_half``   divide-by-2 clock gates (nine)         2.5 ns    75 / 10 ps
``clk_qtr``    divide-by-4 clock gate in the top      5.0 ns    150 / 10 ps
``hclk``       port ``hclk``, asynchronous            4.0 ns    120 / 10 ps
shift mode     ``clk_dsp`` and ``hclk`` at 100 MHz    10 ns     300 / 10 ps
=============  =====================================  ========  =====================

Speed grades
~~~~~~~~~~~~

A speed grade changes the core period alone; the function, the ports and the pins stay those of
the release that it grades.

=========  ========  ==================  ============  ===========  ========  ==================
grade      release   ``clk_dsp``         ``clk_half``  ``clk_qtr``  ``hclk``  decoded per block
=========  ========  ==================  ============  ===========  ========  ==================
(none)     1.0-1.3   1.25 ns, 800 MHz    2.5 ns        5.0 ns       4.0 ns    44.8 Gb/s
g900       1.4, 1.8  1.110 ns, 900 MHz   2.220 ns      4.440 ns     4.0 ns    50.45 Gb/s
=========  ========  ==================  ============  ===========  ========  ==================

1. At g900 each leaf runs at 0.9 GBd.
   The period is 1.110 ns (900.9 MHz), not 1.111 ns: the benches make ``clk_dsp`` from half
   the period at a resolution of 1 ps, and 1.110 ns is the longest period at or under 1.111 ns
   that they run as set.
2. Setup uncertainty stays 37.5, 75 and 150 ps on the core clocks and 120 ps on ``hclk``,
   which exceed 3% of the grade's periods; hold uncertainty stays 10 ps.
3. Port budgets in picoseconds stay as the interface gives them: sample input 500 ps,
   decisions 2.0 ns, AHB-Lite 2.2 ns.
   The scan ports in mode func and the partition's ports keep their shares of the period
   (40%).
4. Latencies in core cycles stay as above: the add-compare-select recursion in one core
   cycle (1.110 ns at g900), a sample's effect on its taps within 28 core cycles (31.1 ns).
5. Shift mode stays at 100 MHz.
6. The func constraints take the grade's core period in picoseconds from the environment
   variable ``TCEQ_DSP_PERIOD_PS``; without it they give 1,250 ps.
7. Release 1.8 is release 1.4 with the repairs of the top (Repairs of the top); its partition
   is release 1.4's.

Dividers
~~~~~~~~

Each divider is a counter on clk_dsp and a clock gate on clk_dsp.
A divide-by-N counter ``c`` counts 0 to N-1 and wraps; ``div_clr`` sets it
to 0.
The gate's enable is ``c == N-1``, so the divided clock passes the clk_dsp
pulse at which ``c`` returns to 0.
A clear therefore only delays the next pulse: no high phase or period is
ever shortened.
In shift mode ``scan_mode`` drives the gate's test enable and every pulse
passes.

Reset sequence
~~~~~~~~~~~~~~

1. ``rst_n`` asserts asynchronously and is released through a two-flop
   synchronizer on clk_dsp (``tceq_rst_sync``).
   The sequence reads the synchronizer's output register, a clk_dsp register
   that falls at the first clk_dsp edge after ``rst_n`` falls and rises at the
   second after it rises; no register reads ``rst_n`` or an asynchronous
   output as data.
2. ``rst_sync_n`` falls at the third clk_dsp edge after ``rst_n`` falls and
   stays low for 16 clk_dsp cycles after the synchronized release.
3. ``div_clr`` pulses for one clk_dsp cycle 8 cycles after the release.
   The dividers run during reset, so every register on a divided clock sees
   edges while its synchronous reset is asserted.
4. A pulse on ``div_align`` also pulses ``div_clr``.

``div_clr`` and ``rst_sync_n`` reach all ten divider counters (nine
clk_half, one clk_qtr) through the same number of registers, so every
divided clock has one phase.
A reset may move the phase of clk_qtr and clk_half against the phase before
it.
A realignment that moves the phase is allowed only with every subcarrier
disabled.

Bench
-----

The benches of both levels observe ports only: sign-off's design check
fails a bench that reaches inside the design, and its mutant check builds
the bench on one flattened module of the RTL, where the registers'
hierarchical names do not exist.
Each level's bench runs are listed in its ``designs/`` file.

Start state
~~~~~~~~~~~

Both benches turn the design's assertions off at their start and on in the
last cycles of the first reset.
Reason: a random start state breaks them before any reset acts
(``metric_range`` at 1 ns from ``+verilator+rand+reset+2``).
After that reset every register has its reset value, and every assertion
judges every later cycle.
Partition bench at commit 5546c28: 100 of 100 runs pass from random starts
(seeds 1 to 20 of the five runs); before, seeds 2, 3, 4, 7 and 8 of 1 to 8
failed ``metric_range`` at 1 ns.
A copy of ``sc_vit`` with ``SPREAD_LIMIT`` 8 still fails ``metric_range``,
at 87 ns, so the assertions judge after the reset.

Run ``limits``
~~~~~~~~~~~~~~

Both benches have a run ``limits``: a coded stream of the bench's own that
takes LMS accumulators to their limits (LMS update, step 3).

1. Partition: the history entries are the bench's choice on ``hist_data``.
2. Top: the history entries are the top's own windows of the samples, so
   the samples carry the stimulus.
   Every marked symbol has polarization X's Q level at -8 or +8 with 7
   above it, and an X T/2 sample of (1, 0) on even subcarriers and (-1, 0)
   on odd ones; no other sample has an offset or a T/2 value.
   Every update of half 0 then has ``e_X = (0, +1)`` and moves ``acc_im`` of
   ``hXX[0]`` by 128 at step 7: down on even subcarriers, up on odd ones.
   4,096 updates reach -2^19 or pass 2^19 - 1, and the later updates of the
   16,800 lines meet the limit: a trial probe on subcarrier 0 (not kept)
   counted 4,096 changes of that accumulator and 103 later updates held at
   -2^19.
   At the limit the T/2 sample moves the Q output by 2 at most, so the
   error stays (0, +1).
   The bench picks the sign of each level so that every sample position's
   sum over one line phase modulo 4 stays within 24, which holds every other
   accumulator within 3,072 of its reset value, below the rounding point
   4,096.
   Expected: ``hXX[0]`` reads (0, -64) on even subcarriers and (0, 63) on odd
   ones, every other tap its reset value, and the decisions are the
   transmitted bits.
   A copy of ``sc_lms`` without saturation reads (0, 61) and (0, -61); runs
   ``workload`` and ``taps`` pass on that copy.

Register checks
~~~~~~~~~~~~~~~

The register checks (``tests/units/registers``) stand in where a fault
changes a register and no port.
A wrapper instantiates a level's bench unchanged and checks these
properties of every partition instance at each falling clk_dsp edge:

====================  ========================================================  ==========================================
check                 property                                                  reason
====================  ========================================================  ==========================================
``survivor_clear``    in the cycle after a cycle with ``u_vit.clear_once`` 1,   "path metrics and survivors are 0 after
                      every entry of ``u_vit.survivor`` is 0                    reset" (Viterbi decoder); a clear opens
                                                                                the survivor gates
``primed_reset``      in the cycle after a cycle with ``rst_n`` 0,              the FIR control gate is open while
                      ``u_fir.primed`` is 0                                     ``rst_n`` is 0, and ``primed`` resets
                                                                                with ``!rst_n || !enable``
====================  ========================================================  ==========================================

``tests/units/registers/run.sh LEVEL`` runs every bench run of the level
with the checks from the stated start and from three random starts, then
hand-made copies of the RTL with sign-off's survivors written in
(``tests/units/registers/mutants.py``); each copy must fail its check in
some run.
It ends ``REGISTER CHECKS PASS`` or ``FAIL``.
Figures: ``run.sh sc`` at commit 43d8484 (96 s) and ``run.sh top`` at
commit 69cfe1d (316 s), Verilator 5.046, 4 build threads:

=========  ==============  =================================  ============================  ===========
level      RTL runs        mutant copy                        check fails in                bench ports
=========  ==============  =================================  ============================  ===========
partition  20 of 20 pass   partition 22 (``sc-22``)           2 of 5 runs (workload, taps)  0 of 5 fail
partition                  partition control 97 (``sc-97``)   1 of 5 runs (workload)        0 of 5 fail
top        48 of 48 pass   top 3 (``top-3``)                  12 of 12 runs                 0 of 12 fail
top                        top 28 (``top-28``)                5 of 12 runs                  0 of 12 fail
=========  ==============  =================================  ============================  ===========

Sign-off's mutant check runs the benches alone, so it still lists these
four as survivors:

=========  ==========================  =========================  ==========  ==========  ========
level      run                         lines, branches            mutants     control     wall
=========  ==========================  =========================  ==========  ==========  ========
partition  commit 5546c28, sign-off    404 of 404, 135 of 135     28 of 30    19 of 20    4:24
           design, bench, coverage
           and mutants, 4 threads
top        commit 69cfe1d, the same    785 of 785, 318 of 318     28 of 30    20 of 20    12:47
=========  ==========================  =========================  ==========  ==========  ========

The top's run ``limits`` takes the last branch that no top run took
(``sc_lms`` line 64, both arms); at commit c0b4735, with the negative arm
alone, the top read 317 of 318 branches.

Mutants that no port shows
--------------------------

Sign-off's mutant check draws single-bit faults in the RTL and runs the
benches on each.
The three proofs below cover the survivors of release 1.0 that no bench
run can kill, since no port of either level differs.
A mutant counts as equivalent only where no port and no register shows it:

============================  ==============================  ==========================================
survivor                      what changes                    status
============================  ==============================  ==========================================
partition 21                  tap write phase: nothing,       equivalent under the premises (proof below)
                              the FIR taps are equal
partition control 97          ``u_fir.primed`` after the      killed by ``primed_reset``
                              first reset edge                (Bench, Register checks)
partition 22, top 3, top 28   the survivor entries after a    killed by ``survivor_clear``
                              clear                           (Bench, Register checks)
============================  ==============================  ==========================================

Each holds under these premises, which the top keeps:

1. ``scan_mode`` and ``scan_en`` are 0, so a clk_half edge is a clk_dsp edge
   that ends a cycle with ``half_phase`` 1, and every clock gate follows its
   enable.
   ``half_phase`` is never 1 in two consecutive cycles; a clear gives at most
   two consecutive cycles with ``half_phase`` 0.
2. ``rst_sync_n``, once low, stays low for at least 3 clk_dsp cycles.
   The top holds ``part_rst_n`` low for 16 cycles or more (Reset sequence):
   ``top_clk`` releases it only when its release count reaches 15.

Facts used:

1. ``write_valid``, ``write_half`` and ``write_taps`` change only at clk_half
   edges at which the LMS gate is open.
   ``write_valid`` loads ``update``, which needs ``half_enable`` 1 and
   ``restore_notice`` 0.
2. ``restore_notice`` rises only with ``restore_load`` and falls only at a
   clk_half edge or with ``rst_n`` low.
   While it is 1 the LMS gate is open, and ``update`` is 0.
3. A reset of 3 or more cycles ending in cycle ``b`` resets the LMS at a
   clk_half edge no later than the end of cycle ``b + 1``, since the window
   holds a cycle with ``half_phase`` 0 whose copy sets ``half_rst_n`` to 0,
   and the LMS gate is open while ``half_rst_n`` is 0.
4. In cycle ``b + 1`` after such a reset ``enable``, ``enable_last`` and
   ``restore_armed`` are 0 and ``rst_n`` is 1; if ``b + 1`` has
   ``half_phase`` 1, ``half_enable`` was copied at the end of ``b`` from the
   cleared ``enable``, so the FIR gate is closed.

Tap write phase (``tceq_sc``, line 137; partition survivor 21)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant drops ``!half_phase`` from
``tap_write = write_valid && !half_phase && !restore_notice``.
It writes ``write_taps`` to FIR half ``write_half`` at the end of a cycle
``c`` with ``half_phase`` 1, ``write_valid`` 1, ``restore_notice`` 0 and the
FIR gate open, where the RTL does not.
Proof that the FIR taps after that edge are equal:

1. ``rst_n`` 0 or ``restore_load`` 1 in ``c``: the reset or the load wins in
   both.
2. ``c`` is the cycle after a reset window: the FIR gate is closed (fact 4).
3. Otherwise let ``E`` be the last clk_half edge before ``c`` at which the LMS
   gate was open.
   It loaded ``write_valid`` with 1, so ``half_enable`` and ``update`` were 1
   there (fact 1).
   No reset window ends between ``E`` and ``c``, since the LMS reset edge of
   fact 3 would have loaded 0 after ``E``.
   ``restore_notice`` is 0 in every cycle from ``E`` to ``c``: had it risen,
   it would stay 1 until a clk_half edge that opens the LMS gate and loads
   ``update`` 0 (fact 2).
4. In the first cycle after ``E`` ``half_phase`` is 0 and ``half_enable`` is
   still 1 (it is copied only at the end of a cycle with ``half_phase`` 0),
   so the FIR gate is open and the RTL writes ``write_taps`` to half
   ``write_half``.
   Nothing resets or loads the FIR between that write and ``c``, and every
   later write of the RTL stores the same value.
   The mutant's write at the end of ``c`` stores the value that the registers
   hold.

So, under the premises, the qualifier has no effect on any register or
port: the FIR taps are the same with it and without it.
No register check can show it, and the proof stands.
The timing of the clk_half to clk_dsp crossing does not rest on it: the
write registers are timed from their clk_half edge to the next clk_dsp edge,
one core period, with no multicycle path (``constraints/tceq_sc.func.sdc``).
A one-cycle reset, or a two-cycle reset with a clear in its first cycle,
shows the mutant at the taps; both lie outside premise 2.
A partition bench run with the reset of run ``workload`` cut to one cycle
(a trial, not kept) saw the mutant's saved taps differ from the reset taps
at one clk_dsp parity, and the RTL's own differ at the other, since no
``half_rst_n`` copy sees that reset; with two and three cycles both pass at
both parities.

FIR primed reset (``sc_fir``, line 141; partition control survivor 97)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant replaces ``!rst_n || !enable`` by ``!enable`` for ``primed``
alone; ``product_valid`` and ``sum_valid`` keep both terms.
It differs only at an edge where ``rst_n`` is 0 and ``enable`` is 1.
``enable`` is cleared at every edge with ``rst_n`` 0, so that is the first
edge of a reset, and the mutant may set ``primed`` there.
The next edge also has ``rst_n`` 0 (premise 2), so the FIR gate is open
(``!rst_n`` term) and both clear ``primed``, now that ``enable`` is 0.
Between the two edges only the else branch reads ``primed``, and the else
branch is not taken at the second edge.
A one-cycle reset at the cycle in which ``enable`` rises, with a valid
symbol, a clk_half edge at its end and ``half_enable`` still 0, shows the
mutant as one extra FIR output; it lies outside premise 2.
Under the premises ``primed`` itself differs in the cycle between the
first two reset edges whenever the first edge meets ``enable`` 1 and
``primed`` or ``in_valid`` 1, so the register check ``primed_reset`` shows
the mutant (Bench, Register checks).

Survivor entry clear (``sc_vit``, line 234; partition survivor 22, top survivors 3 and 28)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three mutants change what a survivor entry holds after a clear:
survivor 22 leaves entry 1 of state 7, group 0, uncleared (the clear's
write for entry 1 goes to entry 3), top survivor 3 loads ``entry_next`` instead of 0 in one
group, top survivor 28 lets the load win over the clear in another.
No output reads an entry before the exchange has overwritten it:

1. Every exchange step writes entry 0 of each state from the step's labels,
   and entry ``k`` from entry ``k - 1`` of the chosen predecessor.
   After ``j`` steps since the clear, entry ``k`` with ``k < j`` holds only
   labels written in those steps; whatever the clear left moves to entry
   ``k + j`` or out of the register.
2. ``tent_valid`` needs 4 steps since the clear and reads entry 3:
   ``3 < 4``.
   ``final_valid`` needs 16 steps and reads entry 15: ``15 < 16``.
   A step and its exchange follow a clear in the same order in both
   designs, since the clear also clears ``step_count``.
3. ``tent_sv`` reaches ``sc_err`` only through registers loaded when
   ``marked`` is 1, which needs ``tent_valid``; ``dec_data`` is 0 unless
   ``final_valid`` is 1 (``tceq_sc``).

So the entries' clear is redundant at the ports.
The entries themselves differ after a clear, so the register check
``survivor_clear`` holds "path metrics and survivors are 0 after reset" for
the survivors and shows all three mutants (Bench, Register checks).

Repairs of the top
------------------

Releases 1.7 (the derivative l256) and 1.8 (the speed grade g900) repair two
faults of the top's RTL in ``grade/repairs.patch``, applied after
``l256/store.patch`` in the derivative's copy and after ``grade/g900.patch`` in
the grade's; each release keeps everything else of the release before it
(1.6 and 1.4):

1. Pair boundary at a frame start (``top_in``).
   ``lane_enable`` also takes ``reg_enable`` in a cycle in which the port
   carries ``rx_valid`` and ``rx_frame`` (Enable, disable and history
   alignment).
   Releases 1.2 to 1.6 changed it only after a marked symbol: after an odd
   frame a waiting change came after the next frame's second symbol, and
   with frames of one symbol never.
2. Reset synchronizer outputs (``tceq_rst_sync``, parameter
   ``ASYNC_OUTPUT``).
   Logic reads only outputs that are registers of their clock:
   ``u_ahb.u_rst_sync`` and ``u_clk.u_rst_logic`` (``ASYNC_OUTPUT`` = 0),
   asserted at the first clock edge after the reset port falls.
   The one asynchronous output, ``u_clk.u_rst_sync`` (``rst_clear_n``),
   reaches only the clear pins of ``dec_valid``'s eight registers.
   In releases 1.2 to 1.6 both synchronizers' asynchronous outputs reached
   registers as data: the slave's write commit and its copies, the reset
   sequence, ``presented_valid`` and ``dec_valid``.
   A reset falling inside a register's setup and hold window could split a
   write between old and new bits, or leave ``TAPSTS.busy`` set with no
   command sent.
3. What the ports show of item 2 (interface, Resets): the slave's registers
   take their reset values from the second hclk edge after ``hresetn`` falls
   (releases 1.2 to 1.6: the first); a write whose data phase ends at the
   first edge is taken whole, a later one is not taken; ``rst_sync_n`` and
   ``STATUS[0]`` follow the fall of ``rst_n`` one clk_dsp edge later; the
   release of either reset is timed as before; ``dec_valid`` is 0 from the
   first clk_qtr edge after ``rst_n`` falls, as before.
4. The two new plain registers, ``u_ahb.u_rst_sync.rst_out_n`` and
   ``u_clk.u_rst_logic.rst_out_n``, stay out of the scan chains
   (``plan(scan_kept)``); ``dec_valid``'s registers have an asynchronous clear
   and are in no chain.
5. Tests: each top's bench runs the frames checks F1 to F4 in run
   ``reenable`` (Bench of the derivative; ``grade/repairs_bench.patch`` and
   ``l256/repairs.patch``); the grade's bench also runs the cut checks in run
   ``reset_ahb``: writes of ``LEAF1``, ``ENABLE`` and a ``TAPCMD`` save whose
   data phase ends at the first hclk edge after ``hresetn`` falls (0.2, 2.0
   and 3.8 ns after the address phase's edge, held 3, 4 and 6 hclk cycles)
   are taken whole.
   ``make test-g900-repairs-bench`` shows both runs failing on release 1.4's
   RTL by those checks and passing on release 1.8's; ``make
   test-reset-sync-g900`` and ``test-reset-sync-refuse-g900`` show the
   structural check passing on release 1.8's RTL and failing on release
   1.4's with 28 registers.
   Faults planted in ``grade/repairs.patch`` (``grade/repairs_faults/``):
   ``enable_frame_start_ignored`` (release 1.4's and 1.6's line in
   ``top_in``) fails run ``reenable`` in both tops; ``ahb_reset_read_async``
   (the slave reads its synchronizer's asynchronous output) fails run
   ``reset_ahb`` in the grade's.

Derivative l256
---------------

Release 1.5, the derivative l256, is a hub for up to 256 leaves.
Everything is release 1.4's (speed grade g900: release 1.3's function at
``clk_dsp`` 1.110 ns) except the tap store and what its size touches.
The register map, the resets of the new bits and what a release 1.4 driver
sees are in the interface, Derivative l256.

Changes
~~~~~~~

1. Tap store: 256 words x 256 bits instead of the ``fakeram7_64x256``'s 64,
   still on clk_half behind the wrapper ``tceq_tap_ram`` (instance
   ``u_tapstore``): in release 1.5 one single-port ``fakeram7_256x256``
   (macro instance ``u_macro``), in release 1.6 eight ``fakeram7_256x32`` at
   one address behind a clock gate (Tap store of release 1.6).
2. Register slave: ``LEAF0`` to ``LEAF7`` widen to [7:0]; the leaf valid
   bits cover 256 leaves in ``LEAFVLD0`` to ``LEAFVLD7``, the six new words at
   0x064 to 0x078.
3. No port changes; the partition is release 1.4's.

Tap store of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 keeps release 1.5's function, registers and benches and changes the tap store behind
its wrapper (``l256/store.patch``, applied after ``l256/l256.patch``).

1. ``tceq_tap_ram`` holds eight single-port ``fakeram7_256x32`` (256 words x 32 bits,
   ``addr_in[7:0]``), instances ``g_slice[0].u_macro`` to ``g_slice[7].u_macro``, at one address.
   Slice s holds bits 32s to 32s+31 of a leaf's 256-bit word.
   There is no bank select: every access drives ``ce_in``, ``we_in`` and ``addr_in`` of all eight.
2. Slice 7 holds bits 224 to 255, which the 224-bit tap set (``TAPS`` x ``BEAT_BITS``) writes as
   zero and nothing reads; it stays (``(* keep *)``), as the 256x256 held those bits.
3. Read latency is release 1.5's: ``u_tapctl`` enables a read in state ``RESTORE_READ``, the macros
   take it at the clk_half edge that ends that state, and ``RESTORE_LOAD`` takes ``rd_out`` at the
   next edge.
4. The wrapper adds the port ``scan_en``; ``tceq_top`` connects it to its port ``scan_en``.
5. A leaf count above the macros' 256 words stops elaboration: ``LEAVES`` over 256 reaches a
   ``$fatal`` in the generate block ``g_refuse`` with the message ``tceq_tap_ram: N leaves, the
   fakeram7_256x32 holds 256 words``.
   A ``LEAF_BITS`` below 8 zero-extends the address.
   ``make test-store-leaves`` shows synthesis and the simulator refusing ``LEAF_BITS`` = 9 and
   taking 8.

Clock gate of the tap store
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The store's clock runs only in a cycle with an access: each macro's Liberty charges 1.345 pJ on
every rising clock edge, accessed or not.

=================  ===========================================================================
pin                of ``u_gate`` (``tceq_icg``, cell ``ICGx2_ASAP7_75t_L``)
=================  ===========================================================================
``clk``            clk_half (``u_clk.u_half_gate``'s output)
``enable``         the store's access enable, ``u_tapctl``'s ``ram_enable``: high in states
                   ``SAVE_WRITE`` and ``RESTORE_READ``
``test_enable``    ``scan_en``
``gated_clk``      the eight macros' ``clk``
=================  ===========================================================================

1. Enable timing at clk_half: ``ram_enable`` is decoded from ``u_tapctl``'s state register, which
   a clk_half rising edge launches.
   The gate's latch is open while clk_half is low and holds the enable while it is high, so the
   enable has one clk_half period (2,220 ps at the grade) less the gate's setup; sign-off times it
   as a clock-gating check.
2. The gate passes the rising edge that ends a cycle with ``ram_enable`` high, which is the edge at
   which the macros take ``ce_in``, ``we_in``, ``addr_in`` and ``wd_in``: a save writes, and a
   restore reads, at release 1.5's edge.
3. ``ce_in`` stays the access enable, so a clock edge without it changes nothing.
4. Edges: one per save, one per restore, none while the store is idle.
5. Scan shift (``scan_en`` = 1): the gate passes every clk_half edge; ``ce_in`` and ``we_in``
   follow the state bits that shift through ``u_tapctl``, so shift may write the store at any leaf,
   and its contents are not kept across a scan test.
   Capture (``scan_en`` = 0): the gate works as in function.
   The macros are in no chain.

Leaf count
~~~~~~~~~~

``tceq_pkg::LEAF_BITS`` is the width of a leaf number, 8 in the derivative,
and ``tceq_pkg::LEAVES = 2 ** LEAF_BITS`` the leaves served.
It is a package constant and never a per-instance override, as ``TAPS``.
Release 1.4's package has no ``LEAF_BITS``; its widths are those of
``LEAF_BITS`` = 6.

=========================================  ==========================  ============
signal                                     module                      width
=========================================  ==========================  ============
``image_leaf[i]``, ``leaf_next[i]``        ``top_ahb``                 ``LEAF_BITS``
``pending_leaf``, ``cmd_leaf``             ``top_regs``                ``LEAF_BITS``
``leaf``, ``ram_address``                  ``top_tapstore``            ``LEAF_BITS``
``address``                                ``tceq_tap_ram``            ``LEAF_BITS``
``leaf_valid``                             ``top_tapstore``            ``LEAVES``
``snapshot_leaf_valid``                    ``top_regs``                ``LEAVES``
``status_leaf_valid``                      ``top_ahb``                 ``LEAVES``
leaf valid words (``LEAFVLD_WORDS``)       ``top_ahb``                 ``LEAVES / 32``
=========================================  ==========================  ============

1. The macros' address is 8 bits.
   Release 1.5's wrapper takes ``LEAF_BITS`` = 8 alone and only warns in
   simulation at another value; release 1.6's refuses a ``LEAVES`` above 256
   at elaboration and zero-extends a smaller ``LEAF_BITS`` (Tap store of
   release 1.6).
2. ``LEAFVLD2`` onwards start at word 0x019 (byte 0x064), the first word
   after ``TAPWORD6``, the last tap word at ``TAPS`` = 4.
   ``take_dsp`` decodes them as clk_dsp registers, so they answer ERROR while
   the clk_dsp side is in reset, as ``LEAFVLD0`` and ``LEAFVLD1`` do.
3. The register transfer carries 64 bits of leaf numbers (48 in release
   1.4), and the status snapshot 256 leaf valid bits (64).
   Both keep release 1.4's handshakes, crossings and timing: the payload is
   held from the request to the acknowledge, and the snapshot from its
   clk_half edge until the request falls.

Unchanged
~~~~~~~~~

1. The commands: one at a time, ``TAPCMD`` and ``TAPSTS``, a save writes one
   word and a restore reads one, busy and the empty-leaf error.
2. The tap store's word format and ``TAPWORD0`` to ``TAPWORD6``.
3. The partition ``tceq_sc``, its ports, its bench and its layout (release
   1.4's hardened partition).
4. The top's ports, clocks, resets, realignment and decisions.

Source
~~~~~~

The derivative is a copy, as releases 1.3 and 1.4 are: ``make l256-source``
copies ``rtl/``, ``model/`` and ``tb/`` into ``build/l256/src`` and applies
``eco/eco1.patch``, ``grade/g900.patch``, ``l256/l256.patch``,
``l256/store.patch`` (release 1.6), ``grade/repairs.patch`` and
``l256/repairs.patch`` (release 1.7: the repairs of the top and the bench's
frames checks) in that order, then writes the patched model's vectors of ``save_adapt``.
``l256/store.patch`` changes ``tceq_tap_ram`` and ``tceq_top`` and adds the
simulation model ``tb/models/fakeram7_256x32.sv`` (Tap store of release 1.6);
release 1.5's ``tb/models/fakeram7_256x256.sv`` stays in the copy, unread.
``rtl/`` and ``tb/`` stay release 1.2's, so every earlier release rebuilds.
``l256/l256.patch`` changes ``tceq_pkg``, ``tceq_tap_ram``, ``top_tapstore``,
``top_regs``, ``top_ahb`` and ``tceq_top``, adds the simulation model
``tb/models/fakeram7_256x256.sv``, the model's leaf count
(``model/tapstore.py``, ``--leaves 64`` or ``--leaves 256``, default from
``LEAF_BITS``) and the derivative's top bench.
The design file is ``designs/tceq_top_l256.json``; the sign-off
configuration is ``signoff/tceq_top_l256.toml``.

Bench of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The derivative's top bench keeps release 1.4's 12 runs, sign-off's limit,
and extends five of them (four in release 1.5, ``reenable`` in release 1.7); no check of release 1.4 is removed or weakened.
Every new check runs with samples flowing.

=============  ==================================================================
run            added
=============  ==================================================================
every run      ``LEAF0`` to ``LEAF7`` and ``LEAFVLD2`` to ``LEAFVLD7`` read 0 at
               power-up; every leaf valid check reads all eight words
``tap_races``  E1: saves and restores at leaf 0 and at leaves 64, 128, 127 and
               255, with different sets where the low six bits are equal;
               E2: a restore of empty leaf 200 (``TAPSTS[1]``, nothing sent,
               the word kept); E3: a save and a restore of leaf 183 back to
               back, taken after the save and with no ``TAPSTS`` read between;
               E4: every leaf valid bit set, word by word, with all eight words
               read after each word, and two leaves of the fill restored;
               ``LEAF1`` written 0xFFFFFFC1 reads 0xC1
``reenable``   release 1.7: after release 1.4's checks, the frames checks on run
               ``limits``' coded stream at frozen reset taps: F1 frames of one
               symbol, every subcarrier disabled, ``ENABLE`` 0xFF: each delivers
               a word within 46 clk_dsp cycles of the write; F2 all decoding,
               frames of one symbol, ``ENABLE`` 0: each stops within 10; F3 frames
               of 1 to 7 symbols and 12 random masks at random points; F4 each
               enable governs from a symbol within 5 cycles of its write, and
               every run of words equals the transmitted bits
``reset_dsp``  two resets of ``rst_n`` alone after saves to leaves 0xC3 and
               0x85: the valid bits clear, ``LEAF`` bits [7:6] are kept and in
               force; in the first hclk cycle a ``LEAFVLD6`` read, then a
               ``LEAF5`` write answer ERROR and change nothing
``reset_ahb``  both resets after saves to leaves 255 down to 94 from every
               subcarrier: every ``LEAF`` and leaf valid word reads 0; in the
               first hclk cycle after ``hresetn`` a ``LEAFVLD7`` read and a
               ``LEAF0`` write, after ``rst_n`` a ``LEAFVLD2`` read and a
               ``LEAF1`` write answer ERROR; ``hresetn`` alone twice after a
               save to leaf 0xC6: a ``LEAFVLD6`` read in its first hclk cycle
               returns the kept word, a ``LEAF7`` write of 0xC7 there is in
               force, and ``LEAF`` bits [7:6] and the words are kept
=============  ==================================================================

Release 1.4's bench, unchanged, passes on the derivative's RTL: 12 of 12
runs at 1.110 ns.
No expected value of it changes with the leaf count, since every leaf it
uses is below 64 and it reads no word at 0x064 to 0x078.
The derivative's bench writes three of its expected values with
``LEAF_BITS``, where release 1.4's took bits [5:0] of a read-back leaf
(``leaf2``, ``leaf5`` and ``leaf6`` in runs ``reset_dsp`` and ``reset_ahb``);
with the leaves that those runs write, below 64, the values are equal.

Sign-off of the function
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/tceq_top_l256.toml -j 4 --only
lock,design,bench,coverage,mutants``, then ``--only faults``, on the copy
(``make l256-source``), Verilator 5.046, 4 threads:

===========  ========================================================  ======
check        result                                                    wall
===========  ========================================================  ======
lock         pass, 3 of 3                                              0 s
design       pass, 14 of 14                                            18 s
bench        pass, 12 of 12 runs at 1.110 ns; 50,450 Mb/s decoded      98 s
coverage     pass, 787 of 787 lines, 320 of 320 branches               104 s
mutants      pass, 28 of 30, control 20 of 20                          694 s
faults       pass, 5 of 5                                              358 s
===========  ========================================================  ======

The 12 runs simulate 150 us together and take 13.9 s of the simulator's
wall time in sign-off's bench (``tap_races`` 42 us and 2.8 s), under its 40 s
for all runs.

1. The two survivors are release 1.4's, top survivors 3 and 28 in
   ``sc_vit`` line 234 of the partition, whose RTL the derivative does not
   change: the survivor entries after a clear, redundant at the ports
   (Mutants that no port shows, Survivor entry clear).
   The register check ``survivor_clear`` shows both on the derivative's
   bench: 48 of 48 runs of the RTL pass, top 3 fails it in 12 of 12 runs
   and top 28 in 6 of 12 (213 s).
   That was a trial of ``tests/units/registers/run.sh top`` with its design
   file, models and RTL switched to the derivative's; the script takes
   ``designs/tceq_top.json`` alone, so ``make registers`` does not run it.
2. Mutant 18, ``u_tapctl.leaf[7]`` stuck at 0 at the macro's ``addr_in``,
   is caught in run ``tap_races`` at E1; no check of release 1.4 restores a
   set from a leaf above 63.

Each fault below is planted in ``l256/l256.patch`` by a patch in
``l256/faults/`` and built by ``make l256-source``; sign-off's faults check
needs each to fail the bench:

==============================  ==============================================  =================================
fault                           change                                          first failing run
==============================  ==============================================  =================================
``leaf_address_six_bits``       the macro's ``addr_in`` takes leaf bits [5:0]   ``tap_races`` (E1, leaf 0)
``leafvld_word_moved``          ``LEAFVLD3`` reads leaves 128 to 159            ``reset_dsp`` (``LEAFVLD3``)
``leaf_valid_high_kept``        a reset clears the valid bits of leaves 0 to    ``reset_dsp`` (after ``rst_n``)
                                63 alone
``leaf_register_six_bits``      a ``LEAF`` write keeps bits [5:0]               ``reset_dsp`` (``LEAFVLD0``)
``leafvld_okay_in_reset``       ``LEAFVLD2`` to ``LEAFVLD7`` answer OKAY while  ``reset_dsp`` (first cycle)
                                the clk_dsp side is in reset
==============================  ==============================================  =================================

Release 1.7's fault ``enable_frame_start_ignored``, planted in ``grade/repairs.patch``
(``grade/repairs_faults/``), restores release 1.6's ``lane_enable_next`` in ``top_in``; it fails run ``reenable`` at its frames check F1
(no word within 46 clk_dsp cycles of an enable with frames of one symbol).
