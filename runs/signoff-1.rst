.. ----------------------------------------------------------------------------
.. signoff-1.rst : first sign-off timing of the routed engine
.. ----------------------------------------------------------------------------

=========================================
Run 5: First Sign-off Timing of Run 4
=========================================

1. Purpose
==========

The sign-off command's timing group was run on the filled layout of run 4
(``signoff run signoff/cgh.toml --only slack,electrical,clocks -j 4``). It
extracts its own parasitics and times both modes at SS, TT and FF with 5%
OCV, 10% on the typical-only macros, and the limits' uncertainties. No other
sign-off check was run.

2. Result
=========

Functional mode met setup and hold at every corner, and the clock and
electrical checks passed. The shift mode met setup and missed hold on a few
paths from the scan inputs. The figures below are from the run's
``report.json``.

============================ ========== ========== ==========
Figure (ns)                  SS         TT         FF
============================ ========== ========== ==========
Setup slack, ``func``        +0.0477    +0.1281    +0.1489
Hold slack, ``func``         +0.0272    +0.0155    +0.0090
Setup slack, ``shift``       +0.5399    +0.5876    +0.6107
Hold slack, ``shift``        -0.0386    -0.0340    -0.0294
============================ ========== ========== ==========

The clock check gave a latency of 286 ps and a skew of 42.4 ps for ``clk`` at
SS, 26.7 ps of skew at the port registers and 24.9 ps of clock slew. The
failing lines of the run were these:

::

    fail hold/shift/SS: -0.038617 ns (at least 0), scan_in[4] to
         u_corner_turn.u_col_fft_l0.g_stage[2].u_delay_bf2i.stage[25][18]$_DFFE_PP_/SI;
         6 of 80176 endpoints miss, by 0.107 ns in all
    fail hold/shift/FF: -0.029354 ns (at least 0), scan_in[4] to ...; 8 of 80176 endpoints miss

3. Cause
========

Every failing path runs from a ``scan_in`` port, through its input buffer,
straight to the scan input of a chain's first flop. In ``shift`` the port has
a hold budget of 0, so the path must outlast the clock's insertion at that
flop plus the hold time. The flow repairs hold against the functional
constraints, in which the scan inputs are false paths, so these paths were
never repaired. The fix is to give the flow's hold repair the shift mode's
input budgets on ``scan_in`` (or a delay cell at each scan input), which
this run did not make. The miss stands in ``signoff/pending`` under
``cgh:slack``.
