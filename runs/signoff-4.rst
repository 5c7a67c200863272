.. ----------------------------------------------------------------------------
.. signoff-4.rst : first complete whole sign-off run of the engine
.. ----------------------------------------------------------------------------

==================================================
Run 10: First Complete Sign-off Run of the Engine
==================================================

1. Purpose
==========

Run 10 is ``signoff run signoff/cgh.toml -j 12 --record`` on the layout of
run 7, in both modes. It took 2 hours 24 minutes, of which the gate
simulation took 1 hour 48: its 64 runs of about 20 minutes each on the
132,000 cells of the final netlist.

2. Result
=========

The verdict was ``SIGNOFF FAIL``. Of the checks that failed, all but three
failed only on the line ``nothing fails under the pending row ...: remove the
row``, because the pending list still named every check that run 6 had not
reached. Those rows are gone. The three real misses are below.

=========== ======== ========================================================
Check       Verdict  Figures or failing lines
=========== ======== ========================================================
bench       pass     12 of 12, ``subframe_cycles`` 524,288
coverage    pass     lines 99.0%, branches 98.5%
mutants     pass     90% of the draw, 95% in control logic
gatesim     pass     all 64 runs, synthesized and final netlist
equiv       pass     with ``scan_en`` at 0
slack       pass     ``func`` setup +7.2 ps at SS, hold +4.6 ps at FF;
                     ``shift`` setup +520.7 ps, hold +4.6 ps at FF
clocks      pass     latency 271.6 ps, skew 34.5 ps, port skew 17.5 ps,
                     clock slew 24.6 ps
electrical  pass     13 of 13
sdc         pass     and constrained, exceptions, corners, parasitics
grid        pass     and lvs, routing, macros, placement
power       pass     263.8 mW
drc         pass     no marker outside the rules that stock blocks break
rtl         open     ``u_random_l1.tag_pipe[0]``: 1 of 36,804 registers'
                     next states differ from the RTL
crossings   open     the entry for the resets in shift mode matched nothing
ir          open     3.07% on VDD and 3.13% on VSS, at most 1%
=========== ======== ========================================================

The shift-mode hold miss of run 5 (-38.6 ps at SS) is gone: shift hold is
+16.2 ps at SS and +4.6 ps at FF.

3. Causes and Fixes
===================

``rtl``: the register's next state is written from registers that synthesis
proves equal from reset on, which the check cannot follow, while the
project's equivalence proof of the same netlist passes. The register is now
listed under ``[[retimed]]``. ``crossings``: the search finds no reset
crossing in the engine's shift mode, so the entry for it is removed. Neither
fix has been through a whole run.

``ir``: the worst drop lies at the two-port register files of the north
lane, 21.5 mV on VDD at ``u_corner_turn.u_col_fft_l1.u_delay_256`` and 21.9
mV on VSS at ``u_row_fft_l1.u_delay_256``. A register file draws its current
through its M4 rails from the 0.12 um M5 straps that cross it, at a pitch of
5.4 um, so each rail has one or two vias of each net. The fix is a grid over
the register files of their own (wider M5 straps, or M6 straps and vias
straight to the rails), which this run did not make. The drop stands in
``signoff/pending``.

After run 10, fill removes the grid vias that stand within 0.3 um of a
macro's pin strip (see run 9's M4.S.2 markers). That takes one via of each
net off those rails and can only raise the drop at the register files; its
figure is in section 4.

4. Drop after the Via Removal
=============================

``signoff run signoff/cgh.toml --only power,ir`` on the layout with the vias
removed gave the drop below, from the power analysis's logs of each net.

====== ========================= =========================
Net    Run 10                    Vias removed
====== ========================= =========================
VDD    3.07% (21.5 mV)           3.12% (21.8 mV)
VSS    3.13% (21.9 mV)           3.13% (21.9 mV)
====== ========================= =========================

The removal costs 0.3 mV on VDD, small beside the miss itself, which needs
the register files' own grid.
