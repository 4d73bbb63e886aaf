Damson-EQ test plan
===================

The top-level testbench drives ``damson_eq`` at its ports only and checks it
against the reference model. Each run reads a case that the model's generator
writes to ``tests/cases/``, compares every decision (channel, index and both
soft values) with the expected stream bit for bit, and ends with BENCH PASS or
BENCH FAIL. The runs are built with Verilator and must take under 40 s
together. The sign-off command repeats them on the synthesized and final
netlists.

Bench runs
----------

Section names refer to the Damson-EQ specification and the Damson-EQ
interface.

.. list-table::
   :header-rows: 1
   :widths: 10 36 16 16 22

   * - run
     - what it checks
     - specification
     - interface
     - limit or bound
   * - workload
     - Both channels stream at the line rate through different multipath
       channels with noise, with arrivals that fall at every phase of the pass
       grid. The sample rate then rises to the scheduled capacity, and the run
       prints ``FIGURE channel_msym_per_s``. It gives the activity for the
       power analysis.
     - Filters, Sums, Adaptation, Schedule, Decision stream
     - Ports
     - every decision equals the model, and one channel reaches at least
       5.36 Msym/s (7.0 planned)
   * - cw
     - A CW interferer is added to channel 0 only. The detect flag of
       channel 0 must set and that of channel 1 must stay clear, read in
       STATUS and seen in the decisions.
     - Adaptation, Detect flag, Sums
     - Registers
     - every decision equals the model, and the slicer error power after the
       flag sets stays below the bound stated with the case
   * - idle
     - Channel 0 streams while channel 1 is idle, then the reverse. A channel
       is then disabled in mid-traffic and enabled again. The case has its own
       step shift for each filter, ALPHA 1 and gains near the power ratio, so
       the detect flag changes often.
     - Schedule, Adaptation
     - Ports, Registers
     - every decision equals the model, the idle or disabled channel gives no
       decision, and the pairs of a disabled channel are discarded
   * - reset_core
     - ``rst_core_n`` is held for its minimum length in mid-traffic, timed to
       drop an odd number of samples and to fall during a pending read of a
       core-domain register, after odd and even numbers of configuration
       writes. An access follows in the first cycle after the reset ends.
       Before the traffic, two core resets assert 3 ns before a ``clk_fe``
       edge, once at the edge that takes a pair's first sample on both
       channels and once at the edge after it, and an OVERFLOW clear follows.
     - Resets, Initialization sweep
     - APB transfers, First accepted transfer after each reset
     - the pending access ends with ``apb_pslverr`` = 1 within 8 ``clk_apb``
       cycles, the drops are counted, and decisions after the sweep equal the
       model with ``dec_index`` from 0. DROPS rises by 1 on each channel for
       the first sample taken at the first edge after the assertion and by 0
       for the one taken at the edge before
   * - reset_fe
     - ``rst_fe_n`` is held for its minimum length in mid-traffic, with
       samples offered from the first ``clk_fe`` edge after release. Then a
       burst of eight pairs is decided every 20 core cycles, and a flush is
       asserted at each of 20 core-cycle offsets around a pass decision and
       the grid position after it, three times each at other points within
       the cycle (60 trials, which must meet every 1 ns of the ``clk_fe``
       period). A core reset and a flush follow together at 36 pairs of
       offsets, in either order.
     - Resets
     - Registers, First accepted transfer after each reset
     - no decision comes from words stored before the reset, the sample at
       the third ``clk_fe`` edge is phase 0, OVERFLOW and DROPS read 0, and
       the APB side is unaffected. In the trials exactly the passes decided
       before the flush, whose decisions left before any core reset, give
       decisions, each pair in order and in its phase.
   * - reset_apb
     - ``rst_apb_n`` is held for its minimum length in mid-traffic, after odd
       and even numbers of configuration writes, with a transfer started at
       the third ``clk_apb`` edge after release.
     - Resets
     - Registers, First accepted transfer after each reset
     - every register reads its reset value, and the core runs with the reset
       configuration and takes no transfer that was never sent
   * - reset_all
     - All three resets are applied at their minimum lengths, together and in
       random orders, from a random state of traffic and registers. Their
       assertion is stepped through each cycle of every transfer between
       clocks (configuration copy, status snapshot, overflow clear, tap
       window, buffer pointers).
     - Resets
     - First accepted transfer after each reset
     - after each release the block behaves as after power-up, and every
       decision equals the model
   * - overflow
     - Sample bursts overrun channel 0's buffer while channel 1 streams
       within capacity. Channel 0 carries a sample pattern that the bench
       reads back from the decisions with adaptation off. Two OVERFLOW
       clears are written back to back. A front-end reset then follows while
       the core is in reset, and pairs arrive from the third ``clk_fe`` edge
       after it. With the core held in reset, six clears are written while
       pairs are dropped at the full rate, then 65,546 pairs are dropped on
       each channel. A clear of channel 0 then waits behind one of channel 1
       while ``clk_apb`` is stopped and ``rst_apb_n`` is applied, once with
       ``test_mode`` at 0 and once at 1.
     - Resets
     - Registers, Where requests meet
     - the flag is set by the overrun, DROPS equals the pairs lost, channel 0
       keeps its pair order and pairing, channel 1 equals the model, both
       clears take effect, and DROPS counts every pair after the front-end
       reset. After each timed clear DROPS holds the pairs whose first sample
       was taken from the third ``clk_fe`` edge after ``apb_pready`` rose
       (fourth where the synchronizer is late), both counts stop at 0xFFFF,
       and the cancelled clear leaves channel 0 at 0xFFFF
   * - window
     - Lane taps and the combiner's first taps are read and written through
       the tap window while both channels stream, then with one channel idle
       and requests placed in every cycle after a pass ends, and once while
       the core is not ready. Channel 0 then adapts (CTRL 0x0000_0131, STEP
       0x0005_0CC0, DETECT 0x0000_FF00) on one pair at a time, and a
       WIN_CMD write to the DFE first tap, the predictor first tap and
       lane 0's DFE tap 1 begins its access phase in each core cycle from 14
       before to 24 after the start of the pair's pass. Channel 1 then adapts
       alone (CTRL 0x0000_0232), and writes to its DFE and predictor first
       taps (WIN_ADDR 0x170 and 0x171) begin in each cycle from 10 before to
       8 after the start of its pass.
     - APB tap window, Adaptation
     - Registers, Where requests meet
     - read words equal the model's stored coefficients, a written lane tap is
       read by the next pass and a written first tap takes effect from symbol
       n+2, each request is served within 20 core cycles while the core is
       ready, and an access while it is not ready ends with ``apb_pslverr`` = 1.
       Once the channel is idle, a tap written from cycle -3 of the pass on
       reads exactly the written word, and one written earlier reads it or
       the word with one update of the pass added
   * - regs
     - Every register is read after reset, written and read back; the ID
       read expects the revision's own value (0xDA5E_0104, 0204 or 0304). The run
       also covers unmapped addresses, writes to read-only registers, the
       reserved STATUS bits and a configuration write while a copy is in
       flight. Both channels then get a pair at one grid position after one
       of them ran alone, in four rounds. A core reset alone follows a write
       of MAIN_TAP 7. WIN_CMD is read after a read of ID and written with
       neither and both command bits. ENABLE of channel 0 is then written in
       eight trials while its buffer is full. Last, both channels stream a
       constant sample and adapt while STEP is written four times with new
       FFE, DFE and predictor shifts, each write timed so that the copy
       reaches the core in cycle 1, 4 or 7 of a pass, and every lane tap and
       first tap of both channels is read through the window.
     - Schedule, Initialization sweep, Adaptation
     - APB transfers, Registers, Where requests meet
     - ``apb_pready`` rises in the cycle after the access phase for APB-domain
       registers, an erroring access sets ``apb_pslverr``, changes nothing and
       reads 0, the newest configuration is in force after the copy, the
       channel that did not run last goes first, and the sweep after the core
       reset puts 1.0 on FFE tap 7 and 0 on tap 5. A WIN_CMD read returns 0
       after one wait state, commands 0 and 3 change nothing, and the first
       pass after ENABLE is decided at the first grid position from the 12th
       ``clk_core`` edge after the write completes (13th where late), with
       writes that complete in each of the ten cycles of a grid interval.
       Every tap word equals its sweep value moved once per pass by the
       step in force for that update, which is the step of the pass's grid
       interval for a lane tap and the step at cycle 20 of the pass for a
       first tap. New steps are in force from the grid interval after the
       one in which the copy arrives.
   * - window_live
     - Channel 0 streams a pattern with adaptation off while its lane taps,
       first taps and main tap are read and written through the window, and
       channel 1 streams the workload. Channel 0 then streams a constant
       sample while its adaptation enable is switched on and off in four
       rounds at random times.
     - APB tap window, Adaptation
     - Registers, Where requests meet
     - every decision shows the tap in force, every read word equals the
       written one, and after each round every FFE and DFE tap of channel 0
       holds the same whole number of updates, since the enables change only
       at grid positions
   * - impulse
     - Base revision: bursts of impulse noise hit channel 0. The case has the
       step shifts and ALPHA of the idle case, with other gains. ECO
       revision: channel 1 takes the same bursts at a fifth of the rate,
       while channel 0 carries crafted errors of 6143 and 6144 in I and Q and
       of -6144 and -6145 in both, a noise burst, back-to-back impulses, one
       impulse with its adaptation enable off, and one before front-end, APB
       and core resets. A last impulse comes with the enable on, which is
       switched off and on again inside the freeze. Channel 0 stops at set
       decisions, and the bench reads every tap through the window, writes
       two predictor words inside a freeze and checks that the base revision
       would have moved the predictor words that the freeze holds.
     - Adaptation, Impulse freeze
     - Ports, Registers
     - every decision and every tap read equals the model of the revision
       under test

