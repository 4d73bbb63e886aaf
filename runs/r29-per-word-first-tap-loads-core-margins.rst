Layout of the per-word first-tap loads on the wider core
========================================================

Run r29 lays out the RTL of commit f906fa6, whose four first-tap words each
take the window data only on their own window write (design review R3-7),
with the core of commit f8ff871. It ran on an AMD EPYC host with 15 cores
(one thread a core), with the pinned thread counts of the flow:

1. ``make signoff`` in a fresh clone of f8ff871 with an empty build folder,
   from 08:50 UTC. Every stage to GDS ran, then the base revision's whole
   sign-off run, its own checks and the ECO stages. The base sign-off failed
   its IR and record checks (below). The run was stopped while it waited for
   the ``eco`` stage, before the ECO revisions' sign-off runs, which would
   have read the same feed points and rows; the ``eco`` stage went on to its
   end.
2. Commits cfcfdd9 (feed points), f75d247, 3579156 and 35f3bab (record rows
   of the base, ``eco2`` and ``eco``) follow from part 1's failures and change
   no stage input. Whole ``signoff run`` checks of part 1's layouts at those commits,
   one a revision, each in a fresh clone whose build folder is part 1's, with
   the project's own checks of each ECO revision run by hand with the
   commands of ``make signoff``.

Before this run, a ``make signoff`` of commit 61e438d (the same RTL on the
earlier core) was stopped after its tree stage, since CI at 61e438d had
failed the floorplan check::

   FAIL utilization    46.53% of the core at the floorplan, target 46%

The per-word loads added 346 logic cells and 5,017 um2 at the floorplan
(46,936 cells, 872,004 um2, against 46,590 and 866,988 um2 in run r27). Most
of the difference is ABC's mapping of the whole netlist, not the 192 added
bit selects (``sg13g2_mux2_1`` rose by 22, ``sg13g2_o21ai_1`` by 384 and
``sg13g2_nand2_2`` by 351, ``sg13g2_a21oi_1`` fell by 163). Commit f8ff871
keeps the die and takes the core margins from 25 sites and 3 rows to 16 sites
and 2 rows: core 1,923.84 x 2,498.58 um, height to width 1.299, and 46.18%
for this netlist. Synthesis to placement on that core passed the floorplan
check and read ``clk_core`` -0.064 ns at placement (-0.078 ns in run r27).

Stages of part 1::

   synth: 53 s        floorplan: 6 s     pdn: 7 s          place: 193 s
   cts: 226 s         route: 1814 s      repair: 1550 s    repair2: 750 s
   repair3: 773 s     repair4: 771 s     hold: 57 s        finish: 169 s

``eco2`` took 3,804 s and ``eco`` 2,129 s, beside sign-off runs.

Flow figures, ``clk_core`` setup at the slow corner and hold at the fast
corner, on the flow's scaled extraction::

   routed          setup -1.130 ns (26 failing)   hold +0.001 ns
   repair round 1  setup -0.050 ns (2 failing)    hold +0.001 ns
   repair round 2  setup +0.035 ns                hold +0.022 ns
   repair round 3  setup +0.108 ns                hold +0.022 ns
   repair round 4  setup +0.108 ns                hold +0.022 ns
   hold stage      no endpoint under +0.01 ns, no cell placed

