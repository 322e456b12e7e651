Hartebeest-TCEQ interface
=========================

This is what is seen at the ports and registers of ``tceq_top`` and of the
partition ``tceq_sc``.
It describes the tops of release 1.8 (speed grade g900) and release 1.7
(derivative l256, with the differences in Derivative l256); the tops of
releases 1.2 to 1.6 differ at a frame start and at the reset ports as the
specification's Repairs of the top states.
Budgets are in mode ``func`` and count from the mean clock arrival at the
registers.

Top ports
---------

===================  ======  ============  ==========  ==================================
port                 width   clock         edge        budget
===================  ======  ============  ==========  ==================================
``clk_dsp``          1       -             southwest   800 MHz core clock (900 MHz in speed grade g900)
``hclk``             1       -             south       250 MHz fabric clock
``rst_n``            1       async assert  south       synchronized release on clk_dsp
``hresetn``          1       async assert  south       synchronized release on hclk
``div_align``        1       clk_dsp       west        input 0.5 ns max, 0 min
``rx_data``          384     clk_dsp       west        input 0.5 ns max, 0 min
``rx_valid``         1       clk_dsp       west        input 0.5 ns max, 0 min
``rx_frame``         1       clk_dsp       west        input 0.5 ns max, 0 min
``dec_data``         224     clk_qtr       east        output 2.0 ns max, 0 min
``dec_valid``        8       clk_qtr       east        output 2.0 ns max, 0 min
``dec_phase``        1       clk_qtr       east        output 2.0 ns max, 0 min
``ahb_sel``          1       hclk          south       input 2.2 ns max, 0 min
``ahb_addr``         12      hclk          south       input 2.2 ns max, 0 min
``ahb_trans``        2       hclk          south       input 2.2 ns max, 0 min
``ahb_write``        1       hclk          south       input 2.2 ns max, 0 min
``ahb_size``         3       hclk          south       input 2.2 ns max, 0 min
``ahb_wdata``        32      hclk          south       input 2.2 ns max, 0 min
``ahb_ready``        1       hclk          south       input 2.2 ns max, 0 min
``ahb_readyout``     1       hclk          south       output 2.2 ns max, 0 min
``ahb_resp``         1       hclk          south       output 2.2 ns max, 0 min
``ahb_rdata``        32      hclk          south       output 2.2 ns max, 0 min
``scan_en``          1       shift         south       shift mode only
``scan_mode``        1       static        south       1 in mode ``shift``
``scan_in``          36      clk_dsp/hclk  south       shift mode only
``scan_out``         36      clk_dsp/hclk  south       shift mode only
===================  ======  ============  ==========  ==================================

Samples
~~~~~~~

``rx_valid`` high marks a cycle that carries one 4D symbol's samples for all
eight subcarriers.
``rx_data[48i+47:48i]`` is subcarrier ``i``.
``rx_frame`` marks the first symbol of a frame, and is read only with
``rx_valid``.
A cycle with ``rx_valid`` low advances nothing: no sample is taken, no
history entry is written and no decision is made.
Gaps of any length are allowed.

Decisions
~~~~~~~~~

``dec_data[28i+27:28i]`` holds four decisions of subcarrier ``i``, the oldest
in bits ``[6:0]``.
``dec_valid[i]`` is high for one clk_qtr cycle for each such word.
Each decision is ``d[6:0]`` of the 4D code.
No decision is lost or repeated while the subcarrier stays enabled.

``dec_phase`` toggles at every clk_qtr rising edge outside reset and is 0 in
reset (integration notes, ``dec_phase`` and the FEC decoder, item 1, gives
its last toggle).
It gives the FEC decoder the phase of clk_qtr, since clk_qtr does not leave
the block.
A reset or a realignment may move that phase, so the decoder must align to
``dec_phase`` after either.

``dec_valid`` is 0 from the first clk_qtr edge after ``rst_n`` falls.
The clk_dsp reset synchronizer's asynchronous output clears its eight
registers at their clear pins, so it falls with ``rst_n``, and a decoder sees
no word repeated.
No other register takes that output, and none reads it as data.
clk_qtr runs during reset, with legal periods.
A disable drops the unfinished word of that subcarrier and the words not
yet on ``dec_data``.
While a subcarrier stays enabled, fewer than four decisions wait in its
lane until it has four.

