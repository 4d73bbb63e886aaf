Whole make signoff with the extraction check
============================================

``make signoff`` ran in a fresh clone of commit 85b9d9a (the ECO patches
with the ID revision field, the floorplan check on final layouts and the
extraction check in every stage that reads an extraction) with an empty
build folder, from 16:09:55 UTC. The clone lay beside the locked limits, so
lock was compared.

Stages of the base revision (eight threads, the tree four)::

   synth: 47 s        floorplan: 5 s     pdn: 5 s          place: 183 s
   cts: 264 s         route: 1471 s      repair: 991 s     repair2: 551 s
   repair3: 318 s     repair4: 1003 s    finish: 118 s

The extraction check passed at every stage that read an extraction
(``extraction check: every extracted driver of routed.spef reaches all its
loads`` and the same for each repair round and the final layout).

The layout does not repeat r16's
--------------------------------

Synthesis, floorplan, grid and placement wrote the same files as r16, byte
for byte. The tree stage did not: the tree itself (``cts_tree.odb``) and
every line of its repair log are the same, but the closing
``optimize_mirroring`` mirrored 27,561 instances where r16 mirrored 27,562,
and from there the layouts differ (after the tree: setup TNS -0.895 against
-0.896 ns; after routing: -0.342 ns and 31 failing endpoints against -0.465
ns and 16). The tree stage's own inputs differ from r16's only in
flow/corners.tcl, which gained a procedure that the tree stage does not
call, so the mirroring depends on something other than its inputs' content,
most likely the order of objects in memory. This was not analysed further.

::

   round      r16 setup (flow)     r19 setup (flow)
   routed     -0.465 ns            -0.342 ns
   repair     -0.011 ns            -0.050 ns
   repair2    +0.003 ns            -0.130 ns
   repair3    +0.012 ns            +0.025 ns
   repair4    +0.012 ns            +0.025 ns (three antenna rounds)

Base revision
-------------

::

   SIGNOFF FAIL damson_eq-base (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   FAIL  record       15 of 16 items passed, 0 s
         fail excepted_endpoints: 16450, recorded as 16458 (within 0.02)
   figures: setup_slack_ns=0.024758 hold_slack_ns=0.021226 power_mw=161.31 cell_area_um2=1.0907e+06
            wire_length_um=4.3931e+06 timed_endpoints=46653 excepted_endpoints=16450

Every check of the layout passed: slack (+0.0248 ns setup at slow in
``func``, from ``u_lane[2].u_unit.memory_info[7]`` to
``u_lane[2].u_unit.delta_ii[20]``; hold +0.0212 ns at fast), electrical,
clocks, parasitics, antenna, DRC, LVS, IR and the rest. The record check
compares with runs/signoff.csv, whose base row holds the layout of r14 to
r16, and the count of endpoints under exceptions is compared exactly; this
layout has 8 fewer. The row was not rewritten, since the release runs of
r16 and r18 rest on it and the next clean build would again differ.

The project's checks on this layout passed: scan_flush (1,173 x 5, 1,168,
207 and 318), xcheck, the clock report (``clk_core`` skew 0.744 ns at slow,
register clock-pin slew 87.9 ps at typical against 150), the hand-off views
with the abstract and view checks, the floorplan check on the final layout
with the abstract, and log_gate.

ECO revisions
-------------

The ECO stages ran beside the base sign-off (four threads): eco2 2,245 s
(133 cells added, 41 removed by the stage's count; region setup +0.258 ns
after), eco 1,741 s (121 added, 12 removed; region setup +0.036 ns after).
Both revisions' sign-off runs, side by side on seven cores each::

   SIGNOFF FAIL damson_eq-eco2 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
         fail excepted_endpoints: 16466, recorded as 16474 (within 0.02)
   SIGNOFF FAIL damson_eq-eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
         fail excepted_endpoints: 16482, recorded as 16490 (within 0.02)

Each failed the record alone, by the base layout's 8 endpoints. Setup
+0.0248 ns (eco2) and +0.0246 ns (eco), hold +0.0193 ns in both; cells added
122 and 118 of 150 and cells moved 0 of 300 (sign-off's goals). Then the
scan flush, the hand-off views (abstract and view checks) and the floorplan
check of each ECO revision's final layout passed. The whole ``make
signoff`` took 11,417 s end to end and ended with ``signoff: 3 of 16
failed``: the three sign-off runs, each on its record alone; the 13 own
checks and hand-off parts passed.
