Damson-EQ integration notes
===========================

Damson-EQ is a flat hard block, ``damson_eq``, in IHP SG13G2. It equalizes two
J.83 Annex B 256-QAM downstream channels, takes T/2 samples from the front
end's downconverter on its west edge, delivers decisions to the trellis
decoder on its east edge and is programmed over APB3 on its north edge. The
receiver chip carries two instances for its four bonded channels. Figures
marked planned have not yet been measured on a layout.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 14 52

   * - port
     - frequency
     - period
     - setup uncertainty
     - logic
   * - ``clk_core``
     - 140 MHz
     - 7.142 ns
     - 0.215 ns
     - sequencer, lanes, combiner, slicer, detect, decision port, read side
       of the elastic buffers
   * - ``clk_fe``
     - 100 MHz
     - 10 ns
     - 0.3 ns
     - sample port, write side of the elastic buffers, drop counters and
       overflow flags
   * - ``clk_apb``
     - 50 MHz
     - 20 ns
     - 0.6 ns
     - APB slave and register file

The three clocks are mutually asynchronous. Every signal between them passes
through a synchronizer or a toggle handshake with held data, so the block
needs no phase relationship and the chip may derive the clocks from any
source. The chip's constraints must declare the three clocks asynchronous
at the block's pins. Each interface is timed on its own clock, so the chip
launches and captures it on the clock that it supplies to the block, or on a
phase of that clock where the chip divides it. Hold uncertainty is 50 ps.

In the ``shift`` mode (``test_mode`` and ``scan_en`` at 1) every clock runs at
40 ns (25 MHz) with 1.2 ns setup uncertainty.

Resets
------

Each domain has an active-low reset port. A reset asserts asynchronously in
its own domain and at the first edge of the receiving clock in each other
domain (the second if it meets that edge's setup and hold window), and is
released through a two-stage synchronizer in every domain that it reaches.
The three resets are independent. Each can be applied alone, and when several
are applied their order of assertion and release is free. Every clock must
run while a reset of another domain is asserted. In particular ``clk_apb``,
which may be stopped between transfers, must run while ``rst_core_n`` or
``rst_fe_n`` is asserted, because the APB ends of their handshakes are
cleared only at a ``clk_apb`` edge. Each minimum length below is four cycles
of ``clk_apb`` (80 ns). It covers the two ``clk_apb`` edges within which a
core or front-end reset asserts in the APB domain and the flip-flops' reset
pulse width, as the Damson-EQ specification, section Resets, derives. The
behaviour of each reset is given there, and the first accepted transfer in
the Damson-EQ interface, section First accepted transfer after each reset.

.. list-table::
   :header-rows: 1
   :widths: 14 50 14 22

   * - port
     - clears
     - minimum length
     - afterwards
   * - ``rst_core_n``
     - core logic, both elastic buffers, both ends of the APB handshakes and
       the core's configuration copy
     - 80 ns
     - READY is 1 within 263 ``clk_core`` and 7 ``clk_apb`` cycles of the
       release (2.02 us at the rated clocks), after a configuration transfer
       and a sweep of 256 core cycles
   * - ``rst_fe_n``
     - sample write side, pair phase, drop counters, overflow flags and the
       read pointers of both buffers
     - 80 ns
     - the first sample at the third ``clk_fe`` edge after release is taken
       as phase 0
   * - ``rst_apb_n``
     - APB slave, register file, both ends of every APB handshake and the
       core's configuration copy, and in the ECO revision the sticky
       subtraction bits
     - 80 ns
     - the core runs with the reset configuration, both channels disabled,
       until CTRL is written

While a domain is in reset or sweeping, its ports accept nothing, and samples
that arrive are dropped in whole pairs and counted. Firmware reads READY
before it accesses a core-domain register (STATUS, SYMBOLS, WIN_CMD), because
such an access ends with ``apb_pslverr`` while the core is not ready. In
``test_mode`` the reset synchronizers are bypassed and the reset ports act
directly.

Port timing
-----------

The external delays below are referred to the clock at the block's clock pin.
The time left inside the block is the period less the external delay and the
setup uncertainty. Minimum input and output delays are 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 30 34

   * - interface
     - edge
     - clock
     - external delay
     - left inside the block
   * - samples (``fe_*``)
     - west
     - ``clk_fe``
     - 4.0 ns input
     - 10 − 4.0 − 0.3 = 5.7 ns
   * - decisions (``dec_*``)
     - east
     - ``clk_core``
     - 3.2 ns output
     - 7.142 − 3.2 − 0.215 = 3.7 ns
   * - APB (``apb_*``)
     - north
     - ``clk_apb``
     - 10 ns input and 10 ns output
     - 20 − 10 − 0.6 = 9.4 ns each way

The decision outputs and ``apb_prdata``, ``apb_pready`` and ``apb_pslverr``
come from flip-flops, so no path runs combinationally from an input port to an
output port. Neither stream has backpressure. The Liberty view carries the
block's clock insertion delay in its port arcs.

The Liberty views also give each input's load. APB, scan and test inputs
present under 8 fF. Each west input drives one ``sg13g2_buf_4`` fixed beside
its pin and each clock pin one ``sg13g2_buf_16``, so that every west and
clock input stays within the specification's 50 fF (section Port loads). In
the slow Liberty view of the base revision's final layout (run r31, written
from its slow-corner extraction, pins included) the sample inputs present
14.1 fF in the median and 23.3 fF at most (``fe_q1[9]``), ``rst_fe_n`` 7.1
fF, and ``clk_core``, ``clk_fe`` and ``clk_apb`` 18.9, 28.0 and 19.3 fF. Sign-off drives every input from an
``sg13g2_buf_4``. Release 1.0 (runs r15 and r16) had its sample pins beside
lane 0's coefficient strip, where they presented up to 0.45 pF.