The step check of the regs run feeds 83 to channel 0 and -77 to channel 1,
on I and Q, for 64 passes each. With only the main tap at 1.0, no word moves
by 2^15 in that time, half a step of the multiplier coefficient, so the
coefficients that the multipliers see keep their sweep values. Every operand and error
sign then stays the same, and each pass moves a tap by one amount shifted by
its step. The bench logs the start of every pass from its decision and sums
these amounts, and it checks every decision against the constant soft value.
The 4th ``clk_core`` edge after each write falls in cycle 1, 4 or 7 of a pass
and the 5th in the same grid interval, so the synchronizer's extra edge does
not change which interval takes the new steps. A step that changed within a
pass would give the taps of that pass's later slots the new shift one pass
early, and the sum would not match them.

The first-tap sweep of the window run places each write by the clock edges
that it predicts and takes the cycle from the pass's decision afterwards. A
write whose access phase begins in cycle -3 reaches the APB slave's registers
at the next ``clk_apb`` edge, after edge -1, which loads the address of the
window slot at edge 0. It therefore waits for the slot at edge 20, after the
pass's first-tap updates at edges 22 and 23 in the order that the interface
gives. An earlier write can take the slot at edge 0, and the pass then reads
it and adds its update, which is one step's multiple of the operand within
the operand's range. The pair's second sample is taken 1 or 2 cycles after a
grid position, since the edges of ``clk_fe`` and ``clk_core`` repeat their
relation every 50 ns and one phase alone misses some cycles. With the skip
removed from channel 1's DFE first tap, the writes from cycle -8 to 6 end
with the pass's update added, so these writes reach the slot at edge 20.
Channel 1's sweep covers them, with two cycles before and after (cycles -10
to 8), to keep the run short.

