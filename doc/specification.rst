Damson-EQ specification
=======================

Damson-EQ equalizes two J.83 Annex B 256-QAM downstream channels. Each
channel's T/2 samples enter an elastic buffer on the front-end clock. Four
complex multiply-accumulate lanes on the core clock run a 12-tap T/2
feed-forward filter (FFE), a 16-tap decision-feedback filter (DFE) and an
8-tap linear predictor for both channels, and adapt their taps by delayed
sign-error LMS. The first DFE tap and the first predictor tap of each channel
are held in the combiner. The combiner adds the lane sums, subtracts the
predicted interferer when the channel's detect flag is set, and feeds the
256-QAM slicer. Decisions leave as a valid stream with soft values. The
registers sit behind APB3 on their own clock.

The design is one flat level, ``damson_eq``. The lane count is the parameter
``LANES`` (3 or 4, default 4). ``LANES`` = 5 is refused at elaboration,
because its pass spacing (K = 2 in section Schedule) would run each channel at
5.19 Msym/s, below the line rate. Every figure below is for ``LANES`` = 4
unless stated otherwise.

Clocks and modes
----------------

.. table::

   ========== ============== ========= ===================================================
   clock      port           period    logic
   ========== ============== ========= ===================================================
   core       ``clk_core``   7.142 ns  sequencer, lanes, combiner, slicer, detect,
                                       elastic buffer read side, core half of the
                                       register handshakes
   front end  ``clk_fe``     10 ns     elastic buffer write side, drop counters
   APB        ``clk_apb``    20 ns     APB slave and register file
   ========== ============== ========= ===================================================

The three clocks are mutually asynchronous. Setup uncertainty is 3% of each
period (0.215, 0.3 and 0.6 ns) and hold uncertainty is 50 ps. Two modes are
timed: ``func`` with the periods above, and ``shift`` (``test_mode`` = 1,
``scan_en`` = 1) with every clock at 40 ns and 1.2 ns setup uncertainty.

Clock tree targets
~~~~~~~~~~~~~~~~~~

The clock trees are measured on the extracted layout in both modes at every
corner. A register's clock arrival is taken midway between its early and late
arrival, and the insertion delay of a clock is the mean of its registers'
arrivals.

.. table::

   ================================== ======== ======== ========
   figure                             slow     typical  fast
   ================================== ======== ======== ========
   slew at a register clock pin       230 ps   150 ps   150 ps
   slew at a buffer or gate pin       230 ps   150 ps   150 ps
   slew at a memory clock pin         Liberty  Liberty  Liberty
   port register from the mean        0.5 ns   0.5 ns   0.5 ns
   ================================== ======== ======== ========

The buffer, inverter and clock-gate pins of a tree, inputs and outputs, take
the register pins' bound, and the memory clock pins are held to their Liberty
``max_transition`` at that corner (476 ps at the typical corner). A clock-path
``set_max_transition`` in the constraints of a mode, where one is set, binds
every pin of the trees in that mode as well. A port register is one
that captures from a data input or launches to an output, and its clock
arrival must lie within 0.5 ns of the insertion delay of its clock. The
insertion delay and the spread of all register arrivals are reported but have
no limit of their own, because the port budgets count from the mean arrival
and the Liberty views carry the insertion delay to the chip.

The 150 ps bound at the typical corner is the sign-off limit, and the
slow-corner target is derived from it. For the tree's buffers
(``sg13g2_buf_4``, ``sg13g2_buf_8``, ``sg13g2_buf_16``) the Liberty rising
output transition at the slow corner is 1.53 to 1.55 times the typical one at
every load that gives 100 to 450 ps at typical, for input slews up to 174 ps.
Falling transitions grow by 1.6 but stay about 23% shorter than rising ones
at the same load, so the rising edge binds. A tree that meets 150 ps at
typical therefore reaches 150 x 1.54 = 231 ps at the slow corner, and the
target is 230 ps. It leaves out the 12% more wire capacitance of the slow
extraction, so it is slightly tighter than the typical bound. Fast-corner
transitions are 0.65 to 0.75 times the typical ones, and the typical bound is
kept there.

Number formats
--------------

All values are two's complement unless noted. ``sA.F`` is a signed value with
A integer bits and F fractional bits after the sign. Rounding is always to
nearest with ties toward plus infinity: ``round(v, s) = (v + 2^(s-1)) >>> s``
for a right shift by s, and ``round(v, 0) = v``. Saturation ``sat(v, w)``
clamps to the range of a w-bit signed value.

