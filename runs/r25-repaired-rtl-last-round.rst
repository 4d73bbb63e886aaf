Layout of the repaired RTL: the last repair round's weak buffer
===============================================================

The RTL of commit f06eea6 keeps a window write to a first tap after the pass
that read it, takes ALPHA once for each detect update, refuses five lanes,
makes each foreign reset assert at an edge of the receiving clock and holds
the request words at the APB end (design review R3-3 to R3-6). It adds 74
flip-flops in ``clk_apb`` and eight in ``clk_core``. The whole flow ran once on
it in the working checkout (eight flow threads, four for the tree), with the
stage inputs of commit b9d1ae5, to see whether the layout closes before a
clean ``make signoff`` was started. No sign-off ran on this layout.

Stage times::

   synth: 63 s      floorplan: 7 s     pdn: 8 s          place: 237 s
   cts: 297 s       route: 1512 s      repair: 1320 s    repair2: 1154 s
   repair3: 759 s   repair4: 441 s     finish: 180 s

The flow's own figures, ``clk_core`` setup at the slow corner and hold at the
fast corner, on its scaled extraction from routing on:

.. table::

   ================================ ============= ========== =============
   stage                            setup (ns)    failing    hold (ns)
   ================================ ============= ========== =============
   placement (estimate)             -0.073        10         n/a
   global route                     -1.175        1,026      +0.026
   global route, repaired           -0.878        324        +0.026
   routed                           -0.265        40         -0.013
   repair round 1                   -1.193        36         +0.015
   repair round 2                   -0.900        31         +0.022
   repair round 3                   +0.071        0          +0.022
   repair round 4                   -0.659        31         +0.022
   ================================ ============= ========== =============

Global routing ended with no overflow marker and detailed routing with no
violation. Rounds 1 and 2 each mended their worst paths and met new ones on
the nets that they routed again; round 2's worst was a chain of
``sg13g2_buf_1`` and ``sg13g2_buf_2`` fanout buffers behind
``u_lane[0].u_unit.capture_q[16]`` (1.36 ns of slew on 0.22 pF), which round 3
gave ``sg13g2_buf_8`` drivers.

The fourth round
----------------

Round 4 mends slew and load alone, on wires read 2% heavier, and runs no
setup pass. It found one fanout over the limit, on the ``sg13g2_buf_8`` that
round 3 had placed, and split it with an ``sg13g2_buf_1``::

   repaired3_drive_525279/X (sg13g2_buf_8)   fanout 2   0.215 pF  slew 0.169
   fanout25284/X (sg13g2_buf_1)              fanout 8   0.286 pF  slew 1.793  delay 1.389
   _105211_/A (sg13g2_nand3_1)
   ...
   u_lane[0].u_unit.write_back_q[8]/D        slack -0.659 ns

The round judges no new buffer on an extraction, so it cannot see such a
buffer's wire. Round 4 was then run again by hand on round 3's database and
extraction, with copies of the round's script:

.. table::

   ======================================================= ============ =========
   round 4                                                  setup (ns)   hold (ns)
   ======================================================= ============ =========
   as committed at b9d1ae5                                  -0.659       +0.022
   ``sg13g2_buf_1`` and ``_2`` barred                       -1.265       +0.022
   those and the three delay cells barred, around its      +0.071       +0.022
   slew and load repair only
   ======================================================= ============ =========

With only the two small buffers barred the split took
``sg13g2_dlygate4sd3_1`` (1.99 ns on 0.30 pF). Commit 5880bc8 bars the small
buffers and the delay cells around the last round's slew and load repair and
frees them again for its hold repair; rounds 1 to 3 do not run those lines.
The clean ``make signoff`` of that commit is run r26.

Not checked: sign-off on this layout, the ECO stages on it, and why round 3's
weak-driver buffer carried a fanout over the limit.