Floorplan
---------

The outline is a rectangle of 1.3:1, height to width, at 46% starting
utilization, counting standard cells and memories. Wiring, not cell area, sets
the outline, because the memories block Metal1 to Metal4 and leave the lanes
in channels.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - quantity
     - figure
     - source
   * - memory area, 14 x 702.83 x 136.97 um
     - 1.348 mm²
     - macro size
   * - planned standard-cell area, 45,825 logic cells of 18.45 um² mean area
     - 0.845 mm²
     - synthesis and scan swap, run r08
   * - planned core area, (1.348 + 0.845) / 0.46
     - 4.77 mm²
     - specification
   * - planned core, 1.3:1 on the site and row grids, and margins of 12.00 and 11.34 um
     - die 1,939.2 x 2,513.7 um
     - specification
   * - core, the die less margins of 7.68 um (16 sites) and 7.56 um (2 rows)
     - 1,923.8 x 2,498.6 um
     - floorplan stage

The plan estimated 0.62 mm² of standard cells for about 29,000 logic cells,
which gave a core of about 1,820 x 2,360 um. The die above is fixed in the
Damson-EQ specification, section Outline, and in the floorplan stage, so it
no longer follows the netlist; the core takes the die less its margins.

Memory strips
~~~~~~~~~~~~~

The fourteen memories are ``RM_IHPSG13_2P_256x32_c2_bm_bist`` strips with
their pins on Metal2 along one long edge. Two columns of seven strips flank a
vertical spine 510 um wide. Each column holds two lanes and one elastic
buffer. Every lane's coefficient banks face an A channel, which holds the
lane's multipliers and update adders, so the read-modify-write loop of the
coefficients stays in the channel. The data banks of two lanes face a shared
B channel, which holds their capture registers; each lane's relay registers
stand at the spine edge beside the strips between its data bank and its A
channel, and its lane sums at the A channel's spine mouth (run r13).

