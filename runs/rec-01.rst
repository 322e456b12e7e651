rec-01: diagnosis of release 1.1's layouts before release 1.2
==============================================================

Inputs
------

1. Layouts: the clean build top-pr-06 of release 1.1 (commit 7cac382): ``build/tceq_sc/12_final.odb``
   and ``build/tceq_top/13_final.odb`` (final DEF sha256 ec5c60af3aa3 and 76b56c3bcac2).
2. Sign-off folders of the whole runs signoff-sc-04 and signoff-top-04: ``build/signoff/tceq_sc``
   and ``build/signoff/tceq_top`` (``report.json``, ``power/``, ``parasitics/FF.spef``, ``SS.spef``).
3. Command: ``make diagnosis`` (the target is in ``flow/diag.mk``; the router at 4 threads),
   28 s. Outputs in ``build/diag/``. Scripts in ``flow/diag/``:

   ======================  ==============================================================
   script                  what it writes
   ======================  ==============================================================
   ``hold_census.tcl``     hold buffers by class, their chains, the buffered endpoints
   ``hold_paths.tcl``      worst hold path into each buffered endpoint, one corner a session
   ``hold_summary.py``     the hold tables below
   ``clock_pins.tcl``      clock-network cells; clock-pin power of registers and SRAMs
   ``power_groups.py``     the power table below; exit 1 when a sum does not close
   ``area_kinds.py``       the area table below
   ======================  ==============================================================

4. Nothing in ``rtl/``, ``flow/top``, ``flow/sc``, ``doc/`` or ``tools/`` changed.

Hold buffers by class
---------------------

A hold buffer is an instance that the router's repair named ``hold*``.
``flow/diag/hold_census.tcl`` follows each chain through further hold buffers to the pins that it
feeds, as ``flow/top/hold_census.tcl`` does.
Classes: register data (``D`` of a flop), SRAM inputs, scan inputs (``SI``, partition
``scan_in``), ports (output ports, partition inputs), other (logic pins, synchronizers, chains
that feed several classes).

========  =============  ============  ===================  =========
level     class          hold buffers  buffered endpoints   of which
========  =============  ============  ===================  =========
tceq_top  register data  2,523         1,150                370 launched at ``rx_data`` ports
tceq_top  SRAM inputs    1,111         1,004                -
tceq_top  scan inputs    414           244                  -
tceq_top  ports          0             0                    -
tceq_top  other          450           329 logic pins       146 before ``INVx2`` inputs
tceq_top  all            4,498         2,727                1,850 behind another hold buffer
tceq_sc   register data  84            75                   64 launched at input ports
tceq_sc   SRAM inputs    0             0                    -
tceq_sc   scan inputs    974           888                  881 chains from a flop's output
tceq_sc   ports          0             0                    -
tceq_sc   other          10            11 logic pins        -
tceq_sc   all            1,068         974                  98 behind another hold buffer
========  =============  ============  ===================  =========

The top's classes equal the census of top-pr-05 (2,523, 1,111, 414, 450).
The partition's hold buffers serve scan shift: 974 of 1,068 (91%) feed ``SI`` pins.

Clock latency and slack of the buffered endpoints
-------------------------------------------------

