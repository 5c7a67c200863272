.. ----------------------------------------------------------------------------
.. signoff-9.rst : release bars of the engine, and release 1.0
.. ----------------------------------------------------------------------------

====================================================
Runs 21 to 23: Release Bars and ``make signoff``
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

3. ``make signoff`` from a Clean Checkout
=========================================

Runs 22 and 23 are one ``make signoff SIGNOFF_CORES=14`` in a fresh clone of
commit ``de44ee7``, with its own build folder. It removed both levels'
builds, laid the engine out again from the RTL (run 22), then the joint
level on the new views (run 23), and ran the whole sign-off of each level
with ``--record`` and the project's nine checks with their negative cases.
It took 3 hours 25 minutes: 8 minutes for both layouts, 2 hours 25 minutes
in the engine's sign-off, 45 minutes in the pair's and 6 minutes in the
checks.

The layouts equal those of runs 16 and 18. The synthesized netlist and the
filled DEF have run 16's checksums, and both GDS files differ from runs 16
and 18 only in the time stamps of their library and structure records. The
recorded figures of both levels equal the committed ``runs/signoff.csv``
row for row.

::

    SIGNOFF PASS cgh: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record
    SIGNOFF PASS cgh_pair: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, goals, faults, record
    check-xprop passed
    check-scan passed
    check-clock passed
    check-pins passed
    check-vt passed
    check-liberty passed
    equiv FAILED (see build/signoff/equiv.log)
    pair-equiv passed
    check-flat passed
    signoff: 1 steps did not pass

The lock comparison is not applicable in a clone that stands alone, and it
passed in runs 20 and 21 on the same files. Every figure of the two levels
and of the eight passing checks equals the README's table (runs 16 to 21).

The step that failed is the negative case of ``equiv``. The proof itself
found the filled netlist equal to the RTL (456 outputs and 3,296 macro pins
compared, no point left open, 59 s). The negative case builds a copy of the
netlist with two pins of the gate before ``cfg_ack``'s register swapped, and
it stopped before the proof, because pins A1 and B1 of
``\u_registers._347_`` in the filled netlist share a net. The tools' own
lines are kept in tools/log_excerpts.rst.

Synthesis maps that gate to an AO332x1 with one net on A1 and B1, so swapping
those two pins changes nothing. CI runs ``make equiv`` without its negative
case, and this layout's netlist had not met the negative case before. The
script now takes the first A and B pins on different nets (commit
``624aa61``). On the same clone and layout, ``make equiv-negative`` then
swapped A1 and B2 of the AO332x1_ASAP7_75t_L ``\u_registers._347_``
before ``cfg_ack``, and the proof of the swapped netlist failed at
``cfg_ack``, in the eighth cycle of the proof, as it must.

``make signoff`` has not been run again on a commit with that change, so
the project's rule for sign-off (one such run with SIGNOFF PASS at every
level and every script passing) is not met yet. ``signoff/pending`` lists
the item under ``equiv``.

4. Not Checked
==============

As in run 17, DRC ran on 156 of the engine's 777 windows and on 365 of the
pair's 1,824, as the command draws them, and the paths to the macros and
the macros' power rest on their typical-only, abstract models and are
estimates.