ECO revision
------------

The ECO revision's testbench is the base testbench with the patches in
``eco/`` applied. The sign-off command takes at most twelve runs, so the
checks of the sticky subtraction bits (ECO 2) extend existing runs rather
than add new ones.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - run
     - what it adds for ECO 2
     - limit or bound
   * - regs
     - STATUS reads 0 after reset, a write before the core is ready ends with
       ``apb_pslverr``, and a write of all ones completes and changes nothing
       with both flags clear
     - STATUS is no longer among the read-only registers
   * - cw
     - STATUS is read every 40 ``clk_apb`` cycles while the flag of channel 0
       sets. After the stream, with the flag still on, channel 0 and then
       both channels are cleared. Then, after a core and a front-end reset,
       with adaptation off and channel 1 disabled, DETECT gains of 0 and 255
       make each pass of channel 0 set or clear its flag. One pair is fed at
       a time. STATUS reads are swept across the rise of the flag and STATUS
       clears of channel 0 across its fall, in steps of one core edge from
       the pass's decision, until every offset within two of the change has
       been met twice.
     - the bit of channel 0 is 0 in every read that ends before the decision
       ahead of the first flagged symbol and 1 in every read that starts after
       the first flagged decision, it is 1 whenever the flag reads 1, channel
       1's bit and bits 31:4 stay 0, and STATUS reads 0x5 after each clear.
       In the sweeps a read returns bit 2 equal to bit 0 (the OR with the
       flag), a clear returns the STATUS value before it with bit 2 set, and
       after the fall bit 2 is 1 exactly when the clear met the flag at 1
       (set over clear)
   * - idle
     - The stream stops where the flag is off after earlier flagged symbols,
       the bit is cleared, and the next two pairs arrive back to back, so the
       flag is on for exactly one symbol (symbol 13 of the case). The bit is
       cleared again and, with no access in between, the next two pairs give
       a second one-symbol on-time (symbol 15).
     - the bit reads 1 before the first clear and 0 after it, the two passes
       are one symbol (20 core cycles) apart, the bit reads 1 after each
       one-symbol on-time and 0 after the last clear
   * - reset_core, reset_fe, reset_apb
     - After the run, a core reset gives the taps their swept values, and with
       adaptation off the flags follow DETECT (gains 0 set them, gains 255
       clear them) while noise streams on both channels. With both bits set
       and both flags clear, the run's own reset is held for 80 ns in
       mid-traffic, with a STATUS access in the first cycle after it.
     - core reset: the write ends with ``apb_pslverr`` and STATUS reads 0 once
       ready; front-end reset: the read returns 0xC and clears then act per
       channel; APB reset: a read that starts at the third ``clk_apb`` edge
       ends with ``apb_pslverr`` and the next returns 0, and with both flags
       on and the streams stopped, a read that starts at the fourth edge
       returns 0xF
   * - reset_all
     - All three resets are applied at each of 20 core-cycle offsets of a
       STATUS clear, from flags and bits in a random state.
     - the configuration returns to reset values and STATUS reads 0 after the
       core is ready

