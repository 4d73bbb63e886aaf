The project's own checks
========================

Each check was run once on a planted fault in a scratch copy and failed there.
A missing input fails each of them too.

.. list-table::
   :header-rows: 1

   * - check
     - planted fault
     - what it printed
   * - scripts/log_gate
     - constraints with one clock only
     - ``log_gate: FAIL`` with 8,388 unconstrained endpoints and 525 unclocked
       register pins
   * - scripts/check_floorplan.tcl
     - ``dec_valid`` pin moved to the west edge
     - ``FAIL pins ... dec_valid west``
   * - scripts/check_floorplan.tcl on a routed database (wires read
       shape by shape as drawn, since run r24's commit)
     - three copies of run r23's base ``final.odb``, each with one new
       Metal3 net: a wire from (200, 250) to (400, 250) um; a wire centred
       on y = 300.05 um from x = 250 to 400 um, whose 0.2 um metal reaches
       0.05 um into the keep-out; a wire round the keep-out from
       (100, 350) over (350, 350) to (350, 100) um, whose bounding box
       covers the keep-out but whose metal does not enter it
     - ``FAIL keep-out ... planted_keepout_net wire`` and
       ``FAIL keep-out ... probe_edge wire``; the third passes
       (``keep-out ... clear``), as it should. The unchanged r23 layout
       passes (its two wires along the edge have their metal 0.62 and
       0.38 um outside)
   * - scripts/check_floorplan.tcl with ``START_DB`` (items
       ``frozen-grid`` and ``frozen-memory``), run by ``make
       check_floorplan``
     - Copies of the placement stage's ``place.odb``, each checked against
       the unchanged database as start. A memory is moved one site
       (0.48 um) west, one row (3.78 um) north along its column, or turned
       from R0 to MX in place. A ``VDD`` Metal5 strap is moved 0.48 um
       north, a ``VSS`` strap removed, or one added at (500, 1500) um. One
       more run names a start database that does not exist.
     - Each memory copy gave ``FAIL frozen-memory 14 memories in the start
       layout: 1 differ`` with its line, such as ``u_eb1.u_ram.u_mem: start
       (1224.370 340.000) R0, final (1223.890 340.000) R0``. The move along
       the column failed this item alone. The grid copies gave ``FAIL
       frozen-grid 39578 Metal5 supply shapes and vias in the start layout``
       with 2, 1 and 1 differences, such as ``VDD Metal5 STRIPE (1230.515
       1698.520) (1921.055 1700.720): start 1, final none``. The missing
       start gave ``FAIL missing`` with its path. The unchanged copy passes
       every item, and without ``START_DB`` both items print N/A.
   * - extraction check (``check_annotation`` in flow/corners.tcl, run by
       every stage that reads an extraction)
     - run r17's ``final.odb`` with a copy of its ``final.spef``, in which
       the extraction split ``net24970`` (a real fault, not planted)
     - ``Found 1 partially unannotated drivers``, ``fanout24979/X`` and its
       eight loads, and ``Error: ... extraction check: 1 drivers of ...
       reach only part of their loads``; r16's ``final.spef`` and the
       extractions of every r16 repair round and of both r18 ECO stages
       passed (0 partially annotated drivers)
   * - scripts/scan_flush
     - one flip-flop skipped in chain 2 of a netlist copy
     - chain 2 seen 1,093 long against 1,094, a fork and two flip-flops on no
       chain
   * - scripts/xcheck
     - reset of ``dec_index`` removed in a copy of the slicer
     - 357 unknown samples on ``dec_index``
   * - scripts/line_rate
     - the RTL of commit faec92b, a real fault, not planted: five lanes
       elaborate, and the specification then offered LANES = 3 to 5
     - for LANES = 5 on both channels ``DROPS 00530053``, ``OVERFLOW
       00000003``, 184 and 183 pairs undecided and a capacity of 5.1858 M
       (-3.26%), and ``LANES = 6 is not offered but elaborates``. LANES = 3
       and 4 passed with margins of +0.46% and +30.60%. With the range given
       as 3 to 4 in a copy of the specification, the same RTL printed
       ``LANES = 5 is not offered but elaborates``
   * - scripts/alpha_update
     - the detect unit of commit faec92b, a real fault, not planted: one
       update reads ALPHA at cycles 19, 20 and 21
     - ``23 updates mixed two ALPHA values`` and ``34 updates did not use
       the ALPHA of their cycle 19`` among 1,133 updates and 357 STEP
       writes, all from writes that completed at cycles 17 and 18 of the
       pass, for example ``Sr 71680 -> 73376 fits 3, Sp 72704 -> 58368
       fits 0``
   * - scripts/reset_race
     - the RTL at commit faec92b, before foreign resets asserted at a
       receiving edge (a real fault, not planted); a missing testbench; no
       ``iverilog`` on the path
     - ``FAIL reset_race: 60 trials failed``, six failing offsets in each of
       ten orders (``okay data 00000000`` in case a), ``missing
       .../tests/reset_race_tb.sv`` and ``iverilog not found``
   * - scripts/check_abstract.tcl, and scripts/check_floorplan.tcl with
       ``HANDOFF_LEF``
     - the r08 abstract as ``write_abstract_lef -bloat_occupied_layers``
       writes it, before its obstructions are cut back
     - ``FAIL abstract: 14 faults``: an obstruction over the whole outline
       on each of Metal1 to Metal5, TopMetal1 and TopMetal2, the keep-out
       included
   * - scripts/clock_report.tcl (placement estimates)
     - a 0.1 ns clock-path slew limit added to a copy of shift.sdc
     - 235 clock-tree pins over the limit in shift at the slow corner
   * - scripts/clock_report.tcl (extracted wires)
     - a copy of the r08 typical SPEF in which the capacitance of the
       ``clk_apb`` leaf net that drives ``u_regs.win_wdata_i_reg[17]`` is
       multiplied by 20; a SPEF prefix with no files
     - 4 ``clk_apb`` register clock pins at 343.9 ps against 150 ps at
       typical in both modes, and ``missing .../nothing_slow.spef``
   * - scripts/check_abstract.tcl (antenna areas)
     - r16's base abstract without antenna figures, as the hand-off wrote
       it before; then copies of the new abstract with the gate area of
       ``clk_core`` removed, with ``apb_prdata[0]``'s diffusion area set to 0,
       and with ``ANTENNAMODEL`` removed from ``apb_paddr[10]``
     - ``FAIL abstract: 191 faults`` (``INPUT pin apb_paddr[7] has no
       ANTENNAGATEAREA`` and the rest), ``INPUT pin clk_core has no
       ANTENNAGATEAREA``, ``OUTPUT pin apb_prdata[0] has no ANTENNADIFFAREA``
       and ``ANTENNAGATEAREA ahead of ANTENNAMODEL in pin apb_paddr[10]``
   * - flow/handoff_antenna.py
     - an abstract with one pin and no ``USE`` line; a hand-off folder with
       no abstract
     - ``no USE line for 193 pins``, and exit status 1 on the missing file
   * - scripts/check_views
     - r16's base views with the fast view written by one session that held
       the slow and fast corners (``write_timing_model -scene fast``); the
       slow view given as the fast one; a missing file
     - ``FAIL views: 160 of 172 arcs are not faster at the fast corner than
       at typical and slow`` (``apb_prdata[0]`` from ``clk_apb``: fast 1.6381,
       typical 1.0039, slow 1.6373 ns), ``172 of 172 arcs``, and ``cannot
       read``
   * - scripts/clock_report.tcl (buffer and gate pins held to the
       register pins' bound)
     - r16's base layout and extraction, a real fault, not planted: clock
       gates driving the tree from their own outputs
     - ``FAIL clock_report: 16 clock rows miss a slew or skew limit``, with
       818 pins over (``channel_trunk_4/A`` 692.3 ps against 230 ps at the
       slow corner)
   * - scripts/check_views (port loads)
     - r19's base views, a real fault, not planted: the sample inputs
       beside lane 0's coefficient strip, the clock pins without a root
       buffer beside them
     - ``FAIL views: 25 west and clock inputs present over 50 fF at the slow
       corner`` (``fe_i0[10]``: 470.5 fF, ``fe_i0[11]``: 448.7 fF and the
       rest)

On the current design (runs at commit 73acc4c and later): log_gate and
check_floorplan pass on the placed database in CI; xcheck passes on the RTL
(5,236 core edges, 357 decisions, no unknown sample, 4 s); scan_flush passed
on the placed scan netlist (chains of 1,094 x 5, 1,089, 205 and 318
flip-flops, every flip-flop on a chain). The runs on the final netlist are in
the record of the final layout.

On the RTL of commit 047c5aa, in which LANES outside 3 to 4 stops elaboration
and the detect unit holds ALPHA from cycle 19 for the whole update, and whose
specification offers LANES = 3 and 4, alpha_update passes (1,133 updates, none
mixed, 20 s) and line_rate passes LANES = 3 (+0.46%) and 4 (+30.60%) with no
drop and finds LANES = 5 refused by both tools (50 s).
Reset race simulation
---------------------

``make check-reset-race`` ran on the RTL at commit faec92b and on the mended
RTL of commit 72264f1, in which a foreign reset asserts at the first edge of
the receiving clock, each in about 60 s on two threads. Every failing offset
at faec92b lies 0.025 to 0.275 ns before the race edge, inside the 0.3 ns by
which the late clear trails the others.

.. list-table::
   :header-rows: 1

   * - case
     - late clear
     - trials
     - failing at faec92b
     - failing at 72264f1
   * - a
     - core-ready synchronizer
     - 58
     - 6 (``okay data 00000000``)
     - 0 (every read ends with ``apb_pslverr``)
   * - a
     - request toggle
     - 58
     - 0
     - 0
   * - b
     - core-ready synchronizer
     - 48
     - 6 (sample offered while the write pointer is cleared, not counted)
     - 0
   * - b
     - read pointer synchronizer
     - 48
     - 0
     - 0
   * - b
     - both synchronizers
     - 48
     - 6 (OVERFLOW set with the buffer empty)
     - 0
   * - c
     - clear pulse of channel 0
     - 48
     - 6 (channel 0 cleared, channel 1 untouched)
     - 0 (both cleared)
   * - c
     - clear pulse of channel 1
     - 48
     - 6
     - 0
   * - d
     - ENABLE
     - 46
     - 6 (the grid takes ENABLE 3 with the reset steps)
     - 0
   * - d
     - ADAPT, PRED_ADAPT and steps
     - 46
     - 6
     - 0
   * - d
     - ALPHA
     - 46
     - 6 (a detect update takes the old ALPHA with the reset gains)
     - 0
   * - d
     - gains
     - 46
     - 6
     - 0
   * - e
     - pair-ready flag
     - 46
     - 6 (the pass reads the pair left at address 0)
     - 0 (every pass decided with its own pair)

At commit 72264f1 each race ends with one outcome over the whole sweep. A
reset in the sweep takes effect just after the race edge or one period later,
and both give the same outcome in these cases.
The second order of case e, the read pointer late, was not run.

Clock report on the final layout
--------------------------------

``make check-clocks`` on the r08 layout (``final.odb`` with
``final_slow.spef``, ``final_typ.spef`` and ``final_fast.spef``), one
OpenROAD session a mode and corner, 235 s on two threads. The ``shift`` rows
equal the ``func`` rows. Insertion is the mean register arrival, skew the
spread of all register arrivals, and port the largest distance of a port
register from the mean.

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - insertion
     - skew
     - port
     - register pin slew
     - memory pin slew
     - tree pin slew
   * - slow
     - ``clk_core``
     - 3.806 ns
     - 0.744 ns
     - 0.343 ns
     - 161.8 ps
     - 294.9 ps
     - 768.2 ps
   * - slow
     - ``clk_fe``
     - 2.393 ns
     - 0.536 ns
     - 0.239 ns
     - 344.7 ps (4 over 230)
     - 274.2 ps
     - 567.3 ps
   * - slow
     - ``clk_apb``
     - 0.912 ns
     - 0.228 ns
     - 0.031 ns
     - 56.6 ps
     -
     - 139.5 ps
   * - typical
     - ``clk_core``
     - 2.381 ns
     - 0.435 ns
     - 0.187 ns
     - 109.9 ps
     - 204.7 ps
     - 461.2 ps
   * - typical
     - ``clk_fe``
     - 1.497 ns
     - 0.337 ns
     - 0.150 ns
     - 256.8 ps (4 over 150)
     - 192.4 ps
     - 376.8 ps
   * - typical
     - ``clk_apb``
     - 0.577 ns
     - 0.146 ns
     - 0.023 ns
     - 35.4 ps
     -
     - 91.7 ps
   * - fast
     - ``clk_core``
     - 1.595 ns
     - 0.318 ns
     - 0.099 ns
     - 80.5 ps
     - 158.1 ps
     - 280.2 ps
   * - fast
     - ``clk_fe``
     - 1.006 ns
     - 0.224 ns
     - 0.098 ns
     - 203.8 ps (2 over 150)
     - 144.3 ps
     - 272.0 ps
   * - fast
     - ``clk_apb``
     - 0.384 ns
     - 0.096 ns
     - 0.014 ns
     - 22.9 ps
     -
     - 62.2 ps

The report fails on ``clk_fe`` at every corner in both modes, as sign-off's
clocks check does at typical. The four pins are ``u_eb0.in_i[0]``,
``u_eb0.in_q[10]``, ``u_eb0.in_i[8]`` and ``u_eb1.wr_gray[7]`` (256.8, 236.1,
177.6 and 169.9 ps at typical). The worst pin and its slew equal sign-off's
(256.81 ps, 4 of 7,415 pins), and the insertion delays, the skew and the port
figure equal sign-off's clock arrival, clock skew (0.7436 ns) and port skew
(0.3425 ns) figures. Every tree pin lies within its Liberty limit. The memory
clock pins of the elastic buffers reach 204.7 ps at typical, within their
476 ps Liberty limit but over the register pins' bound, which does not apply
to them. ``ANTENNA_107``, a diode on a ``clk_fe`` net, is listed as a clock
load that is neither register nor tree cell.

