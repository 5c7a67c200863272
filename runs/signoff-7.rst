.. ----------------------------------------------------------------------------
.. signoff-7.rst : whole sign-off run of the engine on run 16's layout
.. ----------------------------------------------------------------------------

====================================================
Run 17: Whole Sign-off Run of the Engine
====================================================

1. Purpose
==========

Run 17 is ``signoff run signoff/cgh.toml -j 14 --record`` on run 16's
layout, which the flow built from commit ``1f4ab08`` (the RTL change of
``rtl-2.rst``); the configuration is that of commit ``a5c455c``, with no
pending row for the engine and no ``[[retimed]]`` entry. It took 2 hours 12
minutes. Before it, ``--only timing`` on the same layout (31 minutes) gave
the same slacks.

2. Result
=========

The verdict was ``SIGNOFF PASS``: 28 checks passed, and frozen, antenna,
rebuilt, levels, faults and record had nothing to judge. The two misses of
run 13 are gone: ``rtl`` passes after the RTL change of ``rtl-2.rst``, and
``gatesim`` passes with the bench that aims the ``STATUS`` clear trials at
the offsets not yet met (``doc/verification.rst``, section 5).

::

    PASS  gatesim      16 of 16 items passed, 5443 s
    PASS  rtl          7 of 7 items passed, 2517 s
    PASS  slack        36 of 36 items passed, 4645 s
    PASS  ir           2 of 2 items passed, 7438 s
    SIGNOFF PASS cgh: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The main figures are given below against run 13's.

=========== ================================== ==================================
Check       Run 13                             Run 17
=========== ================================== ==================================
bench       12 of 12, 524,288 cycles           12 of 12, 524,288 cycles
coverage    lines 99.0%, branches 98.5%        lines 99.0%, branches 98.5%
mutants     27 of 30, 19 of 20                 27 of 30, 19 of 20
gatesim     15 of 16                           16 of 16
rtl         1 of 36,794 registers differ       pass (47 of 114,044 points on
                                               random cycles)
slack       ``func`` setup +47.5 ps at SS,     ``func`` setup +38.7 ps at SS,
            hold +7.6 ps at FF; ``shift``      hold +6.0 ps at FF; ``shift``
            hold +2.8 ps at FF                 hold +6.0 ps at FF
clocks      mean arrival 302.4 ps at SS,       mean arrival 282.9 ps at SS,
            skew 35.7 ps, port skew 25.1 ps    skew 33.8 ps, port skew 21.2 ps
            (limit 34.5)                       (limit 34.5), slew 25.0 ps
power       263.5 mW at TT                     262.6 mW at TT, macros 127.9 mW
ir          0.73% VDD, 0.72% VSS               0.77% VDD, 0.75% VSS (at most 1%)
drc         no judged marker, 156 windows      no judged marker, 156 windows
size        107,064 synthesized cells          107,745 synthesized cells
=========== ================================== ==================================

3. Paths
========

The worst setup path at SS in ``func`` runs inside lane 0's first twiddle
stage (``u_row_fft_l0.u_stage0_twiddle.low_ii[7]`` to ``sum_re[14]``), a
different path from run 13's column-transform adder. The worst hold path at
FF, the same in both modes, is a stripe-buffer write-data register to its
macro's ``wd_in`` pin, +6.0 ps. The shift mode's scan-input hold at SS, the
thin path of run 13, is now +21.9 ps (``scan_in[15]``).

::

    setup/func/SS pass 0.038704 ns, u_row_fft_l0.u_stage0_twiddle.low_ii[7]$_DFF_P_/QN
                                     to u_row_fft_l0.u_stage0_twiddle.sum_re[14]$_DFF_P_/D
    hold/func/FF  pass 0.006 ns, u_corner_turn.u_stripe_buffer.write_data[142]$_DFFE_PP_/QN
                                 to u_corner_turn.u_stripe_buffer.u_mem_h1_m3.u_macro/wd_in[142]
    drop/VDD pass 0.76943 % (at most 1), 5.39 mV at clkbuf_4_5_0_clk (41.148, 149.31)
    drop/VSS pass 0.75129 % (at most 1), 5.26 mV at macro_clock_21_buffer (25.704, 199.26)

4. Not Checked
==============

DRC ran on 156 of the die's 777 windows, as the command draws them, and
73,592 markers in 15 rules that stock blocks break too were not judged. The
paths to the macros and the macros' power rest on their typical-only,
abstract models and are estimates. The release bars (``--release``) were
not applied in this run, because the command takes the record that a
release compares with from a run of its own. ``make signoff`` from a clean
checkout was not run on this commit.
