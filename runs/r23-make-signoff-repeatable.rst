Whole make signoff of the repeatable flow
=========================================

``make signoff`` ran in a fresh clone of commit 2a469ff with an empty build
folder, from 02:57:01 UTC, on eight cores (AMD EPYC, family 25 model 1, 15
cores under KVM). A second build of the same commit ran stage by stage in the
working checkout, at another path and with another environment, on the other
seven cores, with the same pinned thread counts.

Stages of the base revision (eight threads, the tree four)::

   synth: 33 s        floorplan: 4 s     pdn: 4 s          place: 131 s
   cts: 181 s         route: 1274 s      repair: 1047 s    repair2: 536 s
   repair3: 311 s     repair4: 293 s     finish: 116 s

The build repeats
-----------------

Every base stage wrote the same files in both builds:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - files
     - compared
   * - ``synth.v``, ``floorplan.odb``, ``pdn.odb``, ``place.odb``, ``cts_tree.odb``, ``cts.odb``, ``routed.odb``, ``repaired.odb`` to ``repaired4.odb``, ``final.odb``, ``final.def``, ``final.v``
     - SHA-256, equal
   * - ``routed.spef``, ``repaired.spef`` to ``repaired4.spef``, ``final.spef``, ``final_slow.spef``, ``final_typ.spef``, ``final_fast.spef``
     - equal but for the ``*DATE`` line
   * - ``final.gds``
     - equal record for record (8,161,232 records) but for the dates in the library header and the 237 structure headers; KLayout's layout comparison finds no difference

Runs r21 and r22 had shown the same for commits 77884d8 (through routing
and the first repair round) and 8d8fc88 (every base stage). The ECO stages
ran only in the clean build, so their repeatability was not compared in
this run.

Base revision
-------------

Sign-off passed every check but the record, which compares with runs/signoff.csv
and so fails on any new layout until its row is recorded::

   FAIL  record       15 of 16 items passed, 0 s
   figures: bench_channel_msym_per_s=7.001 synth_cells=96536 die_area_um2=4.8746e+06 core_area_um2=4.7708e+06
     cell_area_um2=1.0761e+06 wire_length_um=4.3525e+06 power_mw=158.96 period_ns=7.142 setup_slack_ns=0.073184
     hold_slack_ns=0.024374 timed_endpoints=46650 exceptions=36 excepted_endpoints=16444 max_delays_ns=40.142
   SIGNOFF FAIL damson_eq-base (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record row was then written by ``signoff run --record`` on the second
build's layout, whose files equal the clean build's above; that run passed
the 29 other checks again (``SIGNOFF PASS damson_eq-base: 29 passed``). The
excepted endpoints are 16,444, as run r20 derived for the new reset
exceptions. The scan flush (chains of 1,173 x 5, 1,168, 207 and 318
flip-flops) and the four-state reset check passed.

Worst setup path, ``func`` at the slow corner (sign-off)::

   Startpoint: u_lane[2].u_unit.second_y$_DFF_PN0_
   Endpoint: u_lane[2].u_unit.acc_y_q[27]$_DFFE_PN0P_
   u_lane[2].u_unit.u_gate_second.u_cell/GCLK (sg13g2_slgcp_1)   13.3 fF  slew 0.101  1.710
   gate_drive_87/X (sg13g2_buf_8)                                80.1 fF  slew 0.083  1.892
   u_lane[2].u_unit.second_y$_DFF_PN0_/CLK                                            2.880
   u_lane[2].u_unit.acc_y_q[27]$_DFFE_PN0P_/D                                         9.090
   0.0732   slack (MET)

.. table::

   ======================================= =============== ===============
   figure (base, sign-off)                 r16             r23
   ======================================= =============== ===============
   setup, slow, ``func``                   +0.0123 ns      +0.0732 ns
   hold, worst corner and mode             +0.0163 ns      +0.0244 ns
   cell area                               1.0907 mm²      1.0761 mm²
   wire length                             4,392,780 um    4,352,510 um
   power, workload at typical              161.33 mW       158.96 mW
   excepted endpoints                      16,458          16,444
   ======================================= =============== ===============

So dropping ``optimize_mirroring`` cost nothing measurable: the new layout
has 0.9% less wire than r16's, with different pins and clock roots, so the
1.6% that the mirroring saved in r16 is not separated out here.

Sample inputs and clock roots
-----------------------------

Loads on the flow's slow-corner extraction of the final layout (pins
included), against r16:

.. table::

   ============================ ============== ==============
   figure                       r16            r23
   ============================ ============== ==============
   sample inputs, largest       448 fF         25.5 fF
   sample inputs, median        44 fF          14.9 fF
   ``rst_fe_n``                 n/a            8.3 fF
   ``clk_core``                 0.10 to 0.15   19.2 fF
   ``clk_fe``                   pF             33.0 fF
   ``clk_apb``                                 20.6 fF
   ============================ ============== ==============