.. table::

   ======================== ====== ======= =====================================
   quantity                 width  format  note
   ======================== ====== ======= =====================================
   input sample (I, Q)      12     s5.6    ``fe_i*``, ``fe_q*``
   coefficient word         32     s1.30   memory word, I and Q in two banks
   multiplier coefficient   16     s1.14   ``sat(round(word, 16), 16)``
   MAC operand              12     s5.6    sample, decision or residual
   decision (per axis)      5      s4.0    odd value -15 to 15
   residual (stored)        11     s4.6    ``sat(round(r, 4), 11)`` from s.10
   lane sum                 20     s9.10   ``sat(round(acc, 10), 20)``
   slicer input z           16     s5.10   ``sat(y - p, 16)`` or ``sat(y, 16)``
   soft value               10     s4.5    ``sat(round(z, 5), 10)``
   ======================== ====== ======= =====================================

A decision operand enters the MAC as ``d << 6`` and a residual operand as the
stored 11-bit value sign-extended to 12 bits. The accumulator keeps every
product at full precision (20 fractional bits); the only requantization of a
lane's sum is the rounding to the lane sum.

Filters
-------

For channel c and its symbol n (counted from 0 after the channel's last core
reset):

* FFE: taps k = 0 to 11 with operand ``X_k[n] = x[2n + 1 - k]``, where
  ``x[2n]`` and ``x[2n+1]`` are the pair of samples of symbol n in arrival
  order. Samples before the first pair read as zero.
* DFE: taps k = 0 to 15 with operand ``d[n - 1 - k]`` (decisions before the
  first read as zero).
* predictor: taps k = 0 to 7 with operand ``r[n - 1 - k]`` (stored residuals;
  before the first read as zero).

Tap 0 of the DFE and of the predictor (lag 1) sit in the combiner. The lanes
hold FFE taps 0 to 11, DFE taps 1 to 15 and predictor taps 1 to 7.

Each lane l (0 to LANES-1) owns a contiguous range of each filter:

* FFE: ``floor(12 l / L)`` to ``floor(12 (l+1) / L) - 1``
* DFE: ``1 + floor(15 l / L)`` to ``floor(15 (l+1) / L)``
* predictor: ``1 + floor(7 l / L)`` to ``floor(7 (l+1) / L)``

.. table:: Tap-to-lane map, LANES = 4

   ===== ========= ========= =========== =====
   lane  FFE       DFE       predictor   taps
   ===== ========= ========= =========== =====
   0     0 to 2    1 to 3    1           7
   1     3 to 5    4 to 7    2 to 3      9
   2     6 to 8    8 to 11   4 to 5      9
   3     9 to 11   12 to 15  6 to 7      9
   ===== ========= ========= =========== =====

A pass has S tap slots, the largest tap count of any lane (9 for LANES = 4
and 12 for LANES = 3), and one window slot, so ``P = S + 1`` cycles (10, or
13 for LANES = 3). Within a lane, slots run in this order: predictor
taps descending, DFE taps descending, FFE taps descending, and the walk is
right-aligned so that every lane's last FFE tap falls in slot S-1. A lane with
fewer taps leaves its first slots empty (lane 0: slots 0 and 1 empty,
predictor 1 in slot 2, DFE 3, 2, 1 in slots 3 to 5, FFE 2, 1, 0 in slots 6 to
8).

Sums
~~~~

Each lane accumulates, at full precision, its FFE and DFE products into
``acc_y`` and its predictor products into ``acc_p``, and rounds each to a lane
sum (s9.10). Products are complex: ``(cI + j cQ)(xI + j xQ)``. The combiner
then forms, per channel and symbol:

* ``y = sum of lane y sums + round(b0 * (d[n-1] << 6), 10)``
* ``p = sum of lane p sums + round(w0 * r[n-1], 10)``

where b0 and w0 are the combiner's first taps as 16-bit multiplier
coefficients (the round applies to the product, which has 20 fractional
bits). y and p are kept at 24 bits (no saturation in range). Then:

* ``z = sat(y - p, 16)`` when the channel's detect flag is set, else
  ``sat(y, 16)``
