Placement guidance and the data-bank relay
==========================================

Reason: sign-off run r08 missed setup by 1.161 ns at slow. Its worst path,
``u_lane[3].u_unit.u_mul_qq.carry_q[3]`` to ``product[23]``, ends in an
``xor2_1`` that drives 284 fF (3.6 ns of slew), and ``product[9]/D`` had a
slew of 4.81 ns.

Lane 3 by unit
--------------

scripts/lane_picture.tcl lists one lane's cells by unit (registers by name,
gates by the fan-in cone that they feed) and scripts/lane_picture.py draws
them over the floorplan. Colours, from the top of the legend: multiplier
rows (carry-save tree) light blue, final adders and product registers red,
operand and coefficient registers green, update (delta and write-back)
orange, coefficient capture purple, data-bank registers brown, relay
magenta, accumulators and lane sums grey, other lane logic khaki; the legend
bars are cell counts over 40.

* runs/lane3-r08.png, the r08 final database: the rows sit in lane 3's A
  channel (north-east), but the product registers, most final adders and the
  accumulators sit in the B channel beside the lane sums, 400 um lower and
  round the strip pair. carry_q to product crosses the strips.
* runs/lane3-r10.png, trial c below at placement: product registers and
  accumulators in a block in the A channel, the final adders beside them.

Trials
------

Each trial ran the placement stage, some the clock-tree stage too; setup is
clk_core at slow on placement estimates, in ns with failing endpoints.

.. list-table::
   :header-rows: 1

   * - trial
     - guidance
     - result
   * - r08 (reference, RTL 73acc4c)
     - none
     - placement -0.009 (1), clock tree -0.186 (91, before the scaled
       parasitics)
   * - 1 (RTL 73acc4c)
     - every lane cell by cone in a region over its A channel and half the
       spine beside it (33% fill)
     - -8.269 (1,064) before repair, -3.793 (873) after: the buffers that
       timing-driven placement keeps join no region and were placed outside,
       such as a lane 1 net's buffer 360 um away in the B channel
   * - 2 (RTL 73acc4c)
     - as 1, the placer's buffers not kept, regions dropped after global
       placement
     - -0.720 (65) after repair, -1.592 (314) in the clock-tree stage's
       repair (stopped there): the update adders spread along the 700 um of
       the strips' data pins
   * - 3 (RTL 73acc4c)
     - multipliers, operands, accumulators and sums only, in a region sized
       for 50% fill
     - GPL-0301, 133% utilization: the placer counts the keep-out's
       blockage (83,825 um2) as fixed area in every region
   * - 4 (RTL 73acc4c)
     - as 3, the keep-out's blockage removed during global placement
     - RSZ-2008 in timing-driven rebuffering of the core reset net
   * - 5 (relay RTL)
     - as 3 at 30% fill, nets of over 1,000 loads held from rebuffering
     - GPL-0305, the placer diverged
   * - a (relay RTL)
     - none; decision port registers moved beside their pins after global
       placement
     - placement -0.006 (3), clock tree -0.265 (102)
   * - c (relay RTL, adopted)
     - as a, and anchors: each lane's product registers and accumulators
       (240) held fixed in a 160 um wide block in the lane's A channel,
       250 um from the spine edge of its strips, during global placement
     - placement -0.045 (1), clock tree -0.054 (5)

Lane regions stay in flow/guide.tcl, off (GUIDE_LANES=1 turns them on);
anchors are on. The relay registers (33 a lane) carry the data-bank operand
across the strip pair; trial c placed them in the B channel beside the data
bank's pins rather than at the spine edge, since only the regions placed
them there.

The clock-tree stage of trial c also buffered 45 clock sinks that lay over
300 um from their tree buffer, among them the clk_fe input registers of
u_eb0 below the buffer strip (256.8 ps at typical in r08).
