ECO revisions with the revision field in ID
===========================================

Until this run the ID register read 0xDA5E_0104 in all three revisions, so
firmware could not tell whether a part carries the sticky subtraction bits or
the impulse freeze. Commit 9457cab changes the two ECO patches only: ECO 2
sets bits 15:8 of ID to 2 and ECO 1 to 3, and each revision's bench expects
its own value in the regs run (the base RTL, frozen, keeps 1). The base
revision's RTL and scripts are unchanged, so its layout is r16's.

The run took a fresh clone of commit 9457cab with a build folder whose
``flow`` holds r16's base stages (hard links to r16's files, none rewritten)
and ran what ``make signoff`` runs for the ECO revisions: ``make eco
ECO_BASE= ECO_THREADS=4`` (ECO 2 on r16's ``final.odb``, then ECO 1 on the
result), both revisions' whole sign-off runs side by side on seven cores each,
scan_flush and the hand-off views of each, from 13:34 UTC. The clone lay
beside the locked limits, so lock was compared, and record compared the rows
of runs/signoff.csv from e5-1 and e6-1. Before it, the bench of the ECO
revision's patched sources passed alone (``--only bench``, 17 of 17, ID
0xDA5E_0304 read where expected).

ECO stages
----------

.. table::

   ================================ ============== ==============
   figure                           eco2           eco
   ================================ ============== ==============
   stage time, four threads         2,095 s        2,063 s
   registers with a changed D       10 (r16: 8)    3 (r16: 2)
   new flip-flops                   4              8
   cells added, removed (stage)     127, 41        120, 12
   cells resized, moved (stage)     0, 0           0, 0
   cells added (sign-off goal)      121 of 150     118 of 150
   cells moved (sign-off goal)      0 of 300       0 of 300
   nets routed again                238            201
   timing repair cells              10             7
   antenna violations after route   0              0
   ================================ ============== ==============

Against r16 (97 and 72 cells added by the stages, 94 and 72 by sign-off's
count in r15), each ECO now copies the fan-in cones of ``apb_prdata[8]`` and
``apb_prdata[9]`` (ECO 2) or ``apb_prdata[8]`` (ECO 1), since the stage
carries over every changed register's whole cone of the new netlist, not
only the changed constant. That costs 30 and 48 cells by the stage's count, and leaves 29
and 32 cells below the limit of 150.

Timing in the stage, the flow's extraction of each start and result
(eco_report.txt; ns, worst slack, no failing endpoint before or after)::

   check  corner clock     eco2 before  after    eco before  after
   setup  slow   clk_core        0.012  0.012         0.012  0.012
   setup  slow   clk_fe          1.547  1.548         1.548  1.547
   setup  slow   clk_apb         2.140  1.123         1.123  1.228
   hold   slow   clk_apb         0.201  0.199         0.199  0.201
   setup  typ    clk_apb         5.086  4.629         4.629  4.593
   hold   typ    clk_apb         0.108  0.106         0.106  0.107
   setup  fast   clk_apb         6.761  6.554         6.554  6.453
   hold   fast   clk_core        0.017  0.017         0.017  0.017
   hold   fast   clk_fe          0.016  0.016         0.016  0.016
   hold   fast   clk_apb         0.049  0.048         0.048  0.049

Rows not shown are equal before and after to 5 ps. The ``clk_apb`` setup
slack at slow fell from 1.745 ns (r16's ECO 2) to 1.123 ns on the copied
read-data cones; it is a 20 ns clock with 10 ns budgets at the ports.

Sign-off
--------

::

   SIGNOFF PASS damson_eq-eco2: 31 passed; not applicable: rebuilt, levels, faults
   figures: setup_slack_ns=0.012338 hold_slack_ns=0.016204 power_mw=161.36 cell_area_um2=1.0915e+06
            wire_length_um=4.4069e+06 timed_endpoints=46681 synth_cells=96895
   SIGNOFF PASS damson_eq-eco: 31 passed; not applicable: rebuilt, levels, faults
   figures: setup_slack_ns=0.012338 hold_slack_ns=0.016204 power_mw=161.37 cell_area_um2=1.0928e+06
            wire_length_um=4.4188e+06 timed_endpoints=46729 synth_cells=97036

The worst setup and hold endpoints are the base revision's (r16: +0.0123 ns
on ``u_lane[3].u_unit.acc_p_q[31]``, hold +0.0162 ns at fast). Coverage
98.94% of lines and 97.66% of branches (eco2), 98.95% and 97.69% (eco);
mutants 28 of 30 and 18 of 20 (eco2), 28 of 30 and 19 of 20 (eco). The
survivors are 8, 24, 93 and 107 in eco2 and 8, 25 and 107 in eco. Mutant 93
(the stall term of the APB end inverted) is drawn again in eco2 since the
patched file has one line more; the test plan lists it with its reason.

Own checks and hand-off
-----------------------

scan_flush passed on both netlists (``eco2``: chains of 1,173 x 3, 1,175,
1,173, 1,168, 207 and 320 flip-flops; ``eco``: 1,173 x 2, 1,180, 1,176,
1,173, 1,168, 207 and 320). ``make handoff`` wrote both revisions' views;
the abstract check passed on each (195 pins on their layers, antenna areas
on 191) and the view check too (172 arcs, fast < typical < slow; clock to
output 0.618 to 2.099 ns fast and 1.494 to 5.130 ns slow in ``eco2``). The
floorplan check of commit 21a6288, run by hand on each final layout with
its abstract, passed every item. The run took 7,024 s end to end; it ended
with ``r18: 0 failed``.

Release runs
------------

After the record and documents were committed (commit 9982e9c), ``signoff
run --release`` judged all three revisions in the same clone, pulled to that
commit, on r16's base layout and r18's ECO layouts, side by side on five
cores each, in 1,123 s::

   SIGNOFF PASS damson_eq-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS damson_eq-eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS damson_eq-eco: 31 passed; not applicable: rebuilt, levels, faults

Lock and record were compared in each. The release draws left survivors 8,
24, 96 and 107 (base), 8, 24 and 107 (``eco2``) and 8, 25 and 107
(``eco``); mutant 113 was caught by the regs run in both ECO draws. Mutant
93 of the ``eco2`` draw, a survivor of the whole run above, was proved
equivalent by the release run's own proof, and set aside in the ``eco``
draw.