.. list-table:: Column stack, north to south (floorplan stage, run r08)
   :header-rows: 1
   :widths: 22 22 14 16 26

   * - west column
     - east column
     - orientation
     - pins face
     - height
   * - lane 1 coefficient I
     - lane 3 coefficient I
     - R0
     - south
     - 136.97 um
   * - A1
     - A3
     -
     -
     - 497 um
   * - lane 1 coefficient Q
     - lane 3 coefficient Q
     - MX
     - north
     - 136.97 um
   * - lane 1 data
     - lane 3 data
     - R0
     - south
     - 136.97 um
   * - B01
     - B23
     -
     -
     - 166 um
   * - lane 0 data
     - lane 2 data
     - MX
     - north
     - 136.97 um
   * - lane 0 coefficient Q
     - lane 2 coefficient Q
     - R0
     - south
     - 136.97 um
   * - A0
     - A2
     -
     -
     - 497 um
   * - lane 0 coefficient I
     - lane 2 coefficient I
     - MX
     - north
     - 136.97 um
   * - elastic buffer 0
     - elastic buffer 1
     - R0
     - south
     - 136.97 um
   * - south channel (E), PLL keep-out at its west end
     - south channel (E), test pins on the south edge
     -
     -
     - 340 um above the core edge

The elastic-buffer strips stand 40 um above the keep-out, at 340 um. The
height left above them after seven strips and three 15 um gaps between strips
that stand back to back is split 3 to 1 to 3 between the A0 channel, the B
channel and the A1 channel. Across the core, two strips and the spine take the
full 1,923.8 um width.

The spine holds the APB slave and register file, the sequencer, the combiner,
the slicer and the detect logic. The combiner sits at mid-height, so the four
lane sums and the error fan-out are about equally long. The spine is the only
north-south route for signals, because the strips block Metal1 to Metal4 and
Metal5 carries the horizontal straps. The first global route found no overflow in
the spine (run r06), but nets and clock branches that join the two sides of a
strip pair detour through it.

PLL keep-out
~~~~~~~~~~~~

A 300 x 300 um region at the block's south-west corner is kept free for the
chip's sampling PLL. It holds no cell and no wiring of the block on any layer,
the power grid included. The abstract (LEF) has no pin and no obstruction
there on any layer.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 68 16

   * - edge
     - ports
     - count
   * - north
     - ``apb_*``, ``clk_apb``, ``rst_apb_n``, and ``clk_core``, ``rst_core_n``
       over the spine
     - 85
   * - west
     - ``clk_fe``, ``rst_fe_n``, ``fe_valid``, ``fe_i0``, ``fe_q0``,
       ``fe_i1``, ``fe_q1``, south to north and each bus from bit 0, one
       Metal3 track (0.42 um) apart from 309.12 to 330.54 um, in the band
       between the keep-out and the elastic buffer strip
     - 52
   * - east
     - ``dec_*``, facing the east column's B channel (20 um inside each of its
       edges), with their registers beside them
     - 38
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, east of the
       keep-out
     - 18

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - layer
     - direction
     - use
   * - Metal1
     - horizontal
     - follow-pins along the standard-cell rows
   * - Metal5
     - horizontal
     - straps, which also cross the memories' Metal4 ``VDD!``,
       ``VDDARRAY!`` and ``VSS!`` pins
   * - TopMetal1
     - vertical
     - straps, which are the block's ``VDD`` and ``VSS`` pins
   * - TopMetal2
     -
     - not used by the block, left to the chip

Signals route on Metal2 to Metal5, so the chip may cross the block on
TopMetal2 only.

The supply pins are 25 ``VDD`` and 25 ``VSS`` straps on TopMetal1, each
4 um wide, with their centres at the x positions below (block coordinates)
and running from the south core edge to the north one. The seven straps west
of x = 300 um start at y = 301.64 um, above the PLL keep-out.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - pin
     - strap centres
     - extent in y
   * - ``VDD``
     - x = 83.28 + 75.6 k um, k = 0 to 24
     - 7.34 to 2,506.36 um (301.64 um upward for k = 0 to 2)
   * - ``VSS``
     - x = 45.48 + 75.6 k um, k = 0 to 24
     - 6.93 to 2,506.36 um (301.64 um upward for k = 0 to 3)

