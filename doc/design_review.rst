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
R1     a transfer in the first two hclk cycles     high      the transfer waits in its data phase with           bench runs ``reset_ahb`` and ``reset_dsp``:  pass: bench 15 of 15 and gate-level bench 22
       after ``hresetn`` rises is ignored with an            ``ahb_readyout`` low until the bus logic leaves     a write and a read in the first hclk cycle   of 22 in signoff-top-03, on the layout of top-
       OKAY response, so a master that starts at             reset, then completes; ``ahb_trans`` is IDLE while  after ``hresetn`` rises and after ``rst_n``  pr-05, which holds the new slave; the checks
       once loses that write                                 ``hresetn`` is low (commit 8a6e61c)                 alone ends, in traffic; unit bench           failed on the old slave
                                                                                                                 ``tb_top_ahb``
R2     the divider-phase check runs on the RTL     medium    the divider-phase check on the final netlists of    ``make divider-phase-netlist`` and           pass: 3 of 3 seeds on each level's final
       only, so a netlist that shortens a divided            both levels, with the kit's cell models, from       ``divider-phase-netlist-sc``; ``make test-   netlist in ``make signoff`` of top-pr-05; the
       period or splits the counters' phase is               random starts (commit 2669923)                      divider-phase-refuse`` on three damaged      three damaged netlists are refused
       not seen                                                                                                  netlists
R3     names and commands of the four tools stand  low       every command, option and name of the tools in      a search of the files outside ``tools/``     pass: the search finds none (commit 69f4a23)
       outside ``tools/``, so a change of tool               ``tools/``; other files call the hooks and make     for the tools' names
       reaches files beyond its hooks                        variables (commits 08447f0, 69f4a23)
R4     hold buffers are about 4,900 of the top's   medium    a census by endpoint                                hold-buffer count of the clean build         partly fixed: 4,498 on top-pr-05 (scan inputs
       25,309 own instances (2,707 after the                 (``flow/top/hold_census.tcl``); scan chains cross                                                1,516 to 414); the SRAM lead that spared 827
       tree, 2,217 at global route; top-pr-02 run            a clock branch once a half strip; delay cells in                                                 more breaks the 100 ps skew; the sample branch
       6)                                                    16 ps steps                                                                                      and the divided branches' residue stay open
                                                                                                                                                              (runs records top-pr-04 and top-pr-05)
R5     ``make signoff`` runs the sign-off command  medium    ``make signoff`` builds both levels, runs the       ``make signoff`` from a clean checkout       pass: top-pr-05, every script passed, then
       alone, so a clean build leaves the                    project's scripts, then both whole sign-off runs                                                 signoff-sc-03 and signoff-top-03
       project's own reports and their figures as            with ``--record`` (commits fda6208, 963a82e)
       they were
R6     this table showed DR-12 and DR-14 open      low       every state names the run or report that decides    each state against ``runs/`` and             pass: this revision of the table
       while the clock report of top-pr-02 run 6             it                                                  ``runs/reports/``
       measures them, and no state named its run
=====  ==========================================  ========  ==================================================  ===========================================  ==============================================

Review of release 1.0
---------------------

These cases were found in release 1.0 (commit ac90e7c) and its records.

=====  ==========================================  ========  ==================================================  ===========================================  ==============================================
ID     failing case                                severity  fix                                                 test or run                                  state
=====  ==========================================  ========  ==================================================  ===========================================  ==============================================
F1     the deliverable names ECO scripts, and 1.0  high      an ECO stage at both levels between detailed route  make test-eco-refuse (in make ci), test-     pass: in make signoff of top-pr-06 the
       closed with no stage that fixes the last              and fill (flow/eco/, flow/sc/eco.tcl,               eco-scene-refuse, test-eco-repair, base-     partition passes through (DEF and GDS equal to
       violations on the routed database                     flow/top/eco.tcl): an ECO list, timing at SS and    check, metal-only-top; the supply ECO of     1.0) and the top's metal-only ECO passes its
                                                             FF in both modes, the router's repair in mode all,  eco-01                                       checks; the stage fixes no timing by routing
                                                             a metal-only mode that refuses cell changes; base-                                               alone (open)
                                                             layer and instance checks (tests/metal_only/)
F2     the README gives utilization after          low       utilization of both levels at the floorplan, after  the table of the floorplan document, from    pass: partition 57.9% and top 51.8% at the
       placement and final against targets read              placement and final, read at the floorplan          the stage logs and final DEFs of top-pr-05   floorplan, met; growth over the target listed
       at the floorplan, without the stage or                (floorplan document, Utilization; commit c6389c5)                                                open by cause
       whether each is met
F3     the partition's floorplan test cites its    low       each target cited by document and section (commit   make test-floorplan                          pass: 11 of 11 checks, 58.6% as the flow reads
       targets from outside the project's                    b0a4136); its LEF reader no longer takes a SITE                                                  it
       documents                                             size for a cell (commit 7ce2775)
