Whole make signoff of both revisions from a clean checkout
==========================================================

``make signoff`` ran once in a fresh clone with an empty build folder, from
03:19:18 UTC, and took 11,263 s (3 h 7 min 43 s) end to end. The clone was at
commit 176d61e when it started; commit 87f9a8b (placement estimates in the
ECO stage's repair, and the scan chain table of the integration notes) was
pulled into it while the base stages ran, before any ECO stage began, so every
stage's inputs are those of 87f9a8b. The clone lay in a folder beside which
sign-off finds no locked limits, so its runs judged lock not applicable; the
release runs below compared them.

Stages of the base revision (eight threads, the tree four)::

   synth: 44 s        floorplan: 5 s     pdn: 5 s          place: 157 s
   cts: 261 s         route: 1524 s      repair: 1037 s    repair2: 928 s
   repair3: 357 s     repair4: 389 s     finish: 135 s

Then the base sign-off run (eight cores, DRC the longest check at 1,976 s) with
the ECO stages beside it (four threads: eco2 2,098 s, eco 1,667 s), the
project's own checks and the base hand-off views, and then both ECO revisions'
sign-off runs side by side (seven cores each, DRC 1,955 s), each followed by
the scan flush of its netlist and its hand-off views.

Verdicts::

   SIGNOFF PASS damson_eq-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS damson_eq-eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL damson_eq-eco (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults
           error run: runs/signoff.csv has no row for damson_eq-eco: run once with --record, and commit it
   signoff: 1 of 14 failed

The ECO revision failed only its record: its row in runs/signoff.csv was
written by run e6-1 and committed in 03cd567, after the clone's commit. Every
other check of that revision passed. The project's own checks all passed:
scan_flush on each revision's netlist (base 8 chains of 1,173 x 5, 1,168, 207
and 318 flip-flops; eco2 two more in each of chains 3 and 7; eco 1,180 and
1,176 in chains 2 and 3 and 320 in chain 7), xcheck (no unknown
sample in 5,236 core edges), clock_report, the floorplan check with the base
abstract's keep-out, the abstract check of all three revisions, and log_gate.

This layout is not r14's. The routed database equals r14's byte for byte, but
the first repair round's output already differs: the flow read setup at slow
-0.006 ns after it, against -0.015 ns in r14, and the final layout reads
+0.042 ns against r14's +0.034. This run builds every stage from the committed
scripts, and its figures supersede r14's for the release.

Repeatability of the repair stage
---------------------------------

The first repair round ran once more by hand, on a copy of this run's routed
database and extraction, with the same script and eight threads
(``FLOW_OUT=<copy> FLOW_THREADS=8 openroad ... flow/repair.tcl``, 834 s). Its
database differs from this run's, and so do its figures::

   this run   setup slow clk_core wns -0.006 tns -0.007 failing 2
   repeat     setup slow clk_core wns -0.016 tns -0.026 failing 2

The two logs agree line for line through the repairs, the clock split, the
skew buffers and the hold repair, and first differ in the number of global
route guides after the incremental global route (498,729 against 498,711);
detailed routing and everything after it then differ.

The cause lies before the global route. Two more runs of the round on the same
copy, on three threads each and stopped after the wires of the changed nets
were cleared, wrote every cell's name, place and master: the two listings
differ in 9 lines, all buffers of the round's own electrical repair, whose
names and places were exchanged (``repaired_electrical_14`` at the place of
``repaired_electrical_15`` and back). ``repair_electrical_misses`` in
flow/repair.tcl sorted the driver and load pins as database handles, whose
text is a memory address, so the order in which the buffers were inserted and
named changed from run to run. With the pins sorted by their names, two runs
wrote the same listing byte for byte. The global route after such a listing
was not compared on its own; the routing stage, which has no such sort, gave
the same database in r14 and r15. The same sort of net handles stood in the
ECO stage's fanout split (flow/eco_finish.tcl).

Both scripts sort by name from commit 974a859, after release 1.0. The
release's layouts, r15's, were built before that change. With that commit's
repair script, the whole first round (detailed routing included) ran twice on
a copy of r15's routed database on three threads each, and a clean-checkout
``make signoff`` (run r16, begun at f5883cb and brought to 974a859 during its
routing stage, before any repair stage) ran it on eight: all three wrote the
same ``repaired.odb`` byte for byte, and read setup at slow -0.011 ns (2
endpoints, -0.016 ns in all). The SPEF files differ only in their date line.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - eco2
     - eco
   * - setup, slow, ``func``
     - +0.0418 ns
     - +0.0418 ns
     - +0.0418 ns
   * - setup, slow, ``shift``
     - +2.681 ns
     - +2.465 ns
     - +2.467 ns
   * - hold, worst corner (fast, ``func``)
     - +0.0162 ns
     - +0.0162 ns
     - +0.0128 ns
   * - register clock-pin slew, typical
     - 84.2 ps
     - 84.2 ps
     - 84.2 ps
   * - port registers' skew
     - 0.197 ns
     - 0.197 ns
     - 0.200 ns
   * - power, workload, typical
     - 161.33 mW
     - 161.36 mW
     - 161.37 mW
   * - static IR drop, worse rail
     - 0.191%
     - 0.191%
     - 0.191%
   * - logic cells, placed cells
     - 46,366, 62,503
     - 46,537, 62,581
     - 46,483, 62,653
   * - utilization after repair
     - 51.11%
     - 51.13%
     - 51.15%
   * - cells added, removed, resized, moved (sign-off's count)
     - n/a
     - 94, 22, 0, 0
     - 72, 0, 0, 0
   * - nets rerouted
     - n/a
     - 282
     - 173
   * - coverage, lines and branches
     - 98.9%, 97.6%
     - 98.9%, 97.7%
     - 98.9%, 97.7%
   * - mutant draw caught
     - 93.3%
     - 93.3%
     - 93.3%

The worst paths at the slow corner in ``func`` (sign-off's setup.rpt)::

   base, eco2  +0.0418  u_lane[3].u_unit.second_y -> u_lane[3].u_unit.acc_p_q[31]
               +0.0480  u_lane[3].u_unit.second_y -> u_lane[3].u_unit.acc_y_q[31]
               +0.0631  u_lane[2].u_unit.memory_info[7] -> u_lane[2].u_unit.delta_ii[20]
   eco         +0.0418  u_lane[3].u_unit.second_y -> u_lane[3].u_unit.acc_p_q[31]
               +0.0445  u_comb.z_top_18_q[11] -> u_comb.u_slicer.pe_stored_q[6]
               +0.0455  u_comb.z_top_18_q[11] -> u_comb.u_slicer.pe_stored_q[8]

and hold at the fast corner::

   base, eco2  +0.0162  u_eb0.in_i[8] -> u_eb0.u_ram.u_mem
               +0.0164  u_comb.group_a_16[84] -> u_comb.g_history[0].held_w_q[15]
   eco         +0.0128  u_comb.group_a_16[84] -> u_comb.g_history[0].held_w_q[15]

Flow against sign-off on the base: setup at slow +0.042 ns in the flow's
final timing and +0.0418 ns in sign-off; hold at fast +0.016 and +0.0162 ns.
The ECO stages' repair of the ECO revision read its region at -0.017 ns,
swapped pins on 8 gates, and read +0.044 ns after routing; sign-off reads
the endpoint at +0.0445 ns.

Clock report of the base (extracted wires, ``func``; ``shift`` equal)::

   mode  corn clock     regs mems  pins insert    min    max   skew  port   port   mem lead    reg bound    mem   tree over
   func  slow clk_core  7033   26 13635  3.052  2.710  3.392  0.682    48  0.175 0.68..0.87  134.3   230  272.3  692.2    0
   func  slow clk_fe     207    2   403  1.930  1.750  2.127  0.376    56  0.197 0.62..0.69   52.0   230  250.6  284.7    0
   func  slow clk_apb    318    0   538  1.060  0.992  1.208  0.216   193  0.060          -   51.0   230    0.0  240.4    0
   func  typ  clk_core  7033   26 13635  1.920  1.698  2.148  0.450    48  0.114 0.41..0.55   84.2   150  196.6  410.2    0
   func  typ  clk_fe     207    2   403  1.210  1.097  1.345  0.248    56  0.134 0.38..0.43   33.4   150  172.7  209.3    0
   func  typ  clk_apb    318    0   538  0.665  0.625  0.762  0.137   193  0.040          -   32.6   150    0.0  150.4    0
   func  fast clk_core  7033   26 13635  1.289  1.130  1.450  0.320    48  0.088 0.26..0.36   57.4   150  145.7  251.2    0
   func  fast clk_fe     207    2   403  0.812  0.737  0.913  0.176    56  0.101 0.26..0.29   22.4   150  127.5  164.9    0
   func  fast clk_apb    318    0   538  0.440  0.412  0.502  0.091   193  0.028          -   21.5   150    0.0   97.8    0

Release runs
------------

``signoff run --release`` ran in the workspace on this run's build folder, at
commit 03cd567 (which adds only run records and the ECO revision's record row
to 87f9a8b; the two ECO runs with edits of the integration notes in the
working tree, not yet committed), so that lock compared the locked limits and
record compared each revision's row (the base's from r14, eco2's from e5-1, eco's from e6-1)::

   SIGNOFF PASS damson_eq-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS damson_eq-eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS damson_eq-eco: 31 passed; not applicable: rebuilt, levels, faults

The base run used six cores and the ECO runs five each; the ECO runs
started while the ``make signoff`` run was still in its ECO sign-offs' DRC.
The record check passed 16 of 16 figures on each revision, against rows
written by earlier layouts of the same scripts (the base's by r14, eco2's by
e5-1 and eco's by e6-1): the r15 figures lie within 2% of them (setup and
hold within 2% of the period).
