.. ----------------------------------------------------------------------------
.. signoff-10.rst : make signoff of release 1.0
.. ----------------------------------------------------------------------------

====================================================
Runs 24 and 25: ``make signoff`` of Release 1.0
====================================================

1. Purpose
==========

Runs 24 and 25 are one ``make signoff SIGNOFF_CORES=14`` in a fresh clone of
commit ``0683971``, with its own build folder. That commit carries the
mended negative case of the equivalence check (``624aa61``), which stopped
before its proof in runs 22 and 23. Its design files are those of
``de44ee7`` and ``f8573c1``. Between ``de44ee7`` and ``0683971`` only the
check's script, the CI include, the pending list and documents changed.

The run removed both levels' builds, laid the engine out again from the RTL
(run 24) and then the joint level on the new views (run 25), ran the whole
sign-off of each level with ``--record`` and then the project's nine checks
with their negative cases. It took 3 hours 38 minutes: 7 minutes for both layouts,
2 hours 29 minutes in the engine's sign-off, 51 minutes in the pair's and
12 minutes in the checks, 7 of them in the equivalence proof and its
negative case.

2. Result
=========

Both levels gave SIGNOFF PASS, and all nine checks passed with their
negative cases:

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
    equiv passed
    pair-equiv passed
    check-flat passed
    signoff: 0 steps did not pass

The lock comparison has nothing to compare in a clone that stands alone. It
passed in the release runs 20 and 21 on the same design files and at the
start of this session in the working checkout. The proof of the filled
netlist against the RTL passed, with 456 outputs and 3,296 macro pins
compared. With pins A1 and B2 of the AO332x1_ASAP7_75t_L
``\u_registers._347_`` before ``cfg_ack`` swapped, the proof failed at
``cfg_ack``, in the eighth cycle of the proof, as it must. The tools' own lines are
kept in tools/log_excerpts.rst.

3. Layouts and Figures
======================

The layouts equal those of runs 16, 18 and 22. The synthesized netlist and
the filled DEF of the engine have the same checksums as run 16's, and every
report of the engine's route stage is equal byte for byte to run 16's. The
recorded figures of both levels equal the committed ``runs/signoff.csv``
row for row, to the six digits that it keeps.

The README's table was compared line by line with this run. Every figure
is equal:

================================== ================================== ===================================
Target                             This run                           Read from
================================== ================================== ===================================
Setup at SS                        +38.7 ps (``shift`` +500.5 ps)     engine ``setup_slack_*_SS_ns``
Hold at SS and FF                  +6.0 ps at FF in both modes        engine ``hold_slack_*_FF_ns``
Clock insertion at SS              324.1 ps                           ``check-clock``
Clock skew                         35.4 ps at SS, 32.2 ps at FF       ``check-clock``
Stream register skew               4.3 ps at SS, 3.4 ps at FF         ``check-clock``
Subframe interval                  524,288 cycles                     engine ``bench_subframe_cycles``
Target feedthrough                 3 cycles in each copy              pair bench, on RTL and netlist
SLVT share                         6.44% of 124,802 cells             ``check-vt``
Utilization                        62.9% routed                       engine ``utilisation_pct``
Cells                              107,745 synthesized                engine ``synth_cells``
Static IR drop                     0.77% (engine), 1.42% (pair, VSS)  ``ir_drop_pct`` of each level
Liberty against extracted timing   0.53, 0.36, 0.34 ps (``func``),    ``check-liberty``
                                   0.66, 0.45, 0.35 ps (``shift``)
West and east pins                 51 of 51 pairs match               ``check-pins``
Two copies across the joint        setup +328.4 ps at SS, hold        ``check-flat``
                                   +59.7 ps at FF, skew 6.3 ps at SS
Pair ports on the engines' models  setup +35.4 ps, hold +26.5 ps      pair ``setup_slack_ns``,
                                                                      ``hold_slack_ns``
Engine power at TT                 262.6 mW                           engine ``power_mw``
================================== ================================== ===================================

4. Not Checked
==============

As in runs 17, 19 and 22, DRC ran on 156 of the engine's 777 windows and on
365 of the pair's 1,824, as the command draws them, so the rest of each die
has been through the router's own checker only. Runs 26 and 27 drew other
windows of the same pair GDS, with ``signoff run signoff/cgh_pair.toml
--only drc -j 7 --seed 2`` and ``--seed 3`` side by side (69 minutes each).
Both passed:

::

    PASS  drc          3 of 3 items passed, 4124 s
            note: the deck ran on 365 of the die's 1824 windows; --seed draws others
            note: 238599 markers lie in 19 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 4090 s
            note: the deck ran on 365 of the die's 1824 windows; --seed draws others
            note: 233008 markers lie in 18 rules that stock blocks break too, and are not judged

The three draws of the pair together covered about 700 distinct windows,
counted from the extent of each window's clipped GDS to the nearest 10 um,
so roughly three fifths of the pair, the engines inside it included, has
not been through the deck. The engine was not drawn again. The release bars were not
applied in this run; they passed in runs 20 and 21 on the same design files.
The paths to the macros and the macros' power rest on their typical-only,
abstract models and are estimates.