F4     runs/reports/ holds reports of earlier      low       one folder a run, each with a README naming run,    a look at runs/reports/ and its links        pass: top-pr-01, top-pr-02, top-pr-05 and top-
       layouts, a clock report with four FAIL                commit and DEF sha256; earlier files marked                                                      pr-06 folders
       lines among them, beside the clean build's            superseded (commit 440df77)
F5     five mutants of 1.0 survive the benches     medium    partition run limits (28); register checks around   make registers (in make ci); partition run   pass: 28 killed in sign-off; 22, 97, top 3 and
       (partition 21, 22, 28 and control 97; top             both sign-off benches for the survivor entries'     limits in sign-off's bench                   28 killed by the register checks; 21
       3 and 28)                                             clear (22, top 3, top 28) and primed's reset (97),                                               equivalent by proof; sign-off still lists five
                                                             since sign-off's design check refuses a bench that                                               survivors
                                                             reaches inside the design; the specification
                                                             proves 21 has no effect
F6     the gaps case compares no taps, and         medium    the model counts the update delay in core cycles    bench runs gaps (both levels) and limits     pass: taps equal the model's in gaps on all
       top_hist line 107 and sc_lms line 64 are              where the stream has gaps; the gaps case ends with  (both levels)                                eight subcarriers; both lines reached; top
       never reached                                         three one-symbol frames; top run limits saturates                                                coverage 785 of 785 lines, 318 of 318 branches
                                                             hXX[0] (commits fc8abaa, 58d90f5, c0b4735,
                                                             69cfe1d)
F7     the top's VDD drop is 1.063% against its    medium    a metal-only ECO: a VDD strap on M5 along each      sign-off's ir on the ECO'd top               pass: VDD 0.855%, VSS 0.867% at TT (eco-01,
       1.2% share at one corner of the tap store             edge of the tap store, with the grid's via stacks                                                signoff-top-04)
                                                             (floorplan document, Supply ECO of release 1.1)
=====  ==========================================  ========  ==================================================  ===========================================  ==============================================

Review of release 1.1
---------------------

These cases were found in release 1.1 (commit 7ad71f5) and its records.

=====  ==========================================  ========  ==================================================  ===========================================  ==============================================
ID     failing case                                severity  fix                                                 test or run                                  state
=====  ==========================================  ========  ==================================================  ===========================================  ==============================================
G1     utilization is stated as met at the         medium    the README states the final figure of each level    area report of the clean build top-pr-08;    partition 60.0% final, met against 60.0%; top
       floorplan, where the outline is sized from            against its target; hold repair without padding,    floorplan document, Utilization              55.3%, open against 55.0% (README)
       the cells, so that reading cannot miss                shared tie cells and power recovery took the
                                                             growth down (runs record rec-01, plan)
G2     the README names tag ``v1.1``, but a fresh  low       the README names each release by its commit in a    a fresh clone: ``git tag -l`` is empty and   pass: README, Releases
       clone holds no tag                                    releases table, says how to make the tags from it,  the README claims no tag
                                                             and claims none
G3     ``make ci`` takes 31 min against the 20     low       independent steps side by side within 16 threads    ``.ci/run`` on a clean clone with an empty   pass: 18.0 min (runs record ci-01)
       that CI aims at                                       (``tests/ci.mk``), no step dropped; the lanes are   HOME
                                                             held to the list of steps
=====  ==========================================  ========  ==================================================  ===========================================  ==============================================

Review of the clock plan of release 1.2
---------------------------------------

These cases were found in the clock plan of release 1.2 (floorplan document, Clock tree) before
it was built, worked through with the figures of release 1.1.

=====  ==========================================  ========  ==================================================  ===========================================  ==============================================
ID     failing case                                severity  fix                                                 test or run                                  state
=====  ==========================================  ========  ==================================================  ===========================================  ==============================================
C1     ``u_in.smp_data[375]`` to ``u_hist_y7``:    medium    the dividers' feed leaves the spine tree's first    clock report of the release build            open: 89.6 ps derated, 59.0 ps nominal at an
       90.1 ps derated at SS with the 30 ps SRAM             buffer, so the SRAM branch shares more of the                                                    SRAM pin (top-pr-08); a 20 ps lead is the next
       lead, over the release's 80 ps                        registers' path; the lead stays 30 ps at SS                                                      step, at the cost of SRAM-input hold cells
C2     at FF the 30 ps lead is 22.4 ps, so SRAM    medium    the plan states the lead at each corner and that    hold census of the release build             pass as stated: 86 SRAM-input hold buffers
       inputs need hold cells, and the plan                  SRAM inputs take hold cells at FF; runs record                                                   (top-pr-07)
       cited a record that did not exist                     exp-01 written