``flow/diag/hold_paths.tcl``, one session a corner (FF, then SS): the kit's Liberty of that corner,
the SRAMs' views, the partition's views ``build/tceq_sc/views/*`` (top), the final database,
``set ::clock_tree_built 1``, the committed functional SDC (``constraints/tceq_top.func.sdc``,
``constraints/tceq_sc.func.sdc``) with ``scan_en`` freed as in the flow's repair,
``set_propagated_clock [all_clocks]``, and sign-off's extracted SPEF of that corner.

For each buffered endpoint: the worst hold path into it (``-through`` the pin for class other).
The launch clock pin precedes the start point in the path; the capture clock pin begins the
target clock path. Both clock paths are walked up to their first common pin (the parting pin).
Latency below the parting pin is given nominal (derates off), at FF.
Derate pessimism is what the SDC's derates (5% early and late on cells and nets; 10% on the SRAM
cells) add to the hold check below the parting pin: capture late less nominal, plus launch
nominal less early. The router removes the common path's pessimism (CRPR); the part below the
parting pin stays in the check, beside the SDC's 10 ps hold uncertainty.
Medians over the class; a path launched at a port has no launch latency and is left out of the
latency columns.

Top (``build/diag/hold_top.rst``):

=============  ============  ======  =======  =========  ==========================  ======  ======  ======  ======
class          unit          ends    launch   capture    parting pin (ends)          FF med  FF min  SS med  SS min
=============  ============  ======  =======  =========  ==========================  ======  ======  ======  ======
register data  all           1,150   178.8    197.9      clk_dsp_trunk_west/Y (750)  +40.5   +17.4   +87.4   +43.4
register data  u_in          709     149.4    198.5      clk_dsp_trunk_west/Y (335)  +40.8   +23.3   +88.9   +43.4
register data  u_gear        228     188.2    192.4      clk_dsp_trunk_west/Y (228)  +27.1   +17.4   +71.3   +51.8
register data  u_regs        209     179.4    199.4      clk_dsp_trunk_west/Y (185)  +60.6   +18.7   +149.5  +71.7
SRAM inputs    all           1,004   189.0    166.8      clk_dsp_trunk_west/Y (771)  +36.9   +5.1    +125.5  +63.5
SRAM inputs    u_hist_*      807     189.7    166.9      clk_dsp_trunk_west/Y (771)  +37.1   +9.7    +124.7  +63.5
SRAM inputs    u_tapstore    197     130.6    121.4      u_half_gate GCLK (197)      +35.4   +5.1    +128.9  +71.8
scan inputs    all           244     60.2     63.1       clk_dsp_trunk_west/Y (105)  +21.7   +9.0    +60.0   +40.9
scan inputs    u_in          98      149.5    197.8      clk_dsp_trunk_west/Y (88)   +37.3   +9.9    +120.7  +41.7
other          all           329     132.5    116.2      clk_dsp_trunk_west/Y (152)  +39.1   +12.0   +128.8  +38.8
all            all           2,727   -        -          -                           +37.9   +5.1    +120.6  +38.8
=============  ============  ======  =======  =========  ==========================  ======  ======  ======  ======

Latencies in ps at FF, nominal, below the parting pin; slack in ps. The u_hist_* row holds the
16 history SRAMs together; their own medians range from 187.5 to 196.7 ps launch, 166.0 to
168.2 ps capture, +33.2 to +44.1 ps at FF and +117.2 to +134.6 ps at SS. ``u_half_gate GCLK`` is ``u_clk.u_half_gate.u_cell/GCLK``.

Derate pessimism (median, FF): register data 18.9 ps (u_in 17.4, u_gear 19.0, u_regs 18.9);
SRAM inputs 17.8 ps (u_tapstore 12.6); scan inputs 6.2 ps (u_in 17.4); other 12.6 ps.
At SS the same paths carry 26.5 to 28.5 ps (register data and the history SRAMs' inputs).
CRPR of the common path: 4.2 ps where the paths part at ``clk_dsp_trunk_west/Y``, 11.4 ps at
``u_half_gate``.

Partition (``build/diag/hold_sc.rst``):

=============  =======  ====  ======  =======  ======================================  =====  =====  =====  =====
class          unit     ends  launch  capture  parting pin (ends)                      FF     FF     SS     SS
                                                                                       med    min    med    min
=============  =======  ====  ======  =======  ======================================  =====  =====  =====  =====
register data  all      75    61.2    69.7     clkbuf_0_clk_dsp/Y (11)                 +20.9  +11.1  +55.4  +31.1
scan inputs    all      888   46.5    52.0     clkbuf_1_0__f_clk_dsp/Y (258)           +16.4  +9.9   +45.4  +33.5
scan inputs    u_lms    361   47.1    52.6     u_clk.u_divider_gate.u_cell/GCLK (223)  +15.8  +9.9   +43.5  +33.5
scan inputs    u_vit    360   45.8    50.9     clkbuf_1_0__f_clk_dsp/Y (248)           +16.4  +10.5  +45.9  +34.4
scan inputs    u_fir    90    61.4    67.8     clkbuf_0_clk_dsp/Y (75)                 +21.8  +11.2  +57.9  +36.1
other          all      11    61.6    67.8     clkbuf_0_clk_dsp/Y (3)                  +19.0  +14.3  +50.9  +38.3
all            all      974   -       -        -                                       +16.6  +9.9   +45.7  +31.1
=============  =======  ====  ======  =======  ======================================  =====  =====  =====  =====

Derate pessimism (median, FF): register data 6.6 ps, scan inputs 4.9 ps, other 6.5 ps.

Facts, with their sources:

1. At the top the launch and capture clock paths of 1,778 of the 2,350 register-launched
   buffered endpoints part at ``clk_dsp_trunk_west/Y``, the first cell under the clock port
   (``hold_top.rst``). Below it each path runs 130 to 200 ps (FF, nominal); the hold check then
   carries 17 to 19 ps of derate pessimism at FF and 26 to 29 ps at SS.
2. ``u_in``'s sample registers are launched on the samples branch (``clk_dsp_samples_delay_0``
   to ``_9``, then ``clk_dsp_samples_root``: 149.4 ps) and captured on the spine (198.5 ps):
   capture 49 ps after launch at FF, plus 17.4 ps of derate pessimism and 10 ps of hold
   uncertainty. A path is in the record's example (``u_in.edge_data[193]`` to
   ``u_in.smp_data[193]``, four hold buffers, +39.2 ps at FF).
3. The history SRAMs' inputs are launched on the spine (about 190 ps) and captured 22 ps
   earlier at the SRAM clock pins (about 167 ps, the SRAM lead), beside 17.8 ps of pessimism
   with the SRAMs' 10% derate.
4. The buffered endpoints meet hold with room: at FF the top's median is +37.9 ps (u_in
   register data +40.8, u_in scan inputs +37.3, the history SRAMs +33.2 to +44.1, u_regs
   +60.6), the partition's +16.6 ps. At SS the top's median is +120.6 ps, the worst +38.8 ps
   (class other, ``u_in``; register data worst +43.4 ps); the partition's median +45.7 ps,
   worst +31.1 ps.
5. The flow repairs hold with a positive margin: 5 ps at the clock repair and global route of
   both levels (``plan(hold_margin)`` in ``flow/top/settings.tcl``, ``sc_hold_margin`` in
   ``flow/settings/tceq_sc.tcl``) and 8 ps on the routed top (``plan(routed_hold_margin)``).
   The router's help (``help repair_timing``, ``-hold_margin``): "Below 0, ends that meet hold
   narrowly get no padding"; ``help guide``: "A -hold_margin of repair_timing just under 0 ends
   the padding of ends that meet hold narrowly".
6. The global-route repair of the top (``build/tceq_top/10_global_route.log``, lines 81 to 87):
   336 endpoints with hold violations, worst -9.915 ps, total -1,001.549 ps (mean -2.98 ps);
   2,096 hold buffers inserted, 6.2 an endpoint, worst hold slack after it +6.1 ps.
   The final top holds 1,850 hold buffers behind another hold buffer (census); how many of the
   2,096 stand behind another was not counted in this record (open).
7. Cause to fix: the repair pads endpoints that miss by a few ps with chains of buffers, and the
   endpoints end tens of ps above the margin (median +37.9 ps at FF on the top), on clock paths
   that part at the root and so carry 17 to 19 ps of derate pessimism at FF.

Power by group
--------------

Sign-off's power check (``build/signoff/LEVEL/power/instances.tsv`` and ``report.json``) at TT
with the workload activity: signoff-sc-04 and signoff-top-04. Every figure is that table summed
by group (``flow/diag/power_groups.py``, output ``build/diag/power.rst``).
A power session of the router on the same inputs (``flow/diag/clock_pins.tcl``: sign-off's
libraries, ``parasitics/TT.spef``, ``power/ports.sdc`` and ``activity/activity.tcl``, and the
flow's final database, since the router does not read sign-off's database schema 0.129) only
names the clock network (cells from the clock ports through buffers, inverters and clock gates)
and splits out the clock pins: each register's and SRAM's power with the clock pins as annotated,
less the same with those pins at no activity. That session's sums: top 47.914 mW against the
table's 47.900 mW (the eight partition instances carry 3.4 uW each there, 0 in the table);
partition 10.079 mW against 10.079 mW.

mW, TT:

========  ====================  ======================================  ======  ========  =========  =======  =======
level     group                 row                                     cells   internal  switching  leakage  total
========  ====================  ======================================  ======  ========  =========  =======  =======
tceq_sc   clock network         clock buffers and inverters             178     0.446     0.669      0.005    1.120
tceq_sc   clock network         clock gates                             102     0.298     0.498      0.005    0.801
tceq_sc   clock network         register clock pins                     3,610   3.443     0.000      0.000    3.443
tceq_sc   registers             registers, less their clock pins        3,610   0.409     0.486      0.010    0.905
tceq_sc   combinational logic   logic cells                             19,385  1.357     2.284      0.016    3.657
tceq_sc   hold buffers          hold buffers                            1,068   0.044     0.030      0.000    0.074
tceq_sc   tie and port cells    tie cells                               6       0.000     0.000      0.000    0.000
tceq_sc   tie and port cells    port buffers                            289     0.012     0.066      0.000    0.078
tceq_sc   fill, decap and taps  fill, decap and tap cells               25,814  0.000     0.000      0.000    0.000
tceq_sc   all                                                                   6.008     4.034      0.037    10.079
tceq_top  clock network         clock buffers and inverters             340     0.922     1.424      0.010    2.355
tceq_top  clock network         clock gates                             2       0.002     0.000      0.000    0.002
tceq_top  clock network         register clock pins                     4,583   3.905     0.000      0.000    3.905
tceq_top  clock network         SRAM clock pins                         17      35.502    0.000      0.000    35.502
tceq_top  registers             registers, less their clock pins        4,583   0.378     0.410      0.012    0.800
tceq_top  combinational logic   logic cells                             11,944  0.438     1.694      0.014    2.146
tceq_top  hold buffers          hold buffers                            4,498   0.257     0.354      0.001    0.612
tceq_top  tie and port cells    tie cells                               1,318   0.000     0.000      0.000    0.000
tceq_top  tie and port cells    port buffers                            761     0.045     0.104      0.002    0.151
tceq_top  tie and port cells    partition output buffers                203     0.003     0.007      0.000    0.010
tceq_top  macros                SRAMs, less their clock pins (Liberty)  17      0.108     0.116      2.191    2.415
tceq_top  fill, decap and taps  fill, decap and tap cells               20,010  0.000     0.000      0.000    0.000
tceq_top  own instances                                                         41.559    4.109      2.231    47.900
tceq_top  macros                SRAMs, macro_mw of the configuration    17      -         -          -        27.000
tceq_top  macros                partitions, each at its own run         8       -         -          -        80.631
tceq_top  all (power_mw)                                                        -         -          -        155.531
========  ====================  ======================================  ======  ========  =========  =======  =======

Closing (``power_groups.py`` fails when any differs by more than 0.01 mW):

1. Each level's internal, switching and leakage sums equal ``report.json``'s
   ``internal_power_mw``, ``switching_power_mw``, ``leakage_power_mw`` (partition 6.008, 4.034,
   0.037 mW; top 41.559, 4.109, 2.231 mW).
2. Top: ``power_mw`` 155.531 mW = own instances 47.900 + 8 x the partition's own run 10.079
   (``power_mw`` of signoff-sc-04) + the configuration's ``macro_mw`` (16 x 1.5 + 1 x 3.0 =
   27.000) = 155.531 mW.
3. Top: ``macro_power_mw`` 145.549 mW = the SRAMs' Liberty power 37.917 + 80.631 + 27.000 mW.
4. The clock cells' rows equal sign-off's ``clock_power_mw`` (partition 1.921, top 2.358 mW);
   registers with their clock pins equal ``sequential_power_mw`` (4.349 and 4.705 mW).
5. Seen to fail: a copy of the top's table with its largest row deleted (internal 39.401 against
   41.559 mW) and one with a cell that no rule classes; exit 1 each, the untouched copy exit 0
   (``tests/diag/power_refuse.sh``, in ``make diagnosis``).

Facts:

1. SRAM clock pins: 35.502 mW, 74% of the top's own 47.900 mW. Each ``fakeregfile_64x64``
   ``rclk`` and ``wclk`` pin and the ``fakeram7_64x256`` ``clk`` pin draws 1.345 pJ a transition
   in its Liberty, at clk_half's 7.999e8 transitions a second (the workload's activity):
   1.076 mW a pin, 33 pins.
2. Register clock pins: 3.443 mW of the partition's 10.079 mW (34%); 3.905 mW at the top.
   With its buffers and gates the partition's clock network takes 5.364 mW (53%).
3. Hold buffers: 0.612 mW at the top (1.3% of its own), 0.074 mW in each partition.

Cell area by kind
-----------------

``flow/diag/area_kinds.py`` on the final databases (each cell's SIZE inside its own MACRO block
of the LEF); classes as for power. Utilization as the floorplan document defines it (Utilization):
cell area without well-tap, fill and decap cells, the top's SRAMs beside it, over the partition's
rows (5,884.6 um2) or the top's own area (14,962.3 um2).

========  ===========================  ======  ========  ==========
level     kind                         cells   area um2  of outline
========  ===========================  ======  ========  ==========
tceq_sc   clock buffers and inverters  178     31.3      0.5%
tceq_sc   clock gates                  102     67.5      1.1%
tceq_sc   registers                    3,610   1,316.4   22.4%
tceq_sc   logic cells                  19,385  2,076.0   35.3%
tceq_sc   hold buffers                 1,068   63.0      1.1%
tceq_sc   tie cells                    6       0.3       0.0%
tceq_sc   port buffers                 289     18.1      0.3%
tceq_sc   cell area (utilization's)    24,638  3,572.7   60.7%
tceq_sc   fill, decap and tap cells    25,814  2,311.9   -
tceq_top  clock buffers and inverters  340     61.7      0.4%
tceq_top  clock gates                  2       0.6       0.0%
tceq_top  registers                    4,583   1,670.6   11.2%
tceq_top  logic cells                  11,944  988.3     6.6%
tceq_top  hold buffers                 4,498   334.2     2.2%
tceq_top  tie cells                    1,318   57.6      0.4%
tceq_top  port buffers                 761     52.2      0.3%
tceq_top  partition output buffers     203     20.7      0.1%
tceq_top  cell area (utilization's)    23,649  3,185.9   -
tceq_top  SRAMs                        17      5,301.4   35.4%
tceq_top  with the SRAMs                       8,487.3   56.7%
tceq_top  fill, decap and tap cells    20,010  1,721.2   -
========  ===========================  ======  ========  ==========

The totals equal the floorplan document's final rows (3,572.7 um2, 60.7%; 3,185.9 um2 with
5,301.4 um2 of SRAMs, 56.7%). Without the hold buffers: partition 3,509.7 um2 (59.6%), top
8,153.1 um2 (54.5%).

Open
----

1. The share of the global-route repair's 2,096 buffers that stand behind another hold buffer
   was not counted here.
2. Hold latencies and slack are of the functional SDC with ``scan_en`` freed; the shift mode's
   own SDC was not timed.
3. The power session splits clock pins by a second pass with those pins at no activity; the
   table's figures stay sign-off's.

Plan
----

Written before the release build of 1.2, from the causes above and the trials of runs record
exp-01 (each judged at global route or at the partition's final layout).

========================================  =============================================  ==================================
change                                    cause it answers                               expected gain (trial)
========================================  =============================================  ==================================
hold repair of ends that miss only:       padding of ends that met narrowly at +5 and    partition 1,068 to about 450 hold
-15 ps after the tree, 0 ps at global     +8 ps; buffered ends at +37.9 ps median (top)  buffers; top 4,485 to about 850 at
route, routed margins kept (5 ps, 8 ps),  and +16.6 ps (partition) at FF                 global route (exp-01 b)
no padding in the routed repair
sample input registers on the spine       their own branch, delayed by ten BUFx2,        the 89.4 ps pair goes; their ports
tree                                      parted at the trunk's end from their next      take hold cells instead
                                          stage
dividers fed one level down the spine     crossing pairs part at                         fewer hold cells at crossings (551
tree                                      ``clk_dsp_trunk_west/Y`` with 17 to 19 ps of   to 44 at depth 2, exp-01 d)
                                          derate pessimism at FF
power and area recovery after the         +261.7 ps and +269.7 ps of setup at SS         0.5% of cell area (exp-01 b)
tree, keeping 150 ps
partition clock gates at their loads,     58 of 102 gates sized ICGx8DC by the           gates 0.80 to 0.19 mW; hold
ICGx4 LVT, kept                           builder, 0.80 mW                               buffers 525 to 434 (exp-01 g)
shared tie cells at the SRAMs, 16         1,322 tie cells, 57.8 um2                      1,230 cells, 53.8 um2: 0.36 points
pins within 5 um, kept                                                                   of the top's own area
spare cells, 0.5% of cell area            none in 1.0 and 1.1                            costs 0.29 points (partition) and
                                                                                         0.09 points (top)
========================================  =============================================  ==================================

Not planned: the SRAM clock pins (35.50 mW, 74% of the top's own power) toggle on every
``clk_half`` cycle in the workload; only a change of the history RTL (a clock gate on the
SRAMs' clocks) could cut them, and this release keeps the RTL of 1.1.
