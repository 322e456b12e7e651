Design review
=============

The plan was reviewed against the requirements by readers who had no part in
it.
Each row gives the failing case that was shown, its severity, the fix now in
the specification, and the test or run that covers it.
The state column says whether that test or run exists and passes, at the
commit named in the README.
The README's table gives the figures, and ``runs/`` the runs.

First review
------------

=====  ==========================================  ========  ==================================================  ===========================================  ==========
ID     failing case                                severity  fix                                                 test or run                                  state
=====  ==========================================  ========  ==================================================  ===========================================  ==========
DR-01  7-bit survivors lack the parity bit, so     high      survivors of 8 bits (label and uncoded bits)         unit test of the trellis: tentative point    pass
       the tentative point is one of two and the                                                               equals the transmitted point every symbol
       LMS trains on a wrong error
DR-02  an odd pipeline depth puts the decimated    high      pairs numbered in the top, second marked             bench runs ``workload`` and ``gaps``:        pass
       symbol's window across two entries                    ``smp_odd``, one entry per pair as a FIFO            decisions equal the model's while adapting
DR-03  the tap store has no write mask, so a       high      224-bit assembly register, one write per save        bench run of save and restore of two         pass
       beat-wise save overwrites earlier beats                                                                     leaves, compared bit-exactly
DR-04  every error applied to both halves is       medium    one half per error by pair parity; budget 23         latency assertion in ``tceq_sc`` (28         pass
       twice the update rate of the requirements             cycles with 5 margin                                 core cycles)
DR-05  dividers held by reset stop the divided     high      dividers run during reset; ``div_clr`` pulses        divider-phase check; gate-level runs from    pass
       clocks, so their registers never reset                once 8 cycles after release                          random start states
DR-06  a divide-by-4 cleared mid-count shortens    high      dividers are clock gates passing every Nth pulse;    divider-phase check from every counter       pass, RTL
       clk_qtr to 3.75 ns                                    a clear only delays the next pulse                   state, with minimum period and high time
DR-07  a restore into a disabled subcarrier is     medium    gate enable = enable OR restore OR reset; restore    bench runs of restore while disabled and     pass
       lost behind closed gates                              cancels the LMS stages and holds off 28 cycles       while adapting, disable and re-enable
DR-08  one domain's reset loses AHB writes or      high      clk_dsp reset state synchronized into hclk; ERROR    bench runs of each reset alone during        pass
       loads reset values into live subcarriers              response; registers sent again after release         register traffic
DR-09  a gap decoded as a symbol adds a false      high      a gap advances nothing; the trellis steps through    bench run ``gaps``: decisions equal the      pass
       trellis transition                                    a clock gate enabled by the valid                    transmitted bits
DR-10  240 ps top plus 330 ps partition            high      220 ps top and 300 ps partition shares; fastest-Vt   each level's clock report; flat insertion    pass
       insertion exceeds 595 ps with derate                  clock buffers; clock wires on their layers           report
DR-11  one clock gate per unit gives 270 to        medium    one gate per leaf group of about 32 registers        partition skew report, gated and free        pass
       330 ps of skew                                                                                              sinks together
DR-12  5% derate on 880 ps of unshared clock       medium    balance to 50 ps at the spine root and 70 ps         flat skew report, nominal and derated, in    open
       path adds 44 ps to divider skew                       inside a partition                                   the crossing table
DR-13  seventeen macros do not fit in front of     medium    one row of 167 um with shared pin corridors          top floorplan picture and global-route       pass
       the partitions in a 50 um spine                                                                             congestion map
DR-14  a register divider with a bypass mux        medium    dividers are clock gates whose test enable           flat skew report in mode ``shift``; shift    open
       clocks divided registers early in shift               bypasses them                                        hold at FF
=====  ==========================================  ========  ==================================================  ===========================================  ==========

Second review
-------------

These cases were found by reading the plan and the requirements.

=====  ==========================================  ========  ==================================================  ===========================================  ==========
ID     failing case                                severity  fix                                                 test or run                                  state
=====  ==========================================  ========  ==================================================  ===========================================  ==========
DR-15  enabling a subcarrier in traffic leaves     high      enable at a pair boundary; FIFO flushed and held     bench run that disables and re-enables one   pass
       stale history entries, so every later                 empty while disabled; marks in flight cleared;       subcarrier in traffic and checks decisions
       error meets an earlier pair's window                  one pop per marked symbol                            long after
DR-16  the FEC decoder gets neither clk_qtr nor    high      ``dec_phase`` output toggling at every clk_qtr       bench check of ``dec_phase``; output         pass
       its phase, and a reset can move it                    edge, timed with ``dec_*``                           budget in the top constraints
DR-17  ``hresetn`` alone flips a toggle request    high      four-phase request idling at 0; payload not          bench runs of ``hresetn`` alone after an     pass
       and loads reset values on the clk_dsp side            cleared by ``hresetn``; wait for acknowledge low     odd and an even number of writes
DR-18  reset holds the dividers, so clk_qtr        high      dividers run during reset; ``div_clr`` is a one-     bench run of ``rst_n`` in traffic:           pass
       stops with ``dec_valid`` high                         cycle pulse; no divider gate is forced open           ``dec_valid`` low within one clk_qtr cycle
DR-19  the 3% static drop is not shared between    medium    1.8% inside the partition, 1.2% in the top down      ``ir_drop_pct`` in each level's sign-off     pass
       the levels, so both pass and cells see 4.5%           to the partition pins                                configuration
=====  ==========================================  ========  ==================================================  ===========================================  ==========
