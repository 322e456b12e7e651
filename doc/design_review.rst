Design review
=============

Each row gives a failing case found against the requirements, its severity,
the fix now in the specification, the RTL or the flow, and the test or run
that covers it.
The state column names the run, report or commit that decides it.
signoff-sc-02 and signoff-top-02 are the whole sign-off runs of the
partition of sc-05 (commit 23dc362) and of the top layout of top-pr-02 run 6
(commit 614fef3); RTL committed after them is named where it matters.
signoff-sc-03 and signoff-top-03 are the whole runs of the clean build
top-pr-05 (``make signoff`` at commit d542e9b); they pass every check, so a
row whose state names a check of signoff-sc-02 or signoff-top-02 holds on
that build too.
``runs/`` holds the runs and ``runs/reports/`` the project's own reports; the
README's table gives the figures.

First review
------------

=====  ==========================================  ========  ==================================================  ===========================================  ==============================================
ID     failing case                                severity  fix                                                 test or run                                  state
=====  ==========================================  ========  ==================================================  ===========================================  ==============================================
DR-01  7-bit survivors lack the parity bit, so     high      survivors of 8 bits (label and uncoded bits)        unit test of the trellis: tentative point    pass: ``make units`` (in ``make ci``), trellis
       the tentative point is one of two and the                                                                 equals the transmitted point every symbol    benches 8 of 8 in Verilator and the simulator
       LMS trains on a wrong error                                                                                                                            at commit 386be82; decisions equal the model's
                                                                                                                                                              in the benches of signoff-sc-03 and signoff-
                                                                                                                                                              top-03
DR-02  an odd pipeline depth puts the decimated    high      pairs numbered in the top, second marked            bench runs ``workload`` and ``gaps``:        pass: runs ``workload`` and ``gaps`` in the
       symbol's window across two entries                    ``smp_odd``, one entry per pair as a FIFO           decisions equal the model's while adapting   bench groups of signoff-sc-02 (7 of 7) and
                                                                                                                                                              signoff-top-02 (14 of 14)
DR-03  the tap store has no write mask, so a       high      224-bit assembly register, one write per save       bench run of save and restore of two         pass: run ``taps``, bench group of
       beat-wise save overwrites earlier beats                                                                   leaves, compared bit-exactly                 signoff-top-02 (14 of 14)
DR-04  every error applied to both halves is       medium    one half per error by pair parity; budget 23        latency assertion in ``tceq_sc`` (28 core    pass: the assertion holds in the bench groups
       twice the update rate of the requirements             cycles with 5 margin                                cycles)                                      of signoff-sc-02 (7 of 7) and signoff-top-02
                                                                                                                                                              (14 of 14)
DR-05  dividers held by reset stop the divided     high      dividers run during reset; ``div_clr`` pulses once  divider-phase check; gate-level runs from    pass: divider-phase check on the RTL at commit
       clocks, so their registers never reset                8 cycles after release                              random start states                          fc14841 (divider RTL unchanged since);
                                                                                                                                                              gate-level runs from random start states in
                                                                                                                                                              signoff-top-02 (gatesim 20 of 20)
DR-06  a divide-by-4 cleared mid-count shortens    high      dividers are clock gates passing every Nth pulse;   divider-phase check from every counter       pass on the RTL: divider-phase check at commit
       clk_qtr to 3.75 ns                                    a clear only delays the next pulse                  state, with minimum period and high time     fc14841; on the final netlists open (R2)
DR-07  a restore into a disabled subcarrier is     medium    gate enable = enable OR restore OR reset; restore   bench runs of restore while disabled and     pass: runs ``taps`` and ``reenable``, bench
       lost behind closed gates                              cancels the LMS stages and holds off 28 cycles      while adapting, disable and re-enable        group of signoff-top-02 (14 of 14)
DR-08  one domain's reset loses AHB writes or      high      clk_dsp reset state synchronized into hclk; ERROR   bench runs of each reset alone during        pass: runs ``reset_dsp`` and ``reset_ahb``,
       loads reset values into live subcarriers              response; registers sent again after release        register traffic                             bench group of signoff-top-02 (14 of 14);
                                                                                                                                                              ``reset_ahb`` extended since (R1)
DR-09  a gap decoded as a symbol adds a false      high      a gap advances nothing; the trellis steps through   bench run ``gaps``: decisions equal the      pass: run ``gaps`` in the bench groups of
       trellis transition                                    a clock gate enabled by the valid                   transmitted bits                             signoff-sc-02 (7 of 7) and signoff-top-02 (14
                                                                                                                                                              of 14)
DR-10  240 ps top plus 330 ps partition insertion  high      220 ps top and 300 ps partition shares; fastest-Vt  each level's clock report; flat insertion    pass: clock report of top-pr-02 run 6 (34 of
       exceeds 595 ps with derate                            clock buffers; clock wires on their layers          report                                       34); partition clock pins extracted in flat
                                                                                                                                                              timing of top-pr-02 run 6; partition latency
                                                                                                                                                              in sc-05 (sign-off clocks 13 of 13)
