Damson-EQ interface
===================

Ports
-----

.. table::

   ================= ===== ======= ========== ==========================================
   port              width dir     clock      function
   ================= ===== ======= ========== ==========================================
   ``clk_core``      1     in      none         core clock, 140 MHz
   ``rst_core_n``    1     in      async      core reset, active low
   ``clk_fe``        1     in      none         front-end clock, 100 MHz
   ``rst_fe_n``      1     in      async      front-end reset, active low
   ``clk_apb``       1     in      none         APB clock, 50 MHz
   ``rst_apb_n``     1     in      async      APB reset, active low
   ``fe_valid``      2     in      clk_fe     sample valid, bit c for channel c
   ``fe_i0``         12    in      clk_fe     channel 0 in-phase sample, s5.6
   ``fe_q0``         12    in      clk_fe     channel 0 quadrature sample, s5.6
   ``fe_i1``         12    in      clk_fe     channel 1 in-phase sample, s5.6
   ``fe_q1``         12    in      clk_fe     channel 1 quadrature sample, s5.6
   ``dec_valid``     1     out     clk_core   decision valid, one cycle per symbol
   ``dec_channel``   1     out     clk_core   channel of the decision
   ``dec_index``     16    out     clk_core   symbol index of the channel
   ``dec_soft_i``    10    out     clk_core   in-phase soft value, s4.5
   ``dec_soft_q``    10    out     clk_core   quadrature soft value, s4.5
   ``apb_psel``      1     in      clk_apb    APB3 select
   ``apb_penable``   1     in      clk_apb    APB3 enable
   ``apb_pwrite``    1     in      clk_apb    APB3 write
   ``apb_paddr``     12    in      clk_apb    APB3 byte address (bits 1:0 ignored)
   ``apb_pwdata``    32    in      clk_apb    APB3 write data
   ``apb_prdata``    32    out     clk_apb    APB3 read data, from flip-flops
   ``apb_pready``    1     out     clk_apb    APB3 ready, from a flip-flop
   ``apb_pslverr``   1     out     clk_apb    APB3 error, from a flip-flop
   ``test_mode``     1     in      static     test mode (reset bypass)
   ``scan_en``       1     in      static     scan shift enable
   ``scan_in``       8     in      per chain  scan chain inputs
   ``scan_out``      8     out     per chain  scan chain outputs
   ================= ===== ======= ========== ==========================================

There is no backpressure on either stream. A sample is taken on each
``clk_fe`` edge at which its ``fe_valid`` bit is 1. ``dec_*`` are valid in the
cycle in which ``dec_valid`` is 1 and hold their values otherwise.

APB transfers
-------------

The slave follows APB3. Every transfer takes at least one wait state.
``apb_pready`` rises in the cycle after the access phase starts for registers
of the APB and front-end domains, unmapped addresses and writes to read-only
registers, and after the core has answered for registers of the core domain.
While the core is ready, a STATUS or SYMBOLS access ends within 6 ``clk_apb``
and 5 ``clk_core`` cycles of the start of its access phase, and a window
access within 2P + 6 ``clk_core`` cycles more (P as in the Damson-EQ
specification, section Filters). ``apb_pslverr`` is 1 for an unmapped
address, for a write to a read-only register, and for any access to a
core-domain register while READY is 0, including one that is already waiting
when READY falls. Such an access completes within 8 ``clk_apb`` cycles of the
core leaving the ready state. An erroring write changes nothing, and an
erroring read returns 0.

Registers
---------

