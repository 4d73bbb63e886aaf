Sample pins in the south channel
================================

The hand-off abstract's new antenna figures showed that the sample inputs of
the base revision carry long nets: on r16's layout the routed wire behind
``fe_i0[11]`` covers 354 um2, against 4 um2 for a typical APB input, and the
slow Liberty view gives 22 of the 50 sample inputs a load of 0.1 to 0.45 pF.
The floorplan script let the pin placer put the 52 west pins anywhere from
310 to 610 um, and it put them all between 501 and 608 um, beside the west
end of lane 0's coefficient strip (492 to 629 um). The strips stand on the
core's west edge and block Metal1 to Metal4, so a net from such a pin to its
input buffer, a few microns away above the strip, was routed round the
strip's east end, 700 um away::

   fe_i0[2]: pin at y = 553.9 um, one load (hold23570) at x = 16.3 um, y = 653.9 um
   Metal3 from x = 11 to 758 um at y = 481.3 um, Metal2 up the strip's east end,
   Metal3 back from x = 759 to 36 um at y = 641.3 um

Run r17 placed the 52 pins one Metal3 track apart, sorted by name, in the
40 um channel between the keep-out and the first buffer strip (309.0 to
330.6 um), where the write side of the elastic buffers sits, and left every
other pin where the pin placer had put it (the 141 others kept their r16
places). It was one ``make signoff`` in a clean clone of a side commit
(369293a, on commit 4efd6ab), from 10:41 UTC, with the scripts of this
history otherwise. The side commit was not merged. Its change to the
floorplan script replaced the west pins' region constraint with::

   set west_pins [lsort -dictionary [ports $west]]
   set west_pitch 0.42
   set west_track [expr {round(($keepout + $pin_clearance / 2) / $west_pitch) - [llength $west_pins] / 2}]
   foreach name $west_pins {
     place_pin -pin_name $name -layer Metal3 -location [list 0.36 [expr {$west_track * $west_pitch}]] -pin_size {0.72 0.2}
     incr west_track
   }

Result
------

The sample nets became short, but the base revision did not sign off::

   SIGNOFF FAIL damson_eq-base (not signed off): 26 passed; failed: drc, parasitics, slack, record
   FAIL  drc          3 of 4 items passed, 2151 s
         fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1407.36, 2264.89) in damson_eq
   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 1 of 62274 loaded nets have no or partial parasitics (unrouted or open?): net24970
   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.029611 ns (at least 0), u_seq.window_target_q[2]$_DFF_PN0_/Q
         to u_seq.win_rdata_i[28]$_DFFE_PN0P_/D; 1 of 16171 endpoints miss, by 0.02961 ns in all
   FAIL  record       15 of 16 items passed
         fail excepted_endpoints: 16492, recorded as 16458 (within 0.02)
   figures: setup_slack_ns=-0.029611 hold_slack_ns=0.023585 power_mw=162.16 cell_area_um2=1.0869e+06

The record check compares with the release figures of the committed layout,
so a new layout fails it by design until its row is recorded. The scan flush
of the final netlist passed. The run was stopped by hand at 12:50 UTC, in
the base revision's hand-off views and the ECO stages, since the base
revision could not sign off.

.. table::

   ====================================== ============ ============
   figure                                 r16          r17
   ====================================== ============ ============
   sample pins, y                         501 to 608   309 to 331
   sample nets, extracted load, median    31.6 fF      21.7 fF
   sample nets, extracted load, largest   397 fF       203 fF
   sample nets over 0.1 pF                22 of 52     2 of 52
   setup after routing (flow)             -0.465 ns    -0.778 ns
   setup after repair rounds 1 to 4       -0.011,      -0.742,
                                          +0.003,      -0.840,
                                          +0.012,      -0.030,
                                          +0.012 ns    -0.030 ns
   setup, sign-off                        +0.0123 ns   -0.0296 ns
   ====================================== ============ ============

Loads are the totals of the flow's slow-corner extraction of the final
layout for the nets named ``fe_*``, pins included.

Cause of the setup miss
-----------------------

