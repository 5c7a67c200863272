.. ----------------------------------------------------------------------------
.. pair-2.rst : joint level on the new engine, drop through its grid
.. ----------------------------------------------------------------------------

==================================================
Run 14: Joint Level on Run 12's Engine
==================================================

1. Drop with the Engines' Current
=================================

Run 9 passed the pair's ``ir`` check with the engines counted at nothing:
their Liberty models carry no power, and sign-off takes a hardened block's
power from its own whole run only once that run passes. The pair's
configuration now gives each copy the engine's 263.8 mW (run 10's workload)
as ``[power] macro_mw``. ``signoff run signoff/cgh_pair.toml --only
power,ir`` on run 9's layout (the pair of run 8) then failed:

::

    fail drop/VSS: 3.4537 % (at most 2), 24.2 mV at u_copy1 (559.712, 119.61)

VDD read 1.61%. The current files show each copy's current taken at its
centre line (y = 119.61 um) on every one of its M7 pins, and flowing along
the 0.544 um pin to the nearest M8 strap of its net. For VSS that strap
stood 3.4 um below the line, so about 8 mA ran 3.4 um along each pin (0.74
Ohm a micron):

::

    M7,727.1120,116.2600,M7,727.1120,119.6100,8.406e-03
    M7,705.5120,116.2600,M7,705.5120,119.6100,8.327e-03

2. Fix
======

The M8 pattern is set from the copies' outline: a VSS and VDD pair of 1.6
um straps straddles the centre line, 1.3 um each side, and the pairs repeat
every 5.4 um instead of 10.8 um. The M9 straps, the pair's pins, went from
36 to 72 of each net. A first try with the two straps 0.4 um apart left 74
router markers (M8 wants 1.0 um beside straps this wide) and was dropped.
Variants were compared by the layout tool's drop analysis on run 9's layout
with the grid drawn anew (a one-off analysis outside the project, which gave
run 9's 1.61% and 3.45% on the unchanged grid):

============================================== ======= =======
M8 and M9                                      VDD (%) VSS (%)
============================================== ======= =======
Pairs at 10.8 um, 3.4 um off the line, 36 M9   1.61    3.45
Pair straddling the line, 0.4 um gap           1.60    2.37
As above, pairs every 5.4 um                   1.34    1.80
As above, 72 M9 straps                         0.52    1.43
Gap of 1.0 um, pairs every 5.4 um, 72 M9       0.52    1.56
============================================== ======= =======

3. Result
=========

The pair was laid out again on the views of run 12's engine (``make
pair-gds``): no overflow, no router marker, no antenna violation, the 51
stream nets joined by abutment. Sign-off's drop on it, with each copy at
263.8 mW, is given below.

====== ============================ ==============================
Net    Run 9's layout               Run 14
====== ============================ ==============================
VDD    1.61%                        0.58% (4.08 mV at ``u_copy0``)
VSS    3.45% (24.2 mV)              1.42% (9.96 mV at ``u_copy0``)
====== ============================ ==============================

The flat timing across the joint (``make check-flat``, both engines' routed
netlists and wires inside the pair) gives a joint setup slack of +322.2 ps
at SS and a joint hold slack of +60.4 ps at FF, with 16.1 ps of clock skew
across the joint at SS and 6.2 ps at FF. Inside the copies the worst setup
is +20.8 ps at SS and the worst hold +7.0 ps at FF. ``make pair-equiv``
proves the pair's filled netlist equal to its RTL (895 outputs, 748 engine
pins).
