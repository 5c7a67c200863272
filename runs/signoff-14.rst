.. ----------------------------------------------------------------------------
.. signoff-14.rst : make signoff of release 1.2
.. ----------------------------------------------------------------------------

===============================================
Runs 37 and 38: ``make signoff`` of Release 1.2
===============================================

1. Run
======

Runs 37 (the engine) and 38 (the pair) are one ``make signoff
SIGNOFF_CORES=14`` in a fresh clone of commit ``4bfc8b3``, with its own
build folder. That commit holds the tap and column-control mends of
``rtl-5.rst``, the tree stage of ``e43c4f3`` and a pending list without the
three rows of run 35. The run removed both levels' builds, laid the engine
out from the RTL and the joint level on its new views, ran the whole
sign-off of each level with ``--record`` and then the project's ten checks
with their negative cases. It took 3 hours 25 minutes: 6 minutes for both
layouts, 2 hours 37 minutes in the engine's sign-off, 33 minutes in the
pair's and 8 minutes in the checks. Nothing else ran beside it.

The synthesized netlist, the filled DEF and the filled database equal those
of the trial of run 36 by checksum, so the clock figures of
``signoff-13.rst``, section 3, are those of this layout.

2. Result
=========

Both levels signed off and every own check passed:

::

    PASS  clocks       16 of 16 items passed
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

The figures are compared below with release 1.1 (runs 32 and 33) and with
run 35, the engine's sign-off of the mended RTL before the tree fix.

================================= ================ ============= ================
Figure                            Run 32/33        Run 35        Run 37/38
================================= ================ ============= ================
Setup at SS                       +40.4 ps         +31.0 ps      +50.4 ps
Setup at SS, shift mode           +471.4 ps        +502.1 ps     +511.2 ps
Hold at FF, functional mode       +6.6 ps          +6.2 ps       +3.0 ps
Hold at FF, shift mode            +4.5 ps          +6.2 ps       +3.0 ps
Port register skew at SS          passed           37.6 ps       17.7 ps
Insertion at SS (own check)       325.5 ps         330.1 ps      336.1 ps
Clock skew at SS, FF (own check)  47.4, 37.0 ps    53.7, 41.5 ps 58.9, 45.3 ps
Stream skew at SS, FF (own check) 13.2, 12.8 ps    36.2, 25.2 ps 9.5, 8.9 ps
Power at TT, workload             174.1 mW         173.7 mW      173.6 mW
Standard cells' power             95.6 mW          95.2 mW       95.1 mW
Static drop, engine (VDD, VSS)    0.66%, 0.67%     0.73%, 0.73%  0.75%, 0.71%
Synthesized cells                 110,801          110,352       110,352
SLVT share                        6.19%            --            6.83%
Utilization                       65.2%            --            65.1%
Mutants caught (all, control)     29/30, 19/20     29/30, 19/20  29/30, 19/20
Liberty agreement, worst          0.74 ps          --            0.64 ps
Pair setup at SS, hold at FF      +22.6, +24.5 ps  --            +37.2, +24.6 ps
Flat joint setup SS, hold FF      +323.3, +69.2 ps --            +325.1, +62.8 ps
Flat joint skew at SS             15.1 ps          --            11.4 ps
Pair static drop (VSS)            1.42%            --            1.42%
================================= ================ ============= ================

The engine's worst hold path at FF, in both modes, runs from
``u_corner_turn.u_stripe_buffer.mem_enable[4]`` to the ``ce_in`` pin of
the stripe-buffer macro ``u_mem_h1_m0``, at +3.0 ps:

::

    hold/func/FF 0.003022 ns (at least 0),
    u_corner_turn.u_stripe_buffer.mem_enable[4]$_DFF_P_/QN to
    u_corner_turn.u_stripe_buffer.u_mem_h1_m0.u_macro/ce_in

The flow's own report of the routed layout gave +6.2 ps at FF, at a
different endpoint. The path ends on a macro pin, whose hold rests on the
macro's abstract, typical-only model. The worst setup path at SS is in lane
0's phase randomizer (``u_random_l0.high_i[0]`` to ``out_i[7]``). The
port register skew is 17.7 ps at SS (``u_corner_turn.holo_data[54]`` at
290.5 ps against a mean of 272.8 ps), with 0 of 733 port registers over.
The ``rtl`` check proved 37,931 of 37,981 registers' next states and left
the rest to 64 random runs of 20,000 cycles, with no difference.

3. Not Checked
==============

The release bars (``--release``) were not applied. The command's DRC ran
its deck on a draw of each die's windows, not on the whole die. The pair's
sign-off still counts each copy at release 1.0's 262.6 mW, so its drop
rests on higher currents than the engine now draws. No ECO was made, so
the run has no ECO stage.