The moved pins changed global placement everywhere, and the tap window's
read path became the worst. The window target decode in the sequencer fans
out to every lane, and placement's electrical repair left it on weak
buffers over long wires. The round-1 database, timed in the flow on its own
extraction::

   _124804_/Y (sg13g2_inv_1)         0.095 pF  slew 0.487  delay 0.416
   place14211/X (sg13g2_buf_2)       0.268 pF  slew 0.699  delay 0.766
   place14210/X (sg13g2_buf_1)       0.065 pF  slew 0.338  delay 0.642
   place13634/X (sg13g2_buf_1)       0.279 pF  slew 1.759  delay 1.318
   _124859_/Y (sg13g2_nand3_1)       0.080 pF  slew 1.254  delay 1.710
   u_seq.win_rdata_i[29]/D           slack -0.742 ns

The repair rounds size cells and swap pins but add no buffers, so they
could not split these wires. Rounds 1 and 2 left the miss at -0.74 and
-0.84 ns, round 3 brought it to -0.030 ns on ``win_rdata_i[28]``, and the
last round, which mends only slew and load, left it there. Sign-off read
-0.0296 ns.

Net ``net24970`` (driver ``fanout24979``, two buffer inputs and six antenna
diodes that the first round's antenna repair placed) has a route in the
database, but sign-off's extraction of it has no resistor between the
driver's node and the rest of the net, at all three corners. LVS passed.

Causes of the open net and the spacing fault
--------------------------------------------

Both were read afterwards on r17's final database and GDS, without a new
run; neither comes from the moved pins.

The wire of ``net24970`` is connected. It is stored as 13 single-segment
paths, 14 vias and 3 patches, and at (1567.20, 1552.74) the end of the
driver's Metal2 segment meets the ends of three other Metal2 segments and the
Via1 down to the diode ``ANTENNA_173``. The extracted SPEF is the same in
sign-off's output and in the flow's own ``final_slow.spef`` but for its date:
the driver ``fanout24979/X`` reaches node 6 through the Via1 and 1.68 um of
Metal2 (20.8 ohm), node 6 has no other resistor, and the eight other pins
hang from a second tree rooted at ``place15718/A`` whose node 62 lies at the
same point as node 6. The zero-length link between nodes 6 and 62 is
missing. Ordering the wire in memory with ``odb.orderWires``, the ordering
that the extraction rests on, gives the same two trees and marks the net
disconnected; the same shapes encoded with the driver's segment last give
one tree. So the extraction misreads a legal wire where five shapes meet at
one point. The split is in every flow extraction from the first repair round
on (``repaired_slow.spef``), not in ``routed_slow.spef``, so the flow's
repair rounds timed the net open for four rounds without noticing. A flow
that lists unannotated nets after each extraction
(``report_parasitic_annotation -report_unannotated``) and reroutes them would
catch it.

The Metal2 fault is a notch on signal net ``_063150_`` (driver
``_142656_/X``) at pin A2 of ``_142660_`` (``sg13g2_a21o_1``): sign-off's
marker and a KLayout space check of ``final.gds`` find the same edge pair,
0.2099 um apart, from (1407.255, 2264.87) to (1407.46, 2264.915). The
detailed router reaches the pin by a Via1 and a Via2 stacked at
(1407.36, 2265.04 to 2265.06) and jogs its Metal2 5 nm off the vias'
centre, to a column at x = 1407.355 whose edge lies at 1407.455, while the
vias' Metal2 plates reach 1407.46 and 1407.465; that leaves a 5 to 10 nm
step 45 nm above the corner where the wire turns. The wire is the same in
``routed.odb`` and in every later database, so the routing stage drew it,
and neither the router's reports (``route.log``: 0 violations; the repair
rounds' DRC reports are empty) nor sign-off's routing check saw it. Trimming
the Via2 plate to the column's width clears the marker in a KLayout trial;
centring the jog alone does not. A Metal2 and Metal3 space check of the
streamed layout inside the flow, with the flagged nets rerouted, would
catch it before sign-off.

What it leaves
--------------

The release layouts keep the pins of r15 and r16, and the integration notes
give their sample input loads. A next attempt with the pins in the south
channel must first give the window target decode strong drivers at
placement, or let a repair round buffer those nets. For ``net24970`` and
the Metal2 notch see the causes above: a flow that
lists unannotated nets after each extraction and space-checks the streamed
Metal2 and Metal3 would catch both before sign-off.
