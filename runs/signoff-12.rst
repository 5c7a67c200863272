.. ----------------------------------------------------------------------------
.. signoff-12.rst : make signoff of release 1.1
.. ----------------------------------------------------------------------------

====================================================
Runs 31 to 33: ``make signoff`` of Release 1.1
====================================================

1. Purpose
==========

Run 31 is one ``make signoff SIGNOFF_CORES=14`` in a fresh clone of commit
``95ebc82``, which holds the gated register-file clocks of ``rtl-4.rst``. It
laid both levels out again from the RTL and ran the engine's whole sign-off,
which gave 174.1 mW and failed only its goals check, on a pending row:

::

    FAIL  goals        4 of 5 items passed, 0 s
    fail pending/power_mw: nothing fails under the pending row
    cgh:goals:power_mw: remove the row
    SIGNOFF FAIL cgh (not signed off): 26 passed; failed: goals; not applicable:
    lock, frozen, antenna, rebuilt, levels, faults, record

The pair's sign-off would have read that verdict, so the run was stopped
there. Commit ``658bbe6`` removed the power row and the pair's ``levels``
row, and changed nothing else that a step reads. Runs 32 (the engine) and 33
(the pair) are one ``make signoff SIGNOFF_CORES=14`` in a fresh clone of
``658bbe6``, with its own build folder. It removed both levels' builds, laid
the engine out again from the RTL and then the joint level on its new views,
ran the whole sign-off of each level with ``--record`` and then the
project's ten checks with their negative cases. It took 2 hours 34
minutes beside a CI run at ``CI_CORES=3``: 4 minutes for both layouts, 1 hour
43 minutes in the engine's sign-off, 36 minutes in the pair's and 11 minutes
in the checks.

2. Result
=========

Both levels signed off and every own check passed:

::

    PASS  goals        4 of 4 items passed
    SIGNOFF PASS cgh: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS cgh_pair: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, goals, faults, record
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
    signoff: 0 steps did not pass

The engine's power is 174.1 mW (``power_mw`` 174.05, goal at most 223) and
its standard cells' 95.6 mW (``cell_power_mw`` 95.575, goal at most 121).
``rtl-4.rst`` gives the power by group before and after. The ``lock`` check
had no lock folder beside the clone and compared nothing, as in every
earlier ``make signoff``, and ``signoff lock`` passes in the project's own
checkout.

3. Figures
==========

The engine's figures of run 32 are compared below with those of the first
attempt (run 29) and of release 1.0 (run 24). Timing is the sign-off's, on
its own extraction with 5% OCV. Run 31 gave the same figures as run 32, on
the same synthesized netlist and filled DEF.

================================== ============ ============ ============
Figure                             Run 24       Run 29       Run 32
================================== ============ ============ ============
Setup at SS                        +38.7 ps     +30.7 ps     +40.4 ps
Setup at SS, shift mode            +500.5 ps    +432.9 ps    +471.4 ps
Hold at FF, functional mode        +6.0 ps      +7.5 ps      +6.6 ps
Hold at FF, shift mode             +6.0 ps      +7.5 ps      +4.5 ps
Power at TT, workload              262.6 mW     224.2 mW     174.1 mW
Standard cells' power              134.7 mW     96.3 mW      95.6 mW
Macros' power (Liberty and limits) 127.9 mW     127.9 mW     78.5 mW
Sequential power                   77.8 mW      42.8 mW      42.3 mW
Clock power                        32.8 mW      31.4 mW      31.2 mW
Static drop (VSS)                  0.77%        0.66%        0.67%
Utilization                        62.9%        65.2%        65.2%
Synthesized cells                  107,745      110,175      110,801
Placed cells                       124,802      134,883      135,529
================================== ============ ============ ============

The worst setup path at SS is now inside a row pipeline's first twiddle
multiplier, and the worst hold paths come from the ports: ``tgt_in_amp[41]``
to its port register in the functional mode and ``scan_in[5]`` to the
writer's gather in the shift mode, both at FF.

The project's checks on the same layouts gave the figures below.

======================= ================================================================
Check                   Result
======================= ================================================================
``check-scan``          17 chains, 128 bits each
``check-clock``         insertion 325.5 ps at SS, skew 47.4 ps at SS and 37.0 ps at FF,
                        stream skew 13.2 ps at SS and 12.8 ps at FF, clock pin slew
                        43.8 ps at TT
``check-vt``            SLVT 6.19% of 135,529 cells
``check-pins``          51 pairs match, 849 pins agree between LEF and DEF
``check-liberty``       worst difference 0.74, 0.54 and 0.42 ps (SS, TT, FF) in both
                        modes
``check-handoff``       worst difference 0.01 ps at every corner in both modes
``equiv``               the filled netlist equals the RTL, 456 outputs and 3,296 macro
                        pins compared
``check-flat``          worst setup +22.5 ps at SS, hold +7.9 ps at FF; joint setup
                        +323.3 ps at SS, joint hold +69.2 ps at FF, joint skew 15.1 ps
                        at SS and 14.2 ps at FF
======================= ================================================================

The pair's own sign-off timed its ports on the engines' models with setup
+22.6 ps at SS (``tgt_out_amp[35]`` from copy 1) and hold +24.5 ps at FF
(``c0_cfg_wdata[11]`` into copy 0), against +9.4 and +25.7 ps in run 30.
The engines' Liberty models carry no power, and the pair's configuration
still counts each copy at release 1.0's 262.6 mW (``[power] macro_mw``), so
its power of 525.6 mW and its static drop of 1.42% on VSS are those of
release 1.0's currents. With each copy at 174.1 mW the currents are lower,
so the drop is expected to be lower, but the pair was not run with the new
figure. The recorded figures of both levels replaced run 29's and 30's in
``runs/signoff.csv``.

4. Not Checked
==============

DRC ran on the command's draw of windows, as in every earlier run, and no
other draw was made. The release bars (``--release``) were not applied. The
paths to the macros, the macros' power and the static drop rest on their
typical-only, abstract models and are estimates.
