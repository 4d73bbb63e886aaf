Second clean-checkout make signoff: the layouts repeat
=======================================================

``make signoff`` ran in a fresh clone of commit 5a30ecd with an empty build
folder, from 06:15:33 UTC, on the same kind of host as run r23 (AMD EPYC, 15
cores under KVM, one thread a core, as ``lscpu`` read at the start of each run), with the
pinned thread counts of the flow: eight for the stages, four for the tree and
the ECO stages, eight cores for the base revision's sign-off and seven for
each ECO revision's. Commit 5a30ecd holds the record rows that
``signoff run --record`` wrote from run r23's layouts, and its flow files,
constraints, RTL and ECO patches equal those of r23's commit 2a469ff; only the
project's floorplan check and clock report, the documents and the run
records differ, and no stage output depends on them. In its first hour the
release runs on r23's build (three runs of two cores) and then CI (pinned to
seven cores) ran beside it, so its stage times are not a clean timing.

Stages of the base revision::

   synth: 38 s        floorplan: 8 s     pdn: 6 s          place: 160 s
   cts: 200 s         route: 1337 s      repair: 1227 s    repair2: 593 s
   repair3: 324 s     repair4: 352 s     finish: 124 s

ECO stages (four threads each, run beside the base revision's sign-off)::

   eco2: 1930 s (128 cells added, 41 removed, 0 resized, 0 moved by the stage's count)
   eco: 2281 s (121 cells added, 12 removed, 3 resized, 2 moved by the stage's count)

The layouts repeat
------------------

Every stage of the base and both ECO stages wrote the same files as in run
r23 (r23's ``eco`` stage ran when its ECO part was resumed after a stop, from
another shell and environment):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - files
     - compared
   * - base: ``synth.v``, ``floorplan.odb``, ``pdn.odb``, ``place_global.odb``, ``place.odb``, ``cts_tree.odb``, ``cts.odb``, ``route_global.odb``, ``routed.odb``, ``repaired.odb`` to ``repaired4.odb``, ``final.odb``, ``final.def``, ``final.v``, ``final_power.v``
     - SHA-256, equal
   * - ``eco2`` and ``eco``: ``synth.v``, ``start.v``, ``eco_edits.tcl``, ``eco_report.txt``, ``eco_routed.odb``, ``final.odb``, ``final.def``, ``final.v``, ``final_power.v``
     - SHA-256, equal
   * - base: ``routed.spef``, ``repaired.spef``, ``repaired_slow.spef``, ``repaired_fast.spef``, ``repaired2.spef`` to ``repaired4.spef``, ``final.spef``, ``final_slow.spef``, ``final_typ.spef``, ``final_fast.spef``
     - equal but for the ``*DATE`` line
   * - ``eco2`` and ``eco``: ``eco_routed.spef``, ``final.spef``, ``final_slow.spef``, ``final_typ.spef``, ``final_fast.spef``
     - equal but for the ``*DATE`` line
   * - ``final.gds`` of all three revisions
     - equal record for record but for the dates in the library and structure headers (8,161,232, 8,175,082 and 8,193,607 records)
   * - ``final.sdc`` of all three revisions
     - equal but for the date in its first comment
   * - hand-off views of the base: ``damson_eq.lef``, the three Liberty views, ``damson_eq.v``
     - SHA-256, equal

Sign-off
--------

``make signoff`` ended with ``signoff: 0 of 16 failed`` (exit 0) after
11,173 s (3 h 6 min). Every revision passed with the locked limits and the
record rows compared::

   SIGNOFF PASS damson_eq-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS damson_eq-eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS damson_eq-eco: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks passed on each revision: the scan flush of each
netlist, the hand-off views and abstract, and the floorplan check of each
final layout; on the base also the four-state reset check, the clock report
and the placement gate. The hand-off views' check read the west and clock
inputs at most 33.0, 33.0 and 33.1 fF (``clk_fe``) at the slow corner. The
hand-off LEF, Liberty views and netlist of the base equal r23's byte for byte.

Worst paths (sign-off, ``func``)::

   base, slow, setup   u_lane[2].u_unit.second_y -> u_lane[2].u_unit.acc_y_q[27]    +0.0732 ns
   base, fast, hold    u_comb.g_history[1].held_decision_i[4] -> u_comb.term_i[24]   +0.0244 ns
   eco2, slow, setup   u_lane[2].u_unit.second_y -> u_lane[2].u_unit.acc_y_q[27]    +0.0732 ns
   eco2, fast, hold    u_comb.g_history[1].held_decision_i[4] -> u_comb.term_i[24]   +0.0246 ns
   eco, slow, setup    u_rst_core.second -> u_comb.coefficient_b_i[6] (recovery)     +0.0378 ns
   eco, fast, hold     u_lane[1].u_unit.write_back_q[14] -> u_lane[1].u_unit.u_coef_q.u_mem
                                                                                    +0.0278 ns

The ``eco`` revision's worst path is a recovery check: the core reset
synchronizer's output reaches ``u_comb.coefficient_b_i[6]/RESET_B`` through
eleven buffers. The base's worst recovery slack is +0.2481 ns, at
``u_eb0.rd_pair[5]``. Why ECO 1 lowered this path by 0.21 ns
was not traced.

.. table::

   ====================================== ============ ============ ============
   figure (sign-off, r24)                 base         eco2         eco
   ====================================== ============ ============ ============
   setup slack, slow ``func``             +0.0732 ns   +0.0732 ns   +0.0378 ns
   hold slack, worst corner and mode      +0.0244 ns   +0.0246 ns   +0.0278 ns
   setup slack, slow ``shift``            +3.252 ns    +2.901 ns    +2.887 ns
   cells added and moved (sign-off)       n/a          120, 0       119, 2
   excepted endpoints                     16,444       16,460       16,476
   static IR drop, worse rail             0.111%       0.111%       0.111%
   power, workload at typical             158.96 mW    158.98 mW    159.00 mW
   ====================================== ============ ============ ============

Release runs
------------

``signoff run --release`` ran at commit 5a30ecd in the same clone, on r24's
build: the base from 08:11 UTC on ten cores beside the ECO stages, then
``eco2`` and ``eco`` on six cores each once ``make signoff`` had finished its
sign-off runs::

   SIGNOFF PASS damson_eq-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS damson_eq-eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS damson_eq-eco: 31 passed; not applicable: rebuilt, levels, faults

The same three release runs on run r23's build at commit 5a30ecd, two cores
each, had given the same verdicts (30, 31 and 31 checks, 2,366 s).

The clock report
----------------

``make signoff`` runs the clock report on the base revision only. It was
run by hand on both ECO layouts of r24 (``make check-clocks
CLOCK_DB=build/eco2/final.odb``, and the same for ``eco``), and passed on both:
worst tree pin 172.7 ps and register clock pins 115.7 ps at the slow corner,
``clk_core`` insertion 2.581 and 2.586 ns, skew 0.607 ns. A first attempt ran
both side by side in one work folder and failed on each with ``unparsed line
in func.slow.tsv``, since each run overwrote the other's tables; with a work
folder each (``CLOCK_WORK``) both passed.

Hosts
-----

r23 and r24 ran on the same kind of host: ``lscpu`` gives an AMD EPYC model
with 15 cores under KVM, one thread a core, for both.