Realignment
~~~~~~~~~~~

A rising edge of ``div_align`` clears the dividers once, however long
``div_align`` stays high.
``dec_phase`` then toggles at the eighth clk_dsp edge after the edge that
first samples ``div_align`` high, and at every fourth edge after that.
A clear only delays the next edge of a divided clock; no period is
shortened.
A pulse whose toggles fall where ``dec_phase`` toggles anyway changes
nothing: no decision is lost, repeated or changed.
A pulse that moves the phase is allowed only with every subcarrier
disabled (the specification, Reset sequence).
A ``TAPCMD`` transfer, a save's beats and a register write under way at
such a pulse complete as without it.

Scan
~~~~

``scan_in[4i+3:4i]`` and ``scan_out[4i+3:4i]`` are the four chains of
partition ``u_sc<i>``.
``scan_in[34:32]`` are the top's own clk_dsp chains and ``scan_in[35]`` its
hclk chain.
The reset synchronizers' registers and ``dec_valid``'s eight registers,
which have an asynchronous clear or sample a register that has one, are in
no chain.
No chain holds more than 2,000 flops or mixes clk_dsp-family and hclk
registers.
In mode ``shift`` ``scan_mode`` is 1, so every divider passes every clk_dsp
pulse.

Registers
---------

The slave decodes ``ahb_addr[11:0]`` as 32-bit words; ``ahb_size`` must be 2.
Unmapped addresses read 0 and ignore writes, with an OKAY response.
Registers marked clk_dsp are held in the clk_dsp domain and copied in the
hclk domain.

=======  ===============  ======  ========  ==========================================
offset   name             access  domain    bits
=======  ===============  ======  ========  ==========================================
0x000    ``ENABLE``       rw      clk_dsp   [7:0] subcarrier enable, reset 0
0x004    ``FREEZE``       rw      clk_dsp   [7:0] LMS freeze, reset 0
0x008    ``STEP``         rw      clk_dsp   [3i+2:3i] step of subcarrier i, reset 0
0x010    ``LEAF0``        rw      clk_dsp   [5:0] leaf of subcarrier 0, reset 0
...      ...              ...     ...       ...
0x02C    ``LEAF7``        rw      clk_dsp   [5:0] leaf of subcarrier 7, reset 0
0x030    ``TAPCMD``       wo      clk_dsp   [0] save, [1] restore, [6:4] subcarrier;
                                            reads 0
0x034    ``TAPSTS``       ro      clk_dsp   [0] busy, [1] restore of an empty leaf
0x038    ``LEAFVLD0``     ro      clk_dsp   [31:0] leaves 0 to 31 hold a saved set
0x03C    ``LEAFVLD1``     ro      clk_dsp   [31:0] leaves 32 to 63
0x040    ``STATUS``       ro      hclk      [0] clk_dsp side in reset, [1] resend busy
0x044    ``ID``           ro      hclk      0x54434551
0x048    ``TAPWORD0``     ro      clk_dsp   [31:0] bits 31:0 of the last tap set saved (Reads)
...      ...              ...     ...       ...
0x060    ``TAPWORD6``     ro      clk_dsp   [31:0] bits 223:192 of that set
=======  ===============  ======  ========  ==========================================

Writes
~~~~~~

Each register transfer carries every rw register of the clk_dsp domain
and, for a ``TAPCMD`` write, the command.
The resend after a clk_dsp reset is one such transfer.
A transfer with ``ahb_size`` other than 2 is treated as an access to an
unmapped address (run ``reset_ahb``).
A master may start a transfer in the first hclk cycle after ``hresetn``
rises.
The slave's logic leaves reset two hclk edges later (``tceq_rst_sync``).
A transfer taken before then waits in its data phase, with ``ahb_readyout``
low, until the logic is out of reset, and then completes as any other
transfer: a write takes effect, a read returns the register (run
``reset_ahb``).
If the clk_dsp side is still in reset then, an access to a clk_dsp
register gets ERROR (Resets).
While ``hresetn`` is low, ``ahb_trans`` must be IDLE (AHB-Lite); the slave
relies on that to tell such a transfer from the reset itself.

