ECO 2 function and synthesis
============================

The ECO 2 patch (``eco/eco2.patch`` at commit dde1df9) was applied with
``patch -p1`` to a copy of the sources. In the copy, ``make synth`` ran, and so
did the command below. The base sources were synthesized the same way for the
comparison.

::

    signoff run signoff/damson_eq.toml --only lock,design,bench,coverage,mutants -j 1

The base revision's own bench run (lock, design and bench) passed unchanged at
the same commit.

.. table::

   ========== ============================================= ======================
   check      result                                        bar
   ========== ============================================= ======================
   bench      17 of 17 items, all 12 runs pass              every run
   coverage   98.6% of lines, 97.4% of branches             90%
   mutants    28 of 30 over all modules, 16 of 20 in        85% and 70%
              control logic
   ========== ============================================= ======================

No mutant of that draw lies in the ECO's logic, and the six survivors are
those of the base RTL that the record of run r05 explains. The new checks
were therefore seen to fail on damaged copies of the ECO's register file,
each run with the same bench and the command's bench check.

.. table::

   ======================================== =========================================
   damage                                   first failing runs
   ======================================== =========================================
   base register file (no sticky bits)      cw, idle, reset_core, reset_fe,
                                            reset_apb, regs
   STATUS[3:2] returns the flags only       idle (bit after earlier flagged
                                            symbols), reset_core, reset_fe, reset_apb
   bits reset by no reset                   reset_core, reset_apb, reset_all
   clear held until the next access         idle (second one-symbol on-time)
   clear bits of the channels swapped       idle, reset_fe
   read without the OR with the flag        cw, in one poll that fell in the cycle
                                            after the flag rose (a chance of phase)
   clear wins over a set at one edge        none: not visible at the ports while the
                                            flag stays on
   ======================================== =========================================

Synthesis (``flow/synth.tcl``, one thread) gave these counts.

.. table::

   ============================== ========== ========== =======
   figure                         base       ECO 2      change
   ============================== ========== ========== =======
   cells                          95,609     96,698     +1,089
   cells without buffers, ties    45,843     46,376     +533
   flip-flops                     7,415      7,419      +4
   clock gates                    109        109        0
   eq_apb_regs alone, cells       1,655      1,655      0
   eq_apb_regs alone, flip-flops  542        546        +4
   ============================== ========== ========== =======

The four flip-flops are the two sticky bits on ``clk_core`` and the two held
clear bits on ``clk_apb``. The whole-block difference is not the size of the
change: the delay mapping of ABC chose other gates and buffers throughout the
block for the same logic. Synthesized alone, the register file keeps its cell
count, with 4 more flip-flops and cells of other types in place of others. The
layout ECO copies only the fan-in of the changed registers, so its size is set
there.

The crossing check, run on the synthesized ECO netlist written to a database
(no scan), found one new crossing, ``u_regs.access_clear`` (``clk_apb``) into
``u_regs.subtract_seen`` (``clk_core``), in both modes. With
``u_regs.access_clear`` added to the qualified entry of the configuration it
passed, 8 of 8 items. The structure check on the same netlist failed only on
the scan ports, which that netlist does not yet drive. Gate-level simulation
and equivalence were not run.
