Layout of the sample memory's write address, with the hold stage
================================================================

Run r27 lays out the RTL of commit ecbe61e, whose sample memories take their
write address from a copy of the write pointer without a reset (design review
R3-8), with the flow of commit cd7c806 (the hold stage) and the ECO stages of
commit 4b07f9f. It ran on an AMD EPYC host with 15 cores (one thread a core),
with the pinned thread counts of the flow, in three parts:

1. ``make signoff`` in a fresh clone of ecbe61e with an empty build folder,
   from 02:09 UTC. Its stages to GDS ran; its base sign-off read hold
   -0.0138 ns at the fast corner, in ``func`` and ``shift``, and the run was
   stopped during that sign-off.
2. ``make signoff`` in the same clone at cd7c806, on the same build folder.
   Every stage to the fourth repair round was up to date (their inputs'
   content had not changed); the new hold stage, the finish stage, the base
   revision's whole sign-off run and its own checks ran. Its ECO stage
   ``eco2`` stopped in its hold repair (below), and the run was stopped
   after the base revision's own checks.
3. ``make eco`` in a fresh clone of 4b07f9f with its own build folder and
   ``FLOW`` pointing at the base layout of part 2 (every base stage up to
   date), then for each ECO revision the steps of ``make signoff``'s ECO part
   by hand, with the same commands: ``signoff run`` with ``-D variant``,
   ``design`` and ``sources``, ``make check-scan``, ``make handoff`` and the
   floorplan check against the start layout.

Functional ECO patches and RTL are the same at ecbe61e, cd7c806 and 4b07f9f;
the commits after ecbe61e change only flow scripts, the Makefile and
documents. Stage times of the base revision (hold and finish from part 2)::

   synth: 62 s        floorplan: 7 s     pdn: 8 s          place: 323 s
   cts: 282 s         route: 2239 s      repair: 1251 s    repair2: 509 s
   repair3: 447 s     repair4: 717 s     hold: 415 s       finish: 206 s

