.. ----------------------------------------------------------------------------
.. signoff-15.rst : make signoff of release 1.3
.. ----------------------------------------------------------------------------

===============================================
Runs 40 and 41: ``make signoff`` of Release 1.3
===============================================

1. Run
======

Runs 40 (the engine) and 41 (the pair) are one ``make signoff
SIGNOFF_CORES=14`` in a fresh clone of commit ``e970f86``, with its own
build folder. That commit holds the subframe-id mend of ``rtl-6.rst`` and
the testbench's eleventh run, ``page_guard``. The run removed both levels'
builds, laid the engine out from the RTL and the joint level on its new
views, ran the whole sign-off of each level with ``--record`` and then the
project's ten checks with their negative cases. It took 4 hours 2 minutes:
6 minutes for both layouts, 3 hours 8 minutes in the engine's sign-off, 37
minutes in the pair's and 10 minutes in the checks. A CI run at
``CI_CORES=6`` ran beside it for 30 minutes, over the last 26 minutes of the
engine's sign-off and the start of the pair's, once the load had dropped
below 8.

The synthesized netlist, the filled DEF and the filled database equal those
of the trial of run 39 by checksum, so the clock, hand-off and reset-path
figures taken on that build are those of this layout.

2. Result
=========

Both levels signed off and every own check passed:

::

    PASS  bench        15 of 15 items passed, 125 s
    PASS  gatesim      22 of 22 items passed, 11293 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS cgh: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record
    PASS  levels       1 of 1 items passed, 0 s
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

The figures are compared below with release 1.2 (runs 37 and 38).

================================= ================ ================
Figure                            Run 37/38        Run 40/41
================================= ================ ================
Setup at SS                       +50.4 ps         +19.7 ps
Setup at SS, shift mode           +511.2 ps        +361.1 ps
Hold at FF, both modes            +3.0 ps          +3.4 ps
Port register skew at SS          17.7 ps          12.6 ps
Insertion at SS (own check)       336.1 ps         316.5 ps
Clock skew at SS, FF (own check)  58.9, 45.3 ps    38.1, 25.7 ps
Stream skew at SS, FF (own check) 9.5, 8.9 ps      10.1, 5.6 ps
Power at TT, workload             173.6 mW         172.4 mW
Standard cells' power             95.1 mW          94.0 mW
Static drop, engine (VDD, VSS)    0.75%, 0.71%     0.68%, 0.68%
Synthesized cells                 110,352          110,523
Routed cells                      133,641          132,860
SLVT share                        6.83%            5.80%
Utilization                       65.1%            64.9%
Mutants caught (all, control)     29/30, 19/20     29/30, 19/20
Liberty agreement, worst          0.64 ps          0.62 ps
Testbench simulation, RTL         59 s (10 runs)   110 s (11 runs)
Pair setup at SS, hold at FF      +37.2, +24.6 ps  +15.8, +23.7 ps
Flat joint setup SS, hold FF      +325.1, +62.8 ps +327.5, +68.2 ps
Flat joint skew at SS             11.4 ps          12.8 ps
Pair static drop (VSS)            1.42%            1.42%
================================= ================ ================

The engine's worst setup path at SS is in lane 1's row twiddle multiplier
of stage 3 (``u_row_fft_l1.g_stage[3].g_twiddle.u_twiddle.magnitude_im[1]``
to ``low_ri[14]``), where the capture flop's clock arrives about 40 ps
before the launch flop's. Its worst hold path at FF, in both modes, ends on
a stripe-buffer macro's address pin:

::

    hold/func/FF 0.003427 ns (at least 0),
    u_corner_turn.u_stripe_buffer.mem_address[13]$_DFF_P_/QN to
    u_corner_turn.u_stripe_buffer.u_mem_h0_m1.u_macro/addr_in[5]

The path ends on a macro pin, whose hold rests on the macro's abstract,
typical-only model. The pair's worst setup is at an output of copy 0
(``u_copy0/ctw_data[101]`` to ``c0_ctw_data[101]``, +15.8 ps), and its
worst hold at an input (``c0_cfg_wdata[30]``, +23.7 ps). The ``rtl`` check
proved 38,057 of 38,116 registers' next states and left the rest to 64
random runs of 20,000 cycles, with no difference. The two surviving mutants
are numbers 14 and 94, as in runs 32 and 37 (``doc/verification.rst``,
section 2). The mean ``clk`` arrival at SS is 263.7 ps, 4.0 ps later than
release 1.2's, and the mean ``cfg_clk`` arrival 86.5 ps, 13.0 ps later.

3. Not Checked
==============

The release bars (``--release``) were not applied. The command's DRC ran
its deck on a draw of each die's windows, not on the whole die. The pair's
sign-off still counts each copy at release 1.0's 262.6 mW, so its drop
rests on higher currents than the engine now draws. No ECO was made, so
the run has no ECO stage.