* decision per axis: ``d = min(15, max(-15, 2 * (z >>> 11) + 1))``
* slicer error ``e = z - (d << 10)``
* residual ``r_full = y - (d << 10)`` and stored residual
  ``r = sat(round(r_full, 4), 11)``
* prediction error ``pe = r_full - p`` and its stored form
  ``pe_q = sat(round(pe, 4), 11)``
* soft values ``sat(round(z, 5), 10)``

The sign of a value is 1 when it is negative, and zero counts as positive.
``csgn(v) = sI + j sQ`` with ``sI, sQ`` = +1 or -1. The updates take the signs
of the full-precision e and pe, not of the stored ``pe_q``.

Adaptation
----------

The update is delayed by one symbol of the channel. In the pass of symbol n,
each lane tap is read, used for symbol n, and written back with the error of
symbol n-1 and the operand that the tap used for symbol n-1. The combiner's
first taps follow the same rule: the products for symbol n use b0 and w0 as
they stood before the error of symbol n-1 was applied. A coefficient used for
symbol n therefore contains the updates of errors up to symbol n-2.

With ``s = csgn(err)`` and operand ``X = XI + j XQ`` (12-bit integers):

* ``dI = sI * XI + sQ * XQ``
* ``dQ = sQ * XI - sI * XQ``

FFE and DFE (error e of symbol n-1, operand of symbol n-1):
``cI <- sat(cI - (dI << k), 32)``, ``cQ <- sat(cQ - (dQ << k), 32)``.

Predictor (error ``pe`` of symbol n-1, residual operand of symbol n-1):
``wI <- sat(wI + (dI << k), 32)``, ``wQ <- sat(wQ + (dQ << k), 32)``.

k is the filter's step shift from the STEP register (FFE, DFE or predictor).
With the operand in units of 2^-6 and the word in units of 2^-30, the step is
``mu = 2^(k - 24)``. Every step lies within the 16 guard bits, so the update
is exact up to saturation.

The combiner forms the first-tap products for symbol n+1 at the end of the
pass of symbol n (cycle 21), so a window write to a first tap between those
two passes takes effect from symbol n+2. A window write to a lane tap between
two passes is read by the next pass, which writes back the written value with
the pending update applied.

A lane update with the error of symbol n-1 is gated by the enables in force
during the pass of symbol n. A first-tap update with the error of symbol n
uses the enables in force at cycle 19 of that pass and the step shifts in
force at cycle 20. The sequencer changes both only at grid positions, and a
configuration that is written while the channel is idle applies to its next
pass in both places.

No update is applied for symbol 0 of a channel (there is no error yet), nor
while the channel's adaptation enable is 0. The predictor taps (in the lanes
and in the combiner) adapt only while both the adaptation enable and the
predictor adaptation enable of the channel are 1. A pass also skips its update
of a first tap that the window writes after the pass has read it for the
products and no later than the update (section APB tap window). A skipped
update leaves the word unchanged.

Detect flag
-----------

Per channel and symbol, with the 11-bit stored values:

* ``mr = |rI| + |rQ|`` and ``mp = |pe_qI| + |pe_qQ|``
* ``Sr <- Sr + round((mr << 8) - Sr, a)``, ``Sp`` likewise from mp, where a
  is the smoothing shift (ALPHA, 0 to 15) and Sr, Sp are unsigned 22-bit
  values (8 fractional bits) reset to 0
* the flag sets when ``16 Sr > on_gain * Sp`` and clears when
  ``16 Sr < off_gain * Sp`` (gains are u4.4)

The set and clear tests use Sr and Sp after this symbol's update. Both
updates of a symbol use one value of a, which is taken at the edge that ends
cycle 19 of the pass.

While the flag is 0 only the set test applies, and while it is 1 only the
clear test applies. Sr and Sp are updated on every symbol whatever the
adaptation enables. The flag takes effect for the channel's next symbol. Sr, Sp and the flag are
cleared by a core reset.

Decision stream
---------------

One decision leaves per symbol on ``dec_*`` with ``dec_valid`` high for one
``clk_core`` cycle. ``dec_index`` counts the channel's symbols from 0 after a
core reset and wraps at 16 bits. ``dec_soft_i``, ``dec_soft_q`` are the soft
values (s4.5).

Schedule
--------

Cycle t of a pass is counted from its start. "At cycle t" means that a
register holds the value during cycle t (it is loaded at edge t). A memory
whose address register holds a value at cycle t is accessed at edge t+1.

