ci-01: make ci side by side
===========================

Finding G3 of the review of release 1.1: ``make ci`` took 31 min one step after another, against
the 20 min that CI aims at.

Inputs
------

1. Machine: this machine, 15 cores, 47 GB. Other work ran on it through every run below (load
   average 3.7 to 16.1 during the steps alone, 4 to 15 during the runs together); the figures are
   not those of a quiet machine.
2. Each run: a clean clone with an empty build folder, ``env -i HOME=(an empty folder) PATH=...``,
   as ``.ci/run`` runs it.
3. Steps alone: commit d46ea92 (release 1.1's flow), ``time make TARGET`` for each step in the
   order of the former ``ci`` rule; the flow's steps split as below. Sign-off at every core it may
   use (15), the router at 8 threads.
4. Together: ``bash .ci/run`` (``make ci``, ``tests/ci.mk``), timed.

Steps alone
-----------

Commit d46ea92, one after another; CPU is user plus system time.

=====================  ========  ========  =============================================
step                   real (s)  CPU (s)   threads
=====================  ========  ========  =============================================
lock                   3.7       2.6       1
model-selftest         25.8      24.5      1
units                  449.1     436.2     Verilator builds 1 job; the simulator 4
registers              383.7     891.8     Verilator -j 4; runs 1
divider-phase          34.0      91.5      Verilator -j 4; the simulator 4
four-state             1.0       1.6       the simulator 4
function-sc            122.7     692.5     sign-off, 15 cores
function-top           535.0     2,612.9   sign-off, 15 cores
synth-sc               6.1       9.8       8
place-sc               18.6      46.9      8
check-sc               1.9       3.0       8
test-checks            6.0       9.8       8
test-eco-refuse        0.6       0.5       2
equivalence-sc         31.4      74.6      8
test-floorplan         2.8       2.7       1
early-sc               102.5     321.3     sign-off, 15 cores
views-sc               63.3      181.5     8 (clock tree to views; needed by synth-top)
synth-top              6.2       7.7       8
early-top-synth        57.2      165.7     sign-off, 15 cores
power-top              7.6       11.1      8 (the top's floorplan to power grid)
test-floorplan-top     1.2       1.3       8
all                    1,860.1   5,589.5   31.0 min
=====================  ========  ========  =============================================

What takes the time:

1. function-top: its mutants check, 531.5 s of 535.0 s.
2. units: 7.5 min on one thread; Verilator builds each bench with one job (tb_sc_smet 124.5 s of
   build). Folders: trellis 281 s, partition 37 s, top 131 s.
3. registers: 6.4 min (partition 1.6 min, top 4.8 min).
4. The flow: 5.1 min in all; sign-off's early runs 2.7 min of it.

Thread budget
-------------

``make -j 3`` over the flow lane and the side steps (``tests/ci.mk``):

=========  =============================================================  =======
lane       steps                                                          threads
=========  =============================================================  =======
flow       ci-flow, then test-floorplan-top, one target at a time, on       8
           cores 0 to 7 (taskset): the router and equivalence at THREADS,
           sign-off's early runs at the 8 cores they are given
side       one of lock, model-selftest, function-top, registers, units,     4
           function-sc, divider-phase, four-state: sign-off at -j 4
side       another of them                                                  4
all                                                                        16
=========  =============================================================  =======

When the flow lane ends, three side steps run at once (12 threads).

The flow keeps THREADS at 8. The partition built at 4 threads equals the one at 8 up to the
clock tree (7_clock_tree.def sha256 e19ff80103ca) and differs from global route on
(9_global_route.def f6daeb0f0fc2 at 8, 577dfda07b82 at 4; final DEF ec5c60af3aa3 at 8, which is
release 1.1's, and 68aa32878ac7 at 4; the SS Liberty differs, the LEF is equal), so CI at 4
threads would check another partition than the flow builds.

Together
--------

============  ============================================  ========  ======  ===================
run           tree                                          time      result  order of side steps
============  ============================================  ========  ======  ===================
1             713dc7c                                       18:33     pass    units, then registers
2             bb6212a                                       12:57     fail    registers, then units
3             713dc7c with bb6212a's tests/ci.mk            17:58     pass    registers, then units
============  ============================================  ========  ======  ===================

Times in min:s, real, as ``time`` printed them; CPU 101.3 min (run 1) and 96.1 min (run 3).

Run 1, steps as they ran (min from the start):

1. The flow lane 0 to 7.8; registers 7.8 to 18.5, the last step.
2. function-top 0.1 to 13.6 (mutants 808 s at -j 4); units 0.5 to 9.2; function-sc 9.2 to 13.4;
   divider-phase and four-state after it.

Run 2 stopped at check-sc: bb6212a holds commit 207d372 (spare cells at both levels), whose
placed partition has 12 unclocked flops (``spare_0_dff0/CLK`` to ``spare_11_dff0/CLK``), and
``flow/sc/checks.tcl`` fails it ("an unconstrained endpoint, port or register, or a loop").
make started no further step, let function-top and registers finish and printed them, and exited 2.
The failure is the flow's, not the side-by-side run's; it stays open for the flow's owner.

Run 3 (the order of bb6212a on the tree of run 1), steps as they ran (min from the start):

1. The flow lane 0 to 5.9; units 5.9 to 13.7; function-sc 13.8 to 18.0, the last step.
2. function-top 0 to 12.9 (mutants 772 s at -j 4); registers 0.4 to 14.6.

Threads seen: every 2 s, the threads in state R of the processes whose working folder lies in the
clone. Run 1: 309 samples, mean 5.2, most 13. Run 3: 359 samples, mean 4.9; 2 samples above 16 (17
and 27), both within the first 80 s, while the flow lane placed the partition and function-top and
registers built their benches; every other sample 16 or fewer.

Open
----

1. 18.0 min is 2.0 min under the aim on a machine that other work loaded; no run was made on a
   quiet machine.
2. Sign-off counts only the runs that ask for cores: a run of several cores starts once one core
   is free, and runs that ask for none are not counted, so a function run at -j 4 may hold more
   than 4 threads for a time; the two samples above 16 in run 3 are of such a time or of the
   router's start.
3. The tail of each run is one step on one thread: registers (10.7 and 14.2 min together, 6.4
   alone) or units then function-sc. The units rule runs its three folders one after another
   (trellis 281 s of 449 s alone); as three steps they would shorten the tail. Not done: the units
   rule is not one of CI's lines.
4. The steps alone were timed at d46ea92; runs 1 and 3 have the flow of commit 89393f6 (release
   1.2's first candidate), whose steps alone were not timed again.
