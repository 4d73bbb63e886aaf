ECO 1 function and synthesis
============================

The impulse freeze was checked on a copy of the base checkout (rtl, tb,
model, tests, design.json, signoff, constraints, Makefile, doc, flow) with
``eco/eco1.patch`` applied by ``patch -p1``, at commit e6d3cd7. The patch for
the subtraction status bit did not exist yet, so it was not applied first.
Once it did, the ECO 1 patch was taken again on a copy with ``eco2.patch``
applied (commit 6f7473a), and on that copy ``--only design,bench`` passed
(12 runs, 65 s). Coverage, mutants and synthesis were not repeated there.

.. code-block:: text

   signoff run signoff/damson_eq.toml --only lock,design,bench,coverage,mutants -j 1 --out <build>/signoff/eco1
   make synth                      (in the patched copy and in an unpatched copy)

Function
--------

.. table::

   ========= ======== ==============================================================
   check     verdict  figures
   ========= ======== ==============================================================
   lock      pass     2 of 2
   design    pass     14 of 14
   bench     pass     12 runs; 6.1 s of simulation, impulse run 944 us simulated
   coverage  pass     lines 98.6% (1,369 of 1,388), branches 97.4% (446 of 458)
   mutants   pass     28 of 30 over all modules, 16 of 20 in control logic
   ========= ======== ==============================================================

The run was named ``damson_eq-base`` because the command was given without
``-D variant``. Mutant 15 fell in the new logic (bit 4 of the threshold
constant 21) and was caught. The survivors (8, 26, 100, 108, 109, 110) are
the base revision's own, in the reset synchronizer, the register file, a
lane relay and the sequencer's grid enable.

The impulse run was also built on copies in which one part of the change was
damaged. Each failed:

.. table::

   ============================== ===============================================================
   copy                           first failure
   ============================== ===============================================================
   base RTL, ECO bench and cases  channel 0 mismatch at index 232, after the error of 6144
   Q threshold as > 21            image 5 (after the error 6144 in Q), lane 0 slot 2 differs
   count loaded with 7            channel 0 mismatch at index 240
   no restart in a freeze         image 10 (end of the burst's freeze), lane 0 slot 2 differs
   either channel's freeze masks  channel 1 mismatch at index 77
   both channels
   ============================== ===============================================================

Synthesis
---------

``make synth`` (the flow's Yosys script, 56 s and 55 s) of the unpatched and
the patched copy:

.. table::

   ===================================== ========= ========= =======
   figure                                base      ECO 1     change
   ===================================== ========= ========= =======
   cells (all)                           95,609    96,553    +944
   cells without buffers, ties, memories 45,843    46,298    +455
   flip-flops                            7,415     7,423     +8
   cell area (um2, memories included)    2,543,429 2,553,817 +10,388
   standard-cell area (mm2)              1.196     1.206     +0.010
   ===================================== ========= ========= =======

A whole resynthesis maps the unchanged logic again, so these differences
mostly show a different ABC mapping, not the change. The fan-in cones of the
new count registers and of ``u_seq.adapt_q`` in the patched netlist hold 167
cells, 95 of them buffers and ties on existing nets, so the change itself is
about 72 logic cells and 8 flip-flops, an estimate within the 150 cells that
an ECO may add. The layout ECO and its figures are not part of this run.

Timing was read, not run. In the base layout's sign-off report (slow corner,
func) the tightest paths near the change are ``u_lane[1].capture_info`` to
``u_gate_write_back`` (-1.077 ns) and to ``write_back_men`` (-0.641 ns), which
the patch leaves unchanged, ``u_seq.adapt_q`` to ``u_comb.dfe_update_21``
(+2.618 ns), and ``u_comb.z_top_18_q[8]`` to ``u_comb.predictor_digits[14]``
(+0.056 ns). The threshold test adds one gate input to each of
``z_top_18_i[11:6]`` and ``z_top_18_q[11:6]``, whose effect on that last path
has not been timed.
