Sums at the channel mouth, relay at the spine edge, light repair
================================================================

The flow ran from placement in build/r12 with the scripts of commits
5b956c3 (anchors for lane sums and relay, port registers moved only where
the port is their only load) and 03e66a5 (repair margins of 0.02 ns and 10%,
a second repair round), on the RTL of 87cb9c2. The timed whole-flow run of
r13 repeats this flow from an empty build folder.

Placement put each lane's product registers and accumulators in a block in
its A channel, its 80 sum registers at the A channel's spine mouth and its
32 relay registers at the spine edge beside the strips
(runs/lane3-r12.png, lane 3 on the final database; colours as in r10).

.. table::

   ======================== ============== ================ ==============
   stage (flow, ns)         setup slow     hold fast        hold slow
                            clk_core       clk_core         clk_core
   ======================== ============== ================ ==============
   placement (estimates)    -0.041 (3)     n/a              n/a
   clock tree (estimates)   -0.204 (14)    +0.071           +0.157
   global route             -1.193 (969)   +0.002           -0.052 (1)
   global route, repaired   -0.846 (300)   +0.005           -0.015 (1)
   routed, extracted        -0.465 (16)    -0.007 (1)       -0.004 (1)
   repair round 1           -0.155 (9)     -0.013 (2)       +0.028
   repair round 2, final    -0.151 (9)     +0.021           +0.074
   ======================== ============== ================ ==============

Extracted figures are scaled per corner as sign-off scales them (r09).
clk_fe setup +1.523 ns and hold +0.029 ns at fast on the final database;
clk_apb met throughout. Global route had no overflow (89 s); the clock-tree
stage buffered 34 far sinks. Round 1 inserted 31 buffers for slew and load,
resized 14 cells for setup, inserted 12 hold buffers and rerouted 490 nets;
two antenna rounds (33 and 6 diodes) left none. Round 2 inserted 5 buffers,
resized 6 cells, inserted 4 hold buffers and rerouted 117 nets; no antenna
round was needed.

The nine endpoints left are accumulator bits behind the lanes' pass-control
registers (``second_y`` and ``second_pred`` to ``acc_y_q``, ``acc_p_q``,
``acc_y_i``, ``acc_p_i``), and two combiner history words
(``coefficient_w_q`` to ``g_history.held_w_q``, -0.045 ns). The worst,
``u_lane[2].u_unit.second_y`` to ``acc_p_q[31]``, spends 6.0 ns in the select
and the 32-bit add and starts 0.55 ns late: the launch clock passes the lane's
``u_gate_second`` and a fanout split buffer, the capture clock only
``u_gate_acc``. Repair resized cells on it but inserted no buffer, and its
estimates (+0.014 ns) read 0.165 ns better than the extraction.

Against r11 (same flow, sums by the combiner, relay beside the data bank,
wide repair margins): routed -0.465 ns against -1.627 ns, final -0.151 ns
against -2.281 ns.
