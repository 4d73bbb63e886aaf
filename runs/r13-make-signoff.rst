Whole make signoff from an empty build folder
=============================================

``make signoff`` ran once in a fresh clone with an empty build folder, on
eight threads, and took 6,937 s (1 h 55 min 37 s) end to end: synthesis 49 s,
floorplan 6 s, power grid 5 s, placement 262 s, clock tree 380 s, routing
1,790 s, repair 1,113 s, second repair round 388 s, finish 148 s, then the
sign-off run (DRC the longest check, 2,182 s), the project's own checks and the
hand-off views. The clone was at commit 7a44e7f when it started; the repair
script of commit 03e66a5 (margins of 0.02 ns and 10%) was pulled in before
the repair stage began, and commit 2d84a11 (bench offset, pending list, test
plan; no flow input) before the own checks. Every stage's inputs are those of
2d84a11. The layout equals r12's: the clock report's figures and the flow's
timing of both final databases agree to the last digit.

Sign-off verdict of that run::

   SIGNOFF FAIL damson_eq-base (not signed off): 21 passed; failed: bench,
         coverage, mutants, gatesim, antenna, clocks, record; open: slack,
         electrical

* bench, coverage, mutants and gatesim: the reset_fe run's race trials
  expected one decision fewer than the RTL gives (``flush at edge 39 + 2.88
  ns, core reset off at edge 40 + 0.00 ns after a decision: 3 decisions,
  expected 2``). The relay stage had moved the pass decision to cycle -2 and
  the bench's offset still counted from cycle -1. Commit c38354c moved the
  offset, section Resets and the ENABLE row to cycle -2; the function checks
  then passed (bench 17 of 17, coverage, mutants 28 of 30 with survivors 8,
  24, 96 and 107, listed in the test plan).
* antenna and clocks: both passed their checks and failed only because their
  pending rows were still listed (``nothing fails under the pending row:
  remove the row``); the rows were removed in 2d84a11.
* record: runs/signoff.csv still held r08's figures.
* slack (open): -0.151 ns at slow in func, 9 of 16,167 endpoints, 0.545 ns
  in all; hold +0.021 ns at worst.
* electrical (open): at slow 7 slew pins (memory data inputs, worst 0.815 ns
  against the memory's 0.595 ns) and 20 capacitance pins (worst 356.8 fF
  against 300 fF); 2 and 5 at typical, 1 slew pin at fast.
* passed: lock, design, size, structure, crossings, placement, equiv,
  parasitics, corners, grid, macros, constrained, exceptions, sdc, power
  (161.3 mW), routing, rtl, ir, lvs, drc, goals.

The project's own checks on this layout all passed: scan_flush (8 chains,
1,173 x 5, 1,168, 207 and 318 flip-flops), xcheck, clock_report (register
clock-pin slew 84.2 ps at typical against 150 ps, 134.3 ps at slow against
230 ps; clk_core register skew 0.666 ns at slow; port registers within
0.169 ns of their mean), the hand-off views, the floorplan check with the
abstract's keep-out, and log_gate.

Flow against sign-off on this layout: setup slow -0.151 ns (9 endpoints,
0.546 ns) in the flow and -0.15095 ns (9, 0.5447 ns) in sign-off; hold
+0.021 ns in both.

Electrical misses and their cause
---------------------------------

The flow repairs slew and load against the cells' Liberty limits; sign-off
holds every net to 300 fF, which the flow does not set, so the capture
registers' nets along the 700 um strips (``u_lane[0].u_unit.capture_i[9]``,
356.8 fF) and the buffers on them were never repaired against it. The memory
data-input pins carry their own 0.595 ns limit at slow; the window write data
from the sequencer reaches them over nets that the repair rerouted. Not
repaired in this run: the next flow run sets the 300 fF limit in the flow's
constraints.

Worst setup path (sign-off, func, slow; clock-tree buffers left out)
--------------------------------------------------------------------