The block's drop is analysed with the chip's grid taken as horizontal
TopMetal2 straps over the block, a ``VDD`` strap at y = 100 + 200 k um and a
``VSS`` strap at y = 200 + 200 k um (k = 0 to 11), so each rail has a strap
every 200 um. Every crossing of a strap with a pin of its rail is one feed
point on the pin, at the strap's centre line: 294 on ``VDD`` and 296 on
``VSS``, listed in the sign-off configuration under ``[power] sources``. A chip
grid whose straps cross the pins elsewhere, or at a wider pitch, needs the
drop recomputed.

The static drop is held within 3% of the supply on each rail, at the power of
the workload run (159.96 mW at the typical corner, run r31). Drops of the block
and of the chip's grid add, so the chip's own budget from its pads to these
pins must leave the block its share.

.. list-table:: Static drop, base revision, run r31 (whole sign-off run)
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - rail
     - drop
     - share of 3%
     - worst point
     - feed points
   * - ``VDD``
     - 1.76 mV (0.147%)
     - 4.9%
     - ``clkbuf_leaf_0_clk_core_root_regs`` (736.8, 359.6 um)
     - 294
   * - ``VSS``
     - 1.27 mV (0.106%)
     - 3.5%
     - ``clkbuf_3_4__f_gate_drive_net_86`` (1191.1, 1285.6 um)
     - 296

Both ECO revisions read the same worse-rail drop, 0.147% (run r31). The layouts of
run r27 read 2.86 mV (0.238%) on ``VDD`` at a buffer of a clock trunk, and
those of run r26 1.45 mV (0.121%) at a clock gate's drive buffer. Release
1.0 read 2.29 mV (0.191%) on ``VSS`` at a hold buffer near the west edge
(run r15). On the r08 layout, fed at every point of every TopMetal1 pin, the
drop was 1.42 mV (0.118%) on the worse rail against 1.47 mV at the strap
crossings, so the 200 um strap pitch adds little.

Clock tree
----------

Each clock pin drives one ``sg13g2_buf_16`` beside it, the root of its tree,
and each clock gate drives one ``sg13g2_buf_8`` beside its output, which drives
the gated tree. Without that buffer, a gate's ``sg13g2_slgcp_1`` output
reached 692 ps of slew at the slow corner (run r16). After the tree is built,
sinks over 300 um from their tree buffer get a buffer beside them, fed through
a relay halfway where the wire is over 500 um long, and the tree buffers that
feed them take the largest size. A memory's clock pins hang on an
``sg13g2_buf_16`` beside a tree buffer.

The strips block Metal1 to Metal4 and Metal5 runs east to west, so a clock
net with sinks on both sides of a strip pair must detour through the spine.
The tree builder times straight wires, so the clk_core tree is built on
channel trunks. Before the tree is built, every clk_core net, the root and
each clock gate's output, keeps its sinks in one channel or in the spine, and
the sinks that lie in another channel are moved to a buffer at the spine's
edge beside that channel. The tree builder then balances below those buffers
with nets that it can route straight. clk_fe and clk_apb sit in the south
channel and the north end of the spine, and use the plain tree.

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - item
     - plan
     - status
   * - memory clock pins
     - about 0.7 ns ahead of the median register clock at the slow corner
     - 0.61 to 0.81 ns ahead of the mean register arrival of ``clk_core``
       (clock report, run r31)
   * - leaves
     - at most 8 sinks, the kit's fanout limit
     - met: no fanout over 8 at sign-off (run r31)
   * - spare sinks
     - at most 6 of 8 sinks used on the leaves that feed the slicer,
       first-tap, adaptation-enable and APB status registers
     - met on the leaves of those registers (run r04); the ECOs' 12
       flip-flops joined such leaves (runs e5-1 and e6-1)
   * - clock gates
     - ``sg13g2_slgcp_1``, test enable driven by ``scan_en``
     - in the RTL through ``eq_clock_gate``
   * - insertion delay and skew by clock
     - registers at ports within 0.5 ns of their mean arrival
     - 0.248 ns at most (``clk_core``, slow; clock report, run r31)
   * - clock slew at every tree pin
     - within Liberty's limits at every corner, and at the register, buffer
       and gate pins 230, 150 and 150 ps at the slow, typical and fast
       corners
     - met; register clock pins at most 105.0, 66.6 and 43.9 ps, buffer and
       gate pins 186.0, 133.6 and 99.6 ps (clock report, run r31)

