Clean-checkout make signoff of the repaired RTL
===============================================

``make signoff`` ran in a fresh clone of commit 5880bc8 with an empty build
folder, from 21:51 UTC, on an AMD EPYC host with 15 cores (one thread a core),
with the pinned thread counts of the flow. Commit 5880bc8 holds the repaired
RTL (design review R3-2 to R3-6), the rebased ECO patches, the ECO sign-off
that freezes the TopMetal1 grid and the floorplan check that holds each ECO
revision's Metal5 supply shapes and memories to its start layout, and the
last repair round of run r25. Its stage times are not a
clean timing: in its first two hours the function checks of later commits
(four cores), bench runs (two cores) and a CI run (``bash .ci/run`` of commit
b081d7d, confined to four cores, 704 s) ran beside it. Its runs/signoff.csv
held the record rows of release 1.1's layouts.

Stages of the base revision::

   synth: 47 s        floorplan: 5 s     pdn: 4 s          place: 165 s
   cts: 232 s         route: 1575 s      repair: 1418 s    repair2: 909 s
   repair3: 603 s     repair4: 368 s     finish: 148 s

ECO stages (four threads each, beside the base revision's sign-off)::

   eco2: 2315 s (141 cells added, 42 removed, 0 resized, 0 moved by the stage's count)
   eco: 2456 s (134 cells added, 11 removed, 2 resized, 2 moved by the stage's count)

The layouts repeat the working build
------------------------------------

``place.odb``, ``cts.odb``, ``routed.odb``, ``repaired.odb`` to
``repaired3.odb`` equal run r25's byte for byte, and ``repaired4.odb`` equals
the database of r25's fourth round run by hand with the script of 5880bc8.

Flow figures, ``clk_core`` at the slow corner and hold at the fast corner, on
the flow's scaled extraction::

   routed          setup -0.265 ns (40 failing)   hold -0.013 ns
   repair round 1  setup -1.193 ns (36 failing)   hold +0.015 ns
   repair round 2  setup -0.900 ns (31 failing)   hold +0.022 ns
   repair round 3  setup +0.071 ns                hold +0.022 ns
   repair round 4  setup +0.071 ns                hold +0.022 ns

Sign-off
--------

The base revision's whole run::

   FAIL  record       15 of 16 items passed
           fail excepted_endpoints: 16584, recorded as 16444 (within 0.02)
   SIGNOFF FAIL damson_eq-base (not signed off): 29 passed; failed: record

Every other check passed: slack +0.0707 ns setup at the slow corner and
+0.0217 ns hold at the fast corner, electrical, antenna, crossings, DRC (0
violations), LVS, IR (0.121%, 1.45 mV on ``VDD``), power (159.62 mW),
equivalence, gate simulation, coverage (99.31% lines, 97.92% branches) and
mutants (27 of 30 and 18 of 20, with survivors 8, 24, 25, 93 and 107 of this
commit's bench; the bench of bc7de53 catches 8, 24 and 25). The record
compared the layout with release 1.1's rows, and the excepted endpoints, a
count that must match, moved with the 82 flip-flops that the repairs add.
``signoff run --only exceptions --record`` on the same layout then renewed
that row (16,584); the run's other figures lie within the record's 2% of
their rows (setup +0.0707 against +0.0732 ns, power 159.62 against
158.96 mW, cell area 1.0866 against 1.0761 mm2).

ECO revisions::

   SIGNOFF PASS damson_eq-eco2: 31 passed; not applicable: rebuilt, levels, faults
   FAIL  crossings    5 of 7 items passed
           fail unlisted/func: 2 crossings with no [[crossing]] entry: u_regs.request_clear[1] (clk_apb) to u_regs.subtract_seen[1] (clk_core)
           fail qualified/u_regs.access_clear: u_regs.access_clear: matches no crossing that an earlier entry has not taken
   FAIL  record       15 of 16 items passed
           fail excepted_endpoints: 16616, recorded as 16476 (within 0.02)
   SIGNOFF FAIL damson_eq-eco (not signed off): 29 passed; failed: crossings, record

The ``eco2`` row of excepted endpoints (16,600) had been renewed with
``--only exceptions --record`` on the same layout, in this clone, while the
run was in its design rule check, and the run's record check read it: the
pass compares the layout with a row taken from itself and with release 1.1's
rows for every other figure. The ``eco`` configuration still named ECO 2's
held clear bits ``access_clear``, their name before the request-hold words
(the ``eco2`` configuration had the new name). Commit ac1657b corrects it;
``signoff run --only exceptions,crossings --record`` of the ``eco`` revision
at ac1657b on this build passed both (crossings 7 of 7) and renewed the
row (16,616).

.. table::

   ================================ =============== =============== ===============
   figure                           base            eco2            eco
   ================================ =============== =============== ===============
   setup, slow, ``func``            +0.0707 ns      +0.0705 ns      +0.0750 ns
   hold, fast                       +0.0217 ns      +0.0216 ns      +0.0229 ns
   shift setup, slow                +3.858 ns       +3.827 ns       +3.802 ns
   power, typical, workload         159.62 mW       159.64 mW       159.66 mW
   IR drop, ``VDD``                 0.121%          0.121%          0.121%
   logic cells                      46,141          46,129          46,334
   cells added, moved               n/a             130, 0          130, 2
   excepted endpoints               16,584          16,600          16,616
   ================================ =============== =============== ===============

The frozen check of both ECO revisions found no change of ports, pins,
outline, clock tree or the TopMetal1 grid. The floorplan check of each ECO revision's final layout held its 39,578 Metal5 supply shapes and vias and its 14 memories' places and orientations to the start layout, and passed its other items.

Own checks of the base revision: scan flush (chains of 1174 x 5, 1171, 207
and 392), four-state reset check, line rate, ALPHA, reset races, the clock
report (``clk_core`` insertion 2.703 ns and skew 0.671 ns at the slow
corner, worst tree pin 179.2 ps against 230 ps), hand-off views (inputs at
most 35.4 fF, ``clk_fe``) and abstract, floorplan check and placement gate,
all passed.

Not checked: a whole run of the base and ``eco`` revisions comparing the
renewed rows; the clock report on the ECO layouts.
