Runs
====

.. table::

   ===== ======== ===================== ========= ========= ======== ========== ====== ============
   run   commit   stage reached         WNS (ns)  TNS (ns)  hold     overflow   DRC    cell area
   ===== ======== ===================== ========= ========= ======== ========== ====== ============
   r01   8cc0b9e  synthesis             n/a       n/a       n/a      n/a        n/a    0.915 mm2
   r02   8a25a9d  detailed placement    -1.090    -111.9    n/a      n/a        n/a    0.813 mm2
   r03   73acc4c  detailed placement    -0.020    -0.04     n/a      n/a        n/a    0.840 mm2
   r04   3afa217  clock tree            -0.060    -0.28     +0.068   n/a        n/a    n/a
   r06   3afa217  global route          -2.553    -640.6    -1.103   594 or 0   n/a    n/a
   r07   73acc4c  routed, sign-off      -1.702    -215      -1.537   0          0      1.030 mm2
   r08   90ec04e  repaired, sign-off    -1.161    -51.8     +0.001   0          0      1.064 mm2
   r09   a74001e  r08 layout, flow STA  -1.161    -51.8     +0.001   n/a        n/a    n/a
   r10   de8e977  clock tree (trial c)  -0.054    -0.17     +0.060   n/a        n/a    n/a
   r11   2f1a43e  repaired, flow STA    -2.281    -124.8    +0.028   0          n/a    n/a
   r12   03e66a5  final, flow STA       -0.151    -0.55     +0.021   0          n/a    n/a
   r13   2d84a11  make signoff, clean   -0.151    -0.54     +0.021   0          0      1.089 mm2
   r14   ffb9d13  four repair rounds    +0.034    0         +0.016   0          0      1.091 mm2
   r15   87f9a8b  make signoff, both    +0.042    0         +0.016   0          0      1.091 mm2
   r16   974a859  make signoff, sorted  +0.012    0         +0.016   0          0      1.091 mm2
   r17   369293a  sample pins moved     -0.030    -0.03     +0.024   0          1      1.087 mm2
   r18   9457cab  ECO revisions, ID     +0.012    0         +0.016   0          0      1.093 mm2
   r19   85b9d9a  make signoff, checks  +0.025    0         +0.021   0          0      1.091 mm2
   r20   99b5bcb  tree stage, repeats   -0.204    -0.90     +0.071   n/a        n/a    n/a
   r21   77884d8  repair round 1        -0.992    -13.6     -0.127   0          n/a    n/a
   r22   8d8fc88  make signoff, stopped +0.103    0         +0.011   0          n/a    n/a
   r23   2a469ff  make signoff, pins    +0.073    0         +0.024   0          0      1.076 mm2
   r24   5a30ecd  make signoff, repeats +0.073    0         +0.024   0          0      1.076 mm2
   e2-1  dde1df9  ECO 2 synthesis       n/a       n/a       n/a      n/a        n/a    n/a
   e1-1  f51d4d0  ECO 1 synthesis       n/a       n/a       n/a      n/a        n/a    1.206 mm2
   e0-1  9044fb2  ECO trial, flow       -1.161    -51.7     +0.002   n/a        0      n/a
   e3-1  4f84f55  ECO benches on RTL    n/a       n/a       n/a      n/a        n/a    n/a
   e4-1  2a5c77d  ECO trial on r13      -0.151    -0.59     +0.021   n/a        n/a    1.091 mm2
   e5-1  81736b1  ECO 2 on r14, flow    +0.034    0         +0.016   n/a        n/a    n/a
   e6-1  87f9a8b  ECO revision, margin  +0.024    0         +0.016   0          0      1.092 mm2
   e7-1  2a469ff  ECO 2 on r23          +0.073    0         +0.025   n/a        0      1.077 mm2
   e8-1  2a469ff  ECO revision on r23   +0.038    0         +0.028   n/a        0      1.078 mm2
   r25   b9d1ae5  repaired RTL, flow    -0.659    -15.66    +0.022   0          n/a    n/a
   r26   5880bc8  make signoff, repairs +0.071    0         +0.022   0          0      1.087 mm2
   e9-1  5880bc8  ECO 2 on r26          +0.071    0         +0.022   n/a        0      1.088 mm2
   e10-1 5880bc8  ECO revision on r26   +0.075    0         +0.023   n/a        0      1.089 mm2
   r26c  a71892c  r26 layouts, runs     +0.071    0         +0.022   0          0      1.087 mm2
   r27   cd7c806  make signoff, hold    +0.115    0         +0.021   0          0      1.090 mm2
   e11-1 4b07f9f  ECO 2 on r27          +0.115    0         +0.021   n/a        0      1.091 mm2
   e12-1 4b07f9f  ECO revision on r27   +0.115    0         +0.021   n/a        0      1.092 mm2
   r29   f8ff871  make signoff, core    +0.108    0         +0.022   0          0      1.100 mm2
   e13-1 f8ff871  ECO 2 on r29          +0.107    0         +0.022   n/a        0      1.101 mm2
   e14-1 f8ff871  ECO revision on r29   +0.107    0         +0.022   n/a        0      1.102 mm2
   r31   014428b  make signoff, whole   +0.108    0         +0.022   0          0      1.100 mm2
   e15-1 014428b  ECO 2 on r31          +0.107    0         +0.022   n/a        0      1.101 mm2
   e16-1 014428b  ECO revision on r31   +0.107    0         +0.022   n/a        0      1.102 mm2
   ===== ======== ===================== ========= ========= ======== ========== ====== ============