Passes start only on a free-running grid of P cycles, so that the port-B
slots of one pass never meet those of another. At each grid position the sequencer starts a pass
for a channel that has a complete sample pair waiting, is enabled and did not
run at any of the previous ``K = ceil(20 / P) - 1`` grid positions (K = 1 for
LANES = 3 and 4). If both qualify, the one that did not run last goes first.
Two passes of one channel are therefore at least 2P cycles (20) apart, and
never less than 20 cycles. Each channel reaches ``f_core / (2P)``, 7.0 Msym/s
with LANES = 4 and 5.38 Msym/s with LANES = 3. The pair of a disabled channel
is popped and discarded at a grid position without a pass.

A pair is waiting from the fourth ``clk_core`` edge after the ``clk_fe`` edge
that writes its second sample (the edge after the one that takes it), or the
fifth where the synchronizer is late.

.. table:: Pipeline of slot s (0 to S-1), LANES = 4

   ============= ==========================================================
   cycle         event
   ============= ==========================================================
   -2            pass decided at the grid position and the pair popped
   0             pass start
   s - 1         data-bank port-A address of slot s
   s             coefficient port-A address of slot s (I and Q bank)
   s + 1         data-bank DOUT captured next to the macro
   s + 2         coefficient DOUT captured next to the macro; data word in
                 the relay register
   s + 3         operands at the multiplier; updated coefficient at port B
   s + 4, s + 5  multiplier stages; coefficient written at edge s + 4
   s + 6         accumulation
   15            lane sums registered at the lane boundary
   16            sums of lane pairs
   17            y and p
   18            z
   19            decision and error registered in the slicer
   20            residual, prediction error, error signs and decision stream
   21            data-bank write of decision and residual (edge 22); first-tap
                 products registered, 2 cycles after the decision (limit 10)
   22, 23        first-tap words updated (DFE at 22, predictor at 23)
   22            error signs in every lane's per-channel register
   ============= ==========================================================

For LANES = 3 every event from cycle 15 on comes S - 9 = 3 cycles later.

A data word takes four cycles from its address register to the multiplier
operand (s - 1 to s + 3), and a coefficient word three (s to s + 3). The data
bank is read one cycle ahead because its B channel lies round a strip pair
from the A channel. The capture register drives only the relay register
(``relay_data``), so the wire round the strip pair has a cycle to itself, and
the operand select and the update's previous operand read the relay.

The decision loop closes in two register stages. The decision registered at
cycle 19 gives the first-tap products registered at 21, which are operands of
the y adder for the channel's next symbol, so a decision reaches the slicer
input path within 2 of the 10 cycles allowed. At the closest pass spacing
that symbol's y is formed at cycle 37 and its slicer input z at 38.

The sample pair is written to every data bank on port B at edges 4 and 5
(address and data at cycles 3 and 4). Lane 0 reads the newer sample of slot 7
at edge 7 and the newest of slot 8 at edge 8, after both writes.

.. table:: Port occupancy in one grid interval of P cycles (edges mod 10)

   ================== ========== ================================================
   bank, port         edges      access
   ================== ========== ================================================
   coefficient, A     1 to 9     read of slots 0 to 8
   coefficient, A     0          APB tap window (read or write)
   coefficient, B     4 to 12    write-back of slots 0 to 8 (wraps to 0 to 2)
   data, A            0 to 8     operand read of slots 0 to 8
   data, B            4, 5       write of the new sample pair
   data, B            2          write of the decision and residual of the
                                 pass two grid positions earlier
   elastic buffer, B  0, 1       read of the pair (both samples)
   ================== ========== ================================================

Port B of the coefficient banks is written at edges 4 to 12 of a pass, so the
write-backs of consecutive passes never overlap. Data bank port A never reads
a word in the cycle in which port B writes it: the newest samples are read
after their writes, and the decision and residual of symbol n are first read
by the pass of symbol n+2.

The previous operands that the update needs are kept in lane registers. During
the pass of symbol n the operand of tap k for symbol n-1 equals the operand of
tap k+2 (FFE) or k+1 (DFE, predictor) for symbol n, which the same lane read
earlier in the descending walk. For the lane's top FFE pair and its top DFE
and predictor tap, the lane keeps the operands of the previous pass of each
channel in registers. No data-bank read on port B is needed.

