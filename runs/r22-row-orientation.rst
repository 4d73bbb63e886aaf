Fixed input buffers against their rows
======================================

A clean-checkout ``make signoff`` of commit 8d8fc88, from 01:26 UTC, with a
second build of the same commit in the working checkout (another path and
environment, seven cores). Both builds wrote the same files at every stage of
the base revision: the databases and DEF byte for byte, the SPEF files but
for their date line, and the GDS record for record but for the dates in its
library and structure headers.

The base layout closed in the flow (setup +0.103 ns, hold +0.011 ns at the
fast corner, on the flow's own extraction), but sign-off failed two checks::

   FAIL  grid  6 of 7 items passed
         fail pins: 102 supply pins are on no net of their kind (global_connect ties cells that were
         added late): fe_q1_11_input51/VDD, fe_q1_11_input51/VSS, fe_q1_10_input50/VDD, ...
   FAIL  lvs   9 of 10 items passed
         fail shorts: 1 shorts: VDD [_087298_/VDD (510.72, 2296.35)] with VSS [_087298_/VSS (510.72, 2296.35)]

Both come from the 51 input buffers that the placement stage fixes beside the
west pins. The finish stage's ``global_connect`` passes over cells marked
do-not-touch, so their supply pins stayed on no net. And ``insert_buffer``
gives a new cell the orientation R0: 25 of the 51 stood R0 on MX rows, their
VDD rail on the row's VSS rail, which shorts the two supplies everywhere (the
cell that LVS names is only where it reports the merged net). Every other
check that had finished passed, slack, clocks, exceptions, routing and
antenna among them. The run was stopped in its DRC, and the ECO stages with
it.

Commit 2a469ff gives each fixed buffer its row's orientation and joins its
supply pins to VDD and VSS itself; on the new placement no fixed buffer stands
against its row and none of their supply pins is open.
