handoff-01: hand-off views of both levels, with constraints that stand alone
============================================================================

Inputs
------

1. Commit 27cab39 for the folder; commit f8af613 adds the partition to ``make handoff-timing``.
2. Partition: ``build/tceq_sc/final/final.def`` sha256 ec5c60af3aa3 (sc-05) and its views.
3. Top: ``build/tceq_top/final/final.def`` sha256 9910081c01ee, written 13:15 UTC by ``make final-top``
   (the layout of top-pr-04).
4. Commands, at 4 threads, with their wall time:

   1. ``make views-top THREADS=4``: the abstract, then the FF, TT and SS timing views, 30 s.
   2. ``make -o crossings handoff THREADS=4``: 39 s.
   3. ``signoff run signoff/tceq_sc.toml --only slack --out build/handoff_work/so_sc``: 2 min 32 s;
      the same for ``signoff/tceq_top.toml`` into ``build/handoff_work/so_top``: 2 min 1 s.
   4. ``make handoff-timing SIGNOFF_SC_OUT=build/handoff_work/so_sc
      SIGNOFF_TOP_OUT=build/handoff_work/so_top``: 26 s.
   5. ``make test-handoff-readback``: 32 s.

5. Crossing table: the report of ``make reports`` on the same top layout (commit 2669923, 13:22 UTC).
   ``-o crossings`` kept make from running that report a second time beside it; ``collect.sh``
   fails on a crossing table of another layout.

H1: constraints without the sign-off helper
-------------------------------------------

Finding: each committed SDC sources the sign-off installation's helper and takes
``at_mean_arrival CLOCK``, which answers ``-clock CLOCK -reference_pin PIN`` for the register
clock pin nearest the clock's mean arrival. A timer without that installation can't read the file.

Change: ``flow/handoff/constraints.tcl`` sources each committed SDC as sign-off does (clock trees
built, one corner, the level's parasitics, the partition's Liberty in the top) and records every
delay with a reference pin. It writes the SDC again, one file a level, mode and corner:

1. The helper's ``source`` and ``at_mean_arrival`` lines become comments.
2. Each such delay becomes a figure: budget plus the pin's late rise arrival for an input's ``-max``,
   its early arrival for an input's ``-min``; budget less the early arrival for an output's ``-max``,
   less the late one for an output's ``-min``. This is how the router's timer counts a reference pin.
3. For a generated clock (clk_half, clk_qtr) the insertion up to the divider gate's output is taken
   off, since the timer adds it to every port delay of that clock.
4. ``set_propagated_clock [all_clocks]`` closes the file.
5. The header names the generator, the source's last commit and the tree's commit.

