.. ----------------------------------------------------------------------------
.. cts-1.rst : clock tree inside the unit fences
.. ----------------------------------------------------------------------------

=================================
Run 2: Clock Tree and Unit Fences
=================================

1. Purpose
==========

This run built the first clock trees on the placed engine of run 1
(``make cts``), with the macros' clock pins held off the tree, clock wires
estimated on M5 to M7, a skew bound of 40 ps and repair of setup and hold at
SS and FF.

2. Cause
========

The first tree missed every clock limit. The tree builder reported a skew of
122 ps, latencies of 290 to 412 ps and a slew of 227 ps at a register, and
hold repair then added 42,000 buffers without meeting hold at FF.

The clock tree stage reported an insertion of 289.8 to 411.7 ps, a skew of
121.9 ps, a largest register slew of 227.0 ps and 67,347 um of clock wire,
and 18,449 hold buffers. Making room for them moved other cells and took the
worst setup slack from +11.523 to -8.787 ps. The tools' own lines are kept
in tools/log_excerpts.rst.

The leaf nets with the worst slew all had their driver at the edge of a unit
region, up to 77 um from the registers that it drives (``clknet_leaf_65_clk``
at the east edge of ``writer``, 77 um west of its eight sinks). The unit
regions of the placement are fences both ways, so the legalizer keeps every
cell that is no member out of them. Every clock buffer is new and belongs to
no region, and the regions cover most of the core, so the leaves landed on
the nearest free rows outside their units.

3. Fix
======

The fences have done their work once the placement is legal, so the tree
stage drops the regions and groups before the tree is built. Tree, hold and
repair cells then stand beside the cells that they serve, and the legalizer
moved no cell by more than 4 um.

4. Figures
==========

The table gives the tree builder's figures and the slack after repair, with
placement parasitics, against run 1's tree built with the fences kept.

=============================== ============ ============
Figure                          Fences kept  Fences gone
=============================== ============ ============
Latency at SS (ps)              290 to 412   301 to 323
Skew of the tree (ps)           122          22
Largest slew at a register (ps) 227          33
Clock wire (um)                 67,347       49,485
Hold buffers                    about 42,000 14,110
Setup WNS at SS (ps)            -10.3        +11.6
Hold WNS at FF (ps)             -22.7        +10.0
=============================== ============ ============

With the fences kept, the hold slack is the one after the first round of
hold repair and the setup slack the one after the second. Both rounds ended
with hold not repaired within its margin, and the last setup repair ended
with setup violations left. With the fences gone, both are the final slacks
of the stage.

The tree that now stands is logged in ``build/cgh/cts/cts.log``. The
``clk`` tree has an insertion of 300.8 to 322.8 ps, a skew of 21.9 ps, a
largest register slew of 32.6 ps and 49,485 um of wire. The ``cfg_clk`` tree
has an insertion of 102.2 to 111.5 ps, a skew of 9.3 ps, a largest register
slew of 31.8 ps and 251 um of wire.

5. Not Checked
==============

Most hold buffers serve the scan chains, whose shift paths are timed because
the layout leaves ``scan_en`` free. With the enable free, the ``scan_en``
tree built in placement shows slew over the 320 ps limit at 24 pins (up to
450 ps) on placement estimates. The functional and shift modes hold the
enable constant and do not see it, and the extracted routes of run 4 show no
slew violation. The tree and repair were judged on placement
parasitics only, and run 3 takes them through routing.