A write completes with an OKAY response and no wait state when the transfer
path to the clk_dsp side is free.
While a transfer is in flight, the next write to a clk_dsp register waits
(``ahb_readyout`` low) until it is done.
Writes take effect on the clk_dsp side in the order in which they were made.
A write's data phase ends at an hclk edge ``H0``.
The clk_dsp side takes the transfer through the two-flop synchronizer of
``transfer_req`` at the third clk_dsp edge after ``H0``, or the fourth where
``transfer_req`` changes inside the first stage's setup and hold window.
``FREEZE`` and ``STEP`` reach the partition's ports (``cfg_freeze``,
``cfg_step``) one edge later: at the fourth or fifth clk_dsp edge after
``H0``, more than 3 and at most 5 clk_dsp cycles.
``ENABLE`` reaches ``lane_enable`` at that edge if the stream stands at a pair
boundary, else at the next pair boundary (specification, Enable, disable and
history alignment); ``cfg_enable`` rises with it and falls one edge later.
``STEP`` must be written only while the subcarrier is frozen.

Reads
~~~~~

A read never waits, except a transfer taken in the two hclk cycles after
``hresetn`` rises.
A read of a rw register returns the hclk copy, which is the value in force
once the transfer path is idle.
A read of ``TAPSTS``, ``LEAFVLD0`` or ``LEAFVLD1`` returns a copy that the
clk_dsp side refreshes, so it may lag the clk_dsp state by up to 16 hclk
cycles.
A read of ``TAPSTS`` returns busy from the write of a ``TAPCMD`` that is
taken (Tap store) on, without a lag.
``TAPWORD0`` to ``TAPWORD6`` return the tap store's assembly register
through the same refreshed copy.
After a save has completed (``TAPSTS.busy`` is 0), they hold the saved set
in the tap store's word format, so software can read a subcarrier's
converged taps.
A restore sends the set out of the same register, so after a restore that
sent its beats they read 0.
A restore of an empty leaf leaves them unchanged.

Tap store
~~~~~~~~~

A ``TAPCMD`` write starts one command for subcarrier ``[6:4]`` and the leaf
in its ``LEAF`` register at that write.
Commands run one at a time.
A ``TAPCMD`` write is taken when ``TAPSTS.busy`` is 0 at the end of its data
phase, and is ignored when it is 1.
An ignored command changes no leaf, no taps and no leaf valid bit.
A write with both bits set, or with neither, is ignored and does not clear
``TAPSTS[1]``.
An ignored ``TAPCMD`` write still waits for the transfer path.
The clk_dsp side reads ``LEAF<i>`` only with a ``TAPCMD`` for subcarrier
``i``.

1. Save: the partition's current taps are written to leaf ``L``, which is
   then marked valid.
2. Restore: leaf ``L``'s taps are sent to the partition, which loads them as
   the specification says (at its next frame start while enabled, at once
   while disabled).
   A restore of a leaf that is not valid sends nothing and sets
   ``TAPSTS[1]``, which the next command clears.