C3     the derates add 37 to 38 ps to a pair that  medium    the plan gives the nominal budget that 80 ps asks   clock report of the release build            pass for register pairs: 52.9 ps derated in
       parts at ``clk_dsp_trunk_west/Y``, so 50              (42 ps); the sample branch removed and the                                                       ``clk_dsp`` (28.8 ps nominal) from 89.4 ps;
       ps nominal gives 88 ps derated                        dividers fed one level down                                                                      open at the SRAM pins (C1)
C4     partition pins "at the depth of the top's   high      the plan says one partition insertion (about 136    balance lines of the clock-tree stage        pass: wording corrected; pins at 205 to 218 ps
       registers" would put them 136 ps late                 ps at SS) ahead of the top's registers                                                           at the tree's estimate (top-pr-07)
C5     four partition pins up to 6.3 ps past the   medium    none in 1.2: the plan states that routed pins       clock-tree stage of the release build        open: the share is checked at the tree's
       220 ps share after routing (top-pr-05)                come up to 6 ps past the estimate                                                                estimate only
C6     wording: dividers "at the trunk's end",     low       each corrected in the plan                          the plan                                     pass
       17 SRAM clock pins (33), a 2,500 ps window
       (1,250), the trunk length, the lead's
       corner
=====  ==========================================  ========  ==================================================  ===========================================  ==============================================

Review of release 1.2
---------------------

These cases were found in release 1.2 (commit 9002b72) and its records.