WNS and TNS are clk_core setup at the slow corner; clk_fe and clk_apb had no
failing endpoint in these runs. Hold is the worst of the fast and slow corners, judged from the clock tree on.
From r07 on the figures are sign-off's, on extracted parasitics, but for r09
(the flow's own timing of the r08 layout on its scaled extraction, for the
correlation table), r10 (placement trials, flow estimates; trial c was
adopted), r11 and r12 (the flow's figures on its own extraction, not signed
off; r12 equals r13's layout) and
e0-1 and e4-1 (the flow's own extraction of the ECO layouts, on the r08 and
r13 layouts; e4-1 gives the ECO revision, and its cell area is sign-off's). Rows e1-1
and e2-1 are the ECO patches' synthesis on the RTL before the relay. The
bench record of the interface timing and the races is v1-interface-timing-and-races
(no layout). Rows r15 and r16 are the base revision of a two-revision ``make signoff``
(its ECO revisions' figures are in its record); row e5-1 gives ECO 2 on r14 and
row e6-1 the ECO revision on that ECO 2 layout. Row r17 is the base revision of a
``make signoff`` stopped after its sign-off, on a side commit that was not merged. Row r18 is
the ECO revision (``eco``) of the ECO stages and sign-off runs of both ECO
revisions with the ID register's revision field, on r16's base layout; its
record gives ``eco2`` too. Row r19 is the base revision of a clean-checkout
``make signoff`` whose layout did not repeat r16's. Row r20 is the tree stage
run again on r19's placement (flow estimates after the tree, no layout). Rows
r21 and r22 are the flow's own figures of two stopped runs of the moved pins
and clock roots: r21 after its first repair round, r22 after its last, before
sign-off found the fixed input buffers against their rows. Row r23 is the base
revision of the first clean-checkout ``make signoff`` of the repeatable flow. Rows
e7-1 and e8-1 are r23's ECO revisions (``eco2`` and ``eco``), whose stage
``eco`` ran when r23's ECO part was resumed after a stop; their record rows
come from these layouts. Row r24 is the base revision of the second
clean-checkout ``make signoff``, of commit 5a30ecd, whose layouts of all
three revisions equal r23's (runs/r24). Row r25 gives the flow's own figures
after the fourth repair round of a working-checkout run of the repaired RTL
(runs/r25). Row r26 is the base revision of the clean-checkout ``make
signoff`` of commit 5880bc8, and rows e9-1 and e10-1 are its ECO revisions
(runs/r26). Row r26c is the base revision of whole sign-off runs of all three
revisions at commit a71892c on r26's layouts, which compared the renewed
record rows (runs/r27). Row r27 is the base revision of a
``make signoff`` from a fresh clone run in three parts on one build folder,
and rows e11-1 and e12-1 are its ECO revisions (runs/r27). Row r29 is the
base revision of a ``make signoff`` of commit f8ff871 from a fresh clone and
an empty build folder, stopped before its ECO revisions' sign-off runs, and
rows e13-1 and e14-1 are its ECO revisions; the figures of all three come
from whole sign-off runs at later commits that change no stage input
(runs/r29). Row r31 is the base revision of one uninterrupted ``make
signoff`` of commit 014428b from a fresh clone and an empty build folder, and
rows e15-1 and e16-1 are its ECO revisions; their final databases equal
r29's (runs/r31).
