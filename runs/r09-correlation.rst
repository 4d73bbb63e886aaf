Correlation of the flow's timing with sign-off's
================================================

In r08 the repaired database read -0.710 ns of setup in the flow and -1.161 ns
in sign-off. The flow extracted once and read that SPEF at every corner;
sign-off extracts once with the same rules file and scales the wire
capacitance by corner (1.12 at slow, 1.0 at typical, 0.88 at fast; wire
resistance unscaled). Since commit a74001e the flow does the same: its
layer estimates take the scaled capacitance per corner, and each stage reads
a scaled copy of its extraction per corner (flow/corners.tcl,
``read_extracted``).

The table reads the r08 final database (flow commit 90ec04e) with
scripts/correlate.tcl, one corner and mode a session, against sign-off's run
on the same database (runs/r08). Figures are ns; the flow's are per clock
group.

.. table::

   ====== ======= ===== ==================== ==================== =========================
   mode   corner  check flow (clk_core)      sign-off             difference
   ====== ======= ===== ==================== ==================== =========================
   func   slow    setup -1.161, TNS -51.804, -1.1614, 51.8 in     0 ps
                        207 failing          all, 207 failing
   func   slow    hold  +0.054               +0.0536              0 ps
   func   typ     hold  +0.048               +0.0480              0 ps
   func   fast    hold  +0.001               +0.0014              0 ps
   shift  slow    hold  +0.054               +0.0537              0 ps
   shift  typ     hold  +0.048               +0.0480              0 ps
   shift  fast    hold  +0.001               +0.0014              0 ps
   ====== ======= ===== ==================== ==================== =========================

Target: within 50 ps. Met where both sides time the same group. Not
compared: setup at typical and fast and setup in shift mode, where
sign-off's worst item lies outside the clock groups that the script reports
(at typical a reset input, ``rst_fe_n`` to ``_163844_/B``, +2.018 ns; in
shift the APB response path at +3.511 ns, a max-delay crossing), while the
flow's clk_core setup there reads +1.654 ns (typical) and +2.498 ns (fast)
with no failing endpoint on either side.

The flow's other groups on this database: clk_fe setup +1.302 ns and
clk_apb +2.331 ns at slow; hold of clk_fe +0.046 ns and clk_apb +0.058 ns
at fast.
