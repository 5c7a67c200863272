.. ----------------------------------------------------------------------------
.. place-1.rst : first full-size synthesis and placement
.. ----------------------------------------------------------------------------

=====================================
Run 1: First Synthesis and Placement
=====================================

1. Purpose
==========

This run took the complete RTL at ``LANES = 2`` through synthesis, the
floorplan, the scan swap, stitching and detailed placement (``make place``),
to count the cells, fix the outline and judge placed timing against the goal
of a WNS no worse than about -35 ps.

2. Cell Count and Lanes
=======================

Synthesis with kept registers, clock gates inferred from the enables and LVT
and SLVT cells at SS gave the figures below (``build/cgh/synth/summary.rpt``).

============================ ==================
Figure                       Value
============================ ==================
Standard cells               107,034
Registers                    37,141
Standard cell area           17,499 um2
Macros                       16 (24,404 um2)
SLVT share                   4.5%
============================ ==================

The four transform pipelines hold about 88,000 of the cells (about 22,000
each, of which 7,300 are registers, mostly the flip-flop delays of stages 1 to
4). One lane would give about half the transforms and come nearer the
estimate of 80,000 cells, but a subframe would then take 1,048,576 cycles,
twice the throughput limit of 524,288 cycles. ``LANES`` therefore stays at 2.
The cell area is 9% above the plan's estimate of 16,000 um2, while the count
is 34% above 80,000, because ASAP7 cells are small. At 107,000 cells the
engine is near the size of about 110,000 cells that a whole sign-off run fits
on this machine, so a whole run of it takes fewer parallel jobs.

3. Outline
==========

The core was sized from the synthesized area, the scan swap (2,708 um2,
counted from the flops swapped) and half of the growth expected up to routing
(a factor of 1.06), plus the macros, at 62% and 1.8:1:
``(17,499 + 2,708) x 1.06 + 24,404 = 45,824 um2``, over 0.62 gives a core of
364.5 x 202.5 um. The floorplan check gives 60.9% at the floorplan and 61.8%
after placement.

4. Placed Timing
================

The placed design met timing at SS with ideal clocks. The lines below are from
``build/cgh/place/summary.rpt``.

::

    worst slack ss (ps)                  18.9
    total negative slack (ps)             0.0
    failing endpoints                       0
    standard cells                     114075
    SLVT share of cells (%)               5.3
    utilization (%)                      61.8

The closest paths all lie in the twiddle multipliers, where each 10 x 10
product was split at bit 4 into two partial-product stages before this run
(a first version with one stage a product had 1 ps of slack in a trial
synthesis of the transform alone). The worst three are these:

::

    18.9  u_row_fft_l0.g_stage[3].g_twiddle.u_twiddle.magnitude_im[6] -> high_ri[14]
    21.9  u_row_fft_l1.u_stage0_twiddle.high_rr[1] -> sum_re[18]
    22.5  u_corner_turn.u_col_fft_l0.g_stage[1].g_twiddle.u_twiddle.low_ii[8] -> sum_re[20]

The stripe read path (macro clock, slot selection, macro selection, lane
register) has +46 ps, and the stream ports +66 ps.

5. Scan
=======

All 37,141 flops were swapped for scan flops and stitched by location into 17
chains: 16 on ``clk`` of 2,311 or 2,312 flops and one on ``cfg_clk`` of 155
flops. No chain ends on a synchronizer's first stage. The ASAP7 scan flop has
only an inverted output, so each chain's polarity at ``scan_out`` is listed in
``build/cgh/place/scan_chains.rpt``. ``scan_en`` has a buffer tree of 2,184
buffers built by location.

6. Not Checked
==============

Hold, the FF corner and the shift mode were not timed at this stage, and no
clock tree was built, so the slack above has ideal clocks. Two clock-gate
outputs in the column transforms exceed the slew limit (904 ps against
320 ps) because their clock nets have no tree yet. No scan shift simulation
was run.
