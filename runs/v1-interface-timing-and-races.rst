Interface timing, races and mutants
===================================

``signoff run signoff/damson_eq.toml --only lock,design,bench,coverage,mutants
-j 2`` at commit a74001e passed, with seven survivors: 8, 25, 93, 100, 108, 109
and 110. Three of them (100, 109, 110) changed behaviour that the interface
did not state: what a read of WIN_CMD returns, when a configuration copy takes
effect and when the front end takes an OVERFLOW clear. The interface now
states all three, and that ``clk_apb`` may stop between transfers. The regs
and overflow runs check them, together with DROPS saturation and a clear
cancelled by an APB reset while ``clk_apb`` is stopped. The specification now
settles a flush and a core reset against the pass decision, and the reset_fe
run sweeps both across the decision and the read in 96 trials.

The sweep first failed on its own timing: the bench read its edge counter in
the same time step as the counter's update and asserted the flush one edge
late, so a pass decided before the flush was counted as decided after it. The
bench now waits 1 ps after the edge. The RTL gave the stated outcome in every
trial. A copy of the RTL whose decision still sees a pair for one cycle after a
flush failed the trial with the flush one cycle before the decision edge
(3 decisions, 2 expected), and passed the rest of the run. Reading the RTL for the same races found a hazard that zero-delay
simulation cannot show, listed as finding R3-2 in the design review.

The same command at commit a3f5508 (bench changes and documents, before this
record) gave:

.. table::

   ================================ ============ ============
   figure                           a74001e      a3f5508
   ================================ ============ ============
   lines covered                    98.62 %      98.91 %
   branches covered                 97.35 %      97.57 %
   mutants caught, all              28 of 30     28 of 30
   mutants caught, control          15 of 20     18 of 20
   bench simulation, all runs       6.0 s        7.5 s
   ``bench_channel_msym_per_s``     7.001        7.001
   ================================ ============ ============

Mutant 25 still survives. Every reset of the APB end lasts at least the two
``clk_apb`` edges of its synchronizer's release, and those edges send the
waiting clear into a handshake that is held in reset, so the missing reset
cannot show at the ports even with ``clk_apb`` stopped. The survivors and
their reasons are listed in the test plan. Gate-level simulation and the
layout checks were not run for this record.
