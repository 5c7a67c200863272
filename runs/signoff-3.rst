.. ----------------------------------------------------------------------------
.. signoff-3.rst : first whole sign-off run of the joint level
.. ----------------------------------------------------------------------------

=============================================
Run 9: First Whole Sign-off Run of the Pair
=============================================

1. Purpose
==========

Run 9 is ``signoff run signoff/cgh_pair.toml -j 10 --record`` on the layout
of run 8, with the engine's views, GDS and RTL of run 7. The engine had no
whole run of its own, so the check ``levels`` could not pass.

2. Result
=========

The verdict was ``SIGNOFF FAIL``: 23 checks passed, four failed and
``levels`` stayed open. The run took 51 minutes, 25 of them in DRC.

=========== ======== =========================================================
Check       Verdict  Figures or failing lines
=========== ======== =========================================================
bench       pass     6 of 6, ``subframe_cycles`` 524,288
coverage    pass     lines 97.6%, branches 96.2%
gatesim     pass     4 of 4
slack       pass     setup +14.7 ps at SS, hold +22.9 ps at FF (``func``);
                     ``shift`` setup +572.8 ps, hold +22.9 ps
electrical  pass     13 of 13, a buffer at every switching port
clocks      pass     2 of 2
sdc         pass     23 of 23
ir          pass     0.62% on VDD (4.32 mV), see below
lvs         pass     7 of 7
grid        pass     7 of 7
mutants     fail     25 of 30 caught (83.3%, at least 85%), control 80%
crossings   fail     scan_out[16] timed on the core clock; resets in shift
                     mode unlisted; resets reach the engines' pins, which are
                     no flip-flops; entries for the engines' inner crossings
                     matched nothing
exceptions  fail     ``set_false_path`` to the scan outputs matched no path
drc         fail     M7.W.2 (1,956), V6.S.1-2-3 (44,531), M4.S.2 (6)
levels      open     the engine has no whole run that passed
=========== ======== =========================================================

3. Causes and Fixes
===================

The crossing search reads the final netlist, where each engine is a
hardened block, so it sees the resets end at the engines' pins and none of
the engines' own synchronizers. The pair's configuration now has one entry
for the resets into the engines, in every mode, and no entries for the
engines' insides, which the engine's own run judges. The scan ports of chain
16 now count from ``cfg_clk`` in the pair's constraints. These fixes were
checked with ``--only sdc,constrained,exceptions`` only; the whole run was
not repeated.

The M7 width and V6 spacing markers all lay in the stacks of vias that join
the rails of the margin rows to the M9 straps. pdngen drew every layer of
the stack as wide as the M9 strap (1.6 um, against at most 0.64 um on M7),
with cuts 34 nm apart. The stack now keeps M3 to M8 at their least width and
its cuts at a pitch of 0.114 um. The sign-off deck, run by hand on two windows
of the new GDS (the south strip at x = 655 to 680 um and the west margin at
y = 40 to 60 um), showed neither rule; the whole pair has not been through
the deck again.

The six M4 spacing markers lie inside copy 1, at (23.1, 34.4) um in the
engine's own coordinates, so they belong to the engine's layout and its own
run.

The mutants drawn over the pair's RTL fall mostly inside the engines, and
only the pair's bench runs against them. Five survived: the writer's
last-word flag, a status synchronizer stage, the column control's pass
bookkeeping and two datapath enables. They call for pair runs that stall
``ctw_ready`` past its limit, delay read responses and clear status bits.

The drop of 0.62% counts only the pair's own buffers (0.42 mW), because the
engine's power comes from its own whole run, which did not exist yet. It is
no figure for the engines' current through the M8 and M9 grid.