Latency from the hclk edge ``H0`` that ends a taken ``TAPCMD`` write's data
phase, in clk_dsp edges after ``H0`` (one more where ``transfer_req`` changes
inside the first stage's setup and hold window of its synchronizer):

1. The command reaches the tap store at the first clk_half edge after the
   transfer (Writes): the fourth or fifth edge.
   The tap store takes it one clk_half edge later.
2. Save: the partition takes ``tap_cmd_save`` and registers beat 0 at the
   next clk_half edge, ``E0`` (specification, Save edges): the eighth or
   ninth edge, more than 7 and at most 10 clk_dsp cycles after ``H0``.
3. Restore of a valid leaf: the tap store reads the leaf at the next
   clk_half edge and sends beat ``k`` on ``tap_in_data``, which the partition
   registers at the twelfth or thirteenth edge plus ``2k``; it takes
   ``tap_cmd_restore`` at the twentieth or twenty-first edge, and loads as
   Restore says.

Busy falls when the word is written (save) or when the partition has loaded
the taps (restore).
A read of ``TAPSTS`` shows the fall through the refreshed copy, up to 16
hclk cycles later.
So a ``TAPCMD`` write that follows another with no ``TAPSTS`` read between
is taken only if the first command has ended and a refresh has shown it;
software that needs its command taken reads ``TAPSTS.busy`` as 0 first.

Requests that meet
~~~~~~~~~~~~~~~~~~

Each item names the bench run that shows its outcome; a table at the top
of the bench lists what each run checks.

1. Commands of two subcarriers.
   The tap store has one port and runs one command at a time, so they never
   meet inside it.
   A second ``TAPCMD`` write is ignored while the first command runs, and
   taken once ``TAPSTS.busy`` has read 0.
   Run ``tap_races`` (A1 to A3), run ``taps``.
2. A save and a restore of one leaf, back to back.
   Each runs to its end before the next is taken, in the order of their
   taken ``TAPCMD`` writes.
   A restore taken after a save of the leaf sends the saved set.
   A save taken after a restore of the same subcarrier sends the restored
   taps, since busy falls only once the partition has loaded them.
   A restore written while the save runs is ignored, and no restore sends
   a leaf's earlier set.
   Run ``tap_races`` (B1 to B4).
3. A register write during a tap command of the same subcarrier.
   Writes take effect in the order in which they were made, and the
   command has taken ``LEAF<i>`` with its own transfer.
   So a ``LEAF<i>`` write after a ``TAPCMD`` write applies to the next
   command, and ``LEAF<i>`` and ``STEP`` writes while a restore waits for
   its frame start do not change the set that it loads.
   Run ``tap_races`` (C1, C2).
4. A disable during a save.
   The partition sends its beats whether enabled or not, so the save ends.
   The leaf holds the subcarrier's taps as at the save's first clk_half
   edge, since the partition drops every LMS update over the save's beats
   (specification, Tap save and restore).
   Release 1.2 held the taps as at each beat's own clk_half edge, which
   gave a consistent set only for a frozen subcarrier.
   Run ``tap_races`` (D1).
5. A save of an adapting subcarrier.
   The LMS updates that meet the save's beats are dropped, as a freeze
   drops them, and the leaf holds one set, the taps at the save's first
   clk_half edge.
   Software needs no freeze for a save, and ``TAPCMD``, ``TAPSTS`` and the
   leaf registers are unchanged.
   Partition bench run ``save_adapt`` (release 1.3).
6. A disable while a restore waits for its frame start.
   The partition loads the taps when the disable reaches it, with no frame
   start, and busy falls.
   Run ``tap_races`` (D2).
7. An enable right after a restore of a disabled subcarrier.
   The order is free: the partition loads at once if the enable has not
   reached it when the beats have arrived, else at the first frame start
   after the enable.
   Either way the taps are the leaf's, and busy falls after at most one
   frame start.
   Run ``tap_races`` (D3).
8. A history FIFO flush and a pop.
   A disable flushes the subcarrier's history FIFO at a clk_half edge and
   holds it empty while disabled; a pop at that edge is dropped with the
   flushed entries.
   The partition drops every mark that reaches its error stage after the
   disable.
   So no entry outlives a disable, and after an enable each update uses
   the window of its own symbol: the decisions follow the encoder.
   Run ``reenable``.
9. ``div_align`` during traffic: Realignment.
   Run ``dec_phase``.
10. ``hresetn`` or ``rst_n`` during register traffic: Writes and Resets.
    Runs ``reset_ahb`` and ``reset_dsp``.

Resets
------

==========================  ==================================================
event                       outcome
==========================  ==================================================
``rst_n`` and ``hresetn``   every register takes its reset value; the hclk
                            copies clear at an hclk edge at which ``STATUS[0]``
                            reads 1 while the slave's logic is in reset (from
                            the second hclk edge after ``hresetn`` falls to the
                            second after it rises); after a shorter overlap
                            the copies may keep their values and are sent
                            again
``rst_n`` alone             clk_dsp side resets; leaf valid bits clear; the
                            hclk copies keep their values and are sent again
                            after release, with ``STATUS[1]`` high until done
``hresetn`` alone           the clk_dsp side and the hclk copies keep their
                            values; no transfer starts until the clk_dsp
                            side's acknowledge is seen low
