One uninterrupted sign-off run of release 1.3
=============================================

Run r31 is one ``make signoff`` of commit 014428b in a fresh clone with an
empty build folder, from 14:08 UTC, without a stop. It ran on an AMD EPYC host
with 15 cores (one thread a core), with the pinned thread counts of the flow,
and nothing else ran beside it. Commit 014428b holds the RTL of commit f906fa6
(per-word first-tap loads, design review R3-7), the core of commit f8ff871,
the feed points of commit cfcfdd9 and the record rows renewed from run r29
(runs/r29).

Stages of the base revision::

   synth: 56 s        floorplan: 7 s     pdn: 5 s          place: 199 s
   cts: 226 s         route: 1823 s      repair: 1222 s    repair2: 612 s
   repair3: 630 s     repair4: 576 s     hold: 48 s        finish: 133 s

``eco2`` took 2,913 s and ``eco`` 1,386 s, beside the base revision's sign-off
run and own checks.

The final databases of all three revisions (``final.odb`` of the base,
``eco2`` and ``eco`` folders) have the same MD5 sums as run r29's, and so do
all 14 databases of the base stages (floorplan to hold stage) and their
timing reports. The flow repeats:
run r29 and this run laid the same stage inputs out the same way. The ECO
stages' own counts were again 135 added, 40 removed and 0 moved for ``eco2``
and 128 added, 13 removed, 2 resized and 2 moved for ``eco``.

Sign-off
--------

::

   SIGNOFF PASS damson_eq-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS damson_eq-eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS damson_eq-eco: 31 passed; not applicable: rebuilt, levels, faults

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
   cell area                        1.1002 mm2      1.1011 mm2      1.1025 mm2
   cells added, moved               n/a             122, 0          128, 2
   excepted endpoints               16,584          16,600          16,616
   coverage, lines and branches     99.31%, 98.14%  99.32%, 98.17%  99.32%, 98.19%
   mutants, all and control         30/30, 18/20    30/30, 17/20    30/30, 18/20
   ================================ =============== =============== ===============

Every figure of each revision's report equals that of run r29's whole run of
the same revision (runs/r29) but for run times and the mutants' control draw.
This run's base and ``eco`` draws set mutant 96 aside by rule and redrew it
(test plan), so their control draws caught 18 of 20, with survivors 93 and
107, where r29's caught 17 of 20 with survivors 93, 96 and 107. The ``eco2``
draw caught 17 of 20, with survivors 93, 96 and 107, as in r29.

Own checks
----------

Base revision, all passed: scan flush, four-state reset check, line rate
(5.385 and 7.001 Msym/s at LANES = 3 and 4, no drop), ALPHA, window update,
reset races, clock report (``clk_core`` insertion 2.731 ns and skew 0.936 ns
at the slow corner, port registers' skew 0.248 ns, worst tree pin 186.0 ps
against 230 ps, memory clock pins 295.7 ps), hand-off views and abstract,
floorplan check (46.18%) and placement log gate.

Each ECO revision, all passed: scan flush (chain 3 holds 1,176 flip-flops in
``eco2`` and 1,184 in ``eco``, chain 7 394 in both), hand-off views (west and
clock inputs at most 28.0 fF) and abstract, and the floorplan check, which
held 40,169 Metal5 supply shapes and vias and the 14 memories of each
revision to its start layout.

The base revision's hand-off Liberty views, LEF, netlist and SDC equal r29's
byte for byte; its GDS differs from r29's only in the dates of its
library and structure headers (records compared one by one), and its SPEF
files only in their date lines.

``make signoff`` ended with ``signoff: 0 of 20 failed`` after 12,323 s, with
exit status 0.

CI: ``bash .ci/run`` passed in a fresh clone of 014428b with an empty HOME,
confined to four cores, in 903 s (``ci: 6 passed, 0 failed``), before this
run, and in a fresh clone of 846b8b7 (this record's first commit) in 590 s,
with nothing beside it.

Left as they were: the memory clock pins' slew at the slow corner (295.7 ps,
within Liberty's limit, cause not analysed), which this run repeats, and the
other open items of the README.
