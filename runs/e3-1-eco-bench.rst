ECO bench checks from the specification
=======================================

New bench checks of both ECOs were written from the specification (section
ECO revisions), the interface (STATUS, Where requests meet, First accepted
transfer after each reset) and the test plan, before the RTL of the patches
was read. Where a check of the patches already covered a listed case exactly,
it was read in full and kept without a second copy. The new checks
extend the cw run (ECO 2) and the impulse case (ECO 1), so the bench keeps its
twelve runs.

Patches
-------

``eco/eco2.patch`` no longer applied to the base bench: the hunk at the end of
the reset_fe run failed, because that run now ends with the race sweeps, and
one hunk of the regs run needed fuzz 1. ``eco/eco1.patch`` applied on top of it
with fuzz 2 in the watchdog hunk. Both were taken again at commit 4f84f55 from
copies written by ``git archive``: the ECO 2 copy against the base, and the
ECO revision against the ECO 2 copy. In the reset_fe run the sticky bit check
now follows the race sweeps. On a fresh ``git archive`` of
4f84f55 both apply with ``patch -p1`` in that order without offset or fuzz,
and the patched sources equal the copies on which the checks were run.

New checks
----------

.. table::

   ====== ======== ================================================================
   ECO    run      check
   ====== ======== ================================================================
   2      cw       After a core and a front-end reset, adaptation off and channel 1
                   disabled, DETECT gains 0 and 255 make each single pass of
                   channel 0 set or clear its flag. STATUS reads are swept across
                   the rise and clears of channel 0 across the fall, one pair a
                   trial, in core-edge steps from the pass's decision, until every
                   offset within two of the change is met twice. A read must
                   return bit 2 equal to bit 0 (OR with the flag), a clear must
                   return the value before it with bit 2 set, and after the fall
                   bit 2 must equal the flag that the clear met (set over clear).
   1      impulse  Impulse at symbol 700 with adaptation on, the enable cleared
                   after symbol 702 and set after symbol 704. Images 20 and 21
                   (after symbols 700 and 707) hold the same lane words, image 22
                   (after 709) has the updates from the error of symbol 708, and
                   every decision is compared with the model run with
                   ``impulse_freeze``.
   ====== ======== ================================================================

In the run at 4f84f55 the sweep took 45 rounds (31 coarse, 14 aimed). Reads and
clears at offset 1 from the decision saw both the old and the new flag, so
one access of each kind met the changing edge itself, given the interface's
rule that a synchronizer adds at most one edge. The cw run grew from 233 us to
357 us of simulation. The impulse run takes 1,006 us (944 us in the record of
run e1-1).

Checks of the patches that cover the listed cases
--------------------------------------------------

These checks were read in full and cover the case as listed:

* ECO 2, set and read, and clear while on: cw polls STATUS during the stream
  and clears channel 0 and both channels with the flag on.
* ECO 2, clear while off and a one-symbol on-time: idle, two one-symbol
  on-times with a clear before each, the second with no access in between.
* ECO 2, each reset alone in mid-traffic with an access in the first cycle
  after it: the sticky reset check at the end of reset_core, reset_fe and
  reset_apb, with noise streaming on both channels.
* ECO 1, errors of 6143 and 6144 and of -6144 and -6145 in I and in Q, each
  followed by a window image from the model, back-to-back impulses (520, 521,
  526), window reads and writes inside a freeze with channel 0 stopped,
  adaptation off at the impulse,
  front-end and APB resets inside one freeze and a core reset inside another.

Damaged copies
--------------

Each copy changed one line of the patched RTL (the enable damages a few
lines). All twelve runs were made for the ECO 2 copies, the impulse run for
the ECO 1 copies. reset_fe fails in every copy for the reason given under Base
revision.

.. table::

   ====================================== =========================================================
   damage                                 first failure
   ====================================== =========================================================
   ECO 2: clear wins over a set at one    cw, sweep: clear at offset 0 met the flag at 1, then
   edge                                   STATUS reads 0, expected 4. No other run fails.
   ECO 2: read without the OR with the    cw, the patch's polling check at 50 us. With the sweep
   flag                                   moved ahead of the stream in that copy's bench: read at
                                          offset 2 of the rise returned 1
   ECO 2: a clear returns STATUS after    cw, sweep: clear at offset 2 returned 0 as the value
   the clear                              before it. No other run fails.
   ECO 1: enable falling inside a freeze  impulse, index 624: the APB reset after symbol 622
   ends it                                restores the reset configuration, which clears the enable
   ECO 1: the same, only while the        impulse, index 43 after the core reset (symbol 706), in
   channel stays enabled                  the new case. Image 20 matched before it.
   ECO 1: I threshold as z >>> 10 >= 22   impulse, index 232 (the error 6144 in I)
   ECO 1: count loaded with 7             impulse, index 240
   ECO 1: window write to a frozen        impulse, index 454, the first decision after the write
   channel dropped                        
   ====================================== =========================================================