==========================  ==================================================

While the clk_dsp side is in reset (``STATUS[0]``), an access to a clk_dsp
register gets the two-cycle ERROR response and changes nothing.
``STATUS`` and ``ID`` answer OKAY in every state.
``STATUS[0]`` lags ``rst_n`` both ways.
It rises at the second hclk edge after the fourth clk_dsp edge after
``rst_n`` falls.
It falls at the second hclk edge after the twentieth clk_dsp edge after
``rst_n`` rises: the two-flop synchronizer and the 16-cycle release of the
specification's reset sequence, then two register stages.
At 800 MHz and 250 MHz that is at least 27 ns, and at 900 MHz (speed grade
g900, 1.11 ns) at least 25 ns, so an access to a clk_dsp register taken in
the first six hclk cycles (24 ns) after ``rst_n`` rises gets ERROR (run
``reset_dsp``, at both periods).
A write answered OKAY before ``STATUS[0]`` rises, its transfer met by the
reset, is in force after the release, since the hclk copies are sent again.
A write that waits for the transfer path when ``STATUS[0]`` rises gets
ERROR and changes nothing.
No port completes a transfer while the logic behind it is in reset.
``hresetn`` must stay low for two hclk cycles or more.
The slave's logic reads ``hresetn`` through a register of its synchronizer
(``tceq_rst_sync``), which asserts at the first hclk edge after ``hresetn``
falls.
From the second hclk rising edge after ``hresetn`` falls until the slave's
logic leaves reset, ``ahb_readyout`` is 1 and ``ahb_resp`` is OKAY, and no
transfer is taken (at power-up, while the slave's registers still hold their
start values, from the third edge); a transfer in the two hclk cycles after ``hresetn`` rises
waits (Writes); an access to a clk_dsp register gets ERROR until
``STATUS[0]`` falls.
A write whose data phase ends at the first hclk rising edge after
``hresetn`` falls is taken whole: its copy, its transfer and, for a
``TAPCMD``, the command and ``TAPSTS.busy``.
A write whose data phase ``hresetn`` cuts later is not taken: its copy and
the clk_dsp side keep their values.
A reset port that falls inside the setup and hold window of its
synchronizer's output register at an edge counts from that edge or from the
next; every edge count from a reset's fall has that uncertainty of one
edge, except the clear of ``dec_valid``, which has none.

The register transfer uses a four-phase request that idles at 0, with
payload registers that ``hresetn`` does not clear.
So a reset of either side alone never loads a register that was not
written.

Partition ports
---------------

Every pin of ``tceq_sc`` is on its short edge that faces the SRAM spine.

=====================  ======  ============  =============================================
port                   width   clock         meaning
=====================  ======  ============  =============================================
``clk_dsp``            1       -             core clock
``rst_sync_n``         1       clk_dsp       synchronous reset, low for 3 cycles or more
                                             (the top: 16 or more)
``div_clr``            1       clk_dsp       clears the partition's divider counter
``smp_data``           48      clk_dsp       samples of one symbol
``smp_valid``          1       clk_dsp       a symbol is present
``smp_frame``          1       clk_dsp       first symbol of a frame
``smp_odd``            1       clk_dsp       second symbol of a pair (marked)
``hist_data``          96      clk_half      oldest history entry
``hist_valid``         1       clk_half      ``hist_data`` holds an entry
``hist_pop``           1       clk_half      out: the entry is taken
``tap_in_data``        56      clk_half      restore beat
``tap_in_valid``       1       clk_half      restore beat present
``tap_cmd_save``       1       clk_half      start a save
``tap_cmd_restore``    1       clk_half      load the collected beats
``tap_out_data``       56      clk_half      out: save beat
``tap_out_valid``      1       clk_half      out: save beat present
``cfg_enable``         1       clk_dsp       subcarrier enable
``cfg_freeze``         1       clk_dsp       no LMS update
``cfg_step``           3       clk_dsp       LMS step
``dec_data``           7       clk_dsp       out: final decision
``dec_valid``          1       clk_dsp       out: decision present
``sts_busy``           1       clk_half      out: restore waiting for its load
``scan_en``            1       shift         scan enable
``scan_mode``          1       static        test mode, opens the divider gate
``scan_in``            4       clk_dsp       chain inputs
``scan_out``           4       clk_dsp       out: chain outputs
=====================  ======  ============  =============================================

