Sample pins, clock roots and the window read path
=================================================

Commit dae2615 moved the 52 west pins into the band between the keep-out and
the elastic buffer strip (309.12 to 330.54 um), fixed an ``sg13g2_buf_4``
beside each west input before global placement, gave each clock pin a root
buffer and each clock gate a drive buffer beside it, and dropped
``optimize_mirroring`` (run r20). Each attempt below ran twice: once as a
clean-checkout ``make signoff`` (eight cores) and once in the working
checkout (seven cores, another path and environment), so that every stage was
also a repeatability test.

First attempt: extraction check at routing
------------------------------------------

At dae2615 both builds wrote identical databases through the tree stage and
stopped at routing on the flow's extraction check::

   Error: route.tcl, 174 extraction check: 51 drivers of .../routed.spef reach only part of their loads (open in the extraction)

The 51 drivers were the west input buffers. ``insert_buffer`` had been given
the buffer's name as the net's name too, so net and instance were both
``fe_q1_4_input44`` and the like, and the extraction's nodes of the net
(``fe_q1_4_input44:28``) read as pins of the instance. Commit 77884d8 names the
nets ``*_buffered``.

Second attempt: the tap window read path
----------------------------------------

At 77884d8 both builds again wrote identical files through routing (databases
byte for byte, the SPEF but for its date line), and the extraction check
passed. Setup after routing was -1.638 ns, against -0.465 ns in r16::

   u_seq.window_target_q[2]/Q          0.028 pF  slew 0.191  delay 0.463
   place13669/X (sg13g2_buf_2)         0.344 pF  slew 1.096  delay 0.827
   _124916_/Y (sg13g2_nand3_1)         0.120 pF  slew 1.681  delay 2.006
   _124923_/Y (sg13g2_nand3_1)         0.075 pF  slew 0.812  delay 1.177
   u_seq.win_rdata_i[26]/D             slack -1.638 ns

This is the path that failed r17 after its pin move. The window read
multiplexer for lanes 2 and 3 lies in the east B channel, 400 to 750 um from
the sequencer, and its decode runs down to lane 2's A channel and back on
``sg13g2_buf_1`` and ``sg13g2_buf_2`` cells and single-size NAND gates. The
first repair round, which sizes cells and swaps pins but adds no buffers,
reached -0.992 ns (53 failing endpoints), because no size of
``sg13g2_nand3_1`` drives 0.12 pF well. The clean run was stopped there.

Fix: rounds 1 to 3 now give every driver on a path within 0.1 ns of failing
whose extracted output slew is over 350 ps a ``sg13g2_buf_8`` beside it,
which takes all its loads (commit 8d8fc88). On the same routed database the
first round buffered 77 drivers and reached -0.454 ns (26 failing, hold
-0.153 ns at the fast corner), and the second round buffered 5 more and
reached +0.103 ns with no failing endpoint and hold +0.011 ns (flow figures
on the round's own extraction, working checkout).

.. table::

   ============================ ============ ============ ============
   setup, flow, slow corner     r16          77884d8      8d8fc88
   ============================ ============ ============ ============
   after the tree               -0.204 ns    -0.173 ns    -0.173 ns
   after routing                -0.465 ns    -1.638 ns    -1.638 ns
   repair round 1               -0.011 ns    -0.992 ns    -0.454 ns
   repair round 2               +0.003 ns    not run      +0.103 ns
   ============================ ============ ============ ============

What was not checked
--------------------

The stopped runs ran no sign-off. The flow's figures above are its own
timing on its scaled extraction, which matched sign-off's to about a
picosecond in earlier runs (r09, r15). The layout that these changes lead to
was signed off in run r22, which found the fixed input buffers against their
rows, and closed in run r23.