The routed miss led at ``u_lane[2].u_unit.write_back_address[7]`` (-0.923 ns
on round 1's estimates); round 1 sized 16 cells and swapped pins on 17.

Part 1, base sign-off
---------------------

::

   ERROR ir           0 of 2 items passed, 440 s
           error drop/VSS: power.sources: ['TopMetal1', 352.2, 200.0] lies on no wire of VSS
           error drop/VDD: power.sources: ['TopMetal1', 314.4, 100.0] lies on no wire of VDD
   FAIL  record       15 of 16 items passed, 0 s
           fail cell_area_um2: 1.1002e+06, recorded as 1.0761e+06 (within 2.15e+04)
   SIGNOFF FAIL damson_eq-base (not signed off): 28 passed; failed: ir, record; not applicable: frozen, rebuilt, levels, faults

The TopMetal1 straps keep their offset from the core's west edge, which moved
4.32 um west, and the configuration's feed points still named the earlier
straps. Commit cfcfdd9 moves all 590 points with them; ``signoff run --only
ir`` on the same layout then passed, 0.147% (1.76 mV) on the worse rail. The
record's base rows held release 1.1's cell area; commit f75d247 renews the
base rows with ``signoff run --record`` and the checks design, size, bench,
placement, routing, power, slack and exceptions on this layout, and commit
3579156 the ``eco2`` rows likewise.

Every other check passed: slack (+0.1076 ns setup at the slow corner, +0.0217
ns hold at the fast corner in ``shift``, +0.0218 ns in ``func``, shift setup
+3.929 ns), DRC (0 violations), LVS, antenna, electrical, crossings, clocks,
power 159.96 mW, equivalence, gate simulation, coverage (99.31% lines,
98.14% branches) and mutants (30 of 30; 17 of 20 with survivors 93, 96 and
107). Logic cells 46,936, cell area 1.1002 mm2.

Own checks of the base revision, all passed: scan flush (7,656 flip-flops in
chains of 1174 x 5, 1171, 223 and 392), four-state reset check, line rate
(5.385 and 7.001 Msym/s at LANES = 3 and 4, no drop), ALPHA (1,133 updates,
none mixed), window update (below), reset races (688 trials of six cases,
none failing), clock report (``clk_core`` insertion 2.731 ns and skew 0.936
ns at the slow corner, worst tree pin 186.0 ps against 230 ps), hand-off
views (west and clock inputs at most 28.0 fF, ``clk_fe``) and abstract,
floorplan check (46.18%) and placement gate.

Window update check::

   LANES  access       trials  served in cycles             met DFE   met predictor   differ
   3      read_c0_s0   125     -40,-27,-14,-1,25,38,51      0         36              0
   3      read_c0_s1   125     -40,-27,-14,-1,25,38,51      0         36              0
   3      write_c1_s0  125     -40,-27,-14,-1,12,25,38,51   0         16              0
   4      read_c0_s0   125     -31,-21,-11,-1,19,29,39,49   0         0               0
   4      read_c0_s1   125     -31,-21,-11,-1,19,29,39,49   0         0               0
   4      write_c1_s0  125     -31,-21,-11,-1,9,19,29,39,49 0         0               0

On the combiner of commit ca49bcb the same table had 36, 36 and 16 in the
last column for LANES = 3.

Part 2, whole runs
------------------

Each run below is one whole ``signoff run`` in a fresh clone of its commit
under the project's parent folder (so the lock compares), with its build
folder linked to part 1's::

   f75d247  base   SIGNOFF PASS damson_eq-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   3579156  eco2   SIGNOFF PASS damson_eq-eco2: 31 passed; not applicable: rebuilt, levels, faults
   35f3bab  eco    SIGNOFF PASS damson_eq-eco: 31 passed; not applicable: rebuilt, levels, faults

The three commits differ from one another only in runs/signoff.csv, and from
f8ff871 in the feed points, that file and documents. A first base run at
f75d247 in a clone outside the project's parent folder found no lock to
compare and was stopped; it is not counted.

.. table::

   ================================ =============== =============== ===============
   figure                           base            eco2            eco
   ================================ =============== =============== ===============
   setup, slow, ``func``            +0.1076 ns      +0.1074 ns      +0.1072 ns
   hold, fast                       +0.0217 ns      +0.0217 ns      +0.0217 ns
   shift setup, slow                +3.929 ns       +3.841 ns       +3.807 ns
   power, typical, workload         159.96 mW       159.98 mW       160.00 mW
   IR drop, ``VDD``                 0.147%          0.147%          0.147%
   logic cells                      46,936          46,859          47,286
   cells added, moved               n/a             122, 0          128, 2
   excepted endpoints               16,584          16,600          16,616
   mutants, all and control         30/30, 17/20    30/30, 17/20    30/30, 17/20
   ================================ =============== =============== ===============

The ECO stages' own counts were 135 added and 0 moved for ``eco2`` and 128
added and 2 moved for ``eco``; sign-off's goals check counts 122 and
128 against each revision's start layout. The frozen check of
both found no change of ports, pins, outline, clock tree or the TopMetal1
grid. Own checks of each ECO revision, run by hand with the commands of
``make signoff`` in a clone of 3579156: scan flush (chain 3 holds 1,176
flip-flops in ``eco2`` and 1,184 in ``eco``, chain 7 394 in both), hand-off
views (west and clock inputs at most 28.0 fF) and abstract, and the
floorplan check, which held 40,169 Metal5 supply shapes and vias and the 14
memories of each revision to its start layout; all passed.

The memory clock pins of ``clk_core`` read 295.7 ps of slew at the slow
corner in the clock report (126.1 ps in run r27). Liberty's limit holds
them and the project's 230 ps bound does not; the cause was not analysed.

CI: ``bash .ci/run`` passed in a fresh clone of f8ff871 with an empty HOME,
confined to four cores beside part 1, in 814 s (``ci: 6 passed, 0
failed``). It passed again at 35f3bab, beside the whole runs, in 930 s.

Not run: one uninterrupted ``make signoff`` of the final commit from an
empty build folder. A clean run takes about 3.5 hours on this host.