The clock report of the final layout (``func``, slow corner; ``shift`` is
equal), before and after the root and gate buffers:

.. table::

   =========== ============ ============ ============ ============ ============ ============
   clock       insertion    insertion    skew         skew         worst tree   worst tree
               r16          r23          r16          r23          pin r16      pin r23
   =========== ============ ============ ============ ============ ============ ============
   clk_core    3.052 ns     2.580 ns     0.682 ns     0.607 ns     692.3 ps     172.7 ps
   clk_fe      1.931 ns     2.029 ns     0.393 ns     0.332 ns     299.3 ps     123.6 ps
   clk_apb     1.060 ns     1.098 ns     0.216 ns     0.220 ns     240.4 ps     116.3 ps
   =========== ============ ============ ============ ============ ============ ============

r16's worst tree pin was ``channel_trunk_4/A``, the input of a trunk buffer
309 um from the clock gate ``u_lane[3].u_unit.u_gate_capture_coef`` that drove
it from its own ``sg13g2_slgcp_1`` output. In r23 it is
``clkbuf_4_10__f_gate_drive_net_6/A`` at 172.7 ps, and every buffer and gate
pin of the trees lies within the register pins' 230 ps at the slow corner
(clock report with the tightened bound, run on the working build's final
layout, which equals the clean build's). The worst memory clock pin is
``u_eb1.u_ram.u_mem/B_CLK`` at 211.8 ps. The register clock pins reach at most
115.7 ps (slow) and 73.8 ps (typical).

The hand-off views and their checks passed (``PASS views: 172 arcs ...
west and clock inputs at most 33.0 fF (clk_fe)``, and the abstract), and so
did the clock report. The floorplan check of the final layout failed::

   FAIL keep-out       300 x 300 um at the south-west corner: fe_q1_3_buffered43 wire, u_eb0.wr_gray\[3\] wire

Neither wire enters the keep-out. The check widens each wire segment's
centre line by 1 um, and both run along its edge: ``fe_q1_3_buffered43`` on
Metal3 at y = 300.72 um from x = 72 to 1,070 um (the net from a west input
buffer to the second elastic buffer), and ``u_eb0.wr_gray[3]`` on Metal4 at
x = 300.48 um from y = 299.04 to 309.12 um with Metal3 east from there, so
their metal edges lie 0.62 and 0.38 um outside the keep-out. The router
keeps only its spacing rule from the keep-out's obstructions. With the west
pins now beside the keep-out, the check and the layout disagree about the
margin; either the obstructions must stand 1 um wider than the keep-out or
the check must measure the metal's edge. Neither was done in this run.

The keep-out item was then changed to read each wire shape by shape as
drawn (commit 17b39af): on this layout it passes, and it fails on copies with
a wire through the keep-out and with a wire whose metal reaches 0.05 um into
it (runs/own-checks.rst).

ECO revisions
-------------

A stop of the machine ended this ``make signoff`` while the ``eco`` stage
was running, before either ECO sign-off run had started. The ``eco2``
stage had finished (2,151 s: 128 cells added, 41 removed, 0 moved by its own
count). The ECO part was then resumed in the same clone and build folder:
``make eco ECO_THREADS=4`` found every base stage and ``eco2`` up to date by
their inputs' content and ran only the ``eco`` stage (2,218 s: 121 cells
added, 12 removed, 3 resized, 2 moved by its own count). Each revision's
record row was written by ``signoff run --record`` on this build's layouts,
the base row again as well; the base row equals the one written from the
second build::

   SIGNOFF PASS damson_eq-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS damson_eq-eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS damson_eq-eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. table::

   ====================================== ============ ============ ============
   figure (sign-off)                      base         eco2         eco
   ====================================== ============ ============ ============
   setup slack, slow ``func``             +0.0732 ns   +0.0732 ns   +0.0378 ns
   hold slack, worst corner and mode      +0.0244 ns   +0.0246 ns   +0.0278 ns
   cells added, removed, resized, moved   n/a          120, 41,     119, 12,
                                                       0, 0         3, 2
   excepted endpoints                     16,444       16,460       16,476
   power, workload at typical             158.96 mW    158.98 mW    159.00 mW
   coverage, lines and branches           98.94%,      98.94%,      98.95%,
                                          97.62%       97.66%       97.69%
   ====================================== ============ ============ ============

The ``eco`` revision's setup slack is the ECO's own: the stage's repair held
its region at +0.038 ns. The floorplan check passed on both ECO layouts. The
second clean-checkout ``make signoff``, of the commit that holds these rows,
is run r24.