DR-11  one clock gate per unit gives 270 to 330    medium    one gate per leaf group of about 32 registers       partition skew report, gated and free sinks  pass: sc-05, sign-off clocks 13 of 13
       ps of skew                                                                                                together                                     (partition skew, gated and free sinks)
DR-12  5% derate on 880 ps of unshared clock path  medium    balance to 50 ps at the spine root and 70 ps        flat skew report, nominal and derated, in    derated: pass, clock report of top-pr-05 (34
       adds 44 ps to divider skew                            inside a partition                                  the crossing table                           of 34): 89.8 ps clk_dsp to clk_half, 89.2 ps
                                                                                                                                                              in clk_dsp, against 100 ps; crossing table 36
                                                                                                                                                              of 36; nominal: open, 51.7 ps in clk_dsp and
                                                                                                                                                              52.1 ps clk_dsp to clk_half against the plan's
                                                                                                                                                              50 ps; the crossing table holds no nominal
                                                                                                                                                              column
DR-13  seventeen macros do not fit in front of     medium    one row of 167 um with shared pin corridors         top floorplan picture and global-route       pass: top-pr-02 run 6 routed with overflow 0
       the partitions in a 50 um spine                                                                           congestion map                               (runs table) and signoff-top-02 routing 6 of
                                                                                                                                                              6; floorplan picture of top-pr-01; no
                                                                                                                                                              congestion map in ``runs/``
DR-14  a register divider with a bypass mux        medium    dividers are clock gates whose test enable          flat skew report in mode ``shift``; shift    pass: clock report of top-pr-02 run 6 in func
       clocks divided registers early in shift               bypasses them                                       hold at FF                                   and shift (34 of 34; shift with the arrivals
                                                                                                                                                              of func, the gates' test enable on); shift
                                                                                                                                                              hold at FF in signoff-top-02 (slack 42 of 42,
                                                                                                                                                              both modes) and flat timing of top-pr-02 run 6
                                                                                                                                                              (56 of 56)
=====  ==========================================  ========  ==================================================  ===========================================  ==============================================

Second review
-------------

These cases were found by reading the plan and the requirements.

=====  ==========================================  ========  ==================================================  ===========================================  ==============================================
ID     failing case                                severity  fix                                                 test or run                                  state
=====  ==========================================  ========  ==================================================  ===========================================  ==============================================
DR-15  enabling a subcarrier in traffic leaves     high      enable at a pair boundary; FIFO flushed and held    bench run that disables and re-enables one   pass: run ``reenable``, bench group of
       stale history entries, so every later                 empty while disabled; marks in flight cleared; one  subcarrier in traffic and checks decisions   signoff-top-02 (14 of 14)
       error meets an earlier pair's window                  pop per marked symbol                               long after
DR-16  the FEC decoder gets neither clk_qtr nor    high      ``dec_phase`` output toggling at every clk_qtr      bench check of ``dec_phase``; output budget  pass: run ``dec_phase``, bench group of
       its phase, and a reset can move it                    edge, timed with ``dec_*``                          in the top constraints                       signoff-top-02 (14 of 14); the output budget
                                                                                                                                                              met in its slack group (42 of 42)
DR-17  ``hresetn`` alone flips a toggle request    high      four-phase request idling at 0; payload not         bench runs of ``hresetn`` alone after an     pass: run ``reset_ahb``, bench group of
       and loads reset values on the clk_dsp side            cleared by ``hresetn``; wait for acknowledge low    odd and an even number of writes             signoff-top-02 (14 of 14); extended since (R1)
DR-18  reset holds the dividers, so clk_qtr stops  high      dividers run during reset; ``div_clr`` is a         bench run of ``rst_n`` in traffic:           pass: run ``reset_dsp``, bench group of
       with ``dec_valid`` high                               one-cycle pulse; no divider gate is forced open     ``dec_valid`` low within one clk_qtr cycle   signoff-top-02 (14 of 14)
DR-19  the 3% static drop is not shared between    medium    1.8% inside the partition, 1.2% in the top down to  ``ir_drop_pct`` in each level's sign-off     pass: partition 0.17% (signoff-sc-03); top
       the levels, so both pass and cells see                the partition pins                                  configuration                                1.06% VDD and 0.87% VSS against 1.2% (signoff-
       4.5%                                                                                                                                                   top-03, layout of top-pr-05), after the grid
                                                                                                                                                              of top-pr-04 (was 1.67% and 1.54% in signoff-
                                                                                                                                                              top-02)
=====  ==========================================  ========  ==================================================  ===========================================  ==============================================

Review of what landed
---------------------

These cases were found in the RTL, flow and documents committed up to the
top's whole sign-off run signoff-top-02.
A row that is still being worked is open.

=====  ==========================================  ========  ==================================================  ===========================================  ==============================================
ID     failing case                                severity  fix                                                 test or run                                  state
=====  ==========================================  ========  ==================================================  ===========================================  ==============================================
R1     with frames of one symbol an ENABLE write   high      ``top_in`` also takes ``reg_enable`` where the      bench run ``reenable`` (its frames checks    pass in top-pr-13; release 1.6's RTL fails F1
       never took effect (0 of 8 subcarriers                 port carries ``rx_valid`` and ``rx_frame``: a       F1 to F4); sign-off fault                    to F3; the fault fails run ``reenable``
       decoded in 400 cycles), nor a disable;                frame start is a pair boundary                      ``enable_frame_start_ignored``
       after any odd frame a change came one
       symbol late
R2     ``hresetn`` falling inside the window of    high      ``u_ahb.u_rst_sync`` has a plain output register    ``make test-reset-sync`` and ``test-reset-   pass: the derivative's RTL passes; release
       the edge that ends a write could split its            (``ASYNC_OUTPUT`` 0) that the slave reads; a write  sync-refuse`` (CI's ``function-l256``);      1.6's fails with 28 registers (23 in
       copy, drop its transfer, or set                       ending at the first hclk edge after the fall is     sign-off crossings                           ``top_ahb``); crossings 10 of 10 in signoff-
       ``TAPSTS.busy`` with no command sent                  taken whole, a later one is not taken                                                            top-10
R3     ``rst_n`` near a clk_qtr edge could leave   high      ``dec_valid``'s registers take the asynchronous     as R2; bench run ``reset_dsp``               pass: 3 of the 28 in ``top_clk``, 2 in
       ``dec_valid`` metastable at the port, and             output at their clear pins alone; the reset         (``dec_valid`` 0 from the first clk_qtr      ``top_gear``; ``reset_dsp`` passes in signoff-
       the reset sequence read the asynchronous              sequence and ``presented_valid`` read registers     edge at each of the four phases)             top-10
       output as data                                        (``u_clk.u_rst_logic``, ``rst_source_n``)
R4     the hand-off's func constraints gave        high      the generator writes every value derived from the   ``make test-handoff-readback-l256`` (a file  pass: 6 of 6 refused; handoff-09 reads back 24
       clk_dsp 1,250 ps when sourced without                 core period as a figure; the read-back sources      at 1,250 ps and one that tests the           of 24 at 1,110 ps with no variable
       ``TCEQ_DSP_PERIOD_PS``                                each file without the variable and checks every     environment are refused)
                                                             clock's period
R5     at power-up from random register values,    low       none: the interface states the third edge at        bench from ``+verilator+rand+reset+2``,      open: seed 4 fails the monitor; release 1.6
       ``ahb_readyout`` settles at the third hclk            power-up; the bench's ``hresetn`` monitor, an       seeds 1 to 40 of run ``reset_ahb``           passed all 40; sign-off's runs and random
       edge after ``hresetn`` falls, one later               existing check, keeps its two cycles                                                             starts pass (gatesim 24 of 24 in signoff-
       than release 1.6, since the slave now                                                                                                                  top-10); release 1.8's top, seeds 1 to 10:
       reads its reset through a register                                                                                                                     seed 4 fails, the others pass (runs record
                                                                                                                                                              g900-04)
R6     release 1.4's top (the grade g900) kept     high      release 1.7's line of top_in, now in                the grade's bench, run reenable (frames      pass in top-pr-14 (signoff-top-11, bench 16 of
       R1's fault after release 1.7 had repaired             grade/repairs.patch, which the grade's copy and     checks F1 to F4); make test-g900-repairs-    16, faults 2 of 2); release 1.4's RTL fails F1
       it in the derivative alone: with frames of            the derivative's both apply (release 1.8)           bench; sign-off fault                        (8 errors), F2 (16) and F3 (16); the fault
       one symbol an ENABLE write never took                                                                     enable_frame_start_ignored in both tops      fails run reenable in both tops
       effect (0 of 8 subcarriers decoded in 400
       cycles)