The clock report of the base revision's final layout, ``func`` mode (the
``shift`` rows are equal), on the extracted wires of each corner (run r31).
Insertion is the mean register arrival and skew the spread of all register
arrivals; the chip balances its tree against the insertion at the corner that
it times. Every buffer and gate pin of the trees stays within the register
pins' bound (186.0, 133.6 and 99.6 ps at most at the slow, typical and fast
corners), and the memory clock pins of ``clk_core`` reach 295.7 ps at the slow
corner, which only Liberty's limits bound.

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - registers
     - insertion
     - skew
     - port registers from the mean
   * - slow
     - ``clk_core``
     - 7,041
     - 2.731 ns
     - 0.936 ns
     - 0.248 ns
   * - slow
     - ``clk_fe``
     - 223
     - 2.029 ns
     - 0.336 ns
     - 0.157 ns
   * - slow
     - ``clk_apb``
     - 392
     - 1.296 ns
     - 0.224 ns
     - 0.034 ns
   * - typical
     - ``clk_core``
     - 7,041
     - 1.735 ns
     - 0.599 ns
     - 0.163 ns
   * - typical
     - ``clk_fe``
     - 223
     - 1.286 ns
     - 0.226 ns
     - 0.105 ns
   * - typical
     - ``clk_apb``
     - 392
     - 0.826 ns
     - 0.145 ns
     - 0.032 ns
   * - fast
     - ``clk_core``
     - 7,041
     - 1.186 ns
     - 0.418 ns
     - 0.116 ns
   * - fast
     - ``clk_fe``
     - 223
     - 0.877 ns
     - 0.168 ns
     - 0.083 ns
   * - fast
     - ``clk_apb``
     - 392
     - 0.566 ns
     - 0.097 ns
     - 0.024 ns

The targets are derived in the Damson-EQ specification, section Clock tree
targets. ``make check-clocks`` measures them on the extracted layout, one
timing session a mode and corner, and fails where one is missed.

The memories' clock-to-output time is 5.3 ns of the 7.142 ns period at the
slow corner (5.6 ns with the 5% derate), and their inputs need up to 1.03 ns
of hold. The early memory clock adds its lead to the read path and to the
input hold margin at once. The enables need 0.3 to 1.0 ns of setup, which
leaves them about 5 ns. The lead shrinks at the fast corner, so a few hold
buffers on memory inputs are expected there.

The spare sinks let each ECO add its flip-flops without changing the tree, so
the insertion delay that the chip balances against is the same for the base
and the ECO revision.

Scan
----

Every flip-flop is a scan flip-flop. Eight chains never mix clock domains, so
no lockup latch is needed, and none ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - chains
     - clock
     - flip-flops per chain: ``base``, ``eco2``, ``eco``
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``clk_core``
     - base: 1174 in chains 0 to 4, 1171 in chain 5; ``eco2``: two more in
       chain 3; ``eco``: those and eight more in chain 3
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``clk_fe``
     - 223 in every revision
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_apb``
     - 392 in the base, 394 with either ECO

The lengths are those that the placement stage and the ECO stages write to
``scan_chains.txt`` beside each final layout (run r31 and its ECO stages), and
``make check-scan`` shifts a pattern through every chain of each revision's
final netlist. The chains are stitched in placement order after global placement. An ECO inserts each new flip-flop into a
chain of its own clock, after the nearest flip-flop, so a chain grows by the
ECO's flip-flops of that clock and its last flip-flop stays. In ``test_mode`` the reset synchronizers are
bypassed, so the reset ports control every flip-flop directly. The memory
enables are held off while ``scan_en`` or ``test_mode`` is 1, so shift never
writes a bank. The memories are not tested by scan, and their BIST inputs are
tied inactive inside the block. The constraints time the ``func`` and
``shift`` modes only, so capture cycles are applied at the shift period. In
functional operation the chip ties ``test_mode`` and ``scan_en`` to 0.

