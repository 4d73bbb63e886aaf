ECO stages tried on the r08 layout
==================================

The ECO stages were run on a copy of the r08 database with a trial patch
that is not one of the specification's ECOs. It keeps a sticky copy of the
two detect flags at the unused APB word 0x007, synchronized into clk_apb
(``eq_sync``, two bits) and cleared by writing one. That gives six new
flip-flops on clk_apb and new read data and slave-error decodes. The patch
stays outside the repository, because eco/eco2.patch is the ECO's own.

::

   make eco2 ECO_BASE= ECO2_PATCH=<trial patch>      # FLOW=build/flow holds r08's final.odb and final.spef

Finding the change
------------------

A first comparison hashed the structure of the patched synthesis against the
base synthesis and flagged 3,680 register inputs and 19,777 gates to copy,
because ABC maps the whole netlist differently after any change of its input.
The comparison now reads the start database's own netlist and simulates both
netlists on 16,384 random words for every port, register and memory output.
It found the six new registers and the D inputs of ``apb_prdata[0]``,
``apb_prdata[1]`` and ``apb_pslverr``.

Without a proof the first run copied 81 gates, reused 15 nets whose random
words matched, and sign-off's equivalence check failed on it::

   FAIL  equiv        5 of 6 items passed, 62 s
         fail registers: 1 of 7421 registers' next states differ from the synthesised netlist: apb_pslverr

Three nets of the read and slave-error decodes equal old nets except where
the new address is decoded, which no random word hit. Every match by function,
and every register input taken as unchanged in spite of other structure, is
now a claim that ABC's ``cec`` proves on the cones down to registers and ports.
A refuted claim is copied or rewired in the next round. In the second run
three rounds refuted one match each, and the fourth proved all 3,686 claims
(5 s for ABC, 54 s for the whole comparison).

Second run
----------

Scripts of commit 9044fb2, two threads, 1,649 s for the stage:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - gates copied
     - 97, with 56 nets reused by structure and 15 by proved function
   * - dead gates removed
     - 31
   * - cells added, removed, resized, moved (sign-off's frozen check)
     - 103, 31, 0, 0
   * - nets routed again
     - 213 by the flow, 327 as sign-off counts them
   * - detailed route
     - 1,040 s (about half in pin access), 0 violations, 2 antenna nets as in r08
   * - clock
     - new flip-flops on clk_apb leaves of 5 to 7 sinks, 14 to 198 um from the middle of their sinks
   * - scan
     - chain 7 (clk_apb) from 318 to 324 flip-flops; no chain end changed
   * - timing repair
     - not run: the 358 cells on the changed nets had +0.233 ns setup and +0.059 ns hold

Timing on the flow's extraction with sign-off's corner scaling, in ns, before
and after (failing endpoints in brackets):

.. table::

   ==================== ================= =================
   check                r08               trial
   ==================== ================= =================
   setup slow clk_core  -1.161 (207)      -1.161 (208)
   setup slow clk_apb   +2.331            +2.124
   setup typ clk_apb    +5.160            +5.021
   hold slow clk_core   +0.054            +0.057
   hold fast clk_core   +0.001            +0.002
   hold fast clk_apb    +0.058            +0.059
   ==================== ================= =================

TNS at slow on clk_core went from -51.81 to -51.70 ns, with one more failing
endpoint, which was not identified.

In the first run the routing session read its constraints before the edits,
so the new synchronizer missed its exceptions and clk_apb read -4.60 ns there.
The session now reads them again after the edits, and takes the patched
copy's constraints.

Checks on the second run's layout:

- ``scripts/scan_flush build/eco2/final.v``: PASS, 7,421 flip-flops, every
  chain as traced (1,149 x 5, 1,145, 207, 324).
- ``signoff run signoff/damson_eq.toml -D variant=eco2 -D design=build/eco2/design.json --only frozen,goals,equiv``:
  equiv passes (6 of 6). frozen passes (ports, pins, outline, clock tree)
  once the six new registers are listed under ``except``; without them
  clock_tree fails with exactly those six. The goals cells_added and
  cells_moved pass; the bench and die-area goals fail for want of their
  checks in this run.

Second stage
------------

``make eco`` was tried on top of that result with a second trial patch: each
channel's symbol counter gets a wrap flag on its gated clock, and the symbol
counts read over APB hold at all ones once it is set.

::

   make eco ECO_BASE= ECO2_PATCH=<first trial patch> ECO1_PATCH=<second trial patch>

eco2 was up to date by its checkpoint, and the stage took 1,710 s (detailed
route 1,097 s). The comparison found the two flags and 32 changed D inputs of
``u_regs.response_i``, copied 91 gates (76 nets reused by structure, 1 by
proved function, 3,749 claims proved in one round) and removed 83 dead gates.
Each flag joined the spare leaf of its own counter's clock gate
(``clknet_2_3__leaf_u_comb.u_slicer.g_count[0].count_clock`` and its twin,
4 sinks before, 20 and 26 um away) and the clk_core chain 5 (1,145 to 1,147).
Sign-off counted 93 cells added, 83 removed, 0 resized, 0 moved and 308 nets
rerouted. No timing repair ran (482 cells, +0.187 ns setup, +0.001 ns hold).
Setup at slow on clk_core stayed at -1.161 ns (209 failing endpoints, TNS
-51.67 ns), and every other figure moved by at most 0.001 ns.

scan_flush passes (7,423 flip-flops), and ``--only frozen,goals,equiv`` with
``-D variant=eco`` gives the same result as above: equiv and frozen pass, with
the two flags under ``except``.

``--only design,rtl`` with ``-D variant=eco2 -D design=build/eco2/design.json``
passes on the first trial layout against the patched RTL (rtl 7 of 7, 198 s,
54 of 26,821 compare points on random cycles).

The region repair did not run in either stage, so it was run once by hand on
the second stage's routed database, with its condition forced, into a scratch
folder: hold repair at a 0.03 ns margin found 26 endpoints under it and, with
every cell and net outside the region held, inserted 2 buffers. Legalization
moved nothing else, 4 nets were routed again (943 s, 0 violations), and the
region's hold slack went from +0.001 to +0.031 ns (fast clk_core +0.002 to
+0.005 ns).

Not run on the trial layouts: timing, layout, decks, crossings (the trial
synchronizer has no crossing entry), the bench on the patched RTL, and rtl on
the second stage's layout. No trial removed a register or changed an output
port, so those edits of the script are not exercised.
