.. ----------------------------------------------------------------------------
.. signoff-13.rst : make signoff of the mended RTL, and the tree fix
.. ----------------------------------------------------------------------------

=======================================================================
Runs 35 and 36: ``make signoff`` of the Mended RTL and the Tree Fix
=======================================================================

1. Run 35
=========

Run 35 is one ``make signoff SIGNOFF_CORES=14`` in a fresh clone of commit
``cee4304``, which holds the tap and column-control mends of ``rtl-5.rst``
and the two new testbench runs. It laid both levels out from the RTL (the
synthesized netlist and the filled DEF equal the trial of run 34 by
checksum) and ran the engine's whole sign-off in 2 hours 50 minutes. The
engine failed one check:

::

    FAIL  clocks       15 of 16 items passed, 9180 s
    fail port_skew/func/SS/clk: 0.037593 ns (at most 0.03448),
    u_tap.tgt_out_amp[27]$_DFF_P_/CLK at 0.3102, mean 0.2726;
    51 of 733 port registers over
    SIGNOFF FAIL cgh (not signed off): 26 passed; failed: clocks

Every other check passed. The run was stopped in the joint level's
sign-off, whose ``levels`` check reads that verdict, so the pair's own
figures and the project's checks of ``make signoff`` were not taken. The
project's clock check, run by hand on the same layout, failed as well:

::

    skew west to east stream     ss           36.2         20  FAIL
    skew west to east stream     ff           25.2         20  FAIL

The engine's figures of run 35 are compared below with release 1.1 (run 32).

================================== ============ ============
Figure                             Run 32       Run 35
================================== ============ ============
Setup at SS                        +40.4 ps     +31.0 ps
Setup at SS, shift mode            +471.4 ps    +502.1 ps
Hold at FF, functional mode        +6.6 ps      +6.2 ps
Hold at FF, shift mode             +4.5 ps      +6.2 ps
Power at TT, workload              174.1 mW     173.7 mW
Standard cells' power              95.6 mW      95.2 mW
Static drop (VDD, VSS)             0.67%        0.73%, 0.73%
Port register skew at SS           passed       37.6 ps
Stream skew at SS (own check)      13.2 ps      36.2 ps
Clock skew at SS (own check)       47.4 ps      53.7 ps
Synthesized cells                  110,801      110,352
Mutants caught (all, control)      29/30, 19/20 29/30, 19/20
================================== ============ ============

The testbench's ten runs passed on the RTL and on both netlists from all
four starts, and the two new runs took about 36 minutes each on a netlist,
which made the gate-level check the longest part of the run. The ``rtl``
check left 61 of 117,663 compare points to random runs.

2. Cause
========

The tree stage balances the west and east stream registers by resizing
their leaves. The east leaves (``u_tap.tgt_out_*``) came out of the tree
builder 29.5 ps later than the west ones at placement's estimate, already
at the largest buffer of the list, so the stage shrank the west leaves
instead. That moved both groups later than the other port registers, and
the east group ended 37.6 ps after their mean at SS. Release 1.1 met both
limits on the same stage, but synthesis and placement of the mended RTL
moved the east leaves deeper.

3. Fix and Run 36
=================

Commit ``e43c4f3`` feeds the late group's leaves once from the net one
level up when they cannot grow, and shrinks the early group only after
that. Run 36 is a trial of the flow with that stage on the layout inputs
of ``cee4304`` (synthesis to fill at 8 threads, 2 minutes), judged with the
project's clock check and ``signoff run --only clocks``:

::

    cts: stream registers arrive at 325.8 ps west and 355.3 ps east at ss
    cts: 5 stream leaves fed one level up
    cts: stream registers arrive at 325.8 ps west and 311.7 ps east at ss
    ...
    cts: stream registers arrive at 316.5 ps west and 315.7 ps east at ss

================================== ============ ============
Figure                             Run 35       Run 36
================================== ============ ============
Stream skew at SS, FF              36.2, 25.2   9.5, 8.9 ps
Clock skew at SS, FF               53.7, 41.5   58.9, 45.3 ps
Insertion at SS                    330.1 ps     336.1 ps
Clock pin slew at TT               57.7 ps      43.0 ps
Port register skew at SS           37.6 ps      17.7 ps
Setup at SS (flow)                 +23.2 ps     +47.1 ps
Hold at FF (flow)                  +8.2 ps      +6.2 ps
================================== ============ ============

``signoff run --only clocks`` on this layout passed all 16 items, with the
port register skew at 17.7 ps at SS (``u_corner_turn.holo_data[54]`` at
290.5 ps against a mean of 272.8 ps) and 12.6 ps at FF. The clock skew at
SS rose to 58.9 ps, within 60 ps by 1.1 ps, because the stream registers
are now among the earliest flops. CI on ``e43c4f3`` passed 18 of 18 steps in
a fresh clone with an empty ``HOME`` (1,714 s at ``CI_CORES=6``, beside this
run).

4. Not Checked
==============

No whole ``make signoff`` of the fixed tree stage was made, so the engine
and the joint level are not signed off on the mended RTL, and the pair's
sign-off, the project's checks other than the clock check, and the hand-off
views of the new layout were not taken. Release 1.1 stays the signed-off
release. The rows of ``signoff/pending`` hold run 35's misses until a whole
run passes.