R7     release 1.4's top kept R2's and R3's        high      release 1.7's repair in grade/repairs.patch         the grade's bench, run reset_ahb (cut        pass in top-pr-14: release 1.4's RTL fails the
       fault: the slave, the reset sequence and              (release 1.8); the reset crossings of               checks: 0.2, 2.0 and 3.8 ns after the        cut checks (3 errors) and the structural check
       dec_valid read asynchronous synchronizer              tceq_top_g900 name the first stages; the func       address phase's edge, held 3, 4 and 6 hclk   (28 registers: 23 in top_ahb, 3 in top_clk, 2
       outputs as data; a write whose data phase             constraints' reset comment states which tops it     cycles); make test-reset-sync-g900 and       in top_gear); crossings 10 of 10 in signoff-
       ended at the first hclk edge after hresetn            holds for                                           test-reset-sync-refuse-g900; sign-off fault  top-11; the fault fails run reset_ahb
       fell was dropped (LEAF1, ENABLE, a TAPCMD                                                                 ahb_reset_read_async
       save)
R8     an hresetn pulse shorter than an hclk       medium    none in the RTL: the interface (Resets) and the     none: a rule of the documents                closed: the documents state the width (commit
       cycle, with no hclk edge inside it, let a             integration notes (rule 3 for the chip) require                                                  ed9674a)
       write taken in the next cycle complete                hresetn low for two hclk cycles or more
       OKAY and be dropped, since the slave's
       register saw the reset only at the next
       edge
=====  ==========================================  ========  ==================================================  ===========================================  ==============================================