Revisions
---------

The block is built in three revisions from one checkout. The base revision
is the frozen design and carries neither ECO. The two functional ECOs are
patches of its RTL and testbench in ``eco/``, which the build applies to a
copy of the sources, and each ECO revision's layout is the final layout of
the revision before it, changed by script. ECO 1 is applied only on top of
ECO 2, so the revision with the impulse freeze always has the sticky bits
too. The functions are given in the Damson-EQ specification, section ECO
revisions.

.. list-table::
   :header-rows: 1
   :widths: 14 26 24 36

   * - revision
     - carries
     - built by
     - starts from
   * - ``base``
     - neither ECO
     - ``make finish``
     - the RTL, to GDS in ``build/flow/``
   * - ``eco2``
     - ECO 2, sticky subtraction bits
     - ``make eco2``
     - the base revision's final layout, into ``build/eco2/``
   * - ``eco``
     - ECO 2 and ECO 1, impulse freeze
     - ``make eco``
     - the ``eco2`` revision's final layout, into ``build/eco/``

The revisions have the same ports, pins, outline, memory placement, power
grid and clock tree. They differ in the registers below, and firmware tells
them apart by bits 15:8 of the ID register.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - item
     - ``base``
     - ``eco2``
     - ``eco``
   * - ID
     - 0xDA5E_0104, revision 1
     - 0xDA5E_0204, revision 2
     - 0xDA5E_0304, revision 3
   * - STATUS bits 3:2
     - reserved, read 0
     - sticky subtraction bit per channel
     - as ``eco2``
   * - STATUS write
     - ends with ``apb_pslverr`` and changes nothing
     - a core-domain access; a 1 in bit 2 + c clears the bit of channel c
     - as ``eco2``
   * - tap updates after an impulse
     - made as usual
     - made as usual
     - the errors of an impulse's symbol and of the next seven symbols of
       its channel update no tap
   * - flip-flops added to the base revision
     - none
     - 4: two sticky bits on ``clk_core``, two held clear bits on ``clk_apb``
     - 12: those 4 and two four-bit impulse counts on the slicer's gated
       ``clk_core``

The added flip-flops join existing leaves of the clock tree and the scan
chains of their own clocks, so the chains of ``clk_apb`` and ``clk_core``
grow by the ECO's flip-flops of that clock. Each revision is signed off with
its own configuration, ``signoff/damson_eq.VARIANT.toml``, by ``make
signoff-eco2`` and ``make signoff-eco``.

Each ECO configuration's ``[frozen]`` table holds the ports, pins, outline,
clock tree and TopMetal1 grid of the final layout to those of its start
layout. Metal5 carries signal wires beside the memory straps, so the floorplan
check of ``make signoff`` holds every supply shape on Metal5, with the vias
that reach it, and the origin and orientation of every memory to the start
layout instead.

Hand-off views
--------------

``make handoff`` writes the views of the base revision to
``build/handoff/base/``, and builds its layout first where it is out of date.
``make handoff VARIANT=eco2`` and ``make handoff VARIANT=eco`` write those of
the ECO revisions to ``build/handoff/eco2/`` and ``build/handoff/eco/`` from
the final layouts in ``build/eco2/`` and ``build/eco/``. They do not build
those layouts, so ``make eco2`` or ``make eco`` runs first. ``FINAL`` names
another folder of final outputs. Every folder uses the same file names.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - view
     - file
     - content
   * - GDS
     - ``damson_eq.gds``
     - the routed layout with fill
   * - LEF
     - ``damson_eq.lef``
     - outline, pins (signals on Metal2 to Metal5, ``VDD`` and ``VSS`` on
       TopMetal1) with their antenna areas, obstructions on Metal1 to Metal5
       and TopMetal1 outside the PLL keep-out, none on TopMetal2
   * - Liberty
     - ``damson_eq_slow_1p08V_125C.lib``, ``damson_eq_typ_1p20V_25C.lib``,
       ``damson_eq_fast_1p32V_m40C.lib``
     - port timing with the clock tree, one file per corner
   * - netlist
     - ``damson_eq.v``
     - the final netlist with scan
   * - SPEF
     - ``damson_eq_slow_1p08V_125C.spef``, ``damson_eq_typ_1p20V_25C.spef``,
       ``damson_eq_fast_1p32V_m40C.spef``
     - the final extraction with the wire capacitance of each corner (1.12,
       1.0 and 0.88 times the extracted value), as sign-off reads it
   * - SDC
     - ``func.sdc``, ``shift.sdc``
     - the block's constraints by mode, standing alone

