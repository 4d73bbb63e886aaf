Repeatable tree stage
=====================

Runs r16 and r19 built the same placement, byte for byte, and then two
different layouts: the tree stage's closing ``optimize_mirroring`` mirrored
27,562 instances in r16 and 27,561 in r19. A clean-checkout ``make signoff``
of commit 99b5bcb on an AMD EPYC host mirrored 27,561 too. This run found the
step whose result moves and what moves it, by experiment on r19's
``place.odb``. Every run below ran on one host (AMD EPYC, family 25 model 1,
15 cores under KVM, from ``lscpu``) with the tree stage's pinned four
threads unless stated.

Experiments
-----------

A copy of the tree stage wrote a database after each of its steps: channel
trunks, tree, far sinks, spare sinks, the tree database, design repair,
setup repair, chain removal, hold repair with its legalization, and
mirroring. Its three runs side by side, in separate folders, wrote eleven
identical databases each, mirrored 27,562 instances, and ended on r16's
``cts.odb`` exactly.

.. table::

   ============================================ ======= ========== ============= ==============
   run                                          threads mirrored   before the    final database
                                                                   mirroring
   ============================================ ======= ========== ============= ==============
   copy with a database per step, three runs    4       27,562     c0b9db44      4d55f6a7 (r16)
   stage as committed, this checkout            4       27,562     n/a           4d55f6a7 (r16)
   the same, address randomization off          4       27,562     n/a           4d55f6a7 (r16)
   ``setarch -R``
   stage as committed, a checkout of 85b9d9a    4       27,561     n/a           94af2fe9 (r19)
   at r19's path, twice
   the same at r16's path                       4       27,561     n/a           94af2fe9 (r19)
   copy, extra environment of 100 characters    4       27,562     c0b9db44      4d55f6a7 (r16)
   copy, extra environment of 3,000 characters  4       27,561     c0b9db44      061415a9
   copy, extra environment of 20,000 characters 4       27,561     c0b9db44      061415a9
   copy, extra environment of 100 characters    8       27,562     c0b9db44      4d55f6a7 (r16)
   ============================================ ======= ========== ============= ==============

Hashes are the first eight hex digits of the file's SHA-256. Every step
before the mirroring wrote the same database in every run, at four and at
eight threads and with any environment. The mirroring alone changed: with
the same inputs, on the same host and with the same thread count, it gave
three different databases (HPWL after it 3,825,347.8 um in two of them and
3,825,349.3 um in the third), and which one followed the size of the
process's environment, which moves the heap. So the result of
``optimize_mirroring`` follows the process's memory layout, as a loop over
objects in address order would. The host and its CPU features are not the
cause, since one host gave all three results; the runs with the math
library's CPU-specific code paths switched off were therefore not made. The
installed OpenROAD's source of the step was not read. r16 happened to run
with an environment that gave 27,562.

Fix
---

``optimize_mirroring`` is left out of the placement stage and of the tree
stage, the only two that called it. In r16 it shortened the half-perimeter
wirelength by 1.7% at placement (3,489,805 to 3,432,193 um) and by 1.6% after
the tree (3,886,623 to 3,825,348 um). The other steps of those stages,
global placement, timing repair, the tree, legalization and the tree
stage's own edits, gave identical databases above. The later stages
(routing, repair rounds, finish and both ECO stages) were compared by
running them twice from the same inputs, in two checkouts at different
paths and with different environments: see runs r21 to r23.

Excepted endpoints
------------------

Sign-off records what the exceptions cover as the count of endpoints that
each one reaches, summed over both modes. Its audit of r16 and r19 (slow
corner) gave, for each exception of the constraints before this change:

.. table::

   ==================================================== ======= ======= ======= =======
   exception                                            func    func    shift   shift
                                                        r16     r19     r16     r19
   ==================================================== ======= ======= ======= =======
   reset inputs, max delay and hold false path, each    21      21      7,562   7,558
   ``clk_fe`` to synchronizer first stages, each        18      18      18      18
   ``clk_core`` to synchronizer first stages, each      20      20      20      20
   ``clk_apb`` to synchronizer first stages, each       4       4       4       4
   configuration and window words into ``clk_core``     149     149     149     149
   core read data into ``clk_apb``                      96      96      96      96
   front-end status into ``clk_apb``                    34      34      34      34
   OVERFLOW clear mask into ``clk_fe``                  2       2       2       2
   ==================================================== ======= ======= ======= =======

Each row is a pair (``set_max_delay`` and ``set_false_path -hold``), so the
total is twice the sum: 16,458 for r16 and 16,450 for r19. The 8 are the
reset pair in shift mode, 4 endpoints each. In shift mode the reset bypass
takes each reset input to every register, and a ``-from`` exception with no
``-to`` ends wherever the paths end, the inputs of antenna diodes included.
r16's routing had put four diodes (``ANTENNA_199`` to ``ANTENNA_202``, at
876 um, 265 to 276 um) on ``net14175``, a buffered branch of a reset net;
r19's had not. In func mode the 21 were the 18 clear pins of the reset
synchronizers and the B inputs of three reset bypass gates, where the
constant ``test_mode`` ends the path.

The reset pair now ends on the registers' clear pins
(``-to [all_registers -async_pins]``), so its coverage follows the netlist:
18 in func and 7,558 in shift on both layouts, 16,444 endpoints in all for the
base netlist. The other exceptions already named registers or register pins
by name. Each keeps its written reason.
