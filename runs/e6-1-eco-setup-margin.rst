ECO revision: setup repair with a margin
========================================

Run e5-1 left the ECO revision's layout 0.077 ps short of setup at the slow
corner, on ``u_comb.z_top_18_q[11]`` to ``u_comb.u_slicer.pe_stored_q[6]``.
This run finds why and builds the ECO revision again on the same ECO 2 layout
(run e5-1, on the signed-off r14 base). Each trial ran ``make eco
ECO_THREADS=4``; only the eco stage ran, since the base and eco2 stages were up
to date.

Diagnosis
---------

The finish log of e5-1 shows that the stage did repair: its region read
-0.017 ns, and ``repair_timing -setup -setup_margin 0.02 -max_passes 2``
resized one cell and stopped at +0.005 ns with RSZ-0062 (unable to repair all
setup violations). After the repaired nets were routed again the region read
-0.000 ns, and sign-off -0.000077 ns. (The e5-1 record gave the cause as a
repair that acts only below 0 ns; the log shows the repair ran and fell short.)
Two limits stood in its way:

* only the region's cells were free to change, and of the 26 gates on the
  failing path only a few belong to the region: the freeze logic loads the
  slicer's error words, and the path from ``z_top_18_q[11]`` runs through the
  comparator and adder gates of the slicer before and after those loads;
* the margin of 0.02 ns was smaller than the 5 ps that rerouting cost.

The failing path at sign-off (slow corner, ``func``, run e5-1), abridged::

   u_comb.z_top_18_q[11]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)   0.5977   3.7212
   _108539_/Y (sg13g2_o21ai_1)   36.99 fF, slew 0.5875        0.5450   5.7904
   place12683/X (sg13g2_buf_8)   129.2 fF                     0.2662   8.9136
   _108703_/X (sg13g2_a21o_2)                                 0.2819   9.5292
   u_comb.u_slicer.pe_stored_q[6]$_DFF_PN0_/D                          9.5328
   data required time                                                  9.5327
   slack (VIOLATED)                                                   -0.0001

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 12 44 22 22

   * - trial
     - change to flow/eco_finish.tcl
     - repair's own view
     - region after routing, flow
   * - 1 (commit 176d61e)
     - margin 0.05 ns, up to 10 passes; every logic cell on the region's
       paths under the margin freed for repair (37 cells)
     - -0.017 to +0.034 ns by 4 pin swaps
     - -0.014 ns
   * - 2 (commit 87f9a8b)
     - as 1, with placement estimates read under the routing session's
       extraction
     - -0.017 to +0.034 ns by 7 pin swaps
     - +0.024 ns

In trial 1 the repair read +0.034 ns after four pin swaps, and routed the
region read -0.014 ns: a swapped pin's net had lost its extracted wires, and
without estimates the timer gave it no wire at all (EST-0027 in the log), so
repair timed the swaps on bare pin loads. The base revision's repair rounds had
met the same warning and read placement estimates under the extraction (run
r14); trial 2 does the same in the ECO stage, and its seven swaps held once
routed.

Trial 2 report (eco stage, 1,604 s)::

   cells added 72, removed 0, resized 0, moved 0
   timing repair cells 3, nets routed again in repair 20
   region of 192 cells after: setup slack 0.024 ns, hold slack 0.060 ns

The flow's timing on its own extraction, before (the ECO 2 layout) and after:

.. list-table::
   :header-rows: 1

   * - check, corner
     - clk_core before
     - clk_core after
     - clk_fe after
     - clk_apb after
   * - setup, slow
     - +0.034
     - +0.024
     - +1.541
     - +1.761
   * - setup, typical
     - +2.638
     - +2.635
     - +3.662
     - +4.872
   * - setup, fast
     - +3.041
     - +3.037
     - +4.337
     - +6.648
   * - hold, slow
     - +0.076
     - +0.076
     - +0.053
     - +0.198
   * - hold, typical
     - +0.068
     - +0.068
     - +0.149
     - +0.106
   * - hold, fast
     - +0.018
     - +0.018
     - +0.016
     - +0.048

The eight new flip-flops joined two leaves of the slicer's gated tree (4 to 7
sinks before, 64 to 262 um from their middles) and scan chains 2 (seven) and
3 (one).

Sign-off
--------

``scripts/scan_flush build/eco/final.v`` passed (7,570 scan flip-flops, 1,436
shift cycles at 40 ns), and ``make handoff VARIANT=eco`` built the views.

Whole sign-off run of the ECO revision with ``--record`` (``-D variant=eco -D
design=build/eco/design.json -D sources=build/eco/src -j 3 --out
build/signoff/eco-record``, commit 87f9a8b, 47 minutes beside other runs)::

   SIGNOFF PASS damson_eq-eco: 30 passed; not applicable: rebuilt, levels, faults, record
           record: 14 figures were written to runs/signoff.csv, not compared

Setup at the slow corner in ``func`` is +0.0237 ns, on the path that failed
in e5-1 (``u_comb.z_top_18_q[11]`` to ``u_comb.u_slicer.pe_stored_q[6]``); the
next is ``pe_stored_q[8]`` at +0.0244 ns, and then the base revision's worst,
``u_lane[3].u_unit.acc_p_q[31]`` at +0.0336 ns. Hold is +0.0163 ns (fast,
``func``). As sign-off counts them: 72 cells added, 0 removed, 0 resized, 0
moved, 168 nets rerouted. Power 161.4 mW, IR drop 0.191%, register clock-pin
slew 84.1 ps at typical, port skew 0.213 ns, bench 17 of 17, coverage 98.9% of
lines and 97.7% of branches, 93.3% of the mutant draw caught; frozen (ports,
pins, outline, clock tree with the 8 new flip-flops excepted), equivalence,
DRC, LVS and antenna passed. The record check had nothing to compare in a run
that writes the row.
