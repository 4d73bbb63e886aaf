Anchored placement with the relay: routed and repaired
======================================================

The whole flow ran from placement (trial c of r10) at commits de8e977 to
2f1a43e: relay RTL, lane anchors for products and accumulators, decision port
registers beside their pins, far clock sinks buffered, correlated parasitics.

The first global route overflowed by up to two tracks at the spine mouth of
the right B channel (126 in all: Metal3 38, Metal4 11, Metal5 76, Metal2 1),
in 437 s and 30 extra iterations. With adjustments of 0.2 on Metal3 and 0.05
on Metal5 it routed with no overflow in 82 s.

.. table::

   ===================== ============== ============== ==============
   check (flow, ns)      clock tree     routed         repaired
   ===================== ============== ============== ==============
   setup slow clk_core   -0.054 (5)     -1.627 (102)   -2.281 (205)
   setup slow clk_fe     +0.318         +1.215         +1.302
   hold slow clk_core    +0.124         -0.210 (2)     +0.155
   hold fast clk_core    +0.060         -0.124 (15)    +0.028
   hold fast clk_fe      +0.081         +0.037         +0.079
   ===================== ============== ============== ==============

Routed figures are on the routing stage's extraction, repaired ones on the
repair stage's own; both scaled per corner as sign-off scales them. Failing
endpoints in brackets.

Failing classes on the routed database (worst slack, endpoints):

::

   acc_p_i -> sum_p_i                -1.627   6    sums placed by the combiner
   acc_y_i -> sum_y_i                -1.119   4
   dec_valid -> write_back_address   -1.008   1
   capture_i -> u_seq.win_rdata_i    -0.854   2    window read across the die
   window_target_q -> win_rdata_q    -0.768   5
   memory_from_dfe -> delta_*        -0.684  60    relay beside the data bank,
                                                   the strip crossing still in
                                                   the relay's cycle

The repair stage inserted 57 buffers and resized 23 cells for slew and load,
resized 80 cells for setup, inserted 166 hold buffers and rerouted 1,761
nets, with two antenna rounds (none left). On its estimates it reached
-1.033 ns; once extracted the layout read -2.281 ns: a fanout buffer
(``fanout24923``, sg13g2_buf_1) that repair_design placed drove 410 fF after
routing (2.57 ns of slew) on window_target_q to win_rdata_q (-2.100 ns, 55
endpoints), and dec_valid to the lanes' write-back gates read -2.281 ns.

Changes taken into r12 (commits 5b956c3 and 7a44e7f): the lane sums stand at
the A channel's spine mouth and the relay at the spine edge beside the
strips; port registers move only where the port is their only load; a second
repair round works on the first round's extraction.

This run's layout was not signed off.
