.. ----------------------------------------------------------------------------
.. drop-1.rst : static drop at the two-port macros
.. ----------------------------------------------------------------------------

===============================================
Runs 11 and 12: Static Drop at the Macros
===============================================

1. Failing Report
=================

Run 10's ``ir`` check failed on both rails, at the two-port macros:

::

    fail drop/VDD: 3.07 % (at most 1), 21.5 mV at u_corner_turn.u_col_fft_l1.u_delay_256
    fail drop/VSS: 3.13 % (at most 1), 21.9 mV at u_row_fft_l1.u_delay_256

After the vias beside macro pins were removed (run 10, section 4) VDD read
3.12%. The worst instances of each net on that layout are given below.

====== ================================================ ========= ===========
Net    Instance                                         Drop (mV) Kind
====== ================================================ ========= ===========
VDD    ``u_row_fft_l0.u_delay_256.u_mem.u_macro``       21.8      64x64 macro
VDD    ``u_row_fft_l0.u_delay_512.u_mem.u_macro``       13.3      128x64 macro
VDD    ``u_corner_turn.u_stripe_buffer.u_mem_h0_m0``    2.1       256x256
VDD    ``clkbuf_7_46__f_clk`` (113.0, 134.2)            8.1       cell
VSS    ``u_row_fft_l1.u_delay_256.u_mem.u_macro``       21.9      64x64 macro
VSS    ``u_row_fft_l0.u_delay_512.u_mem.u_macro``       14.6      128x64 macro
VSS    ``u_corner_turn.u_stripe_buffer.u_mem_h0_m0``    2.0       256x256
VSS    ``macro_clock_17_buffer`` (26.5, 102.1)          8.7       cell
====== ================================================ ========= ===========

2. Diagnosis
============

The sign-off's drop counts each macro at 8.9 mW (two-port) or 7.0 mW
(256x256): the Liberty power at the workload plus the figure of the
specification, which the locked limits add on top. That is 12.8 mA on each
rail of a two-port macro. Its current files show the analysis taking that
current at the macro's centre on every M4 rail: on the 64x64 macro at
``u_row_fft_l0`` every VDD rail carried 0.6 to 0.95 mA from x = 27.238 um,
the centre, to its only via, a two-cut ``VIA45`` on the 0.12 um M5 strap at
x = 28.572 um. The strap at the macro's west edge got no via, since the rail
starts there. Each rail therefore had 1.3 um of M4 (6.8 Ohm) and one via
(5.9 Ohm) to the strap, and the strap took its current 5.4 um to an M6
crossing. The cells beside the macro columns dropped 7 to 9 mV, because the
macros loaded the same straps and the cells' rails ended at the halo past
their last strap.

3. Fix
======

The grid was redrawn (specification, section 9.1). Each two-port macro has
its own grid: one pair of 0.504 um M5 straps at its centre, with a ten-cut
via on every rail, and M6 over every other rail pair up to an M7 pair right
above. The M7 pairs repeat at 10.224 um, so one stands over the centre of
each macro column, and rails that end beside a halo get a short strap.

Variants were compared on run 7's routed layout with the grid drawn anew,
by the layout tool's drop analysis with run 10's instance powers and the
kit's resistances (a one-off analysis outside the project, which gave
3.12% and 3.13% on the unchanged layout, as sign-off did). The figures are
given below.

=============================================== ======= ======= ========= =========
Grid                                            VDD (%) VSS (%) Macro     Cells
                                                                (mV)      (mV)
=============================================== ======= ======= ========= =========
Run 7 as built                                  3.12    3.13    21.8      8.7
Macro grid, M7 pairs at 10.224 um on the macros 1.04    1.08    3.6       7.5
As above, with short straps at rail ends        0.76    0.75    3.6       5.3
As above, M6 over every other rail pair         0.75    0.75    4.5       5.3
=============================================== ======= ======= ========= =========

M6 over every rail pair left two gcell edges over capacity above the
centres of the column macros (horizontal, at x = 118.6 um), where M2, M4
and M6 were all taken, so M6 takes every other pair (run 11). With the scan
changes of run 12 the M7 pair that now stands in the middle stripe channel
left two edges at the channel's mouth one track over after hold repair:

::

    violation type: Vertical congestion
        srcs: net:ctr_rsp_data[130] net:ctr_rsp_data[131] ...
        comment: capacity:26 usage:27 congestion:1
        bbox = (282.7200, 14.8200) - (283.2900, 15.3900)

The upright layers M3, M5 and M7 now hold back 0.05 of their capacity
instead of 0.10, and a full global route follows an incremental one that
overflows. Run 12 then routed with no overflow and no router marker.

4. Result
=========

Run 12's layout, analysed in the same way with run 10's instance powers
(117,748 of its instances matched by name), gives the figures below. The
sign-off's own figure on this layout is in ``signoff-5.rst``.

====== ========= ========= ================================================
Net    Before    Run 12    Worst instance in run 12
====== ========= ========= ================================================
VDD    3.12%     0.81%     ``clkbuf_leaf_772_clk`` 5.7 mV, macros 3.2 mV
VSS    3.13%     0.74%     ``clkbuf_leaf_813_clk`` 5.2 mV, macros 4.5 mV
====== ========= ========= ================================================

Timing was judged at the global route of each run. Run 12 ends with setup
+15.0 ps at SS on the flow's extraction, no overflow and no router marker,
at 62.9% utilization. Sign-off's DRC of the new via arrays was not known
before the whole run.
