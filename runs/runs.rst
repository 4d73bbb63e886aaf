Runs
====

.. table::

   ==== ======== ===================== ========= ========= ======== ========== ====== ============
   run  commit   stage reached         WNS (ns)  TNS (ns)  hold     overflow   DRC    cell area
   ==== ======== ===================== ========= ========= ======== ========== ====== ============
   r01  8cc0b9e  synthesis             n/a       n/a       n/a      n/a        n/a    0.915 mm2
   r02  8a25a9d  detailed placement    -1.090    -111.9    n/a      n/a        n/a    0.813 mm2
   r03  73acc4c  detailed placement    -0.020    -0.04     n/a      n/a        n/a    0.840 mm2
   r04  3afa217  clock tree            -0.060    -0.28     +0.068   n/a        n/a    n/a
   r06  3afa217  global route          -2.553    -640.6    -1.103   594 or 0   n/a    n/a
   r07  73acc4c  routed, sign-off      -1.702    -215      -1.537   0          0      1.030 mm2
   r08  90ec04e  repaired, sign-off    -1.161    -51.8     +0.001   0          0      1.064 mm2
   r09  9044fb2  ECO trial, flow       -1.161    -51.7     +0.002   n/a        0      n/a
   ==== ======== ===================== ========= ========= ======== ========== ====== ============

WNS and TNS are clk_core setup at the slow corner; clk_fe and clk_apb had no
failing endpoint in these runs. Hold is the worst of the fast and slow corners, judged from the clock tree on.
From r07 on the figures are sign-off's, on extracted parasitics, except r09,
which gives the flow's own extraction of a trial ECO on the r08 layout.