The sweeps of the cw run reach the two properties that a stream alone does
not: a set and a clear at the same core edge, seen at the last edge of an
on-time through the value that the clear returns, and a read in the first core
cycle after the flag rises, where only the OR with the flag makes the bit
read 1. That an access met the changing edge itself rests on the interface's
rule that a synchronizer adds at most one edge. While the flag stays on, a set
and a clear at one edge still cannot be told from a set one edge later.

Mutants
-------

The sign-off run draws mutants from the RTL as Yosys reads it. Each survivor
gets a better test where the documents define what it changes at the ports.
These survive because no port shows their change:

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - mutant
     - change and why no port shows it
     - proof
   * - 93
     - The term ``core_hit | win_reg_hit`` of the APB end's stall inverted.
       The stall acts only at an access that starts while a core access is
       still outstanding with the core ready, and an access starts only
       after the last one completed on its acknowledge or ended with the
       core's reset, which clears both toggles.
     - undecided (the prover gave no result)
   * - 96
     - Lane 1's ``second_first`` held at 1 in the clear of ``acc_y_i``. The
       predictor slots run first in each pass, so ``acc_y_i`` is already 0
       when the held term clears it.
     - undecided (bounded check, no failure in 7 frames); set aside by rule
       in some draws
   * - 107
     - The relay register of lane 3's error signs is not reset. The relayed
       and the stored signs are both 0 after a reset, so the spurious relay
       writes 0 over 0.
     - undecided (bounded check, no failure in 7 frames)

The bounded checks of mutants 96 and 107 are the sign-off command's own
proof in the release run of run r16, which found no failing output in 7
frames and stopped at its frame limit.

