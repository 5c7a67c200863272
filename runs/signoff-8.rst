.. ----------------------------------------------------------------------------
.. signoff-8.rst : joint level on run 16's engine, whole sign-off run
.. ----------------------------------------------------------------------------

====================================================
Runs 18 and 19: Joint Level on Run 16's Engine
====================================================

1. Purpose
==========

Run 18 lays the joint level ``cgh_pair`` out again on the views of run 16's
engine (``make views pair-gds``), with no change to the pair's flow. Run 19
is ``signoff run signoff/cgh_pair.toml -j 14 --record`` on it, started at
commit ``5bdcdd3`` after the engine's run 17 had passed, with each copy
counted at run 17's 262.6 mW. It took 48 minutes, 47 of them in DRC.

2. Layout
=========

The router left no overflow and no marker, and the 51 stream nets are joined
by abutment. The layout measures the clock arrivals below, which the pair's
constraints take for its virtual clocks (spec section 11).

====== ============ ============ ============ ============
Corner ``clk`` (ps) branch (ps)  ``cfg_clk``  branch (ps)
                                 (ps)
====== ============ ============ ============ ============
SS     393.4        121.0        209.0        121.8
TT     303.8        94.8         161.2        95.3
FF     252.6        79.3         133.6        79.7
====== ============ ============ ============ ============

``make check-flat`` times both engines' routed netlists and the pair's wires
together. Across the joint it gives setup +328.4 ps at SS and hold +59.7
ps at FF, with 6.3 ps of skew between the stream registers on either side
(4.9 ps at FF).

3. Result
=========

The verdict of run 19 was ``SIGNOFF PASS``: 28 checks passed, and frozen,
antenna, rebuilt, goals, faults and record had nothing to judge. The
``levels`` check read the engine's run 17:

::

    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS cgh_pair: 28 passed; not applicable: frozen, antenna, rebuilt,
    goals, faults, record

The main figures are given below against run 15's.

=========== ================================== ==================================
Check       Run 15                             Run 19
=========== ================================== ==================================
bench       8 of 8, and gatesim on both        8 of 8, and gatesim on both
            netlists                           netlists
mutants     28 of 30, 17 of 20                 28 of 30, 17 of 20
slack       ``func`` setup +20.8 ps at SS,     ``func`` setup +35.4 ps at SS
            hold +24.5 ps at FF                (``c0_ctw_data[60]``), hold +26.5
                                               ps at FF (``c0_cfg_wdata[9]``)
ir          0.58% VDD, 1.42% VSS, at most 2%   0.58% VDD, 1.42% VSS, at most 2%
drc         no judged marker, 365 windows      no judged marker, 365 windows
levels      open (run 13 failed)               pass (run 17)
=========== ================================== ==================================

4. Not Checked
==============

The pair is timed on the engines' Liberty models, not flat; the flat timing
is the project's own check of section 2. DRC ran on 365 of the pair's 1,824
windows, as the command draws them, and 241,327 markers in 19 rules that
stock blocks break too were not judged. The engines' power in the drop
rests on run 17's figure and the macros' abstract models.

5. Release Bars
===============

Run 20 is ``signoff run signoff/cgh_pair.toml -j 14 --release`` on the same
layout, started at commit ``f8573c1``, after run 19's figures were committed to
``runs/signoff.csv``. It took 46 minutes and gave the same figures:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cgh_pair: 29 passed; not applicable: frozen, antenna, rebuilt,
    goals, faults

The engine has no run with the release bars yet.
