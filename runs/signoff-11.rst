.. ----------------------------------------------------------------------------
.. signoff-11.rst : make signoff of the release 1.1 candidate
.. ----------------------------------------------------------------------------

====================================================
Runs 29 and 30: ``make signoff`` of Release 1.1
====================================================

1. Purpose
==========

Runs 29 and 30 are one ``make signoff SIGNOFF_CORES=10`` in a fresh clone of
commit ``bebfe0c``, with its own build folder. That commit holds the word
delay lines of ``rtl-3.rst``, the floorplan that keeps the frozen outline, the
engine's two power goals of release 1.1 and the standalone hand-off
constraints of release 1.0.1. The run removed both levels' builds, laid the
engine out again from the RTL (run 29) and then the joint level on its new
views (run 30), ran the whole sign-off of each level with ``--record`` and
then the project's ten checks with their negative cases. It took 4 hours 8
minutes: 8 minutes for both layouts, 3 hours 5 minutes in the engine's
sign-off, 54 minutes in the pair's and 13 minutes in the checks.

2. Result
=========

The engine failed one check, its goals, on the total power, and passed the
26 others:

::

    FAIL  goals        3 of 4 items passed
    power_mw : 224.16 (at most 223)
    cell_power_mw : 96.272 (at most 121)
    SIGNOFF FAIL cgh (not signed off): 26 passed; failed: goals; not applicable:
    lock, frozen, antenna, rebuilt, levels, faults, record
    FAIL  levels       0 of 1 items passed
    fail cgh: build/signoff/cgh/report.json says FAIL
    SIGNOFF FAIL cgh_pair (not signed off): 26 passed; failed: levels; not
    applicable: lock, frozen, antenna, rebuilt, goals, faults, record
    check-xprop passed
    check-scan passed
    check-clock passed
    check-pins passed
    check-vt passed
    check-liberty passed
    check-handoff passed
    equiv passed
    pair-equiv passed
    check-flat passed
    signoff: 2 steps did not pass

The joint level failed only ``levels``, which reads the engine's verdict of
the same run, and every own check passed with its negative case.

The power of 224.2 mW misses the goal of 223 mW by 1.2 mW, and the standard
cells' 96.3 mW meet theirs of 121 mW. ``rtl-3.rst`` gives the power by group
before and after. The miss is listed in ``signoff/pending`` as the first of
three attempts, so the release 1.1 candidate is not signed off. Release
1.0.1 stays the signed-off release.

3. Figures
==========

The engine's figures of this run are compared below with release 1.0's
(run 24). Timing is the sign-off's, on its own extraction with 5% OCV.

================================== ====================== ======================
Figure                             Run 24                 Run 29
================================== ====================== ======================
Setup at SS                        +38.7 ps               +30.7 ps
Setup at SS, shift mode            +500.5 ps              +432.9 ps
Hold at FF, both modes             +6.0 ps                +7.5 ps
Power at TT, workload              262.6 mW               224.2 mW
Standard cells' power              134.7 mW               96.3 mW
Sequential power                   77.8 mW                42.8 mW
Clock power                        32.8 mW                31.4 mW
Static drop (VSS)                  0.77%                  0.66%
Utilization                        62.9%                  65.2%
Synthesized cells                  107,745                110,175
Placed cells                       124,802                134,883
Port register skew at SS           21.2 ps                21.4 ps (limit 34.5)
================================== ====================== ======================

The project's checks on the same layouts gave the figures below.

======================= ================================================================
Check                   Result
======================= ================================================================
``check-clock``         insertion 306.2 ps at SS, skew 35.7 ps at SS and 30.5 ps at FF,
                        stream skew 3.8 ps at SS and 3.5 ps at FF
``check-vt``            SLVT 6.84% of 134,883 cells
``check-pins``          51 pairs match, 849 pins agree between LEF and DEF
``check-liberty``       worst difference 0.55, 0.36 and 0.34 ps (SS, TT, FF) in the
                        functional mode, 0.57, 0.36 and 0.34 ps in the shift mode
``check-handoff``       worst difference 0.01 ps at every corner in both modes
``check-flat``          worst setup +9.7 ps at SS, hold +9.1 ps at FF; joint setup
                        +335.3 ps at SS, joint hold +69.9 ps at FF, joint skew 3.2 ps
                        at SS and 4.9 ps at FF
======================= ================================================================

The pair's own sign-off timed its ports on the engines' models with setup
+9.4 ps at SS (``c1_ctr_rsp_data[170]`` into copy 1) and hold +25.7 ps at FF,
against +35.4 and +26.5 ps in run 25. The recorded figures of both levels
replaced release 1.0's in ``runs/signoff.csv``.

4. Not Checked
==============

DRC ran on the command's draw of windows, as in every earlier run, and no
other draw was made. The release bars were not applied. The paths to the
macros, the macros' power and the static drop rest on their typical-only,
abstract models and are estimates.