Mutant 8 holds the reset bypass of the ``clk_fe`` copy of the core reset on,
so the write side follows ``rst_core_n`` at once instead of at the first
``clk_fe`` edge after the assertion and two edges after the release. The early
release shows at no port, because the core is then still in reset or sweeping
and the write side drops and counts every pair either way. The early
assertion flushes the write side before the edge that admits a first sample
taken at the edge before, so that sample is dropped and counted instead of
written and lost with the flush. The second edge trial of the reset_core run
catches it on every seed from 1 to 7, with ``BENCH FAIL drops of a pair whose
first sample is taken at clk_fe edge 0 of a core reset: 0x024 reads 00020002,
expected 00010001``. It was run with the sign-off command's own mutated
netlist and this bench, and the run passes on the RTL. The mutants of the ECO
revisions' draws were not run again with it.

Mutant numbers follow the function run's current draw, which gives 8, 96
and 107 the numbers of the draw on the RTL with the relay stage (run r13);
before r13 the change of 107 was drawn as 108. The function run at commit
bc7de53 (``signoff run --only lock,design,bench,coverage,mutants``) caught
30 of 30 in the whole draw and 18 of 20 in the control draw, with survivors
93 and 107, set mutant 96 aside by rule and redrew it. The base revision's
whole runs of runs r27 (commit cd7c806) and r29 (commits f8ff871 and
f75d247) caught 30 of 30 and 17 of 20, with survivors 93, 96 and 107; their
draws did not set 96 aside. The base revision's sign-off run of run r31
(``make signoff`` of commit 014428b, the same layout as r29) set 96 aside by
rule and redrew it, and caught 30 of 30 and 18 of 20, with survivors 93 and
107.

The ECO revisions draw from their patched RTL. In run r18, with the ID
register's revision field in both patches, the survivors were 8, 24 (the
waiting OVERFLOW clear without reset), 93 and 107 in ``eco2`` and 8, 25 and
107 in ``eco`` (mutant 25 of the ``eco`` draw is mutant 24's change). Mutant 93 of the ``eco2`` draw inverts the term
``core_hit | win_reg_hit`` of the APB end's stall, the change named above:
the stall acts only at an access that starts while a core access is still
outstanding with the core ready, and an access starts only after the last
one completed on its acknowledge or ended with the core's reset. A probe in
a scratch copy of the ECO revision's RTL, a ``$fatal`` at any ``clk_apb``
edge with an access starting in that state, passed all 17 bench runs; the
same probe on every access start failed them, so the probe was live. That
shows only that the bench never reaches the state. The release run of
``eco2`` at commit 9982e9c (run r18) then proved the mutant equivalent with
the sign-off command's own proof; the whole run before it had left it a
survivor.

In the current draw, mutant 24 holds ``window_newer`` of channel 1's DFE
first tap at 0, so that tap's pass applies its update after a window write
that came between the product read and the update. The channel 1 part of the
window run's first-tap sweep catches it (12 of 19 writes end with the update
added). Mutant 25 leaves the waiting OVERFLOW clear of the APB end without
reset. With ``test_mode`` at 0 no port shows it, because every reset of that
end lasts at least the two ``clk_apb`` edges of its synchronizer's release,
even with ``clk_apb`` stopped during the reset, and on those edges the
waiting clear is sent into a handshake that is itself held in reset. With
``test_mode`` at 1 the reset port acts directly, a reset applied while
``clk_apb`` is stopped contains no ``clk_apb`` edge, and the overflow run's
second cancelled clear catches it (DROPS of channel 0 reads 0). Both were run
with the sign-off command's own mutated netlist and this bench.

Mutants 100, 109 and 110 are caught by the regs and overflow runs since the
interface states what a WIN_CMD read returns and when a configuration copy and
an OVERFLOW clear take effect. Before the sign-off run, each of them, a
waiting clear held through a reset, a read side cleared by the flush, a
pair-ready flag held through the flush and a decision that still sees a pair
for one cycle after a flush were planted by hand in a copy of the RTL, and
each failed its run. The last one passed the rest of reset_fe and failed only
the race trials, at a flush one cycle before the decision edge.