The coverage guard of the sweep failed once in its first form, which met each
lead twice and left offset 1 of the rise without a read. It now aims further
rounds at the offsets still missing.

Sign-off runs
-------------

.. code-block:: text

   signoff run signoff/damson_eq.toml --only lock,design,bench -j 1 --out build/signoff/base
   signoff run signoff/damson_eq.toml --only lock,design,bench,coverage,mutants -j 1 --out <build>/signoff/eco2
   signoff run signoff/damson_eq.toml --only lock,design,bench,coverage,mutants -j 1 --out <build>/signoff/eco1

.. table::

   ============= ======= ======= ============= ============== ==============
   copy          lock    design  bench         coverage       mutants
   ============= ======= ======= ============= ============== ==============
   base          pass    pass    16 of 17      not run        not run
   ECO 2         pass    pass    16 of 17      error          error
   ECO revision  pass    pass    16 of 17      error          error
   ============= ======= ======= ============= ============== ==============

The base run was made at 9ef4a85, whose sources 4f84f55 keeps unchanged. In
all three the failing run is reset_fe, and coverage and mutants stop on the
same run:

.. code-block:: text

   BENCH FAIL race trial (flush at edge 39 + 2.88 ns, core reset off at edge 40
   + 0.00 ns after a decision): 3 decisions, expected 2

Base revision
-------------

The base bench fails at this commit, with or without the patches. The relay
register on the data-bank operand made the sequencer decide a pass one cycle
earlier, at the edge that begins cycle -2, as the specification's pipeline
table now gives it. The specification's section Resets and the interface's
ENABLE row still name the edge that begins cycle -1, and the bench places that
edge 22 edges before ``dec_valid``. The failing trial asserts the flush 4.3 ns
before that edge, where the section Resets says that no pass is decided, and
the RTL gives the pass. A scratch copy of the base with the count at 23 passed
all 12 runs, but the same count failed the ENABLE timing trial of the regs run
in a scratch copy of the ECO revision (first pass decided 12 edges after the
write), since that check places the cycle -1 edge by the same count. So no
bench count serves both rules as the RTL stands. The count was not changed:
the decision edge has to be settled in the documents and the RTL first.

Scratch copies without the race sweeps
--------------------------------------

To read coverage and mutants of the new checks, each patched copy was run
again with the single call of the race sweeps removed from the reset_fe run.
That bench is not the project's, and its figures hold only for these
scratch copies.

.. table::

   ============= ======== ====== ========= ========= ============ ============== ==========
   copy          bench    lines  branches  mutants   in control   survivors      simulation
   ============= ======== ====== ========= ========= ============ ============== ==========
   ECO 2         17 of 17 98.9%  97.6%     28 of 30  18 of 20     8, 24, 107,    10.8 s
                                                                  113
   ECO revision  17 of 17 98.9%  97.7%     28 of 30  18 of 20     8, 25, 96, 107 11.4 s
   ============= ======== ====== ========= ========= ============ ============== ==========

The ECO 2 draw holds no mutant in the ECO's logic, so its checks are shown
only by the damaged copies above. Mutant 15 of the ECO revision's draw inverts
bit 4 of the threshold constant 21 and was caught. No survivor lies in the
logic of either ECO. Survivors 8 and 25 (24 in the ECO 2 draw, the same
change) are those that the test plan explains. Survivors 96 (lane 1's
``second_first`` stuck at 1 as the condition that clears ``acc_y_i``), 107
(lane 3's ``relay_valid`` without reset) and 113 (the sequencer's step and
enable registers loaded in every cycle) are in base RTL and have no test or
reason yet. Whether the race sweeps catch them was not run.

Not covered
-----------

* ECO 2: a set and a clear at one edge while the flag stays on (no port shows
  it). Each reset alone during a STATUS clear (only all three together, in
  reset_all). The sweeps use channel 0 only. In the project's bench the sticky
  bit check of reset_fe is not reached, since the race trial fails before it.
  It passed in the scratch copies.
* ECO 1: resets during a pass of a frozen channel, since the impulse case
  resets at stops with channel 0 drained and channel 1 finished. The front-end
  and the APB reset act inside the same freeze, so a fault of either shows but
  is not told apart. A window write while the frozen channel streams.
* Gate-level simulation, equivalence and the crossing check were not run for
  this record.
