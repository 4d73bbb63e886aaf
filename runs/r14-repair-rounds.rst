Repair rounds that read their own changes
=========================================

Cause
-----

r13 closed at -0.151 ns with 27 electrical misses, although its second repair
round had reported setup met. The repair round read the routing stage's
extraction and then changed the netlist; every net that a change touched lost
its extracted wires, and, with no estimate set, OpenROAD timed it with no wire
at all (``[WARNING EST-0027] no estimated parasitics. Using wire load
models.``). r13's second round therefore read::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.155 |  ...
    final |       0 |       6 |        0 |      0 |    24 |    +0.0% |    0.014 |  ...

and the extraction after it gave -0.151 ns. The same blindness held for slew
and load: ``repair_design`` found the capture registers' nets over 300 fF
(``[INFO RSZ-0036] Found 55 capacitance violations.``) and judged its own
buffers on wires of zero length, so the misses stayed.

Changes
-------

All in flow/repair.tcl and the new flow/skew.tcl; the stages before the
routing stage and the routed database are r13's.

* ``estimate_parasitics -placement`` before the extraction is read: unchanged
  nets keep their extracted wires, a changed net is estimated from placement.
* Slew and load misses are read on the extraction itself
  (``report_check_types -violators``, every line parsed or the round stops).
  A load pin over its slew limit gets a buffer beside it; a driver over its
  load limit hands its farther half of loads to a buffer amid them.
* Setup repair sizes and swaps pins only (``-skip_buffering``), with a
  0.1 ns margin.
* Capture registers still short after sizing take a clock buffer of their own
  where their paths out have room (flow/skew.tcl), then hold repair.
* The clock split for the fanout limit goes through ``insert_buffer``, since
  odb edits under estimates stop the next repair (``[ERROR EST-0104]
  inconsistent parasitics state``).
* A third round (stage ``repair3``) reads the second round's extraction, and a
  fourth (``repair4``) reads the slow corner's wires 2% heavier and mends
  slew and load alone (below).
* Make's stage checkpoints hash file contents only, so a build folder copied
  elsewhere, or given as ``FLOW=``, keeps its stages.

Attempts on the way
-------------------

Each on r13's routed database (``routed.odb``, -0.465 ns, 16 endpoints), or
where named on a later round; figures are the flow's on its scaled
extraction, which read r13 to a picosecond of sign-off.

.. table::

   ======================================== ============ ============= =========================
   attempt                                  repair read  extracted     what happened
   ======================================== ============ ============= =========================
   r13 round 2, no estimates                +0.014       -0.151 (9)    see Cause
   estimates, round 3 on r13's repaired2    +0.021       -0.071 (4)    26 electrical misses left
   same, round 4 with the electrical fix    +0.020       -0.082 (1)    electrical misses gone
   estimates, buffering, from routed        +0.045       -0.264 (3)    30 rebuffer cells in one
                                                                       chain on
                                                                       ``u_lane[0]...acc_y_i[3]``
   chains of 4 or more removed, resized     n/a          n/a           stopped:
                                                                       ``[ERROR GRT-0703] No
                                                                       segment was found``
   sizing only, from routed                 -0.112       -0.089 (7)    round 2: -0.036 (3);
                                                                       stopped for the next
   sizing, capture skew of 0.02 ns          -0.112       -0.093 (4)    rounds 2 and 3: -0.074
                                                                       (3), -0.070 (2)
   sizing, capture skew of 0.1 ns (adopted) see below
   ======================================== ============ ============= =========================

The capture skew was first tried in a session on the sizing-only round 1
(placement estimates for the new clock nets, not routed): three buffers took
-0.089 ns to -0.003 ns, and hold repair then added two buffers (hold +0.022 ns
at fast).

Adopted run
-----------

Inputs of commit ac1b8f9 for the first three rounds, and of the commit after
it for the fourth; eight threads, on r13's routed database.

.. table::

   ===== ====== ========== ======= ======= ======= ========= ========= ======== ===========
   round time   electrical resized pins    capture hold      nets      setup    hold, fast
                buffers            swapped clocks  buffers   rerouted  slow
   ===== ====== ========== ======= ======= ======= ========= ========= ======== ===========
   1     1138 s 37         56      98      39      14        1,119     -0.015   +0.016
   2     872 s  6          5       28      1       0         158       +0.008   +0.018
   3     379 s  0          0       8       1       0         18        +0.034   +0.018
   4     393 s  3          0       0       0       0         31        +0.034   +0.018
   ===== ====== ========== ======= ======= ======= ========= ========= ======== ===========

Setup and hold are clk_core's worst slack in ns on the flow's extraction after
each round, with the sign-off corner factors; no endpoint of clk_fe or
clk_apb fails at any round. Round 1 also split 24 clock nets for the fanout
limit, as before. Antenna repair took two diode rounds in rounds 1 and 2 and
none after. The finish stage then found no pin over a slew, load or fanout
limit at the flow's slow and fast corners (``final_electrical.txt`` empty).

Three rounds alone left one miss that sign-off read and the flow did not: a
whole sign-off run on the third round's layout, stopped after 26 checks,
passed slack (39 of 39 items) and failed only electrical::

   FAIL  electrical   17 of 19 items passed, 181 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_lane[1].u_unit.u_data.u_mem/A_DOUT[29] 64.1 fF (at most 64)

The fourth round's first try ran the setup pass as well and stopped in it::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

so the fourth round now mends slew and load and hold only. Its three load
buffers left setup and hold as they were.

Stage checkpoints of rounds 1 to 3 were carried over from run to run while
flow/repair.tcl gained comments and the fourth round's switch, which leaves the
first three rounds' commands unchanged.

Sign-off
--------

``signoff run signoff/damson_eq.toml -j 8 --record`` on the fourth round's
layout (inputs of commit ffb9d13, bench of 9b337ea), 2,339 s::

   SIGNOFF PASS damson_eq-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table::

   ============================== ====================== ======================
   figure                         r13                    r14
   ============================== ====================== ======================
   setup, slow, func              -0.151 ns (9)          +0.034 ns
   hold, worst corner             +0.021 ns              +0.016 ns (fast, func)
   electrical misses, slow        27 pins                none
   placed cells                   62,387                 62,502
   utilization after repair       51%                    51.1%
   clock-pin slew at typical      84.2 ps                84.1 ps
   clk_core register skew, slow   0.666 ns               0.682 ns
   port registers to their mean   0.207 ns               0.209 ns (clk_fe, slow)
   power, workload at typical     161.3 mW               161.3 mW
   IR drop, worst rail            0.191%                 0.191% (2.29 mV)
   ============================== ====================== ======================

The flow's figures on its own extraction (+0.034 ns setup, +0.018 ns hold at
fast) lie within 2 ps of sign-off's (+0.0336 ns, +0.0163 ns). runs/signoff.csv
holds this run's figures. The project's own checks on the same layout passed:
scan flush (8 chains, 1,173 x 5, 1,168, 207, 318 flip-flops), the four-state
reset check, the clock report on the extracted wires of each corner (no pin
over its bound), the hand-off views and the abstract's keep-out, the floorplan
check and the placement log gate.

Not run for this record: a whole ``make signoff`` from an empty build folder
on these inputs; the stages up to routing are r13's, which was one.
