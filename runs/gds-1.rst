.. ----------------------------------------------------------------------------
.. gds-1.rst : first full run from RTL to GDS
.. ----------------------------------------------------------------------------

=============================
Run 4: First Full Run to GDS
=============================

1. Purpose
==========

This run took the engine from the RTL through every stage to the merged GDS
(``make gds``) with the fixes of runs 2 and 3, and checked the clock limits on
the tree and on the extracted routes (``make check-clock``). On 8 threads the
tree stage took under a minute and routing about half a minute, and the build
from the floorplan to the filled layout about two and a half minutes.

2. Clock Tree
=============

The tree builder built both trees from the clock pins, the gated branches
balanced against the free ones. The 24 macro clock pins were hung on the clk
tree afterwards, one level above the nearest leaf. The two trees hold
1,218 buffers with the macro copies, and the layout holds 17,166 hold buffers, most of them on the scan
chains. The check gives the figures below, with the limits of the
specification. Latencies are late arrivals of the rising edge, derates
included.

============================= ====== ============= =============== ==========
Figure                        Corner At the tree   Routed          Limit (ps)
============================= ====== ============= =============== ==========
Insertion of clk (ps)         SS     370.6         334.3           380
Skew of clk flops (ps)        SS     49.8          45.1            60
Skew of clk flops (ps)        FF     28.7          22.3            60
West to east stream (ps)      SS     15.8          9.9             20
West to east stream (ps)      FF     14.8          9.2             20
Clock pin slew (ps)           TT     42.6          42.2            60
============================= ====== ============= =============== ==========

The tree figures rest on placement estimates and the routed ones on the
extracted SPEF, read for each corner. The macro pins lie within 50 ps of the
flops' extremes at SS. These lines are from ``build/cgh/route/clock_check.log``:

::

    insertion clk                ss          334.3        380  pass
    skew clk                     ss           45.1         60  pass
    skew west to east stream     ss            9.9         20  pass
    clock pin slew               tt           42.2         60  pass

3. Routing and Timing
=====================

The global route ended without overflow (a total congestion of 0), and
detailed routing without a marker after repair on the extracted routes.
The tools' own lines are kept in tools/log_excerpts.rst.
The route gives the figures below, from ``build/cgh/route/route.rpt`` and
``slack.rpt``.

============================== ============
Figure                         Value
============================== ============
Overflowing gcell edges        0
Router markers                 0
Unrouted nets                  0
Antenna violations             0
Signal wire (um)               669,472
Setup WNS at SS (ps)           +40.1
Hold WNS at SS (ps)            +27.4
Setup WNS at FF (ps)           +129.3
Hold WNS at FF (ps)            +9.3
Standard cells                 132,279
Standard cell area (um2)       22,620
Utilization                    64.2%
SLVT share of cells            6.7%
============================== ============

The worst setup path runs through a delay line of the second stage of a
column transform:

::

    40.1  u_corner_turn.u_col_fft_l1.g_stage[2].u_delay_bf2i.stage[31][1] -> stage[0][9]

Cell area grew 8.4% from placement to routing (20,858 to 22,620 um2), and
utilization rose from 61.8% to 64.2%.

4. Fill and GDS
===============

Fill put 834,565 plain filler cells into the rows, which are then full
(46,757.6 um2 of row area). The final DEF is ``build/cgh/fill/fill.def``, and
the netlist ``build/cgh/fill/cgh.v`` leaves taps and fillers out. The GDS
``build/cgh/gds/cgh.gds`` was merged from the filled DEF with the kit's LVT
and SLVT cell layouts. The three macro types have no layout in the kit and
stay empty, as ``GDS_ALLOW_EMPTY = fake.*`` allows, and the merge found no
other cell without layout and no orphan cell. A read-back of the GDS finds
vias on each via layer that was looked at (V1, V2, V4 and V6).

5. Not Checked
==============

No sign-off run was made on this layout, so DRC, LVS, power, IR drop and the
sign-off timing of both modes are open. The shift mode was not timed by the
flow. The fillers are small (one and two sites), so the filled layout holds
about 980,000 instances, which will weigh on the sign-off run's time and
memory. The routed netlist has not been proved equal to the RTL.