The memories' Liberty set of the kit has no view at -40 °C. At the fast corner
(1.32 V, -40 °C) the flow, sign-off and the fast Liberty view of the block
take the memories' 1.32 V, -55 °C view, as sign-off chooses it too. Fast-corner
figures of paths that start or end at a memory, such as the hold of the
memory inputs (+0.0162 ns at ``u_eb0.u_ram.u_mem``, run r15), rest on that
view and are estimates for -40 °C.

Each Liberty view is written in a timing session of its own with only its
corner loaded and its own SPEF read, because a session that holds several
corners gives the fast view the slow delays. ``make handoff`` then requires
every clock-to-output and clock-tree arc to be faster at the fast corner than
at typical, and at typical than at slow. On the base views of run r31 the
clock-to-output delays are 0.808 to 2.017 ns at the fast corner and 1.933 to
4.778 ns at the slow one (run r16, release 1.0's pins: 0.615 to 2.098 ns and
1.487 to 5.127 ns). A fast view written from one session with the slow
and fast corners loaded failed this check on 160 of its 172 arcs (for
example 1.64 ns from ``clk_apb`` to ``apb_prdata[0]``, where the slow view
has 1.64 ns and the typical one 1.00 ns). The views are timed on the
hand-off ``func.sdc`` without its ``set_driving_cell``, which would otherwise
add the driver's delay to every arc of the clock ports, and with ``scan_en``
left free, so that the scan ports keep their arcs.

The constraints refer every port budget to the mean register clock arrival.
In the hand-off SDC this reference is written out as the clock pin of the
register nearest the mean at all three corners (``-reference_pin``), chosen
on the final layout, and every object list is written as its query. The
files source no script and name no file. Their comments give the reason of
each exception as in the block's own constraints. On the r08 layout at the
slow corner, each hand-off SDC gave the same worst setup and hold slack and
the same total negative slack (-51.80 ns in ``func``, none in ``shift``) as
the block's own constraints, with no warning.

The abstract is written with every used layer blocked over the outline, and
its obstructions are then cut back to the outline less the 300 x 300 um
keep-out. The cut is made only when the layout holds no cell, pin or wire in
the keep-out, and ``make handoff`` checks the written abstract: no pin or
obstruction in the keep-out, obstructions over the rest of the outline on
Metal1 to Metal5 and TopMetal1, and none on TopMetal2.

Each signal pin of the abstract carries the antenna figures of the net
behind it, so that the chip's antenna check can count the block's side of
the nets that it routes to the pins. An input gives the gate area of every
cell input on its net (``ANTENNAGATEAREA`` under ``ANTENNAMODEL OXIDE1``), an
output the diffusion area of its driver, and an input with an antenna diode
the diode's diffusion area as well (``ANTENNADIFFAREA``). These are the cell
library's own figures. The routed wire on the pin's net inside the block is
given for each layer (``ANTENNAPARTIALMETALAREA``), computed from the routed
centrelines at the layer's width, so it is an estimate. Cut areas are not
given. The unread inputs ``apb_paddr[1:0]`` have no gate. ``make handoff``
fails where a read input has no gate area or an output no diffusion area.

.. list-table:: Antenna figures of the base abstract (run r31)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - pins
     - range
   * - gate area
     - 111 inputs
     - 0.109 to 1.451 um2 (each clock pin)
   * - diffusion area
     - 80 outputs; no input has a diode
     - 1.414 um2 each
   * - wire inside the block, all layers
     - 191
     - 1.6 to 15.9 um2 (``fe_q1[11]``)
