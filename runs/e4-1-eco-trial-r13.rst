ECO stages tried on the r13 layout
==================================

Both ECO stages were run with the project's own patches on a copy of run r13's
final layout (``final.odb``, ``final.spef``, ``final.v``, ``final.gds`` and the
corner SPEFs in ``build/flow``). This is a trial. The r13 layout misses setup
at the slow corner by 0.151 ns, so neither ECO revision here is a deliverable
layout, and the revisions' final layouts follow from the closed base layout by
the same stages. Scripts and patches are those of commit 2a5c77d, the sign-off configurations
those of commit 6e47f82.

::

   make eco2 ECO_BASE= ECO_THREADS=4
   make eco ECO_BASE= ECO_THREADS=4
   scripts/scan_flush build/eco2/final.v
   scripts/scan_flush build/eco/final.v
   signoff run signoff/damson_eq.toml -D variant=eco2 -D design=build/eco2/design.json \
     --only bench,placement,frozen,goals,equiv,crossings -j 4 --out build/signoff/e4-eco2
   signoff run signoff/damson_eq.toml -D variant=eco -D design=build/eco/design.json \
     --only bench,placement,frozen,goals,equiv,crossings -j 4 --out build/signoff/e4-eco

Bench of the patched copies
---------------------------

The ECO revision's regs run failed its ENABLE timing trial (run e3-1). The
cause was not in the patches. Commit c38354c moved the decision label from
cycle -1 to cycle -2 and the bench's decision offset from 22 to 23 edges, but
kept the interface's ENABLE count of 13, which had been counted at cycle -1.
The sequencer loads its grid enable 8 edges before the decision, at the 4th
edge after the write as for ADAPT, so the pass decided at the 12th edge takes
the new value. The base bench passed only because none of its eight random
trials ended a write in the one cycle of the grid interval that shows this.
With the bench's other seeds it failed too:

.. code-block:: text

   seed 2:  BENCH FAIL enable timing trial 0: first pass decided 12 core edges after the write, expected 22 or 22
   seed 5, 6, 7, 8: the same message in trials 5, 7, 2 and 1; seeds 1, 3 and 4 passed

The interface now gives the 12th edge, the test plan follows, and the trial
runs until a write has completed in each of the ten cycles of a grid interval
(19 to 38 trials over seeds 1 to 10, all passing). Checked on damaged copies:

.. table::

   =============================================== ==========================================
   copy                                            regs run
   =============================================== ==========================================
   old count of 13 in the corrected trial          enable timing trial 18: decided 12 core
                                                   edges after the write, expected 22 or 22
   grid enable loaded one edge late (new value     enable timing trial 3: decided 11, expected
   from the 11th edge)                             21 or 21
   grid enable loaded one edge early (from the     passes: the one edge that a synchronizer
   13th edge)                                      may add hides it (1 trial at the later
                                                   position)
   =============================================== ==========================================

Both patches were taken again on the new base (index lines only) and apply
with ``patch -p1`` in order on a ``git archive`` of each commit without offset
or fuzz. ``--only lock,design,bench`` passes 17 of 17 on the base, on the
ECO 2 copy and on the ECO revision's copy.

ECO 2 stage
-----------

Three attempts failed before the stage ran through:

* The comparison stopped in its first proof with ``ValueError: invalid
  literal for int() with base 10: '..'``. ABC's ``cec`` names only three
  failing outputs and ends a longer list with ``...``. Read that way, the
  comparison had not converged after 20 rounds. It now refutes every output
  that differs under ABC's counterexample, which holds both networks' outputs,
  and converged in 17 rounds.
* It then copied 385 cells, over the limit of 150. In the patch, a STATUS
  write left ``apb_prdata`` as it was until the response, so the next state
  of all 32 read data flip-flops changed. The patch now loads 0 at the
  write's access phase, as the base revision's rejected write did, and the
  comparison copied 79 cells. The read data returned with ``apb_pready`` is
  unchanged, and both patched benches pass.
* The first routed result had no constraint for the clear bits into the
  sticky bits (``u_regs.access_clear`` on clk_apb into
  ``u_regs.subtract_seen`` on clk_core), so they were timed as a synchronous
  path: hold -0.813 ns at slow and -0.473 ns at fast on both bits, and
  clk_core setup at typical fell from +2.621 to +0.247 ns. The patch now adds
  the sticky bits to the core's capture registers of held APB words in both
  SDCs.

Final run, 1,674 s (the run before the last script change, with the same
figures, took 1,738 s):

.. code-block:: text

   eco_diff: round 10, 3567 claims proved, 0 refuted
   eco_diff: 12 changes, 4 new registers, 79 cells copied
   dead cells removed 22
   nets routed again 162
   detailed route 558 s
   antenna round 1 509 s
   region of 362 cells: setup slack 0.203 ns, hold slack 0.067 ns
   cells added 87, removed 22, resized 0, moved 0

