.. ----------------------------------------------------------------------------
.. signoff-9.rst : release bars of the engine, and release 1.0
.. ----------------------------------------------------------------------------

====================================================
Run 21: Release Bars of the Engine
====================================================

1. Purpose
==========

Run 21 is ``signoff run signoff/cgh.toml -j 14 --release`` on run 16's
layout, started at commit ``de44ee7`` after run 17's figures were committed
to ``runs/signoff.csv``. Before it, ``make gds views handoff`` found every
stage's inputs unchanged, and the synthesized netlist, the filled DEF and
the GDS had the same checksums as those that run 17 judged. The design
files of ``de44ee7`` are those of ``f8573c1``, at which the joint level's
release run 20 was started. The run took 2 hours 29 minutes, against 2
hours 12 minutes for run 17 with the same thread count.

2. Result
=========

The verdict was ``SIGNOFF PASS``: 29 checks passed, among them ``record``,
which holds each of the 15 recorded figures within 2% of run 17's. Frozen,
antenna, rebuilt, levels and faults had nothing to judge.

::

    PASS  gatesim      16 of 16 items passed, 5572 s
    PASS  ir           2 of 2 items passed, 8892 s
    PASS  routing      6 of 6 items passed, 8969 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cgh: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults

Every figure equals run 17's, as the table below shows. Run 17's record
gives a port skew of 21.2 ps beside the functional limit of 34.5 ps. That
is the command's summary figure, the worst of both modes, and it comes from
the shift mode, whose limit is 250 ps. In ``func`` this run reads 11.8 ps.

=========== ================================== ==================================
Check       Run 17                             Run 21
=========== ================================== ==================================
slack       ``func`` setup +38.7 ps at SS,     ``func`` setup +38.7 ps at SS,
            hold +6.0 ps at FF; ``shift``      hold +6.0 ps at FF; ``shift``
            hold +6.0 ps at FF                 hold +6.0 ps at FF
clocks      mean arrival 282.9 ps at SS,       mean arrival 282.9 ps at SS,
            port skew 21.2 ps, slew 25.0 ps    port skew 11.8 ps in ``func``
                                               (limit 34.5), 21.2 ps in
                                               ``shift`` (limit 250), slew
                                               25.0 ps
power       262.6 mW at TT                     262.6 mW at TT
ir          0.77% VDD, 0.75% VSS               0.77% VDD, 0.75% VSS
mutants     27 of 30, 19 of 20                 27 of 30, 19 of 20
coverage    lines 99.0%, branches 98.5%        lines 99.0%, branches 98.5%
rtl         pass (47 points on random cycles)  pass (47 points on random cycles)
=========== ================================== ==================================

3. Not Checked
==============

As in run 17, DRC ran on 156 of the die's 777 windows, as the command draws
them, and the paths to the macros and the macros' power rest on their
typical-only, abstract models and are estimates.