.. table::

   ======= ============== ====== ======== ============ ===============================================
   offset  name           access domain   reset        fields
   ======= ============== ====== ======== ============ ===============================================
   0x000   ID             RO     APB      0xDA5E_0104  constant: [31:16] 0xDA5E, [15:8] revision
                                                       (1 base, 2 ``eco2``, 3 ``eco``),
                                                       [7:0] LANES; reset column: base
   0x004   CTRL           RW     APB      0x0005_0000  [1:0] ENABLE, [5:4] ADAPT, [9:8] PRED_ADAPT,
                                                       [19:16] MAIN_TAP
   0x008   STEP           RW     APB      0x0005_0F88  [3:0] FFE, [7:4] DFE, [11:8] PRED,
                                                       [19:16] ALPHA (smoothing shift, 0 to 15)
   0x00C   DETECT         RW     APB      0x0000_1820  [7:0] ON_GAIN, [15:8] OFF_GAIN (u4.4)
   0x010   READY          RO     APB      0            [0] core ready, synchronized into clk_apb
   0x014   STATUS         RO     core     0            [1:0] detect flag per channel,
                                                       [3:2] sticky subtraction bit per
                                                       channel, write 1 to clear (ECO
                                                       revision), reserved and read as 0
                                                       (base revision)
   0x018   SYMBOLS        RO     core     0            [15:0] next index of channel 0,
                                                       [31:16] of channel 1
   0x020   OVERFLOW       RW1C   FE       0            [1:0] sticky overflow per channel
   0x024   DROPS          RO     FE       0            [15:0] dropped pairs of channel 0,
                                                       [31:16] of channel 1 (saturating)
   0x040   WIN_ADDR       RW     APB      0            [3:0] SLOT, [6:4] TARGET (lane, or 7 for
                                                       the combiner), [8] CHANNEL
   0x044   WIN_WDATA_I    RW     APB      0            I word to write
   0x048   WIN_WDATA_Q    RW     APB      0            Q word to write
   0x04C   WIN_CMD        WO     core     none         [0] READ, [1] WRITE (one of them), reads 0
   0x050   WIN_RDATA_I    RO     APB      0            I word of the last window read
   0x054   WIN_RDATA_Q    RO     APB      0            Q word of the last window read
   ======= ============== ====== ======== ============ ===============================================

For the combiner (TARGET 7), SLOT 0 is the first DFE tap and SLOT 1 the first
predictor tap. A lane's SLOT is the slot of the pass in which the lane handles
the tap (see the tap-to-lane map in the specification). A TARGET with no lane
(LANES to 6) reads 0 and ignores writes.

A write of WIN_CMD with exactly one of READ and WRITE set starts that window
access and completes when the access is done. A write with both bits or
neither set starts nothing. A read of WIN_CMD starts nothing and returns 0.
Such a read or write completes like an APB-domain register (one wait state,
``apb_pslverr`` = 0) while the core is ready, and with ``apb_pslverr`` = 1
while it is not.

The configuration (CTRL, STEP, DETECT) is held in the APB domain and copied
to the core by a toggle handshake after every write to one of them and after
every reset of either domain. A write that lands while a copy is in flight is
sent after it.

Timing below counts the edges of a clock after the ``clk_apb`` edge at which
the write completes (``apb_psel``, ``apb_penable`` and ``apb_pready`` all 1),
called E. Where a count passes through a synchronizer, the event can come one
edge later than stated. With no copy in flight, a configuration write is in
force as follows:

.. table::

   ======================== ==================================================
   field                    in force
   ======================== ==================================================
   ENABLE                   for every pass decided at the (P + 2)th
                            ``clk_core`` edge after E or later (the 12th for
                            LANES = 4, the 15th for LANES = 3), the edge at
                            which its cycle -2 begins. Passes decided earlier
                            use the previous value.
   ADAPT, PRED_ADAPT, steps from the first grid interval that begins at the
                            4th ``clk_core`` edge after E or later, for the
                            pass that starts there and every later one
   ALPHA                    for the detect update of every pass whose cycle
                            19 (22 for LANES = 3) ends at the 4th
                            ``clk_core`` edge after E or later. Updates whose
                            cycle 19 ends earlier use the previous value.
   ON_GAIN, OFF_GAIN        for the flag test of every pass whose cycle 21
                            (24 for LANES = 3) ends at the 4th ``clk_core``
                            edge after E or later. Tests whose cycle 21 ends
                            earlier use the previous value.
   MAIN_TAP                 at the sweep after the next core reset
   ``rst_apb_n`` asserted   the reset values, as from a copy loaded at the
                            first ``clk_core`` edge after the assertion.
                            ENABLE applies to passes decided at the Pth
                            ``clk_core`` edge after it or later (the 10th for
                            LANES = 4, the 13th for LANES = 3), and the
                            other fields as in the rows above from the 2nd
                            ``clk_core`` edge after it instead of the 4th
                            after E.
   ======================== ==================================================

The copy leaves at E, so the table holds with ``clk_apb`` stopped after E.

OVERFLOW and DROPS are snapshots of the front-end domain that the front end
sends to the APB domain continuously. A read shows the front-end state as it
stood at most 8 ``clk_apb`` and 5 ``clk_fe`` cycles before ``apb_pready``
rises. Only a pair
dropped for lack of room sets OVERFLOW. Pairs dropped while the core is not
ready are counted in DROPS alone. Writing 1 to an OVERFLOW bit clears that
channel's flag and its drop count, through a handshake into the front-end
domain. The bit and the count read 0 from the end of the write until a
snapshot taken after the clear arrives. With no clear in flight, the front end
takes the clear at the fourth ``clk_fe`` edge after the edge at which
``apb_pready`` of the write rises (one edge before E). A pair whose first
sample is taken at the third such edge or later is counted and can set the
flag again, and the pairs before it are cleared. A clear written while another
is in flight is sent when that one has been taken and a snapshot that shows it
has arrived.