=====  ==========================================  ========  ==================================================  ===========================================  ==============================================
ID     failing case                                severity  fix                                                 test or run                                  state
=====  ==========================================  ========  ==================================================  ===========================================  ==============================================
G4     every whole sign-off run printed 'N/A       medium    ECO configurations with [frozen] tables             sign-off's frozen check on both ECO          pass: partition 5 of 5, cells added, removed,
       frozen: the configuration freezes                     (tceq_sc_eco1 from 1.2's partition DEF: pins, pin   configurations; make eco1-top-same           resized and moved 0, nets rerouted 7; top 4 of
       nothing', and the project's metal-only                order, outline, placement, base layers;                                                          4; eco1-top-same equal
       checks (base layers by XOR, instances)                tceq_top_eco1 from 1.2's top netlist: ports,
       judged what sign-off's frozen check judges            netlist, clock tree, logic); tests/metal_only
                                                             retired; base-check kept. The frozen check refuses
                                                             a start layout equal to the final one, and the
                                                             top's DEF is 1.2's byte for byte, so make
                                                             eco1-top-same (cmp, seen to refuse a moved cell)
                                                             stands in for the top's layout keeps
G5     the README's table of the requirements'     low       a utilization row in the README (floorplan and      README; floorplan document                   pass
       targets had no utilization row, and the               final, each against 58% and 52%, with the cause of
       floorplan document said that the                      the growth); the floorplan document, Utilization,
       specification quotes no utilization                   says the same
       requirement, while the requirements list
       58% and 52% among their targets
=====  ==========================================  ========  ==================================================  ===========================================  ==============================================

Review of the tap-save change of release 1.3
---------------------------------------------

These cases were found in the change of release 1.3 (specification, Tap save and restore) and its
RTL diff, worked cycle by cycle before any netlist work.

=====  ==========================================  ========  ==================================================  ===========================================  ==============================================
ID     failing case                                severity  fix                                                 test or run                                  state
=====  ==========================================  ========  ==================================================  ===========================================  ==============================================
E1     a save of an adapting subcarrier between    high      assertion only, no gate: the premise also needs     bench runs of both levels on the patched     pass: partition 6 of 6 runs, top 12 of 12
       bursts drops the only update of a burst's             tap_out_valid low now and in the 28 cycles before,  copy, the assertion on; sign-off's bench on  (signoff-sc-06, signoff-top-06)
       marked symbol, and the assertion                      which covers every edge whose update a save drops;  the ECO configurations
       update_latency in tceq_sc fails 28 core               the specification's latency text and LMS update
       cycles later: its premise left out only a             section name the save
       disable, a freeze and a restore
E2     the interface (Requests that meet, item 4)  medium    item 4 rewritten for 1.3, and item 5 added: a save  the interface                                pass
       still said that each beat holds the taps              of an adapting subcarrier needs no freeze; TAPCMD,
       at its own clk_half edge                              TAPSTS and the leaves are unchanged
E3     the specification said that a disable       medium    the specification states half_enable and its        top bench run tap_races (D1, a disable       pass: run tap_races on the patched copy
       drops the window's updates through                    delay; beats are unchanged                          during a save)
       cfg_enable; the update needs half_enable,
       which falls 1 or 2 core cycles after
       cfg_enable, so an update at that edge is
       dropped by the window alone
E4     the specification said that a reset clears  medium    the specification states when the save ends (2 or   a trial on the patched copy, not kept:       pass in the trial: the save ends 2 or 3 core
       the save at the next clk_half edge; with              3 core cycles after rst_sync_n), that the last      rst_sync_n low at 13 offsets from E0 - 2 to  cycles after the reset, at most one beat
       rst_sync_n taken one core cycle before a              beat still holds the taps at E0, and why (the       E0 + 10 core cycles, saves 0 and 4 of        follows it, every beat holds the taps at E0, a
       beat's edge, that beat is still sent and              FIR's taps reset at that beat's own edge, after     save_adapt, resets of 3 and 16 cycles, then  save after the reset reads the reset taps;
       the save ends one clk_half edge later                 the beat register takes them)                       a save and the whole run replayed            the kept run save_reset covers it (K1)
E5     a restore load at the clk_dsp edge of E0    low       the specification states the port rule (no load     the assertion in every bench run of both     pass: no run fires it (signoff-sc-06, signoff-
       gives beat 0 the old taps and beats 1 to 3            from E0 to E(TAPS-1)); the assertion also refuses   levels                                       top-06)
       the restored ones, and no_load_in_save                a load while tap_cmd_save is high, which flags one
       (restore_load implies no tap_out_valid)               harmless cycle at each end of the window
       missed it; the top never issues it
E6     the specification gave the wrong cause for  low       the cause stated: save_window = saving ||           the specification                            pass
       dropping the update at E(TAPS-1) (that the            tap_cmd_save, and saving clears only at E(TAPS-1);
       window is the same for every beat)                    ending the window an edge earlier needs a beat-
                                                             index compare, more than two spare gates
=====  ==========================================  ========  ==================================================  ===========================================  ==============================================

Review of the speed grade's plan
--------------------------------

Rows S1 to S9 were found in the plan of release 1.4 (floorplan document, Speed grade g900) and
release 1.3's reports by a review with no part in the plan; K1 and K2 are findings of a review of
release 1.3 that the grade takes up.
g900-03 is the runs record of the grade's trials at 1,110 ps; top-pr-10 is the clean build of
release 1.4, with its sign-off runs signoff-sc-07 and signoff-top-07.

=====  ==========================================  ========  ==================================================  ===========================================  ==============================================
ID     failing case                                severity  fix                                                 test or run                                  state
=====  ==========================================  ========  ==================================================  ===========================================  ==============================================
S1     scan_out[8] in mode func had -0.6 ps in     high      the grade's layout at 1,110 ps; flat timing at the  flat timing of the grade's final layouts,    pass in top-pr-10: flat timing 56 of 56,
       flat timing at 1,110 ps on release 1.3's              grade's period is the check (make reports-g900);    func and shift, SS and FF; sign-off slack    clk_dsp every path +121.3 ps at SS; sign-off
       layout (own extraction) and +39.7 ps by               the routed hold stage at FF alone strung fifteen                                                 setup +153.1 ps (scan_out[8], signoff-top-07)
       the partition's view, which the top's                 BUFx2 on scan_out[25] (-28.3 ps) and now repairs
       repair uses; its top side is a chain of               hold only, and the grade's top ECO stage runs in
       slew buffers                                          mode all
S2     the benches make clk_dsp from half the      high      the grade's period is 1,110 ps (900.9 MHz); goal    sign-off bench and power on both grade       pass: the partition's bench logs read SIGNOFF
       period at 1 ps: 1,111 ps ran at 1,112 ps,             period_ns at most 1.111 stands                      configurations: the bench log's clock and    clock clk_dsp 1.110000 (g900-03);
       50,360 Mb/s decoded against the grade's                                                                   bench_decoded_mbps                           bench_decoded_mbps 50,450 (signoff-top-07)
       50,400
S3     the top's sign-off times the partitions'    medium    none in the RTL or the constraints: the top's       sign-off slack on tceq_top_g900              pass in signoff-top-07: slack 42 of 42
       clk_half pins by the partition's view at              repair times the pins by the same view and met
       one core period: u_tapctl.tap_cmd_save[7]             them; a multicycle path would need its proof
       to u_sc7/tap_cmd_save +205.1 ps at 1,250
       ps, about +65 ps at 1,110 ps
S4     energy per bit: the margin at 1,110 ps is   medium    the plan states the margin; the grade's partition   sign-off power and goals on tceq_top_g900    pass in signoff-top-07: 170.26 mW at 50,450
       about 3.8 mW (2.2%) and comes from the                is judged first (11.161 mW in g900-03 against       (energy_pj_per_bit at most 3.4435)           Mb/s, 3.3749 pJ/bit (trial g900-03: 3.365)
       SRAMs' fixed 27.0 mW; 2.7% growth of the              9.946 x 1,250/1,110 = 11.20 mW)
       power that scales fails the goal
S5     the plan's table compared two extractions   medium    the table redone from one extraction, each row      runs record g900-01                          pass
       and labelled some rows with other paths;              with its own path (floorplan document, Paths at
       it cited a run record that did not exist              1,110 ps)
S6     the restated clock budgets and the grade's  medium    make reports-g900: tests/reports.mk on the grade's  make reports-g900 in make signoff            pass in top-pr-10: every report of make
       reports were in no setting or target; the             layouts at 1,110 ps with insertion limits 528 and                                                reports-g900 passes (insertion 368.2 ps)
       divider-phase bench runs at 1.25 ns                   634 ps; the divider-phase checks are cycle-based
                                                             (zero-delay netlists), so the period enters no
                                                             result
S7     the partition's port budgets, twice the     low       none: the shares stay 40% as the requirements'      sign-off slack and sdc on both grade         pass in signoff-sc-07 and signoff-top-07
       estimates at 1,250 ps, are 1.78 times them            port rule, and both levels meet them at 1,110 ps;   configurations
       at 40% of 1,110 ps (444.0 and 888.0 ps);              the hclk chain's budget is tighter than its clock
       the hclk chain's ports take 40% of the                needs
       core period on hclk
S8     sign-off's limit on registers at port       low       none: 1.3 read 20.7 ps                              sign-off clocks on both grade                pass in signoff-top-07 and signoff-sc-07:
       paths falls from 62.5 to 55.5 ps (5% of                                                                   configurations                               clocks 22 of 22 (top), 13 of 13 (partition)
       the period)
S9     documents kept 1,250 ps figures (the        low       the interface gives 25 ns at 900 MHz; the           the documents                                pass
       interface's reset time, the integration               integration notes have a section for the grade;
       notes' clocks and reset bound); K1 and K2             rows K1 and K2 below
       had no rows
K1     no kept bench run took rst_sync_n low       medium    partition bench run save_reset in                   make test-g900-k1 at 1.25 and 1.11 ns;       pass: 25 of 25 resets at both periods (8,257
       during a save (E4 was a trial only): a                grade/g900.patch: 25 resets at every clk_dsp edge   sign-off bench on tceq_sc_g900 (7 runs)      cycles); the run fails on 4 of 4 faults
       save that goes on after the reset, a beat             from E0 - 4 to E0 + 7 at two saves (3 and 16                                                     (save_window_cut 15 misses, reset_save_goes_on
       that is not the taps at E0, or taps or                cycles) and once at E0 + 40; from the ports: at                                                  13, reset_fir_taps_kept 21,
       accumulators left unreset would pass every            most one beat after the reset edge R, only at R +                                                reset_accumulators_kept 6); bench_cycles of
       run                                                   1; every beat equal to the model's taps at E0; no                                                the record unchanged (5,141)
                                                             decision or beat after the reset; a save after it
                                                             reads the reset taps; the stream replayed gives
                                                             the model's beats
K2     the flow repairs hold with SS and FF        medium    measured first (make g900-k2-corners): after the    trial make g900-k2-trial-top against the     no fix: the split removed no hold buffer; it
       loaded in one session; sign-off's notes               tree's repair the FF hold misses are 103 and 103    grade (runs record g900-03)                  added 14 in the partition (385 against 371)
       say that a divided clock then takes the               (partition) and 1,227 and 1,226 (top) with FF                                                    and 635 at the top (2,392 against 1,757 after
       slow corner's latency at FF, so the flow              alone and with both loaded, and the worst divided-                                               detailed route), and its top missed setup by
       would repair misses that sign-off does not            clock paths' clock latencies are equal; the split                                                1.0 ps after the ECO's repair
       see                                                   (hold at FF alone in stages of its own) was tried
                                                             and the grade keeps the combined sessions
=====  ==========================================  ========  ==================================================  ===========================================  ==============================================

Review of the derivative's plan
-------------------------------

Rows L1 to L11 were found in the plan of release 1.5 (floorplan document, Derivative l256), the
RTL change and release 1.4's reports by a review with no part in the plan; N1 to N3 are findings of
a review of release 1.4 that release 1.5 takes up.
l256-01 and l256-02 are the runs records of the derivative's plan and first layouts; top-pr-11 is the
clean build of release 1.5.

=====  ==========================================  ========  ==================================================  ===========================================  ==============================================
ID     failing case                                severity  fix                                                 test or run                                  state
=====  ==========================================  ========  ==================================================  ===========================================  ==============================================
L1     the locked goal die_area_um2 (at most       high      release 1.5: none in the design (the macro cannot   sign-off goals on tceq_top_l256; route test  open in top-pr-11 (72,589 um2, SIGNOFF OPEN,
       68,500 um2) rests on an outline sized by              turn by 90 degrees, one gate direction, 522 shorts  of runs record l256-01                       signoff-top-08); closed in top-pr-12: 67,957
       the 52% rule; the 84.0 um tap store stands            at R90 in a route test; the goal pending). Release                                               um2, SIGNOFF PASS (signoff-top-09)
       upright in the spine, so the die is at                1.6: the store in eight fakeram7_256x32 in a spine
       least 225.504 x 308.880 = 69,654 um2, and             that the 52% rule sizes (row P1)
       72,589 um2 with the flow's least channel
L2     the project's area report and floorplan     high      the checks keep the requirements' 52% and list the  make reports-l256 (area report), test-       open in top-pr-11 (41.2% and 43.8%, listed
       check judge the top's utilization at 52%              derivative's figure as a miss with its cause; the   floorplan-top on the derivative              misses); closed in top-pr-12: 51.8% at the
       (51 to 53% at the floorplan); the                     derivative's floorplan check runs in make signoff                                                floorplan, 55.5% final, 0 listed misses
       derivative reads 41.2%, and CI checks no              (signoff-scripts-l256); CI keeps the base's, since
       placed derivative                                     the derivative needs release 1.4's partition
                                                             views, which CI does not build. Release 1.6 meets
                                                             the band, and l256/misses.txt lists none
L3     sign-off took the 256x256 at 3.0 mW while   medium    macro_mw.fakeram7_256x256 = 3.4 in                  sign-off power on tceq_top_l256              pass in signoff-top-08: 170.88 mW, 3.3872
       the plan and the flow's planning power                signoff/tceq_top_l256.toml, with the derivation                                                  pJ/bit
       take 3.4 mW: 0.4 mW and 0.008 pJ/bit under
       the plan's own figure
L4     1,860 hold buffers at the top after         medium    the SRAM branch came 27.1 ps ahead of the           hold census of the final top                 pass in top-pr-11: 1,278 hold buffers (68 at
       routing against the aim of 1,500 (release             registers at release 1.4's 30 ps lead (1.4: 36.7    (flow/top/hold_census.tcl); clock report     SRAM inputs in l256-02, the same DEF);
       1.4: 1,376): 281 at SRAM inputs against 56            ps); the derivative's lead is 36 ps                 skew                                         clk_half skew 88.2 ps derated
L5     the routed clk_dsp margin at the scan       medium    none in the layout: the 444.0 ps budget stays and   sign-off slack; flat timing (make            pass in top-pr-11: +61.2 ps at scan_out[8]
       ports is half of release 1.4's:                       the path meets; flat timing and sign-off judge it,  reports-l256)                                (signoff-top-08, SS); flat timing +22.9 ps
       scan_out[24] +60.6 ps after detailed route            and the plan states the figure
       in the flow's view (1.4: +123.1 ps), since
       north partitions' scan outputs run 37.26
       um further
L6     the top's tree reaches six of eight         low       the derivative's share is 231 ps; the clk_dsp       clock report insertion                       pass in top-pr-11: clk_dsp insertion 364.8 ps
       partition clock pins over the 220 ps share            budget of 528 ps holds, the partition's tree                                                     against 528 ps
       (231.0 ps at u_sc2)                                   taking about 140 ps of its 240 ps
L7     the plan counted 13,500 own instances;      low       the floorplan document states the count by kind;    sign-off size                                pass in signoff-top-08: 16,276 synthesized
       synthesis gives 16,241, 2,034 over release            the locked ceiling of 27,000 cells holds                                                         cells against 27,000
       1.4 (598 flops, 641 AO32x1, 589 INVx1),
       and the power item counted only 576 flops
L8     the plan cited the clk_half_scN to clk_dsp  low       the plan cites the right row; the crossing table    crossing table (make reports-l256)           pass: the document
       crossing row for the tap writes, which are            tracks that skew
       clk_half_scN to clk_half (2,776 paths,
       +1,350.8 ps, skew down to -92.4 ps in top-
       pr-10)
L9     the plan gave the 256x256 110 M4 stripes;   low       the plan states both rails                          the document                                 pass
       its LEF has 109 VDD and 110 VSS (61 and 61
       on the 64x256)
L10    the plan moved south pins c x 1.296 um      low       the plan describes the script's rule                sign-off frozen (ports, pin order)           pass in signoff-top-08: frozen 2 of 2
       over column c; l256/pins_move.py scales x
       by 0.98373 and snaps, up to 1.024 um apart
       from the plan's rule
L11    the plan's figures came from a scratch run  low       runs records l256-01 (outline, orientation test,    runs records l256-01 and l256-02             pass
       whose pins were placed by the netlist,                first placement) and l256-02 (layouts with release
       against release 1.4's order, and no runs              1.4's pins, the SRAM lead, first sign-off); the
       record held the route test                            plan cites them
N1     signoff/frozen committed release 1.3's      medium    signoff/frozen holds each level's pins, die and     make test-frozen-start (frozen check: both   pass: test-frozen-start 5 of 5 verdicts as
       final DEFs with 24,297 and 20,163 placed              rows as a text table (grade/frozen_table.py, 102    starts pass, a pin moved by 0.1 um fails,    expected; release 1.4's layouts rebuilt to
       components (3.5 MB), though the frozen                kB); make builds each start in build/frozen from    two pins swapped fail pin_order); make       their sums (N2)
       tables keep only pins, pin order, outline             the table and the level's own final DEF             test-dropin (a LEF pin and a table pin
       and ports; the grade's pins stage read                (grade/frozen_start.py; the frozen check reads the  moved by 0.1 um fail); the pins stage's
       them too                                              start as a netlist and fails on one with no cell);  3_pins.def equal to release 1.4's
                                                             the pins stage places from the table
N2     the rebuilds of earlier releases at later   medium    make g900-check rebuilds release 1.4's layouts at   make g900-check in the clean build top-      pass in top-pr-11: both levels' final DEF and
       commits were unrun (README, open item 12)             release 1.5's commit and holds their final DEF and  pr-11                                        GDS equal (600f74964d47, 708cdb6487aa)
                                                             GDS to the sums of top-pr-10; release 1.3's
                                                             sequence leaves the Makefile, and the README
                                                             points to its commit dc63140
N3     thin margins at the grade: energy per bit   low       the plan derives both for the derivative            sign-off power, goals and IR drop on         stated in top-pr-11: 3.387 pJ/bit against
       2.0% under its goal, the top's VDD drop               (floorplan document, Derivative l256, Power and     tceq_top_l256                                3.4435 (1.6% margin); VDD 0.916% and VSS
       0.07 points under its share; the                      Supply grid) and the README states each margin                                                   0.949% against 1.2% (0.25 points)
       derivative's larger macro and outline act
       on both
=====  ==========================================  ========  ==================================================  ===========================================  ==============================================

Review of release 1.6's plan
----------------------------

Rows M1 to M11 were found in release 1.6's plan (floorplan document, Derivative l256, the Release
1.6 sections), its RTL change and release 1.5's reports by a review with no part in the plan, made
after the plan's first layouts (runs record l256-03, layout a); P1 to P4 are findings of a review of
release 1.5 that release 1.6 takes up.
top-pr-12 is the clean build of release 1.6; signoff-sc-09 and signoff-top-09 are its whole runs.

=====  ==========================================  ========  ==================================================  ===========================================  ==============================================
ID     failing case                                severity  fix                                                 test or run                                  state
=====  ==========================================  ========  ==================================================  ===========================================  ==============================================
P1     the derivative's memory was chosen without  high      eight fakeram7_256x32 at one address in a spine     sign-off goals on tceq_top_l256              pass in top-pr-12: 67,957 um2 against 68,500
       the spine: one 84.0 um macro where the 52%            that the 52% rule sizes (specification, Tap store   (die_area_um2); floorplan check (make        (signoff-top-09); spine 65.61 um; 51.8% at the
       rule gives a spine of about 65 um; design             of release 1.6; floorplan document, Release 1.6:    signoff-scripts-l256); area report           floorplan
       review L1 took the macro as given                     outline); row L1 names this fix
P2     the tap store's clock pin toggles on every  medium    the store's clock gated behind its wrapper by the   sign-off power: each slice's internal power  pass in top-pr-12: 2.75 uW a slice; the
       clk_half edge, accessed or not: 1.2115 mW             store's access enable (tceq_tap_ram, u_gate);       in power/instances.tsv, the store's share    store's share 4.45 mW against 4.74 mW
       in release 1.5's 256x256 (signoff-top-08,             eight ungated 256x32 would take 9.69 mW             before and after; fault                      (signoff-top-09, -08)
       power/instances.tsv)                                                                                      store_gate_write_closed
P3     signoff/pending and the README said that    low       the records say what happened: the derivative's     signoff/pending, README, row L1              pass: signoff/pending empty at the release
       the locked limit misstates what the                   memory set release 1.5's outline; the pending row                                                commit; README, Release 1.5
       requirements' floorplan allows; the                   leaves once the limit is met
       requirements fix no tap-store macro for a
       derivative
P4     tceq_tap_ram named its macro directly, and  low       the wrapper refuses at elaboration a LEAVES that    make test-store-leaves (in CI's              pass; Verilator reports the $fatal as a
       a LEAF_BITS other than 8 only warned in               the macros' 256 words do not hold ($fatal in        function-l256): gatesyn and Verilator        warning (USERFATAL), which the test makes an
       simulation                                            g_refuse) and zero-extends a smaller one            refuse LEAF_BITS 9 and take 8; a copy        error (README, Open 4)
                                                                                                                 without the $fatal fails the test
M1     the store's gate, placed 63 um from         high      the store's gate and its branch root stand beside   8_clock_tree log (runs record l256-03,       pass in top-pr-12: clk_half registers at 372.4
       clk_half's gate, hung its wire on that                clk_half's gate (flow/top/clock_tree.tcl); the      layouts b and c); clock report (make         ps against 369.0 ps; store pins 42.1 ps ahead;
       gate's output: the clk_half registers came            SRAM lead is 42 ps (grade/l256.top.tcl). No stop    reports-l256)                                skew 89.5 ps worst, 34 of 34
       43.3 ps later than the balance left them              on a late branch: the tree's log prints each
       (409.1 against 365.8 ps) and the store's              branch's arrival against its reference, and the
       pins 7.2 ps ahead, not 36 ps; clk_half                clock report judges the skew
       skew 97.05 ps at the tree's estimate
M2     the power stage's drop estimate (VDD        high      none in the grid: sign-off reads the drop; the      sign-off ir on tceq_top_l256                 pass in top-pr-12: VDD 0.919%, VSS 0.872%
       0.59%, VSS 0.78%) at release 1.5's ratio              estimate takes the SRAM clock pins at clk_half's                                                 (signoff-top-09); the ratio was 1.6 and 1.1
       to sign-off (1.8 to 2.1) puts VSS over the            450.45 MHz (plan(sram_clock_mhz); 400 MHz before)
       locked 1.2%
M3     global route has 720 gcell edges over the   high      none in the floorplan: each edge has free tracks    detailed route's violations; sign-off        pass in top-pr-12: 608 edges (665 tracks) at
       adjusted capacity (release 1.4: 391): the             in its layer's real capacity, and the router ends   routing and drc                              global route, 0 violations; routing 6 of 6,
       spine is full of macros, and only M6 runs             with no violation                                                                                drc 3 of 3
       horizontally over them
M4     the plan counted the macros' clock-pin      medium    the plan takes 2.69 pJ a cycle and the 256x256's    sign-off power: annotated pins,              pass in top-pr-12: 100% of 91,693 pins
       energy at one edge a cycle (1.345 pJ),                1.21 mW; sign-off's power check wants the activity  power/instances.tsv by slice, energy per     annotated; 3.3888 pJ/bit
       half of the Liberty's; an unannotated                 of 95% of the pins, clock pins included             bit
       gated net would clock the store at every
       edge (+9.7 mW, over the energy goal)
M5     slice 7 holds bits 224 to 255, which the    medium    none: the store holds the whole 256-bit word in     sign-off structure, size and goals           kept (README, Open 3); goals 4 of 4 in top-
       224-bit tap set writes as zero and nothing            eight macros, as the 256x256 did (specification,                                                 pr-12
       reads: 351.1 um2 of outline, 0.129 mW of              Tap store of release 1.6); the locked die-area
       leakage and 0.425 mW of macro_mw                      goal's derivation counts eight, and the die meets
                                                             it with them
M6     the east history pairs stand 1.132 um from  medium    none: the router reaches the east pins through the  detailed route's violations; sign-off        pass in top-pr-12: 0 violations; routing 6 of
       the die's east edge, in front of 233 east             strips between and beside the tiers                 routing, frozen and slack of the dec_data    6; output hold +57.9 ps at FF at dec_data[204]
       pins (close_slivers widened u_sc3's                                                                       ports
       corridor to 8.72 um)
M7     flow/top/hold_census.tcl and the picture    medium    both name the 256x32; the reports' census           hold census of the final top; the picture    pass: runs record l256-03 census; runs/top-
       script named only release 1.4's and 1.5's             (flow/diag/hold_census.tcl) takes the master from                                                pr-12-top.png shows 24 SRAMs
       stores                                                TOP_STORE_MASTER
M8     the plan cited runs that no record held,    low       runs record l256-03 holds the plan's runs, three    runs record l256-03                          pass
       and figures of a layout whose netlist was             layouts from one netlist, their logs and the
       rebuilt while it was read                             partial sign-off of the third
M9     the store's faults and the refusal test     low       committed; l256/misses.txt lists none once met      sign-off faults; make signoff-scripts-l256   pass in top-pr-12: faults 8 of 8; area report
       were uncommitted; l256/misses.txt listed                                                                  (area report, floorplan check)               14 of 14, floorplan check 2 of 2, 0 listed
       release 1.5's utilization misses, which a                                                                                                              misses
       met item fails
M10    u_sc2, u_sc3, u_sc6 and u_sc7 clock pins    low       none: the derivative's share is 231 ps (row L6);    clock report insertion                       pass in top-pr-12: clk_dsp 353.1 ps against
       at 222.3 to 223.3 ps at the tree's                    the clk_dsp insertion budget of 528 ps holds                                                     528 ps
       estimate, over the stage's 220 ps
M11    plan figures off: rows above and below the  low       the plan gives 10.69 and 10.76 um, and the u_sc1    the document                                 pass
       store 10.7 um, not 11.8; the u_sc1 pairs              pairs 2.32 um west of their pins
       west of their pins
=====  ==========================================  ========  ==================================================  ===========================================  ==============================================
