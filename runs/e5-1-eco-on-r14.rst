ECO revisions on the signed-off base layout
===========================================

The ECO stages ran on the r14 layout, which signed off (SIGNOFF PASS), with
the patches, scripts and sign-off configurations of commit 8c2d086::

   make eco ECO_THREADS=4                    # eco2 first, then eco on its result
   signoff run signoff/damson_eq.toml -D variant=eco2 -D design=build/eco2/design.json \
     -j 4 --out build/signoff/eco2

First ECO 2 layout
------------------

The eco2 stage took 1,821 s. Its report::

   cells added 87, removed 22, resized 0, moved 0
   region of 363 cells after: setup slack 0.150 ns, hold slack 0.065 ns
   new flip-flops 4
   nets routed again 162

The new flip-flops joined two clk_apb leaves (5 sinks before, 16 and 30 um
from their middles) and two spare leaves of the core tree (4 sinks before, 6
and 21 um), and four scan chains, 1 to 13 um from their neighbours.
``scripts/scan_flush build/eco2/final.v`` passed, and ``make handoff
VARIANT=eco2`` built the views. The flow's timing on its extraction, before
and after, at slow: clk_core setup +0.034 and +0.034 ns, clk_apb setup +2.140
and +1.690 ns, clk_core hold +0.077 and +0.076 ns; at typical clk_apb setup
+5.086 and +4.838 ns.

The whole sign-off run was stopped after 22 checks, with two failed::

   FAIL  electrical   13 of 19 items passed, 402 s
           fail fanout/func/slow_1p08V_125C: 6 pins over; worst _101329_/Y 11 (at most 8), _102416_/Y 11 (at most 8)
   FAIL  slack        32 of 39 items passed, 404 s
           fail setup/func/slow_1p08V_125C: -0.13546 ns (at least 0), u_regs.access_clear[1]$_DFFE_PN0P_/Q to u_regs.subtract_seen[1]$_DFF_PN0_/D; 1 of 16175 endpoints miss, by 0.1355 ns in all
           fail hold/func/slow_1p08V_125C: -0.89382 ns (at least 0), u_regs.access_clear[0]$_DFFE_PN0P_/Q to u_regs.subtract_seen[0]$_DFF_PN0_/D; 2 of 15951 endpoints miss, by 1.418 ns in all

Lock, design, size, structure, placement, grid, antenna, equivalence,
crossings, frozen, macros, parasitics, corners, bench, LVS, constrained,
clocks, sdc, exceptions and power passed; DRC, IR, gate simulation, coverage,
mutants and goals were not reached.

Causes and changes (commit 81736b1):

* fanout: the ECO gave six drivers of the base new loads (``_102416_/Y``
  drives five new gates), and the finish step of the stage repaired only setup
  and hold. It now splits every net of the ECO's region that is over 8 loads,
  moving the farthest loads to a buffer amid them.
* slack: the patched copy's constraints hold the clear bits like the other
  held APB words, but the sign-off modes named the base's
  ``constraints/func.sdc``. The modes now name ``$sources/constraints``, with
  ``sources`` the copy's folder for an ECO revision and the project's root for
  the base; the base's slack, sdc, constrained, exceptions and clocks checks
  pass unchanged with it.

Second run
----------

With commit 81736b1 the eco2 stage ran again (2,277 s)::

   region nets over the fanout limit 10
   fanout buffers 10
   cells added 97, removed 22, resized 0, moved 0
   timing repair cells 10, nets routed again in repair 20
   region of 363 cells after: setup slack 0.150 ns, hold slack 0.064 ns

Flow timing at slow after it: clk_core setup +0.034 ns, clk_apb setup +1.761
ns, clk_core hold +0.076 ns. ``scripts/scan_flush build/eco2/final.v`` passed and
``make handoff VARIANT=eco2`` built the views.

Whole sign-off run of the second ECO 2 layout (``-D sources=build/eco2/src``,
six threads, about 38 minutes)::

   SIGNOFF FAIL damson_eq-eco2 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
           error run: runs/signoff.csv has no row for damson_eq-eco2: run once with --record, and commit it

Every check of the layout passed: frozen (ports, pins, outline, clock tree
with the 4 new flip-flops excepted), goals (cells added 93, removed 22,
resized 0, moved 0 as sign-off counts them; 279 nets rerouted), slack
(setup +0.0336 ns, hold +0.0163 ns), electrical, DRC, LVS, antenna, equivalence,
crossings, bench 17 of 17, coverage 98.9% and 97.7%, mutants, power 161.4 mW, IR
0.191%. The run was started without ``--record``, so the record check had no
row to compare. A second whole run on the same layout with ``--record``
(``--out build/signoff/eco2-record``, six threads) wrote the revision's row into
runs/signoff.csv::

   SIGNOFF PASS damson_eq-eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The eco stage on this layout took 1,701 s: 72 cells added, 1 resized, none
moved, 3 fanout buffers among them, and the flow read clk_core setup at slow
-0.000 ns (one endpoint) after it. ``scripts/scan_flush build/eco/final.v`` passed and ``make
handoff VARIANT=eco`` built the views. Whole sign-off run of the ECO revision
(``-D variant=eco -D design=build/eco/design.json -D sources=build/eco/src``,
six threads, about 38 minutes)::

   SIGNOFF FAIL damson_eq-eco (not signed off): 29 passed; failed: slack, record; not applicable: rebuilt, levels, faults
           fail setup/func/slow_1p08V_125C: -7.7e-05 ns (at least 0), u_comb.z_top_18_q[11]$_DFF_PN0_/Q to u_comb.u_slicer.pe_stored_q[6]$_DFF_PN0_/D; 1 of 16191 endpoints miss, by 7.7e-05 ns in all

Frozen, goals (72 cells added, 0 removed, 1 resized, 0 moved, 156 nets
rerouted), electrical, DRC, LVS, antenna, equivalence, crossings, bench 17 of
17 and hold (+0.0163 ns) passed. The setup miss is the endpoint that the r13
trial already showed (run e4-1): the impulse freeze adds load to the
``z_top_18`` words. The record check had no row for the revision.

Correction: this record first gave the cause as a repair that acts only below
0 ns. The stage's finish log shows that the repair ran from -0.017 ns, resized
one cell and stopped at +0.005 ns, short of its 0.02 ns margin, and that
rerouting took the rest; run e6-1 reads the cause and fixes it.
