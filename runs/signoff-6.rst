.. ----------------------------------------------------------------------------
.. signoff-6.rst : whole sign-off run of the joint level on run 14's layout
.. ----------------------------------------------------------------------------

====================================================
Run 15: Whole Sign-off Run of the Joint Level
====================================================

1. Purpose
==========

Run 15 is ``signoff run signoff/cgh_pair.toml -j 6 --record`` on run 14's
layout of two abutted engines from run 12, started at commit ``da457db``
after the engine's run 13. It took 65 minutes, 61 of them in DRC, while CI
ran in a fresh clone beside it.

2. Result
=========

The verdict was ``SIGNOFF OPEN``: 27 checks passed, and ``levels`` stayed
open on its pending row, because run 13 failed. The main figures are given
below.

=========== ======== ========================================================
Check       Verdict  Figures or lines
=========== ======== ========================================================
bench       pass     and gatesim, 8 of 8 runs on both netlists
mutants     pass     93% of the draw (28 of 30), 85% in control logic
slack       pass     ``func`` setup +20.8 ps at SS (``tgt_out_amp[44]``),
                     hold +24.5 ps at FF, on the engines' models
electrical  pass     a buffer at every port
ir          pass     0.58% on VDD and 1.42% on VSS (9.95 mV at ``u_copy0``),
                     at most 2%, with each copy at 263.5 mW
drc         pass     no marker outside the rules that stock blocks break
                     (365 of 1,824 windows drawn)
lvs         pass     and grid, routing, macros, placement, sdc
levels      open     ``build/signoff/cgh/report.json says FAIL``
=========== ======== ========================================================

Run 9's DRC misses are gone: no ``V6.S.1-2-3`` or ``M7.W.2`` marker in the
grid's via stacks and no ``M4.S.2`` marker at the register files' pins. The
drop is that of ``pair-2.rst``.

3. Not Checked
==============

``levels`` waits for a passing engine run. The release bars were not
applied.
