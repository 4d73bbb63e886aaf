Placement after the RTL fixes, with setup repair
=================================================

The first placement's worst paths were fixed in the RTL: the lane now
registers its shifted and signed update terms with the coefficient capture,
so the write-back stage is one add and a saturation, and the combiner no
longer selects its tap words through a register with a fanout of several
hundred. Placed at commit 73acc4c without setup repair, clk_core came to
-0.420 ns (40 endpoints), all on the lane's write-back add::

   -0.42  26  u_lane[*].u_unit.delta_qi[*]   -> u_lane[*].u_unit.write_back_q[*]
   -0.29   4  u_lane[*].u_unit.second_pred   -> u_lane[*].u_unit.acc_y_i[*]
   -0.23   2  u_lane[*].u_unit.capture_i[*]  -> u_lane[*].u_unit.write_back_i[*]

The remaining path runs across the memory's 700 um pin edge: bit 0 of a word
leaves the strip near x = 19 um and bit 31 near x = 684 um, so the carry and
the saturation select of the 34-bit update add span the strip. Placement now
runs repair_timing for setup (margin 0.05 ns) before detailed placement. It
took 8 s and resized or buffered a handful of cells.

.. table::

   ========== ====================== ====================== ====================
   clock      first placement        RTL fixes              RTL fixes, repair
   ========== ====================== ====================== ====================
   clk_core   -1.090 / -111.9 (360)  -0.420 / -7.98 (40)    -0.020 / -0.04 (2)
   clk_fe     0.000                  0.000                  0.000
   clk_apb    0.000                  0.000                  0.000
   ========== ====================== ====================== ====================

Figures are WNS / TNS in ns (failing endpoints) at the slow corner with
placement parasitics and ideal clocks. The logic count is 45,874 cells with
a mean area of 18.31 um2, and the core grows to 1912.8 x 2487.2 um at 45.99%.

The layout picture (runs/layout.png) shows the lane logic drawn to the spine
ends of the A channels and the spine itself, with the outer ends of the A
channels and the band under the elastic-buffer strips lightly used.
