.. ----------------------------------------------------------------------------
.. rtl-4.rst : register-file clocks gated by their accesses
.. ----------------------------------------------------------------------------

===================================================
Runs 31 and 32: Gated Register-File Clocks
===================================================

1. Cause
========

The word delay lines of ``rtl-3.rst`` took the engine to 224.2 mW at TT on
the workload (run 29), 1.2 mW over release 1.1's goal of 223 mW. The power
report of that run (``power/instances.tsv``, grouped by
``scripts/power_groups.py``) charged 63.6 mW to the eight two-port macros,
almost all of it internal power at their clock pins. Their Liberty charges
1.345 pJ for every edge of ``rclk`` and ``wclk``, read or not, and both pins
were on the free-running clock. A memory delay reads one word and writes one
word in four enabled cycles, so three edges in four served no access.

2. Change
=========

Each register-file wrapper now drives ``rclk`` and ``wclk`` through its own
clock gate (``rtl/cgh_clock_gate.sv``), enabled by the delay's read and write
enable, so a pin takes one edge in four enabled cycles and none in a stall.
This is change B of the review (``doc/design_review.rst``, section 3), whose
two findings were mended first:

- P-3: the gate is a kit ``ICGx8DC`` cell, because ``ICGx1`` drives the 25 fF
  pin at about 200 ps of slew. The clock tree stage takes each gate off the
  tree together with its macro pin, and after the tree is built feeds it from
  the net one level above the nearest leaf, where the 256x256 macros' leaf
  copies are fed, so the gate stands in for a copy and adds no stage.
- P-4: the unit benches and the four-state check take a behavioral model of
  the cell (``tests/cells``), and the equivalence check reads the cells'
  Liberty for the RTL reference.

A new unit bench (``tests/unit/gate``) checks both wrappers against a
reference memory and counts the edges at each macro pin against the enables.
A build with an ungated cell model must fail it, and does. The transform,
delay, front-end and corner-turn unit benches, the four-state check and the
sign-off's design and bench checks passed on the new RTL.

3. Layout
=========

A trial build of commit ``95ebc82`` (synthesis to fill in 3 minutes at 8
threads) and both later ``make signoff`` runs gave the same synthesized
netlist and filled DEF, by checksum. Run 31 is the engine's part of one
``make signoff SIGNOFF_CORES=14`` of ``95ebc82``, which was stopped after the
engine's sign-off because its pending list still held the power row (see
``signoff-12.rst``). Run 32 is the engine's part of the release run. The
table compares run 32 with run 29, from the flow's reports, the project's
checks and the sign-off runs.

============================== ============== ==============
Figure                         Run 29         Run 32
============================== ============== ==============
Synthesized cells              110,175        110,801
Synthesized area (um2)         18,326         18,376
Registers                      37,964         37,964
Clock gates                    4,767          4,783
Routed cells                   134,883        135,529
Hold buffers                   15,776         15,583
Utilization                    65.2%          65.2%
Setup at SS (sign-off, ps)     +30.7          +40.4
Hold at FF (sign-off, ps)      +7.5           +4.5
Clock insertion at SS (ps)     306.2          325.5
Clock skew at SS (ps)          35.7           47.4
Stream register skew, SS (ps)  3.8            13.2
Mean ``clk`` arrival, SS (ps)  255.0          267.2
SLVT share                     6.84%          6.19%
Static drop, worst rail        0.66%          0.67%
============================== ============== ==============

The sixteen gates are the only cells that the RTL added, but synthesis also
mapped other modules differently, with 610 more cells (its ideal worst
slack, in a twiddle multiplier in both runs, is -108.6 ps against -75.7 ps),
and the tree built on that placement is about 20 ps deeper. The mean ``clk``
arrival at the registers came back to within 5.2 ps of release 1.0's
272.4 ps. The stream registers' leaves ended at the ends of the resizing
list (``BUFx16f`` east, ``BUFx2`` west) with the east group still later,
so the stream skew grew to 13.2 ps, within its limit of 20 ps. The
worst hold in the functional mode is +6.6 ps at FF, from ``tgt_in_amp[41]``
to its port register, and in the shift mode +4.5 ps from ``scan_in[5]``.

4. Power
========

The flow's own estimate at the end of routing (its power report at SS, with
the default activity, the same for every candidate) ranked the change first:
218.2 mW for run 29's layout and 173.4 mW for this one, the macros' group
from 95.7 to 52.2 mW. The sign-off's power on the workload at TT, grouped as
in ``rtl-3.rst``, is given below, with the macros' figures of the limits
(32.0 mW) added in the last row.

=========================== ======== ========== ======== ==========
Group                       Run 29   Run 29     Run 32   Run 32
                            cells    (mW)       cells    (mW)
=========================== ======== ========== ======== ==========
Delay line flip-flops       21,580   16.7       21,580   16.6
Other flip-flops            16,384   26.1       16,384   25.6
Two-port macros             8        63.6       8        14.2
256x256 macros              8        32.3       8        32.3
Clock tree buffers          1,270    21.3       1,352    21.1
Clock gates                 4,767    10.1       4,783    10.1
Hold buffers                15,776   2.0        15,583   2.0
Other logic                 75,106   20.1       75,847   20.1
Instances                   134,899  192.2      135,545  142.1
With the limits' figures    --       224.2      --       174.1
=========================== ======== ========== ======== ==========

The two-port macros fell from 63.6 to 14.2 mW: 2.1 mW each in the row
pipelines, which run in every cycle, and 1.4 mW each in the column
pipelines, which stall. The sixteen gates take 0.11 mW together. The total
of 174.1 mW is 88.6 mW (33.7%) below release 1.0's 262.6 mW and meets the
goal of 223 mW, and the standard cells' 95.6 mW meet theirs of 121 mW.

5. Not Checked
==============

The macros' power rests on their abstract models, so every figure above is
an estimate. The 256x256 macros' clocks were left free. The goal was met
without them, and a gate at their pins would move the launch of the stripe
read path, the design's hardest, which was not judged. The stream skew was
not brought back to run 29's 3.8 ps.