History entry
~~~~~~~~~~~~~

An entry holds the window of a marked symbol ``n``:
``hist_data[12k+11:12k]`` is X sample ``w[k]`` and
``hist_data[48+12k+11:48+12k]`` is Y sample ``w[k]``, for ``k = 0 .. 3``,
each ``{Q, I}``.
The top numbers valid symbols in pairs from ``rx_frame`` on and marks the
second of each pair with ``smp_odd``.
After reset the first valid symbol begins a pair.
``hist_valid`` rises when the oldest entry is on ``hist_data``, and a pop
takes effect at the next top clk_half edge.
The two prefetch entries are ``hist_data`` and the read register of the
history macros, which read every clk_half cycle while the subcarrier is
enabled.
One pop per clk_half cycle is sustained.
``tap_in_data`` is one bus shared by the eight partitions, each with its
own ``tap_in_valid``.
The partition raises ``sts_busy`` at the clk_half edge that samples
``tap_cmd_restore``.

Derivative l256
---------------

Release 1.5, the derivative l256, is a hub for up to 256 leaves.
It is release 1.4 (speed grade g900, ``clk_dsp`` at 1.110 ns) with a
larger tap store and the registers that its size touches; release 1.6 holds
the store in eight smaller macros, and release 1.7 adds the repairs of the
top, which release 1.8 adds to the grade.
The top's ports, the partition and its ports, the clocks, the commands and
every register not named below are release 1.4's (and 1.8's).

Leaf count
~~~~~~~~~~

==========================  ==============================  ==============================
item                        release 1.4                     derivative l256
==========================  ==============================  ==============================
``tceq_pkg::LEAF_BITS``     (none; 6)                       8
leaves (``LEAVES``)         64                              256
``LEAF0`` to ``LEAF7``      [5:0]                           [7:0]
leaf valid bits             64, ``LEAFVLD0`` and            256, ``LEAFVLD0`` to
                            ``LEAFVLD1``                    ``LEAFVLD7``
tap store macro             ``fakeram7_64x256``             eight ``fakeram7_256x32`` at
                                                            one address (release 1.5: one
                                                            ``fakeram7_256x256``)
tap store address           ``addr_in[5:0]``                ``addr_in[7:0]``
==========================  ==============================  ==============================

The tap store is eight single-port ``fakeram7_256x32`` at one address,
instances ``g_slice[0].u_macro`` to ``g_slice[7].u_macro`` of the wrapper
``tceq_tap_ram`` (instance ``u_tapstore`` of ``tceq_top``), on clk_half
behind a clock gate; slice s holds bits 32s to 32s+31.
Leaf ``L`` is address ``L``: the set in bits [223:0], bits [255:224]
written 0.
A save writes one word and a restore reads one, as in release 1.4.

Register map
~~~~~~~~~~~~

The registers of the derivative; the rows marked l256 differ from release
1.4's table (Registers).

=======  ===============  ======  ========  ==========================================  =====
offset   name             access  domain    bits                                        l256
=======  ===============  ======  ========  ==========================================  =====
0x000    ``ENABLE``       rw      clk_dsp   [7:0] subcarrier enable, reset 0
0x004    ``FREEZE``       rw      clk_dsp   [7:0] LMS freeze, reset 0
0x008    ``STEP``         rw      clk_dsp   [3i+2:3i] step of subcarrier i, reset 0
0x010    ``LEAF0``        rw      clk_dsp   [7:0] leaf of subcarrier 0, reset 0         yes
...      ...              ...     ...       ...
0x02C    ``LEAF7``        rw      clk_dsp   [7:0] leaf of subcarrier 7, reset 0         yes
0x030    ``TAPCMD``       wo      clk_dsp   [0] save, [1] restore, [6:4] subcarrier;
                                            reads 0