::

   Startpoint: u_lane[2].u_unit.second_y$_DFF_PN0_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_lane[2].u_unit.acc_p_q[31]$_DFFE_PN0P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1  100.1559    0.1734    0.1435    0.1435 ^ clk_core (in)
        2  149.3528    0.0776    0.1996    0.3432 ^ wire21885/X (sg13g2_buf_16)
        1   80.0389    0.5072    0.4992    2.4324 ^ u_lane[2].u_unit.u_gate_second.u_cell/GCLK (sg13g2_slgcp_1)
                       0.0294    0.0009    3.2509 ^ u_lane[2].u_unit.second_y$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        4   16.5122    0.1116    0.3813    3.6322 v u_lane[2].u_unit.second_y$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        2   11.5632    0.1004    0.1355    3.7677 ^ _127010_/Y (sg13g2_nand2_1)
        8   64.7977    0.1750    0.2007    3.9684 v _127012_/Y (sg13g2_inv_2)
        2   36.2457    0.5086    0.4933    4.4617 ^ _127237_/Y (sg13g2_a22oi_1)
        2   13.1401    0.2773    0.3798    4.8415 ^ _127239_/Y (sg13g2_xnor2_1)
        2   14.4097    0.2339    0.3638    5.2053 ^ _127241_/X (sg13g2_xor2_1)
        2   11.0830    0.2040    0.2630    5.4683 ^ _127243_/Y (sg13g2_xnor2_1)
        1    3.5191    0.0844    0.1269    5.5952 v _127261_/Y (sg13g2_nand2_1)
        2    9.8709    0.0862    0.1053    5.7005 ^ _127265_/Y (sg13g2_nand2_1)
        1    5.8255    0.0876    0.1111    5.8116 v _127282_/Y (sg13g2_nand2_1)
        3   16.5911    0.0804    0.0960    5.9076 ^ _127286_/Y (sg13g2_nand2_2)
        1    6.6522    0.0606    0.0891    5.9968 v _127320_/Y (sg13g2_nand2_2)
        3   28.9996    0.0957    0.1980    6.1948 v _127324_/X (sg13g2_and2_2)
        2   19.9229    0.3406    0.3421    6.5368 ^ _127329_/Y (sg13g2_o21ai_1)
        1    4.4761    0.0949    0.1399    6.6767 v _127397_/Y (sg13g2_nand2_2)
        3   45.3977    0.1399    0.2533    6.9300 v _127411_/X (sg13g2_and2_2)
        3   21.5660    0.3671    0.3873    7.3173 ^ _127427_/Y (sg13g2_o21ai_1)
        1    5.4323    0.1254    0.1844    7.5017 v _127465_/Y (sg13g2_nand2_1)
        3   23.3932    0.1012    0.1295    7.6312 ^ _127471_/Y (sg13g2_nand2_2)
        3   23.3657    0.1424    0.1810    7.8122 v _127507_/Y (sg13g2_a21oi_2)
        1    3.1956    0.1088    0.1806    7.9928 ^ _127523_/Y (sg13g2_o21ai_1)
        2   29.5030    0.1082    0.2105    8.2033 ^ rebuffer23326/X (sg13g2_buf_2)
        1   12.1825    0.2098    0.2320    8.4353 v _127583_/Y (sg13g2_nand3_1)
        3   29.8384    0.1414    0.1824    8.6177 ^ _127601_/Y (sg13g2_nand2_2)
        1    7.0322    0.1004    0.1431    8.7608 v _127625_/Y (sg13g2_nand2_1)
        2   20.7203    0.1603    0.1710    8.9319 ^ _127633_/Y (sg13g2_nand2_1)
        3   16.0242    0.1138    0.1562    9.0880 v _127639_/Y (sg13g2_nand2_2)
        1    6.2106    0.0679    0.0977    9.1858 ^ _166072_/Y (sg13g2_nand2_1)
        2   11.5397    0.1929    0.1994    9.3852 ^ _166074_/Y (sg13g2_xnor2_1)
        1    7.5970    0.1141    0.1615    9.5466 v _166076_/Y (sg13g2_nand2_1)
        1    4.4988    0.0606    0.0879    9.6345 ^ _166080_/Y (sg13g2_nand2_1)
                       0.0606    0.0003    9.6348 ^ u_lane[2].u_unit.acc_p_q[31]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                           9.6348   data arrival time
   
                                 7.1420    7.1420   clock clk_core (rise edge)
                                 0.0000    7.1420   clock source latency
        1  100.1559    0.1734    0.1298    7.2718 ^ clk_core (in)
        2  149.3528    0.0776    0.1806    7.4525 ^ wire21885/X (sg13g2_buf_16)
        1   43.9267    0.2859    0.2958    9.3789 ^ u_lane[2].u_unit.u_gate_acc.u_cell/GCLK (sg13g2_slgcp_1)
                       0.0294    0.0011    9.8450 ^ u_lane[2].u_unit.acc_p_q[31]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2150    9.6300   clock uncertainty
                                 0.1841    9.8141   clock reconvergence pessimism
                                -0.3302    9.4839   library setup time
                                           9.4839   data required time
   -------------------------------------------------------------------------------------
                                           9.4839   data required time
                                          -9.6348   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.1510   slack (VIOLATED)

Second sign-off run on the same layout
--------------------------------------

``signoff run signoff/damson_eq.toml -j 8 --record`` on the r13 layout with
the inputs of commit 2d84a11 (corrected bench offset, pending list without
the antenna and clock rows) wrote runs/signoff.csv (the generator of that
file is this command) and gave::

   SIGNOFF OPEN damson_eq-base (not signed off): 27 passed; open: slack,
         electrical; not applicable: frozen, rebuilt, levels, faults, record

bench (17 of 17), coverage (98.9% of lines, 97.6% of branches), mutants (28
of 30; survivors 8, 24, 96, 107), gate-level simulation, antenna and clocks
now pass; slack and electrical are open with the figures above.
``signoff run --release`` was not run: it compares with the record, which this
run wrote.
