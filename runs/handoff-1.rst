.. ----------------------------------------------------------------------------
.. handoff-1.rst : standalone hand-off constraints of release 1.0.1
.. ----------------------------------------------------------------------------

=====================================================
Run 28: Hand-off Package of Release 1.0.1
=====================================================

1. Cause
========

The package of release 1.0 shipped the flow's own constraints. They source
the sign-off command's helper by an absolute path and call it for the
register nearest the mean clock arrival, and what they mean depends on
globals that only the flow sets (the tree being built, the scan ports being
timed, the driving cells being left out). Read in a plain timing session on
another machine, the ``source`` line fails. Where the helper is present but
the tree flag is not set, every budget counts from the clock pin, 272.4 ps
earlier at SS for ``clk``.

2. Fix
======

``make handoff`` now writes one constraint file for each mode and corner
from a template (``handoff/cgh_MODE.sdc.in``) and the routed layout. A
session of the flow reads the layout with the flow's constraints, records
the reference register that they name for each clock, and writes its early
and late clock arrival at that corner as the minimum and maximum latency of
a virtual port clock (``clk_io``, ``cfg_clk_io``). The flow's check of an
output also removes the clock path that the launching register shares with
the reference register. That credit is read from each output's worst path
and written into the output's own delay. Inputs carry none.

``make check-handoff`` reads only the package (netlist, SPEF and the new
constraints) with the kit's standard-cell Liberty and the macros' models in a
plain session, and compares every port's setup and hold slack at each of its
register clocks, and the worst slack between registers of each pair of
clocks, with the flow's flat timing of the same layout under
``constraints/``, within 1 ps. It first refuses any constraint file that
names a file, helper, flow variable or tool. The first trial compared the
template's budgets without the credits, and every output differed by the
credit of its launching register:

::

    335 outputs   -14.8 ps   setup and hold, SS
     88 outputs   -10.4 ps
     33 outputs    -5.6 ps
    335 inputs      0.0 ps

3. Result
=========

Run 28 is ``make handoff`` and then ``make check-handoff
check-handoff-negative`` in a fresh clone of ``b9af065`` with an empty
build folder. ``make handoff`` took 6 minutes 30 seconds from synthesis to
the package. The synthesized netlist and the filled DEF have the checksums of
release 1.0's build (run 24), and so have the LEF, every Liberty model, the
netlist, the SPEF, the arrival files and the pin report of the package. The
GDS differs only in its header, and a layout comparison of it against run
24's found the layouts equal.

============================ ================ ================
File                         Release 1.0      Run 28
============================ ================ ================
``synth/cgh.v``              ``141ea399d3fb`` ``141ea399d3fb``
``fill/fill.def``            ``0a3e2f010728`` ``0a3e2f010728``
============================ ================ ================

The check passed at each corner in both modes, on 847 names per session (845
ports and two register-to-register groups) and with no miss:

::

    Mode func, corner ss: 847 ports, 1625 checks compared, 75 left untimed on both sides, worst difference 0.01 ps
    Mode shift, corner ss: 847 ports, 1693 checks compared, 7 left untimed on both sides, worst difference 0.01 ps
    HANDOFF PASS at func ss, func tt, func ff, shift ss, shift tt, shift ff (limit 1 ps)

The worst difference is 0.01 ps in every mode and corner, the rounding of
the two reports. The 75 checks left untimed in functional mode are the scan
ports, which are false paths there, and the resets' hold. Both negative
cases failed as they must:

::

    check-handoff: build/cgh/handoff_negative/sourced/cgh_func_ss.sdc does not read alone:
    1:source /opt/signoff/sdc.tcl
    HANDOFF FAIL at func ss (limit 1 ps)
    check-handoff-negative: budgets counted from the clock pin fail the comparison, as they must

With no latency on ``clk_io`` the package's slacks moved by the early or
late arrival of the reference register (258.9 or 300.8 ps at SS), and 1,466
checks missed.

4. Not Checked
==============

The comparison uses the flow's own extraction and one rule set for SS and
FF, as the Liberty check does. The package was read only by the router's
timing engine on this machine, not by another timing tool. The credits
hold for the worst path of each output. A second path into the same output
with a smaller credit could come out worse in the package than in the flow,
which the check would show. The chip does not see the credits, so its slack
at an output can be lower by up to 25.2 ps than the engine's sign-off shows.