ECO stages of part 3 (``make eco``, eight threads each, one after the other;
the ``eco2`` sign-off ran beside the ``eco`` stage)::

   eco2: 1672 s (140 cells added, 41 removed, 0 resized, 0 moved by the stage's count)
   eco: 1987 s (137 cells added, 15 removed, 1 resized, 0 moved by the stage's count)

In both, the ECO region's hold slack before hold repair was above 0.02 ns
(+0.024 and +0.053 ns), so the stages ran no hold repair. Their repair
blocks split the region's nets over the fanout limit (10 and 12 buffers),
and ``eco``'s also resized one cell for setup (region +0.049 to +0.145 ns).

Hold stage
----------

Flow figures, ``clk_core`` at the slow corner and hold at the fast corner, on
the flow's scaled extraction::

   routed          setup -0.106 ns (3 failing)    hold -0.018 ns (4 failing)
   repair round 1  setup +0.077 ns                hold -0.014 ns (1 failing)
   repair round 2  setup +0.122 ns                hold -0.014 ns (1 failing)
   repair round 3  setup +0.122 ns                hold -0.014 ns (1 failing)
   repair round 4  setup +0.115 ns                hold -0.014 ns (1 failing)
   hold stage      setup +0.115 ns                hold +0.021 ns

The miss was a scan hop with no cell between the flip-flops,
``u_comb.u_slicer.soft_q[0]`` to ``u_comb.u_detect.product_high[3]/SCD``,
with the capture clock 0.266 ns later than the launch clock. Each round's
``repair_timing -hold`` found it on the round's start (-0.014 ns) and ended
reading it met with no change; each round's extraction then read -0.014 ns
again. Part 1's sign-off read -0.0138 ns on the same endpoint.

The hold stage (``flow/hold.tcl``) read round 4's extraction and tried the
cells in front of the endpoint, on estimates::

   sg13g2_buf_1          hold -0.0321 ns   setup 6.2013 ns
   sg13g2_dlygate4sd1_1  hold +0.0111 ns   setup 6.0659 ns
   sg13g2_dlygate4sd2_1  hold +0.0473 ns   setup 5.9753 ns
   sg13g2_dlygate4sd3_1  hold +0.1673 ns   setup 5.6755 ns

An ``sg13g2_buf_1`` read worse than no cell, since the driver's net lost its
extracted wire for an estimate. The stage placed the
``sg13g2_dlygate4sd3_1``, the first to reach +0.05 ns, moved it 9.2 um in
legalization, routed 2 nets again with no violation, and the extraction read
hold +0.021 ns.

ECO hold repair
---------------

Part 2's ``eco2`` stage entered its repair block for 10 region nets over
the fanout limit. Its ``repair_timing -hold -hold_margin 0.03`` found 7
endpoints under the margin, led by ``u_lane[1].u_unit.sum_y_q[14]/SCD`` at
+0.021 ns, outside the ECO region, and stopped with RSZ-3009 (insert_buffer
on ``u_seq.window_write``'s driver with no load to move). The region's own
hold slack was +0.024 ns. In run r26 the same repair had found 11 and 8
endpoints and changed nothing (RSZ-0064). Commit 4b07f9f runs the ECO stage's
hold repair only when the region's hold slack is under 0.02 ns, the base
rounds' margin.

Sign-off
--------

Base revision, part 2's whole run::

   SIGNOFF PASS damson_eq-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

Slack +0.1147 ns setup at the slow corner and +0.0209 ns hold at the fast
corner (``shift``; ``func`` +0.0209 ns), shift setup +3.840 ns, electrical,
antenna, crossings, DRC (0 violations), LVS, IR (0.238%, 2.86 mV on ``VDD`` at
a clock trunk buffer; 0.084% on ``VSS``), power 161.14 mW, equivalence, gate
simulation, coverage (99.31% lines, 98.14% branches), mutants (30 of 30, and
17 of 20 with survivors 93, 96 and 107) and the record, which compared the
rows of run r26 (excepted endpoints 16,584, equal; every other figure within
2%). Logic cells 46,590, cell area 1.0899 mm2, utilization 51.09%.

Own checks of the base revision, all passed: scan flush (chains of 1174 x 5,
1171, 223 and 392; the clk_fe chain holds the 16 new address flip-flops),
four-state reset check, line rate (5.385 and 7.001 Msym/s at LANES = 3 and
4, no drop), ALPHA (1,133 updates, none mixed), reset races (688 trials of
six cases, none failing), the clock report (``clk_core`` insertion 2.980 ns
and skew 0.694 ns at the slow corner, worst tree pin 185.9 ps against 230
ps), hand-off views (inputs at most 32.8 fF, ``clk_fe``) and abstract,
floorplan check and placement gate.

ECO revisions, part 3. The first ``eco2`` run failed two checks for a
setup fault of part 3: its configuration names its start layout as
``build/flow/final.odb``, and part 3's build folder held no ``flow`` folder
(``FLOW`` pointed at part 2's)::

   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/flow/final.odb
   ERROR goals        3 of 5 items passed, 0 s
   SIGNOFF FAIL damson_eq-eco2 (not signed off): 29 passed; failed: frozen, goals

With ``build/flow`` linked to part 2's base layout, a second whole run of
``eco2`` on the same layout, and the ``eco`` run (whose start is
``build/eco2/final.odb``)::

   SIGNOFF PASS damson_eq-eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS damson_eq-eco: 31 passed; not applicable: rebuilt, levels, faults

.. table::

   ================================ =============== =============== ===============
   figure                           base            eco2            eco
   ================================ =============== =============== ===============
   setup, slow, ``func``            +0.1147 ns      +0.1151 ns      +0.1150 ns
   hold, fast                       +0.0209 ns      +0.0209 ns      +0.0209 ns
   shift setup, slow                +3.840 ns       +3.538 ns       +3.535 ns
   power, typical, workload         161.14 mW       161.16 mW       161.18 mW
   IR drop, ``VDD``                 0.238%          0.238%          0.238%
   logic cells                      46,590          46,556          46,429
   cells added, moved               n/a             132, 0          136, 0
   excepted endpoints               16,584          16,600          16,616
   mutants, all and control         30/30, 17/20    30/30, 17/20    30/30, 17/20
   ================================ =============== =============== ===============

The frozen check of both ECO revisions found no change of ports, pins,
outline, clock tree or the TopMetal1 grid. Each revision's own checks passed:
scan flush (7,660 and 7,668 flip-flops), hand-off views (inputs at most 32.8
fF) and abstract, and the floorplan check, which held 39,578 Metal5 supply
shapes and vias and the 14 memories' places and orientations to the start
layout. The record rows are run r26's, and every figure lies within 2% of
its row with equal counts.

Not run: the clock report on the ECO layouts; one uninterrupted
``make signoff`` of 4b07f9f.

Whole runs at a71892c on run r26's layouts
------------------------------------------

Before this run, commit a71892c (run r26's record rows renewed, the ``eco``
configuration's clear bits renamed) was signed off on run r26's build: a
checkout of a71892c with its build folder pointing at r26's, the ECO
revisions' source copies made again from a71892c's patches (their RTL and
constraints equal r26's copies; the bench and documents differ), and one
whole ``signoff run`` a revision::

   SIGNOFF PASS damson_eq-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS damson_eq-eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS damson_eq-eco: 31 passed; not applicable: rebuilt, levels, faults

Their figures equal r26's (base setup +0.0707 ns, hold +0.0217 ns); the
bench of a71892c caught 30 of 30 mutants in each revision's whole draw, and
18 of 20 (base) and 17 of 20 (``eco2``, ``eco``) in the control draws. Those layouts hold neither R3-8 nor the hold
stage.