Mutant 113 of the ECO revision's draw in the release run of r16 holds the
grid condition at 1 for the sequencer's DFE step register alone, so the DFE
step follows the core's configuration copy at every ``clk_core`` edge
instead of at grid positions. The step check of the regs run catches it.
Planted by hand in copies of the base and the ECO RTL, it failed the regs
run and no other, with ``BENCH FAIL step timing: channel 0 target 0 slot 3
reads ffffdc80 00000000, the steps in force give ffffdd00 0`` on the base
(lane 0, DFE tap 3, one update with the new shift a pass early) and the same
line with ffffdd00 read and ffffdd80 expected on the ECO revision. The same
change in the FFE and the predictor step registers failed the regs run on
the base at lane 0 slots 6 and 2. The release runs of both ECO revisions on
run r16's layouts at commit 2f67e84, with this bench, drew it again as
mutant 113 and the regs run caught it. The draws of the mutants check alone
stop at mutant 112 in both revisions, which inverts the grid phase term of
the same register and is caught by the regs run.

Own checks
----------

These scripts stand beside the sign-off command and cover what it does not
measure. Each fails when its input is missing or a line cannot be read, and
each is shown to fail once on a damaged input before it is relied on.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - check
     - what it holds
   * - scan shift simulation
     - A pattern shifted through each of the eight chains of the final netlist
       comes out unchanged after exactly the chain's length.
   * - four-state reset check
     - In Icarus, from an unknown start, no control output is unknown after
       each reset ends.
   * - reset race simulation
     - In Icarus, with one register's clear arriving 0.3 ns after the others',
       a reset asserted at every offset of a sweep around a receiving edge
       leaves one of the outcomes that the specification and the interface
       allow, in each case of section Reset races.
   * - floorplan and scan target check
     - The placed design and the flow settings hold 46% utilization, the
       1.3:1 outline, a keep-out clear of cells and wiring, pin sides, macro
       places and orientations, eight unmixed chains and the routing layers.
       On an ECO revision's final layout, every supply shape on Metal5 and
       every memory's origin and orientation equal the start layout's. On
       the base revision these two items print N/A.
   * - clock slew measurement
     - On the extracted wires of each corner, in both modes, every pin of
       each clock tree stays within its Liberty limit, and every register
       clock pin within 230, 150 and 150 ps at the slow, typical and fast
       corners.
   * - clock skew and insertion measurement
     - Insertion delay, skew and the memory clock lead by clock, and every
       port register within 0.5 ns of its clock's mean arrival. The spare
       sinks on the leaves are not counted by it yet.
   * - abstract check
     - The hand-off LEF has no pin or obstruction in the PLL keep-out,
       obstructions over the rest of the outline on Metal1 to Metal5 and
       TopMetal1, none on TopMetal2, pins on their layers, a gate area on
       every read input and a diffusion area on every output.
   * - timing view check
     - Every clock-to-output and clock-tree arc of the three Liberty views is
       faster at the fast corner than at typical, and at typical than at slow.
   * - line rate at every size (``make check-rate``)
     - For each LANES value that the specification offers, both channels
       stream two samples a symbol at 5.360537 Msym/s, spread evenly and out
       of phase, for 1.2 ms with every clock at its rated period. DROPS and
       OVERFLOW read 0, every pair given is decided, and no more than four
       pairs are undecided when the stream stops. The run then saturates both
       channels and prints the capacity of each with its margin over the line
       rate. The next size up must stop elaboration in Verilator and in
       Yosys's ``read_slang``.
   * - one ALPHA for each detect update (``make check-alpha``)
     - With LANES = 4 and channel 0 saturated, STEP writes change ALPHA (0 to
       5, 5 to 0, 0 to 3, 3 to 9 and 9 to 0) until each change has completed
       in each of the 20 core cycles between two passes of the channel. Inside
       the detect unit, Sr and Sp after every update of channel 0 must both
       equal the Detect flag formula, taken from their values before the
       update and that update's magnitudes, with the one ALPHA that the
       detect unit's input holds at cycle 19 of the pass.
   * - first-tap updates beside window accesses (``make check-window``)
     - For LANES = 3 and 4, each trial starts from reset with CTRL
       0x0005_0333, STEP 0x0005_0CC0 and a nonzero predictor first tap on
       channel 0, which then decides four pairs one at a time. With a fifth
       pair, a WIN_CMD write starts at each of 125 times in steps of 5 ns
       from 260 ns before to 360 ns after the pair, for a read of channel 0
       SLOT 0, a read of channel 0 SLOT 1 and a write of channel 1 SLOT 0
       (TARGET 7). Channel 1 gets no pair. The accesses are served in every
       window slot from about 40 cycles before the pass to 50 after it,
       except that a read of channel 0 waits out the slot of the grid
       interval after its pass. An access can only be served in a window
       slot, so for LANES = 3 it meets the predictor update (cycle 25) and
       never the DFE update (24), and for LANES = 4 neither (slots 19 and
       29, updates 21 and 22). Channel 0's two first-tap words, read over
       the window afterwards, must equal those of two runs without an
       access, in which the fifth pass moves both words. The script prints
       the trials that met each update cycle and fails if no LANES = 3 trial
       of an access kind met the predictor update.