``clk_apb`` may be stopped low between transfers. The other domains keep
running, handshakes wait, and the APB side continues when the clock returns.
``rst_apb_n`` asserted while ``clk_apb`` is stopped acts at once, and the APB
domain leaves it at the second ``clk_apb`` edge after the clock returns.
``clk_apb`` must run while ``rst_core_n`` or ``rst_fe_n`` is asserted, because
the APB ends of their handshakes are cleared at a ``clk_apb`` edge. With the
clock stopped they would keep their old toggles, so after the reset the core
could repeat the last core-register access and the front end the last
OVERFLOW clear. The core waits for its configuration copy after a core reset,
so it does not become ready while ``clk_apb`` is stopped.

STATUS differs between the revisions. In the base revision it is read-only
and a write ends with ``apb_pslverr``. In the ECO revision bit 2 + c holds the
sticky subtraction bit of channel c (see the Damson-EQ specification, section
ECO revisions), and a write to STATUS is a core-domain access like a read. A 1
in bit 2 + c clears the bit of channel c, and every other bit of the write is
ignored. A served STATUS write returns in ``apb_prdata`` the STATUS value from
before its clear, which APB3 leaves undefined for a write. The write waits for
the core's acknowledge, so the clear has taken effect when ``apb_pready``
rises and a read that follows returns the state after it. While the core is
not ready the write ends with ``apb_pslverr`` and clears nothing.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - window write and a pass of the same channel
     - the write waits for a window slot that no lane write-back of that
       channel can meet, and a pass that read a first tap for its products
       before the write skips its update of that tap at or after the write, so
       the pass before it writes back first and the pass after it reads the new
       word
   * - window read of a tap that is adapting
     - the value as stored after the last write-back
   * - window access while the core is not ready
     - completes with ``apb_pslverr`` = 1
   * - configuration write during a copy
     - the copy in flight completes, then the newest values are sent
   * - OVERFLOW clear and a new overflow
     - order is free; the flag can be set again at once
   * - ``rst_apb_n`` or ``rst_fe_n`` while an OVERFLOW clear waits or is in
       flight
     - an APB reset cancels the clear unless the front end takes it at the
       first ``clk_fe`` edge after the reset asserts or earlier (the second
       if the reset meets that edge's setup and hold window), and a
       front-end reset cancels it and clears the flags and counts itself.
       OVERFLOW and DROPS then show the front end's flags and counts again
   * - both channels with a pair at one grid position
     - the channel that did not run last goes first
   * - core reset during an access to a core register
     - the access ends with ``apb_pslverr`` = 1 if ``rst_core_n`` asserts
       before the ``clk_apb`` edge that precedes the one at which
       ``apb_pready`` would rise. A reset that asserts later (in the last
       ``clk_apb`` cycle, or within the setup and hold window of the edge
       before it) lets the access complete with OKAY and its read data.
       Every core-register access whose ``apb_pready`` rises at the second
       ``clk_apb`` edge after the assertion or later (the third within the
       window), until READY is 1 again, ends with ``apb_pslverr`` = 1
   * - STATUS clear while the channel's detect flag is 1 (ECO revision)
     - the bit stays 1, because a set and a clear at the same ``clk_core`` edge
       leave it set
   * - STATUS clear and the detect flag rising (ECO revision)
     - order is free; a flag that is 1 at or after the edge at which the clear
       reaches the core sets the bit again

First accepted transfer after each reset
----------------------------------------

.. list-table::
   :header-rows: 1

   * - reset
     - first accepted transfer after the reset ends
   * - ``rst_core_n``
     - Samples are accepted from the first pair whose first sample arrives
       after READY has reached ``clk_fe``, two ``clk_fe`` edges after the sweep
       ends. APB-domain registers accept transfers at once, and core-domain
       registers once READY is 1, within 263 ``clk_core`` and 7 ``clk_apb``
       cycles of the release.
   * - ``rst_fe_n``
     - The first sample at the third ``clk_fe`` edge after the release is
       accepted as phase 0. APB and core are unaffected.
   * - ``rst_apb_n``
     - A transfer that starts at the third ``clk_apb`` edge after the release
       is accepted. Samples are unaffected. The core runs with the reset
       configuration (both channels disabled) until it is written again.
       READY passes its own two-stage synchronizer after the slave leaves
       reset, so a core-domain register access that starts at the third edge
       ends with ``apb_pslverr``, and one that starts at the fourth edge is
       served.
