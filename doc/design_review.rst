Damson-EQ design review
=======================

The architecture plan was checked against the requirements before design work
began, by working concrete cases through it and recomputing its budgets. Each
finding gives the case that failed, its severity, the change made to the plan
and the bench run or layout run that covers it. Bench runs are named as in the
Damson-EQ test plan, and layout runs by their records. Findings R2-1 to R2-4
come from a second reading of the plan, after the schedule, the resets and the
crossings had been written into the specification. Finding R3-1 comes from
sign-off run r08 on the routed layout, R3-2 from an analysis of the flush
and reset races at the pass decision in the RTL, R3-3 from a reset that
asserted close to a ``clk_apb`` edge during an APB access, and R3-4 to R3-8
from cases worked through the RTL against the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 34 14

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - The predictor adapted with the sign convention of the FFE. With one tap,
       a steady interferer (r = 1, w = 0, μ = 1/64) drove w down by 1/64 a
       symbol until the word saturated, and the detect flag never set.
     - high
     - The predictor adds its step, w ← w + μ·csgn(r − p)·conj(R), because its
       estimate is subtracted. The FFE and DFE subtract theirs. The
       specification gives both equations.
     - cw
   * - DR-2
     - The decision loop ran through the data bank. A decision left the slicer
       at cycle 18, was written at 20, read back as DFE tap 0 at 28 and reached
       the slicer input at 37, which is 19 cycles against the 10 allowed.
     - high
     - The first DFE tap and the first predictor tap of each channel are
       registers in the combiner, fed from the slicer's decision and residual
       registers. A decision reaches the slicer input adder in two register
       stages.
     - workload, cw
   * - DR-3
     - A tap window read on port A fell on the edge at which port B wrote back
       the running channel's tap of slot 6. The macro does not arbitrate, so the
       read data was undefined.
     - medium
     - Window accesses use port A only at the end of a grid interval whose
       pass belongs to the other channel or that has no pass. The port
       occupancy table in the specification gives the edge of every access.
     - window
   * - DR-4
     - Each lane had one error-sign register for both channels. At LANES = 4
       the other channel's error arrived in the cycle in which the last slot's
       update read the sign, with no slack. At LANES = 5 it arrived a cycle
       early and updated the wrong channel.
     - medium
     - Each lane keeps the error signs of both channels in separate registers,
       selected by the channel tag that travels with each slot.
     - workload, cw
   * - DR-5
     - The lane count was chosen by cell count nearest 31,000. Unit estimates
       of 22,100, 26,600 and 31,100 cells for three, four and five lanes chose
       five lanes and 17 memories, which the outline cannot hold.
     - high
     - LANES is chosen on standard-cell area plus memory area against that of
       31,000 cells and fourteen memories. This keeps four lanes unless the
       count is far off.
     - first synthesis
   * - DR-6
     - Lane pipelines were gated off whenever no pass ran. With one channel
       idle the gate closed at cycle 10 with slots 3 to 8 in flight, and the
       next pass read stale decisions and used the previous error.
     - high
     - Each pipeline stage is gated by a valid bit that travels with the data,
       so a pass always drains.
     - idle
   * - DR-7
     - Samples paired in arrival order. A core reset and its sweep dropped
       about 19 or 20 samples, which left the pairing to chance, and every later
       pair could straddle two symbols.
     - high
     - A pair-phase bit in the ``clk_fe`` domain counts every valid sample,
       dropped ones included, is reset only by ``rst_fe_n`` and is stored in
       the buffer word. Samples are dropped only in whole pairs.
     - reset_core, overflow
   * - DR-8
     - A core reset during a pending APB read held ``apb_pready`` low through
       the reset and the sweep, which stalled the bus. A front-end reset had no
       path to clear the core-side read pointer, so a read pointer of 37 against
       a cleared write pointer gave a fill of 475 words.
     - high
     - A core-ready level synchronized into ``clk_apb`` ends a pending
       core-domain access with ``apb_pslverr``. Each reset reaches every other
       domain that it must clear through a reset synchronizer of that domain.
     - reset_core, reset_fe, reset_apb, reset_all
   * - DR-9
     - After an APB reset alone the request toggle returned to 0 while the
       core's copy stayed at 1, so the core could take a transfer that was
       never sent. After a core reset alone the core ran on reset values while
       the registers read back the programmed ones.
     - medium
     - Both ends of every handshake are reset by either domain's reset. After
       any reset the whole configuration is sent again, so the core's
       configuration always equals the register file.
     - reset_core, reset_apb
   * - DR-10
     - The combiner's last stage added four lane sums, subtracted four
       predictor sums and rounded in one cycle. That is about 6.3 ns of logic
       at the slow corner against 5.8 ns available.
     - medium
     - The combiner has three stages, and no stage adds more than three
       operands.
     - first placement
   * - DR-11
     - The kit's fanout limit of 8 binds clock nets, so a stock tree fills its
       leaves. Each ECO adds about six flip-flops, and a ninth sink on a full
       leaf fails the fanout check while the tree must stay unchanged.
     - medium
     - The base tree uses at most 6 of 8 sinks on the leaves that feed the
       slicer, first-tap, adaptation-enable and APB status registers.
     - clock tree, sign-off of each ECO revision
   * - DR-12
     - A lane of 4,500 cells in a 703 x 205 um A channel (after 40 um halos)
       started at 56% and would reach about 65% after the tree and repair,
       while the B channels held under 10%. The cell area estimate of 0.5 mm²
       also left too little room for the plan's own flip-flops.
     - medium
     - The A channels are about 390 um high and the B channels about 130 um.
       The cell area estimate is 0.62 mm² and the core about 1,820 x 2,360 um,
       and both are recomputed from the first synthesis.
     - first placement, first global route
   * - DR-13
     - The plan took every memory input setup as negative, but the enables
       need 0.3 to 1.0 ns at the slow corner. The early memory clock shrinks to
       about 0.36 ns at the fast corner, which leaves memory input hold near
       zero there. A combinational APB path from input to output would need
       20 ns against 10 ns.
     - medium
     - The specification states the enable setup, and a few hold buffers are
       expected on memory inputs at the fast corner. The APB outputs come from
       flip-flops.
     - clock tree, sign-off
   * - R2-1
     - With passes free to start on any cycle, a channel's decision and
       residual write on data-bank port B could fall in any slot of the other
       channel's pass. At the line rate six of ten start offsets met that
       pass's own port B accesses, and with no stall a decision was lost or a
       tap was updated with a wrong operand.
     - high
     - Passes start only on a free-running grid of P cycles, so the decision
       and residual write always falls at edge 2 of a grid interval. The
       boundary operand reads on port B are removed, and each lane keeps the
       previous operands of its top taps in registers.
     - workload, idle
   * - R2-2
     - In an interval with no pass, a window access to the channel whose pass
       had just ended met that pass's write-backs, which run to edge 12. A
       write to the tap of slot 8 was replaced by the old value plus a step,
       and an access to the tap of slot 7 met its write-back on the same edge.
     - medium
     - A window access to channel c is made only at the end of a grid interval
       whose pass is not channel c's. Write-backs end at edge 12, before the
       next window edge.
     - window
   * - R2-3
     - A cleared pointer or toggle could cross ahead of the reset state that
       cleared it. A flushed buffer then looked non-empty for a core cycle
       and could start a pass on stale words, and an APB read could complete
       with stale data and no error.
     - medium
     - Each foreign reset reaches the receiving side through a reset
       synchronizer that asserts at the first receiving edge (finding R3-3).
       A cleared pointer or toggle needs two receiving edges to arrive, so the
       read side and both handshake ends are in reset first or at the same
       edge.
     - reset_fe, reset_all, sign-off
   * - R2-4
     - Drops are counted in ``clk_fe``, but the only crossing to the APB side
       was a plain synchronizer on the overflow flags. A one-cycle flag could
       fall between two ``clk_apb`` edges, a sticky one could not be cleared,
       and the drop counts crossed only from ``clk_core``, which never sees a
       drop.
     - medium
     - Sticky flags and drop counters stay in ``clk_fe``, reset only by
       ``rst_fe_n``. A toggle handshake carries snapshots to ``clk_apb``, and a
       second handshake carries the clear back.
     - overflow, reset_fe
   * - R3-1
     - Sign-off run r08 on the routed layout missed setup by 1.161 ns at the
       slow corner (207 of 15,870 endpoints). The data-bank capture register
       sits in the B channel, and in the same cycle its word went through the
       operand select to the multiplier operand and through the update shift
       to the delta registers, both in the A channel round the strip pair.
       Among the failing endpoints were the delta registers (from the slot
       information and from the previous-operand selects), the multiplier's
       first stage behind the operand register and the capture register
       itself.
     - high
     - A relay register (``relay_data``) on its own clock gate takes the
       capture register with no logic in front, and the operand select and
       the update shift read the relay. The data bank is read one cycle ahead
       (address at s - 1), so the operand still reaches the multiplier at
       s + 3 and the lane sums, slicer and decision loop keep their cycles.
       The pass decision moves to cycle -2. The data bank's port-A reads
       fall at edges 0 to 8 against port-B writes at edges 2, 4 and 5 of
       other words, so no read meets a write of its word.
     - workload, cw, idle, window_live; sign-off on the next layout
   * - R3-2
     - A flush asserts in the core domain asynchronously and clears the
       elastic buffer's read pointer and pair-ready flag. The sequencer's
       decision registers (pass valid, pop, symbol count) and the buffer's
       pair address sample that flag and pointer and are not cleared by the
       flush. A flush that asserts within the setup and hold window of a
       decision edge can start a pass without its pop, or with a pair address
       that mixes old and cleared bits, so a decision uses stale samples, and
       the symbol count can be left wrong until the next core reset.
       Zero-delay simulation orders the reset and the edge, so it shows only
       the two clean outcomes.
     - medium
     - The flush from ``rst_fe_n`` reaches the core domain through a reset
       synchronizer that asserts at a ``clk_core`` edge (finding R3-3). The
       read pointer and the pair-ready flag clear just after that edge, and
       the decision registers see them at the next one. A core reset clears
       the decision registers itself.
     - reset_fe (clean outcomes only)
   * - R3-3
     - A SYMBOLS read waits in the APB slave, and ``rst_core_n`` asserts 0.05
       to 0.25 ns before a ``clk_apb`` edge. The reset reaches the request
       toggle 0.3 ns before the core-ready synchronizer, so the slave, which
       only ``rst_apb_n`` clears, sees the access end with core ready still 1
       and completes it with OKAY and data 0. The same race reached the
       drop counters and overflow flags through the front-end core-ready
       level and free space, the overflow counter through the clear pulse, the
       sequencer, detect and combiner through the configuration copy, and the
       pass decision through the flush of R3-2. Words held for a handshake were
       cleared by the sending side's own reset while the receiving side could
       capture them, and the core end read the window address and data
       registers, which ``rst_apb_n`` clears, at its capture.
     - high
     - A foreign reset synchronizer clears only its first stage
       asynchronously, so its output asserts just after the first receiving
       edge after the reset asserts and releases two edges after it ends. A
       value that the sending domain's own reset clears crosses through a
       two-stage synchronizer, so it changes the receiving side's logic no
       earlier than just after the second receiving edge, and by then the
       foreign reset has asserted. Registers that it does not clear see all
       the cleared values at one edge. Held words (configuration, request,
       response, status and clear) are cleared only by the receiving domain's
       reset as seen on the sending side, and the core end reads request
       words held at the APB end. A held word can still load at the edge at
       which its own side's reset asserts, but the toggle that lets the other
       side capture it arrives no earlier than that side's reset.
     - reset_core, reset_fe, reset_apb, reset_all (clean outcomes only),
       crossings
   * - R3-4
     - A window write to a first tap (SLOT 0 or 1) of channel 0 is granted
       at the slot at edge 20, after the pass of channel 0 that started at
       cycle 0 read that word for its products. The combiner writes W at edge
       20, and the pass's first-tap update reads the word at cycle 20 (21 for
       the predictor tap) and writes W + d at edge 22 (23). With ADAPT on,
       19 of 39 SLOT 0 writes and 14 of 39 SLOT 1 writes swept across the
       pass ended as W + d. The window slot rule of R2-2 covers only the lane
       write-backs, which end at edge 12.
     - medium
     - The combiner keeps a flag for each channel and first tap, set by a
       window write and cleared when the channel's pass reads the word for
       its products. A pass skips its update of a flagged word, so the pass
       before the write writes back first and the written word stays. The
       slot wait is unchanged.
     - window
   * - R3-5
     - With ``LANES`` = 5 (P = 9) a channel's passes are K + 1 = 3 grid
       positions apart, 27 core cycles or 5.19 Msym/s, below the line rate
       of 5.36 Msym/s. Both channels at the line rate for 1.2 ms gave DROPS
       0x0053_0053 and OVERFLOW 0x3, and the loss grew with time. The
       throughput goal was measured at ``LANES`` = 4 only.
     - high
     - ``LANES`` = 5 stops elaboration, and the specification offers 3 and
       4. The line-rate check runs each offered size with both channels at
       the line rate and fails on a drop.
     - line_rate (own check)
   * - R3-6
     - The detect update read ALPHA at three cycles: the rounding half of Sp
       at cycle 19, its shift and the half of Sr at 20, and the shift of Sr
       at 21. A STEP write whose copy reached the core inside an update gave
       Sr and Sp different smoothing shifts, or a half of one value with the
       shift of another. With the write completing at each core cycle of a
       pass, 23 of 1,133 updates mixed two values.
     - medium
     - ALPHA is taken at cycle 19 and held for the whole update.
     - alpha_update (own check)
   * - R3-7
     - With ``LANES`` = 3 (P = 13) the predictor first-tap update of a pass
       that starts at cycle 0 falls at cycle 25, the last cycle of the grid
       interval 13 to 25, where a window access may be served. The four
       first-tap words loaded one shared next value, the window data whenever
       a window write was served, so the combiner dropped a first-tap update
       in any cycle with a window access of either channel or slot, read or
       write. With accesses started at 125 times around a pass, 36, 36 and 16
       trials of the three access kinds met that update and each lost it.
       With ``LANES`` = 4 the updates fall at cycles 21 and 22 and the window
       cycles at 9, 19 and 29.
     - medium
     - Each first-tap word takes the window data on its own window write and
       its update otherwise, so a read or a write of another word leaves the
       update in place. A window write to the word at its update edge still
       wins, as R3-4 gives.
     - window_update (own check)
   * - R3-8
     - ``rst_fe_n`` clears a buffer's write pointer at once, and the pointer
       gave the sample memory its write address. With the reset asserted
       inside the setup window of the ``clk_fe`` edge that writes a sample,
       and the sample register's valid bit cleared 0.3 ns after the pointer,
       the memory wrote the sample to slot 0, which can hold a stored pair,
       such as the pair of a pass decided just before the flush. The reset
       race simulation showed it at 6 of 48 offsets (-0.275 to -0.025 ns).
     - medium
     - The memory takes its write address from a copy of the write pointer
       that has no reset and takes the pointer's next value at every edge,
       so a write at the assertion edge lands in the slot that the pointer
       named. The first write after a flush comes two edges after it ends
       at the earliest, when the copy holds the cleared pointer.
     - reset race case f (own check)

Bench runs cannot observe the loop latency of DR-2 or the race of R2-3
directly. DR-2 shows in the decisions, which change when a first-tap product
arrives late, and R2-3 is held by the structure that the crossing check of the
sign-off run reads. The spine's routing capacity, about 750 usable vertical
tracks against 440 to 700 nets between a lane's A and B channels, was not
shown to fail and is checked at the first global route.