The block is one flat level, so no timing check across a hierarchy is needed.

Reset races
-----------

Zero-delay simulation orders a reset against a clock edge, so it shows only
the clean outcomes of a race between an asynchronous reset and a register that
the reset does not clear. The reset race simulation (``make
check-reset-race``) runs the whole RTL in Icarus and makes one clear arrive
late: the outputs of one register keep their value for 0.3 ns after its clear
net falls, then take their reset value. Icarus merges a port with the net that
it connects, so the register's outputs are held rather than its clear pin
delayed. Each sweep places the reset assertion at 40 offsets from -0.975 to
0.975 ns around the race edge in steps of 0.05 ns, and at offsets from 1.5 ns
in steps of 1 ns over the rest of the receiving clock's period. Expected
outcomes follow the specification, section Resets, and the interface, section
Where requests meet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 40

   * - case
     - race
     - late clear
     - fails if
   * - a
     - ``rst_core_n`` near a ``clk_apb`` edge while a SYMBOLS read waits
       for the core
     - the APB end's core-ready synchronizer, or the request toggle
     - the read completes with ``apb_pslverr`` = 0 and data other than the
       SYMBOLS value before the reset
   * - b
     - ``rst_core_n`` near the ``clk_fe`` edge that takes the first sample of
       a pair on channel 0, after three pairs have passed
     - the front end's core-ready synchronizer, the read pointer
       synchronizer, or both
     - DROPS does not grow by one when the sample is not written (the write
       pointer does not move) or grows when it is written, or OVERFLOW is set
   * - c
     - ``rst_apb_n`` near the ``clk_fe`` edge at which the drop counters take
       an OVERFLOW clear of both channels, with the core in reset
     - the clear pulse of channel 0, or of channel 1
     - a channel's DROPS is neither cleared nor its count before the clear,
       or one channel takes the clear and the other does not
   * - d
     - ``rst_apb_n`` near a grid edge, and near the edge at which the detect
       smooths Sr and starts its gain product, with both channels running
     - ENABLE against ADAPT, PRED_ADAPT and the steps, and ALPHA against
       the gains
     - the sequencer's grid enables and steps, which the combiner's first-tap
       update also takes, or the ALPHA and gains at a detect update, mix
       configured and reset values
   * - e
     - ``rst_fe_n`` near the decision edge of a pair that waits on channel 0
       (design review finding R3-2)
     - the pair-ready flag
     - a pass is decided without its pop, or reads a pair other than its own,
       or SYMBOLS and ``dec_index`` do not follow the decisions
   * - f
     - ``rst_fe_n`` near the ``clk_fe`` edge that writes the first sample of
       a pair on channel 0 into slot 6 of the sample memory, after three
       pairs have passed
     - the sample register's valid bit, or the write pointer
     - any word of the sample memory other than slot 6 changes

An RTL simulation cannot split the bits of one register, so case c shows the
race as a clear that one channel takes and the other does not. Case e runs
only the late pair-ready flag, because a cleared flag stops the decision
whatever the read pointer holds. In case f any slot but the one that the
write pointer names may hold a stored pair, so the case reads the memory
model's words before the race edge and after the reset. In every case, at each
``clk_fe`` edge that writes a sample memory outside a flush, the memory's
address must equal the write pointer, or the case fails. The check fails on
any failing offset.