Each lane keeps the error signs of both channels (slicer error and prediction
error) in separate registers, selected by the channel tag of each slot.

Memory map of the lane banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* coefficient banks: address ``{channel, 3'b000, slot[3:0]}``; I bank and Q
  bank hold the I and Q words of the tap that the lane handles in that slot.
* data bank: samples at ``{channel, 1'b0, x_index[5:0]}`` (ring of 64), words
  ``{8'b0, I[11:0], Q[11:0]}``; decisions and residuals at
  ``{channel, 1'b1, n[5:0]}`` (ring of 64), words
  ``{dI[4:0], dQ[4:0], rI[10:0], rQ[10:0]}``.

Initialization sweep
~~~~~~~~~~~~~~~~~~~~

After a core reset, once the first configuration transfer has arrived, the
sequencer writes all 256 words of every lane bank on port B in 256 cycles.
Every word is 0 except the I word of the FFE main tap (CTRL.MAIN_TAP, default
5) of each channel, which is ``0x4000_0000`` (1.0). The combiner's first taps
reset to 0. The core is ready when the sweep ends.

APB tap window
~~~~~~~~~~~~~~

The window reads or writes one coefficient pair (I and Q word) of one tap on
port A at edge 0 of a grid interval, with its address at cycle 9 of the
previous interval. The combiner's first taps are reached through the same
window at the same edge. An access to channel c is served only at the end of
an interval whose pass is not channel c's (or that has no pass). It therefore
never meets a lane write-back of channel c, because the lane write-backs of a
pass end at edge 12, before the next interval's window edge (edge 20). A pass
of channel c that starts after a window write reads the written value. A
request waits for such a slot, at most 2P cycles while the core is ready.

The first taps of a pass are read for the products at edges 17 (DFE) and 18
(predictor) and updated at edges 22 and 23, so the window edge at 20 falls
between the two. A window write to a first tap that comes after the pass of
its channel has read that word for the products, and no later than the
pass's update of it, makes the pass skip that update. The word keeps the
written value, which is the outcome of the pass writing back first and the
window write following. A window read at edge 20 returns the first tap
without that pass's update.

A window read between passes returns lane words that hold the updates through
the error of symbol N-2 and first taps that hold those through N-1, where N is
the number of symbols that the channel has run. Lane words that no tap uses
(lane 0 slots 0 and 1, and slots S to 15) keep what the window wrote. Combiner
slots 2 to 15 read as 0 and ignore writes. MAIN_TAP is taken from the
configuration copy that arrives before the sweep, so a later change takes
effect at the next core reset. MAIN_TAP values above 11 select no tap (every
FFE word starts at 0). ALPHA = 0 applies the formula with a = 0, so Sr and Sp
follow the latest magnitude.

Resets
------

Each domain has an active-low reset port. In its own domain a reset asserts
asynchronously and is released through a two-stage synchronizer. Each reset
also reaches the other two domains through a reset synchronizer in each, whose
output stage has no reset. There it asserts at the first rising edge of the
receiving clock after the port asserts (the second if the assertion meets the
setup and hold window of the first), and releases two edges after the port is
released. The synchronizer's first stage holds even a short pulse until that
edge. Every register that a foreign reset clears therefore changes just after
an edge of its own clock, and the registers of that domain that it does not
clear see the cleared values together at the next edge. In ``test_mode`` every
reset synchronizer is bypassed.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - minimum length
   * - ``rst_core_n``
     - Core logic, both elastic buffers (pointers of both sides), both ends of
       the APB handshakes and the core configuration copy. A configuration
       transfer and the 256-cycle sweep follow.
     - 80 ns
   * - ``rst_fe_n``
     - Write side, pair phase, drop counters, sticky overflow flags, read
       pointers of both buffers and both ends of the front-end status
       handshakes.
     - 80 ns
   * - ``rst_apb_n``
     - APB slave and register file, both ends of every APB handshake and the
       core configuration copy, which returns to reset values. The core does
       not sweep again. In the ECO revision it also clears the sticky
       subtraction bits.
     - 80 ns

A reset must stay asserted until it has asserted in every domain that it
reaches, which takes at most two edges of the receiving clock (40 ns in
``clk_apb``), and it must cover the flip-flops' reset pulse width. Each
minimum length is therefore four cycles of ``clk_apb`` (80 ns), the slowest
clock that a reset reaches through a reset synchronizer. Every receiving clock
must run while a reset of another domain is asserted, because that reset acts
there only at an edge. While a domain is in reset or sweeping, its ports
accept nothing. Samples that arrive then are dropped in whole pairs and
counted. A sample is admitted at the ``clk_fe`` edge after the one that takes
it. A pair whose first sample is taken at the first ``clk_fe`` edge after
``rst_core_n`` asserts or later is therefore dropped and counted, while a
first sample taken at the edge before is still written and is lost uncounted
with the flush, together with its partner.

A word held for a handshake is cleared only by the receiving domain's reset as
seen in the sending domain, so the sending domain's own reset keeps it. The
core's response words are cleared only by ``rst_apb_n``, the configuration
hold and the request words of a core-register access only by ``rst_core_n``,
the front-end status snapshot only by ``rst_apb_n`` and the held OVERFLOW
clear bits only by ``rst_fe_n``. A core reset therefore keeps the response of
the last core-register access.

The pair phase bit counts every valid sample of a channel since
``rst_fe_n``, dropped ones included, and is stored with the sample. The first
sample of a pair (phase 0) is written only if the buffer has room for two
words and the core is ready. The second (phase 1) is written only if its
partner was written. Each buffer therefore holds whole pairs only, at most
128 of them (256 words).

A buffer's memory takes its write address from a copy of the write pointer
that has no reset and takes the pointer's next value at every ``clk_fe`` edge.
``rst_fe_n`` clears the pointer at once, but the address stays until the next
edge, so a sample written at the edge at which ``rst_fe_n`` asserts lands in
the slot that the pointer named, which holds no stored word, and no other word
of the memory changes. The first write after a flush comes at the second
``clk_fe`` edge after the flush ends at the earliest, and the copy holds the
cleared pointer by then.

The sequencer pops a pair on the same edge as it decides the pass (the edge
that begins cycle -2), and the buffer then reads that pair at edges 0 and 1
from an address that it holds from the decision on, whatever happens to its
pointers. A flush clears the read pointer and the pair-ready flag. A core
reset flushes at once and ends every pass in flight. A flush from
``rst_fe_n`` takes effect in the core domain at the first ``clk_core`` edge
after ``rst_fe_n`` asserts (the second if it meets that edge's setup and hold
window), and the decision registers see the cleared flag one edge later:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - flush takes effect
     - outcome
   * - before the edge that begins cycle -2 of a grid position
     - no pass is decided there, and no pair of a disabled channel is
       discarded
   * - at that edge or later (cycle -2 to the end of the read)
     - the pass decided there goes on and reads its own pair, and the cleared
       pointer does not move on the pop
   * - in the cycles between passes
     - no pass is decided until a pair written after the flush is stored

The words of a popped pair outlive its read, because the write side stays in
reset for at least the minimum length, far longer than the three cycles of
the read. A flush cannot end on the edge of a pop, since no pair is ready from
the edge at which it takes effect until a pair written after it arrives, and
both pointers start again from 0. Of the passes in flight at a reset, a
decision leaves only if its pass was decided no later than the edge at which
a flush from ``rst_fe_n`` took effect, and its ``dec_valid`` was sampled
before any core reset asserted. The pairs that were stored or in flight are
lost in whole pairs, and the pair phase is kept unless ``rst_fe_n`` asserted.

A cleared pointer or toggle never reaches the receiving logic ahead of the
reset that cleared it. It crosses through a two-stage synchronizer, so it
arrives no earlier than just after the second receiving edge after the reset
asserts, and by then the reset has asserted on the receiving side. A pass
therefore cannot start on a flushed buffer, and a handshake end in reset
neither requests nor acknowledges.

Outline
-------

The die is fixed. It is derived once from the planned size, the 45,825 logic
cells of 18.45 um² mean area that the first full synthesis and scan swap gave
(runs r01 and r08), and from the memory area, at 46% starting utilization and
a height-to-width ratio of 1.3:1, with margins of 25 sites and 3 rows. The
core is the die less margins of 16 sites and 2 rows, on the site and row
grids, so that the netlist, larger than planned, starts near 46%
utilization. The floorplan stage sets these figures and reports the
utilization that each netlist gives within them, so later runs and both ECO
revisions keep the same outline.

.. list-table::
   :header-rows: 1
   :widths: 55 20

   * - quantity
     - figure
   * - memory area, 14 x 702.83 x 136.97 um
     - 1.348 mm²
   * - planned standard-cell area, 45,825 x 18.45 um²
     - 0.845 mm²
   * - planned core area, (1.348 + 0.845) / 0.46
     - 4.77 mm²
   * - planned core width, square root of (area / 1.3), on the 0.48 um site grid
     - 1,915.20 um
   * - planned core height, 1.3 x width, on the 3.78 um row grid (659 rows)
     - 2,491.02 um
   * - die, the planned core with margins of 12.00 um and 11.34 um
     - 1,939.20 x 2,513.70 um (4.875 mm²)
   * - core margins to the die edge, 16 sites and 2 rows
     - 7.68 um and 7.56 um
   * - core, 4,008 sites by 661 rows, height to width 1.299
     - 1,923.84 x 2,498.58 um (4.807 mm²)

Port loads
----------

Each west input (``fe_valid``, ``fe_i0``, ``fe_q0``, ``fe_i1``, ``fe_q1`` and
``rst_fe_n``) drives one ``sg13g2_buf_4`` fixed beside its pin, and each
clock input one ``sg13g2_buf_16`` beside its pin that roots its tree. A west
input or a clock input must present at most 50 fF at the slow corner.

The bound follows from the front end's driver and the 4.0 ns input delay.
Sign-off drives every input from an ``sg13g2_buf_4``, and the front end's
output delay is stated at its pin into a small load. At the slow corner that
driver's rising delay grows by 1.27 ps per fF (0.108 ns at 1 fF and 0.226 ns
at 94 fF, at 19 ps input slew), so 50 fF adds 62 ps, 1.6% of the 4.0 ns, and
the slew at the pin stays at about 100 ps. Larger loads would have to be
carried in the front end's budget.

ECO revisions
-------------

The base revision is the design described above. The ECO revision adds two
functional changes, each kept as a patch of the base RTL and testbench
(``eco/``) that the build applies to a copy: the sticky subtraction bits
(ECO 2) first and the impulse freeze (ECO 1) on top of them. The ECO
revision's layout is the base revision's routed database changed by
script: it keeps the outline, pins, memory placement, power grid and clock
tree of the base revision. Ports are the same in both revisions; ECO 2 takes
the two STATUS bits that the base register map reserves. The base revision
carries neither function. Bits 15:8 of the ID register give the revision, so
that firmware can tell which functions a part carries: 1 in the base
revision, 2 with ECO 2 alone (``eco2``) and 3 with ECO 2 and ECO 1
(``eco``). Bits 31:16 (0xDA5E) and 7:0 (LANES, 4) are the same in all three.

Sticky subtraction bits (ECO 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO revision keeps a sticky bit for each channel that records whether the
channel's subtraction has been on since the bit was last cleared. The
subtraction of channel c is on while its detect flag is 1, because the
combiner then forms z from y - p for every symbol of that channel (section
Sums). The bit of channel c is STATUS bit 2 + c.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - behaviour
   * - set
     - at every ``clk_core`` edge at which the channel's detect flag is 1
   * - clear
     - a STATUS write with bit 2 + c at 1, at the ``clk_core`` edge at which
       the write's request reaches the core; a 0 in that bit leaves it
   * - read
     - STATUS bit 2 + c returns the bit OR the detect flag, both taken at the
       ``clk_core`` edge at which the read's request reaches the core
   * - set and clear at the same edge
     - the set wins and the bit stays 1
   * - clear while the subtraction is on
     - no effect, since the flag sets the bit again at the same edge; the bit
       reads 1 until it is cleared after the flag has fallen
   * - reset value
     - 0
   * - resets
     - ``rst_core_n`` clears the bit at once and ``rst_apb_n`` at the first
       ``clk_core`` edge after it asserts, and ``rst_fe_n`` leaves it. A core reset also clears the flag. After an
       APB reset the bit is set again at the first ``clk_core`` edge after the
       reset's release in the core domain if the flag is still 1.
   * - shortest on-time caught
     - one ``clk_core`` cycle

The detect flag changes only at the end of a pass of its own channel, and two
passes of one channel are at least 20 cycles apart. A flag that is on for a
single symbol is therefore on for at least 20 ``clk_core`` cycles (143 ns),
and every on-time is caught.

The bit is a ``clk_core`` register beside the flag, so an on-time cannot fall
between the edges of the slower ``clk_apb``, which is the hazard of a level
synchronizer for a short pulse (Damson-EQ design review, finding R2-4). The
bit reaches ``clk_apb`` only as read data of the core register access, whose
response is held in the core domain and captured by the APB slave after the
acknowledge toggle has passed its two-stage synchronizer. A STATUS write
carries its bits 3:2 the other way on the same handshake. The APB end holds
them beside the access kind until the core acknowledges, and the core applies
them in the cycle in which the request toggle arrives through its
synchronizer. The write completes only after the acknowledge, so a read that
starts after it returns the state after the clear. No synchronizer is added.

The bits are reset with the core ends of the APB handshakes, so the minimum
reset lengths in section Resets cover them. The ECO adds four flip-flops: the
two bits on the ungated ``clk_core``, and the two held clear bits among the
request words on ``clk_apb``, behind their clock gate and cleared only by
``rst_core_n`` (section Resets). ECO 2 sets the ID register's revision field
to 2 (0xDA5E_0204), a constant in the APB read multiplexer.

Impulse freeze (ECO 1)
~~~~~~~~~~~~~~~~~~~~~~

An impulse is a symbol whose slicer error lies beyond three decision
distances on either axis. The decision distance is the spacing of the
decision levels, 2.0 or 2048 units of z, and the test keeps the half-open
convention of the decision regions:

* impulse when ``eI >= 6144``, ``eI < -6144``, ``eQ >= 6144`` or
  ``eQ < -6144`` (e as defined under Sums, in units of 2^-10)

Only the outer decision levels (d = 15 or -15) can give such an error, so the
test is equal to ``z >>> 10 >= 21`` or ``z >>> 10 < -21`` on either axis,
which the slicer takes from the bits that it already receives.

An impulse in symbol n of a channel freezes that channel's adaptation for
eight of its symbols. The updates with the errors of symbols n to n+7 are
skipped, in every lane tap (FFE, DFE and predictor) and in both first taps
in the combiner. The impulse's own error therefore changes no tap. The first
taps skip the updates of passes n to n+7, the lane taps those of passes n+1
to n+8, and the update with the error of symbol n+8 is made as usual. A
skipped update leaves the word unchanged, as under Adaptation.

.. list-table:: Impulse freeze rules
   :header-rows: 1
   :widths: 35 65

   * - event
     - outcome
   * - impulse in symbol n
     - the errors of symbols n to n+7 update nothing
   * - further impulse in symbol m during a freeze
     - the count restarts, and the errors up to symbol m+7 update nothing
   * - symbols of the other channel
     - neither counted nor frozen
   * - no pass (channel idle or disabled)
     - the freeze waits, since it counts the channel's own symbols
   * - adaptation enable 0 at the impulse or during the freeze
     - impulses are detected and counted all the same, and an update needs
       both the enable and no freeze
   * - window read or write during a freeze
     - served as at any other time. A written word stays as written until
       the freeze ends, and no access starts, ends or extends a freeze.
   * - ``rst_core_n``
     - ends the freeze of both channels
   * - ``rst_fe_n``, ``rst_apb_n``
     - leave the freeze and its count as they are

Decisions, soft values, residuals, the detect flag and its smoothed powers are
computed as in the base revision. Only the tap updates differ, and the ID
register's revision field, which ECO 1 sets to 3 (0xDA5E_0304).

Each channel has a four-bit count in the slicer. At edge 19 of the channel's
pass it loads 8 on an impulse and otherwise counts down to zero, and the
channel is frozen while the count is not zero. The sequencer clears the
channel's registered adaptation enable while the channel is frozen, from
cycle 20 of the impulse's pass. The first-tap updates read that enable at
cycle 20 and the lane updates during the next pass, so the freeze reaches
them through their existing enables and clock gates, one register ahead of
the update paths. With the APB domain in reset the configuration copy returns
to its reset values, which disable both channels, so the count stands still
until the channels are enabled again.

The reference model holds the rule as its ``impulse_freeze`` option, which is
off for the base revision.

Floorplan and clocking
----------------------

The memory strips, the power grid and the clock tree plan are given in the
Damson-EQ integration notes, sections Floorplan, Power grid and Clock tree.