The changes are the D inputs of ``apb_pready``, ``apb_pslverr``,
``u_regs.waiting``, ``u_regs.access_kind[1:0]``, ``u_regs.access_req`` and
``u_regs.response_i[3:2]``. The 87 added cells are 79 copied gates, the four
flip-flops and four antenna diodes of the repair round. No timing repair ran.
The sticky bits joined spare sinks of two clk_core leaves (4 sinks before, 21
and 6 um from their middle), the clear bits two clk_apb leaves of the register
file (5 sinks before, 30 and 16 um). Chain 7 (clk_apb) grew to 320 flip-flops.

ECO revision stage
------------------

The first run stopped in the region's setup repair:

.. code-block:: text

   region of 192 cells: setup slack -0.040 ns, hold slack 0.058 ns
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_088085_/Y' and net '_011868_'
   at grid (1148400, 730800): found route to 1 pins, expected 3

``_011868_`` is an unchanged net of the start whose guides reach one of its
three pins. The repair now runs without new buffers (sizing, pin swaps,
cloning). That exposed a second fault: the stage kept a resized cell's wires,
because its net signature did not hold the cell's master, and the new pins lie
elsewhere. The signature now holds it. Both changes are in the ECO scripts, so
the final ``make eco`` built ECO 2 again (same figures as above) and then the
ECO revision, in 1,781 s:

.. code-block:: text

   eco_diff: round 0, 3680 claims proved, 0 refuted
   eco_diff: 10 changes, 8 new registers, 61 cells copied
   nets routed again 99
   detailed route 630 s
   region of 192 cells: setup slack -0.040 ns, hold slack 0.058 ns
   repair cells 0, nets routed again 3
   detailed route 550 s
   cells added 69, removed 0, resized 1, moved 0
   region of 192 cells after: setup slack -0.020 ns, hold slack 0.058 ns

The changes are the D inputs of ``u_seq.adapt_q[1:0]``. The repair sized
``_088099_`` from ``sg13g2_nand2_1`` to ``sg13g2_nand2_2``. The impulse counts
joined the two leaves of the slicer's result clock gate
(``clknet_4_2__leaf_...`` and ``clknet_4_3__leaf_...``, 4 to 7 sinks before,
64 to 262 um from their middle) and the clk_core chains 0 to 5 (chain 2 to
1,180 and chain 3 to 1,176).

Timing
------

The stage's own figures, on its extraction with sign-off's corner scaling,
in ns (failing endpoints in brackets). Sign-off's slack check was not run on
either layout.

.. table::

   ==================== ============ ============ ============
   check                r13 copy     ECO 2        ECO revision
   ==================== ============ ============ ============
   setup slow clk_core  -0.151 (9)   -0.151 (9)   -0.151 (11)
   TNS slow clk_core    -0.546       -0.546       -0.585
   setup slow clk_apb   +2.136       +1.733       +1.733
   setup typ clk_core   +2.621       +2.616       +2.604
   setup typ clk_apb    +5.083       +4.872       +4.872
   hold slow clk_core   +0.074       +0.073       +0.073
   hold fast clk_core   +0.021       +0.021       +0.021
   hold fast clk_fe     +0.029       +0.029       +0.029
   hold fast clk_apb    +0.056       +0.054       +0.054
   ==================== ============ ============ ============

The two new failing endpoints of the ECO revision are
``u_comb.u_slicer.pe_stored_q[6]`` and ``[8]`` (-0.02 ns each after the
repair, -0.04 ns before). They start at ``u_comb.z_top_18_*`` words, which the
impulse test now loads as well.

Checks
------

.. table::

   ============ ======================== ===================================
   check        ECO 2                    ECO revision
   ============ ======================== ===================================
   scan_flush   PASS, 7,562 flip-flops   PASS, 7,570 flip-flops
   bench        17 of 17                 16 of 17 from the root, 17 of 17
                                         from the patched copy
   placement    3 of 3                   3 of 3
   frozen       5 of 5                   5 of 5
   goals        5 of 5                   5 of 5
   equiv        6 of 6                   6 of 6
   crossings    7 of 7                   7 of 7
   ============ ======================== ===================================

Sign-off's figures (cells_added, removed, resized, moved, nets_rerouted) were
83, 22, 0, 0, 258 for ECO 2 and 69, 0, 1, 0, 152 for the ECO revision; the
ECO 2 count leaves out the four diodes. Without ``except``, frozen failed
clock_tree with exactly the four (ECO 2) and the eight (ECO revision) new
flip-flops. Without the new crossing entry, crossings failed ECO 2 on
``u_regs.access_clear[1]`` (clk_apb) to ``u_regs.subtract_seen[1]``
(clk_core).

The bench fails the ECO revision when it is run from the checkout's root, as
``make signoff-eco`` runs it: the bench opens ``tests/cases/...`` relative to
its working folder, so the impulse run reads the base revision's case (BENCH
FAIL missing case file tests/cases/impulse/ch0_splice.hex). Run from the
patched copy it passes. That is open.

Not run: sign-off's timing, electrical, layout, DRC, LVS, antenna, IR and
rtl checks on either layout, the hand-off views, coverage and mutants of the
patched copies. The figures of the new flip-flops' scan distances in the stage
report are measured before legalization, where several new flip-flops share
one place.
