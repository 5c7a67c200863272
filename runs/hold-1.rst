.. ----------------------------------------------------------------------------
.. hold-1.rst : hold buffers, scan order and the thin setup path
.. ----------------------------------------------------------------------------

=====================================================
Run 12: Hold Buffers, Scan Order and the Setup Path
=====================================================

1. Failing Figures
==================

Run 7's routed engine held 17,350 hold buffers, 13% of its 131,974 cells,
which took the routed utilization to 63.8% against the 62% that the outline
was derived at. Its worst setup path at SS, +1.3 ps on the flow's extraction
(+7.2 ps at sign-off), ran through the second stage of a column transform
and carried two hold buffers.

2. Diagnosis
============

Each hold buffer of run 7 was charged to the worst hold path through it,
from the flow's own timing of the routed layout at FF (``hold_buffers.rpt``,
written by the stage reports since this run). The causes are given below.

=============================== ======== ===========================================
Cause                           Buffers  What the paths show
=============================== ======== ===========================================
Scan shift paths                10,201   chain neighbours on different clock drivers
Port inputs                     1,245    949 on ``ctr_rsp_data``, 243 on ``tgt_in_amp``
Register to macro               2,547    macro inputs need 50 ps of hold
Register to register            3,357    2,430 of them delay-line stage k to k+1
=============================== ======== ===========================================

The chains were stitched by location after global placement, before the
clock tree. Of the 14,752 chain links whose two flops hang on different
clock drivers (a leaf buffer or a clock gate), 8,510 carried buffers. Of the
22,372 links within one driver, 39 did. Within one driver the skew from
launch to capture is within 5 ps. Across drivers the 5% derates of the
clock paths below the common driver, not the skew, take the margin.

The ``ctr_rsp_data`` capture registers are not late: their mean arrival at
FF is 169.0 ps against the mean of 169.3 ps that the port budgets count
from. About 25 ps separate the early reference and the late capture arrival
through the derates alone, and the 10 ps of uncertainty, the 10 ps of
margin and about 5 ps of hold time come on top of that, against a port path
of about 15 ps.

The setup path at SS was 4 ps apart in launch and capture arrival, so the
clock does not explain it. Its capture register's short hold path (from a
gated delay-line flop that arrives 12 ps earlier) got buffers in the route
stage on estimated wires, which put the clock about 10% late (329.9 against
297.1 ps extracted). On extracted wires that hold path had 42 ps to spare.

3. Fix
======

After the clock tree the chains are stitched again in the tree's order: the
flops of each driver stay together in nearest-neighbour order, and sibling
branches follow from the latest clock to the earliest. Each chain keeps its
scan ports, clock, length and last flop, because repair shares the path from
that flop to ``scan_out`` with functional loads. The tree stage also times
the scan ports from its first reading of the constraints, where the first
reading's false paths had stayed in force until the route stage.

Three attempts were taken back. Ordering by distance alone left 1,207 scan
buffers against 326 with the tree's order, because short links have no
wire delay to spare. A tree skew bound of 20 ps gave 11,332 buffers. Moving
the ``ctr_rsp_data`` capture registers one level up the tree saved 195 port
buffers but added 99 inside the reader and took the skew at SS from 33.8 to
48.5 ps. Those port buffers stay, since the budget's minimum input delay of
0 is the specification's.

4. Result
=========

The figures below are from the stage reports and ``make check-clock``. Run
7's column is its layout; run 12 is the layout with this change, the new
grid (``drop-1.rst``) and the RTL change of ``rtl-1.rst``, at 8 threads.

=============================== ============== ==============
Figure                          Run 7          Run 12
=============================== ============== ==============
Hold buffers                    17,350         8,070
Standard cells                  131,974        122,918
Utilization, routed             63.8%          63.0%
Setup WNS at SS (ps)            +1.3           +42.9
Hold WNS at FF (ps)             +7.1           +6.5
Insertion at SS (ps)            317.2          348.3
Skew at SS and FF (ps)          36.3, 23.3     37.5, 21.2
Stream skew at SS and FF (ps)   16.4, 14.4     14.2, 4.8
Signal wire (um)                665,521        700,261
=============================== ============== ==============

The scan wire grew from about 50 to 75 mm, since the order follows the tree
rather than the die. The insertion grew by 31 ps with the new grid's
placement and the stream balancing of the tree stage, and stays within 380
ps. The worst setup path of run 12 at SS runs from a position counter of a
column transform's third stage (``g_stage[3].u_bf2i.u_track.pos_out[3]``) to
its delay line, at +42.9 ps. The chains were shifted through by ``make
check-scan`` (17 chains, 128 bits each) and the filled netlist proved equal
to the RTL by ``make equiv``.