Arrivals written, in ps (early, late, after the insertion to the clock's source is taken off):

==============  ========  ===============  ===============  ===============
level, mode     clock     SS               TT               FF
==============  ========  ===============  ===============  ===============
tceq_sc func    clk_dsp   119.712 145.467  91.681 111.373   76.884 92.576
tceq_sc func    clk_half  72.621 87.366    55.956 66.563    46.794 55.337
tceq_sc shift   clk_dsp   119.328 147.575  91.753 112.348   77.376 92.733
tceq_top func   clk_dsp   304.171 348.181  237.257 270.654  201.428 229.009
tceq_top func   clk_qtr   207.550 236.288  161.331 183.071  135.717 153.417
tceq_top func   hclk      90.273 105.069   70.036 81.111    59.463 68.516
tceq_top shift  clk_dsp   305.700 350.080  238.920 271.998  202.823 230.717
tceq_top shift  hclk      90.273 105.069   70.036 81.111    59.463 68.516
==============  ========  ===============  ===============  ===============

Check, port by port: the generator records each port's worst slack and common-path credit under
the committed SDC; the hand-off timing records them under the generated SDC
(``ports_compare.py``). Slack less credit agrees within 0.002 ps at every port side, every mode and
corner: 578 to 580 port sides a scene on the partition, 1,536 to 1,538 on the top. The figures lose
the credit of the clock path past the clock's source that a reference pin shares with the port's
register; most slack lost:

=========  =========================================================  ==============================================
level      SS                                                         FF
=========  =========================================================  ==============================================
tceq_sc    12.9 ps, ``dec_data[0]`` hold (165.8 to 153.0 ps)          5.4 ps, ``dec_data[6]`` hold (86.7 to 81.3 ps)
tceq_top   28.7 ps, ``dec_data[154]`` setup (2,700.6 to 2,671.8 ps)   17.7 ps, ``dec_data[165]`` setup
=========  =========================================================  ==============================================

Hand-off timing: ``flow/handoff/timing.tcl`` in one session of the router's timer reads only the
hand-off folder (netlist, SPEF, the partition's Liberty, the 6 generated SDCs as scenes) and the
kit's cell and SRAM views, then the level's own LEF and Liberty at SS, TT and FF: tceq_top.lef, a
macro of 786 pins; each tceq_top Liberty, a cell of 784 pins (tceq_sc: 294 and 292). 288 drivers of
the top and 246 of the partition carry no parasitics; none drives a load.

Worst slack in ps, hand-off timing against sign-off's ``--only slack`` run of the same DEF:

==============  ======  ========  ========  =====  ========  ========  =====
check           corner  top                        partition
--------------  ------  -------------------------  -------------------------
(mode func)             hand-off  sign-off  diff   hand-off  sign-off  diff
==============  ======  ========  ========  =====  ========  ========  =====
setup           SS      260.4     277.6     -17.2  250.9     261.7     -10.8
setup           TT      430.0     434.3     -4.3   408.2     410.7     -2.5
setup           FF      494.9     497.2     -2.3   473.5     475.8     -2.2
hold            SS      27.2      27.3      -0.1   21.6      21.3      0.3
hold            FF      8.0       6.4       1.6    5.4       5.2       0.2
output setup    SS      200.8     244.9     -44.1  375.2     405.8     -30.6
output setup    FF      416.5     444.8     -28.3  527.8     546.1     -18.3
output hold     SS      60.9      88.6      -27.7  117.0     139.6     -22.6
output hold     FF      26.3      43.5      -17.2  50.2      64.3      -14.1
==============  ======  ========  ========  =====  ========  ========  =====

Mode shift reads alike (top: setup -17.5 ps SS, hold +1.6 ps FF, output hold -27.6 ps FF);
``build/handoff_work/timing/LEVEL/signoff_compare.txt`` holds every row. Sign-off's run reads
+244.9 ps setup (the output at ``scan_out[9]``) and +6.4 ps hold at FF on this layout; the last
whole run, on the layout of top-pr-02 run 6, read +258.3 ps and +5.2 ps (signoff-top-02).

Diagnosis of the differences:

1. Register paths: the extraction. The same session with sign-off's SPEF in place of the hand-off's
   reads the top's register paths within 1.7 ps of sign-off at every corner (setup 277.8 ps SS,
   hold 6.5 ps FF). On the worst SS path (``u_clk.rst_top_n`` to ``u_in.cfg_enable[7]``) the
   router's extraction gives the path's nets up to 7% more capacitance (13.11 against 12.26 fF
   on one buffer's net); the data arrives 17.6 ps later.
2. Output ports: sign-off's timer counts an output budget from the reference pin's late arrival
   for setup and its early arrival for hold, with no common-path credit; the router's timer takes
   the early one for setup and the late one for hold, with the credit. At ``scan_out[9]``, SS:
   sign-off 244.9 ps; the router on the committed SDC 218.0 ps (credit 17.2 ps); the generated SDC
   200.8 ps. 218.0 - 17.2 + 44.0 (the reference pin's late less early arrival) = 244.8 ps.
3. The reference pin itself: the helper's branch for the router picks the same clk_dsp pin as
   sign-off at SS and FF on the top, another pin for clk_qtr and hclk; on the partition its clk_dsp
   pin arrives 0.8 ps later (late, SS) than sign-off's.

H2: one SPEF a level
--------------------

1. The partition's views hold ``tceq_sc_ss.spef``, ``_tt`` and ``_ff``, one extraction a corner
   session with the same RC rules. Against the SS file, TT differs in 80 and FF in 87 of 999,716
   lines, in the last figure only: at most 0.0057 ohm and 0.000006 fF (``spef_compare.py``, which
   fails above 0.01 ohm or 0.001 fF). The hand-off holds one ``tceq_sc.spef``, the SS file.
2. The top's three timing-view sessions each write ``tceq_top.spef``. ``views-top`` now runs them
   one after the other, SS last, so ``tceq_top.spef`` is the SS session's extraction.
3. ``MANIFEST.txt`` in the folder says so for each: "parasitics of the final layout, one file for
   every corner (one set of RC rules)".

Read-back
---------

``flow/handoff/readback.sh`` runs inside ``make handoff`` on the new folder, which replaces
``build/handoff`` only when it passes: 32 of 32 items. Each listed file present and non-empty and as
the manifest gives it; ``tceq_top.gds`` with top cell tceq_top, 238.896 x 271.620 um, 8 placements
of tceq_sc with layout, empty cells only fakeram7_64x256 and fakeregfile_64x64 (the kit ships no SRAM
layout); SPEF headers; the 12 SDC headers name the generator and a commit and source nothing; the
crossing table closes with 36 passed, 0 failed; each level's netlist links (292 and 784 ports), its
SPEF annotates every loaded net, its 6 SDCs read as modes (2 or 1 clocks; 4 or 2 on the top), its
LEF and Liberty carry a pin for every port.

Seen to fail: ``make test-handoff-readback`` damages hard-linked copies, and each is refused,
naming the file: ``tceq_top_ff.lib`` missing (also STA-1000 in the timer session),
``tceq_top.lef`` empty, ``tceq_top_tt.lib`` cut to 20,000 bytes (STA-0164), an SDC that sources
the helper again. 4 passed, 0 failed.

Files
-----

``build/handoff/``, commit 27cab39, 28 files, 179 MB:

===================== ========== ================================================================
file                       bytes sha256
===================== ========== ================================================================
tceq_sc.gds           32,978,202 411ee9758f8ac957cd4e0a2f965d5f9ba6452b68b357d57a0f7450449e524a26
tceq_sc.lef               46,777 b8a3ed258a140c2d8840a66cb30245b0349b97192ca5b6fbd4142e204d0e9784
tceq_sc_ss.lib           773,523 272cb8b138a70ef92017b9c20e714d3254363303c2a42d78f7b7db40002ab181
tceq_sc_tt.lib           750,651 6257a403bbf8b7edf854c0b16e3ec8046bb9d45e3c048f5d829ce89f4f14dcd3
tceq_sc_ff.lib           762,546 641e92cb35b33dc4877ce1db06ee1db4b55cd79ad5579e6b1a0f442a512af3d4
tceq_sc.v              4,101,030 fa189583e69f420a6eacfa17096ba442ae797c38db1213d4d6f5382fa8442840
tceq_sc.spef          25,357,092 ff05ad3d25d8a3fa05cb4f476f92fa7394940d7dc3198494e2ef306aa4b8384d
tceq_sc.func.ss.sdc        5,242 3521a7793e1b213cf72e220724d1c41d29e13905208687af6545b2e794430ad0
tceq_sc.func.tt.sdc        5,240 ad8290f9268fe4321a255af19d4c6570a10e310c8658cc05fced638b22085171
tceq_sc.func.ff.sdc        5,183 060b2aae159a66257aafc5866a427b5d66db222259edb694f868ec025cc9c6ec
tceq_sc.shift.ss.sdc       3,204 2161f393c25adf8e31f71909af3019419b90bd3d19f0a10c5a823b3219c1ed20
tceq_sc.shift.tt.sdc       3,230 c647b7be69c60d8c6fb53df487945ce05e11951b5dab91ee1526d74c856b8dc6
tceq_sc.shift.ff.sdc       3,196 f208c5bc35d47e7d9a93136181ce0a8d4a912611a5e2e75a882971695eba5b42
tceq_top.gds          74,204,588 760ce77671f79aba33ec69280a28648659f6bd191c618a56e019e3f3ad89c52b
tceq_top.lef             123,880 9d241c13b709c5bc70b22aec7e37fce4025ea5461caec98b3bdeba30a80cc4d9
tceq_top_ss.lib        2,075,849 d5562882c7c0d89af4924c38958fa3874a7439946e489ff1a9e29932526c5fe4
tceq_top_tt.lib        2,049,755 7c25cc4700160e9d05eb83b6bc23b6f9bad7c7a8866e185d77bea50d587169c4
tceq_top_ff.lib        2,094,301 927085c7649dfdb4354fc0c66ee2b2bf9cc229a86199c78d64a6440f601d9dd7
tceq_top.v             3,550,841 8ed076f1422bd299602886831848913bb6f6054146623cfe573ab57113a17d27
tceq_top.spef         38,267,308 47f3dd1e4e749be877ec9f5657adb04f21a918348cc617c802f265af99940e2f
tceq_top.func.ss.sdc       8,377 959d1bbf2c7e03ce9ca1acf852a7e884904332faaedb456783f0c6bd14dc3e43
tceq_top.func.tt.sdc       8,370 d2351e81e36bfd2e377301ec7704ac057644e268e3713adfdf5627e7ba031e12
tceq_top.func.ff.sdc       8,368 e4b03cf8d9c0ffbd5775f3da3631df97e5fb9c78df8d054d4e9ffc3e20f06fa8
tceq_top.shift.ss.sdc      5,642 6c07bcbc7e750f98341c22c7d38d527bc97ef07233f71922ac30f94072ddcd50
tceq_top.shift.tt.sdc      5,641 a2cc9d6c67d3a876260ffb992bebdbe621b889c1f80c3532b6175c443f4f6aa0
tceq_top.shift.ff.sdc      5,646 84a35c09b6c8b61c51238dcb7948c8c3ee6e9bfb64339b8e6fd220a06461223c
crossings.txt              1,810 cf69ba725b5a9c7166c8b8889de085f477a66f4081ea7b6a4d6a384d076c100b
MANIFEST.txt               3,872 5a5709777968e73f7edefb98fc0604622d052ab9a7a63e15f01f40bf651673ae
===================== ========== ================================================================

Open
----

1. Hand-off SPEF against sign-off's extraction: the top's worst register setup reads 17.2 ps less
   at SS (partition 10.8 ps), hold within 1.6 ps. Failing case: an integrator's timing of the
   hand-off disagrees with sign-off by that much. Fix: hand off sign-off's extraction of the same
   DEF, as the flat-timing report takes it, or bring the router's extraction to sign-off's.
2. Output budgets: sign-off's timer reads them 17 to 44 ps more easily than the router's (item 2 of
   the diagnosis). The generated SDC follows the router, the side with less slack. Failing case:
   an output that passes sign-off by less than the reference pin's early-to-late spread (44.0 ps
   SS, 27.6 ps FF on the top) fails in a timer that counts as the router does. Fix: decide which
   count the budgets mean; where it is sign-off's, a pending row with the reason 'tool:'.
3. The figures give up the common-path credit past a clock's source: up to 28.7 ps of port slack
   at SS on the top. Failing case: a port that meets its budget with less margin than that reads
   negative in the hand-off. None does on this layout (least: output hold +20.8 ps FF, shift).
4. ``make handoff`` runs the crossing report each time (``crossings`` is a phony prerequisite).