0x034    ``TAPSTS``       ro      clk_dsp   [0] busy, [1] restore of an empty leaf
0x038    ``LEAFVLD0``     ro      clk_dsp   [31:0] leaves 0 to 31 hold a saved set
0x03C    ``LEAFVLD1``     ro      clk_dsp   [31:0] leaves 32 to 63
0x040    ``STATUS``       ro      hclk      [0] clk_dsp side in reset, [1] resend busy
0x044    ``ID``           ro      hclk      0x54434551
0x048    ``TAPWORD0``     ro      clk_dsp   [31:0] bits 31:0 of the last tap set saved
...      ...              ...     ...       ...
0x060    ``TAPWORD6``     ro      clk_dsp   [31:0] bits 223:192 of that set
0x064    ``LEAFVLD2``     ro      clk_dsp   [31:0] leaves 64 to 95                      yes
0x068    ``LEAFVLD3``     ro      clk_dsp   [31:0] leaves 96 to 127                     yes
0x06C    ``LEAFVLD4``     ro      clk_dsp   [31:0] leaves 128 to 159                    yes
0x070    ``LEAFVLD5``     ro      clk_dsp   [31:0] leaves 160 to 191                    yes
0x074    ``LEAFVLD6``     ro      clk_dsp   [31:0] leaves 192 to 223                    yes
0x078    ``LEAFVLD7``     ro      clk_dsp   [31:0] leaves 224 to 255                    yes
=======  ===============  ======  ========  ==========================================  =====

1. Bit ``b`` of ``LEAFVLD<w>`` is leaf ``32w + b``.
2. ``LEAFVLD2`` to ``LEAFVLD7`` are the first free words after ``TAPWORD6``.
   They are status copies of the clk_dsp side, as ``LEAFVLD0`` and
   ``LEAFVLD1``: the same snapshot, the same lag of up to 16 hclk cycles,
   writes ignored with OKAY, and the ERROR response while the clk_dsp side is
   in reset (``STATUS[0]``).
3. A ``LEAF<i>`` write keeps ``ahb_wdata[7:0]``; bits [31:8] are dropped.
   A ``TAPCMD`` for subcarrier ``i`` takes all eight bits.

Resets of the new bits
~~~~~~~~~~~~~~~~~~~~~~

==========================  ==========================  ==========================
event                       ``LEAF<i>`` bits [7:6]      ``LEAFVLD2`` to ``LEAFVLD7``
==========================  ==========================  ==========================
``rst_n`` and ``hresetn``   0                           0
``rst_n`` alone             kept, sent again and in     0: the leaf valid bits
                            force after the release     clear
``hresetn`` alone           kept                        kept
==========================  ==========================  ==========================

An access in the first hclk cycle after a reset ends is answered as for
every clk_dsp register (Writes; Resets): after ``hresetn`` alone it
completes (a ``LEAF`` write takes effect, a ``LEAFVLD`` read returns the
kept word); after ``rst_n``, or after ``hresetn`` with ``rst_n`` still low,
it gets ERROR and changes nothing.
Bench runs ``reset_dsp`` and ``reset_ahb`` of the derivative check each case.

What a release 1.4 driver sees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A driver written for release 1.4 runs unchanged on leaves 0 to 63: it writes
leaf numbers below 64, and every register it reads returns what release 1.4
returns.
It sees the derivative only here:

========================================  ==========================  ==========================
access                                    release 1.4                 derivative l256
========================================  ==========================  ==========================
``LEAF<i>`` read, bits [7:6]              0                           the bits last written
``LEAF<i>`` write with bits [7:6] set     dropped: the leaf of        kept: leaf 64 to 255
                                          bits [5:0]
read of 0x064 to 0x078                    0 (unmapped)                ``LEAFVLD2`` to ``LEAFVLD7``;
                                                                      0 while only leaves 0 to 63
                                                                      are used
write of 0x064 to 0x078                   ignored, OKAY               ignored, OKAY
access to 0x064 to 0x078 while            OKAY                        ERROR, two cycles
``STATUS[0]`` is 1
``ID``                                    0x54434551                  0x54434551
========================================  ==========================  ==========================

1. A driver that writes a leaf number of 64 or more, which release 1.4
   folded to its low six bits, now addresses that leaf.
2. ``ID`` is unchanged: software tells the derivative by writing 0xFF to a
   ``LEAF`` register and reading 0xFF back (release 1.4: 0x3F).
