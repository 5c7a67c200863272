.. ----------------------------------------------------------------------------
.. signoff-5.rst : whole sign-off run of the engine on run 12's layout
.. ----------------------------------------------------------------------------

====================================================
Run 13: Whole Sign-off Run of the Engine
====================================================

1. Purpose
==========

Run 13 is ``signoff run signoff/cgh.toml -j 12 --record`` on run 12's
layout (commit ``57d5661`` for the layout, ``18f81a2`` for the
configuration), in both modes. It took 2 hours 16 minutes, most of it in the
gate simulation's 64 runs. A first start on run 12's second layout was
stopped after 25 minutes, when ``make check-clock`` found its stream skew
over the limit (``hold-1.rst``).

2. Result
=========

The verdict was ``SIGNOFF FAIL``: 26 checks passed, and ``gatesim`` and
``rtl`` failed. The pending rows for both were written during the run, and
the run had read the list at its start. The main figures are given below.

=========== ======== ========================================================
Check       Verdict  Figures or failing lines
=========== ======== ========================================================
bench       pass     12 of 12, ``subframe_cycles`` 524,288
coverage    pass     lines 99.0%, branches 98.5%
mutants     pass     90% of the draw, 95% in control logic
gatesim     fail     15 of 16: ``reset_sweep`` seed 3 on the final netlist
equiv       pass     with ``scan_en`` at 0
rtl         fail     ``u_row_fft_l1.input_tag``: 1 of 36,794 registers
slack       pass     ``func`` setup +47.5 ps at SS, hold +7.6 ps at FF;
                     ``shift`` setup +523.8 ps, hold +2.8 ps at FF
clocks      pass     mean arrival 302.4 ps at SS, skew 35.7 ps, port skew
                     25.1 ps (limit 34.5), clock slew 24.6 ps
electrical  pass     13 of 13
power       pass     263.5 mW at TT, of which macros 127.9 mW
ir          pass     0.73% on VDD, 0.72% on VSS, at most 1%
drc         pass     no marker outside the rules that stock blocks break
                     (156 of 777 windows drawn)
lvs         pass     and grid, routing, macros, placement, sdc
goals       pass     die 75,328 um2, subframe 524,288 cycles
=========== ======== ========================================================

3. Static Drop
==============

The grid of ``drop-1.rst`` passed on the sign-off's own analysis. Its worst
instances per net are given below, against run 10's.

====== ============================ =================== ==================
Net    Kind                         Run 10 (mV)         Run 13 (mV)
====== ============================ =================== ==================
VDD    two-port macro               21.8                3.2
VDD    256x256 macro                2.1                 1.9
VDD    worst instance               21.8 (macro)        5.1 (clock buffer
                                                        ``macro_clock_21``)
VSS    two-port macro               21.9                4.5
VSS    256x256 macro                2.0                 2.0
VSS    worst instance               21.9 (macro)        5.1 (clock buffer
                                                        ``clkbuf_8_8__f``)
====== ============================ =================== ==================

::

    pass drop/VDD: 0.732 % (at most 1), 5.12 mV at macro_clock_21_buffer (25.704, 199.53)
    pass drop/VSS: 0.72186 % (at most 1), 5.05 mV at clkbuf_8_8__f_clk (79.272, 100.44)

4. Misses
=========

``gatesim``: ``reset_sweep`` seed 3 failed on the final netlist from every
random start, on the bench's own coverage of the ``STATUS`` clear trials:

::

    fail final/test=reset_sweep,seed=3: fails from seed1, seed2, seed3, ones:
         BENCH FAIL cycle 96622: STATUS clears did not meet events at
         offsets -1, 0 and +1 of both bits

Every trial's outcome was right. The five planned offsets came back to the
same clock phase every five trials on that netlist, so neither bit met the
clear in its collision cycle in 25 trials (10/0/5 times at -1/0/+1). The
trials after the sweep now aim at the offsets not yet met (commit
``93b5cbb``), and the run passes on the same netlist in 6 trials from every
start. It has not been through a whole run.

``rtl``: the entry ``u_row_fft_l1.input_tag*`` under ``[[retimed]]`` did
not lift the register's own comparison, which the sign-off's notes confine
to what the listed registers feed:

::

    fail registers: 1 of 36794 registers' next states differ from the RTL:
         u_row_fft_l1.input_tag
    note: 1 registers of the final netlist have no partner: u_row_fft_l1.out_first

``make equiv`` proves the same netlist equal to the RTL. The cause and what
remains are in ``rtl-1.rst``. Both misses stand in ``signoff/pending``.

5. Not Checked
==============

The release bars (``--release``) were not applied, and ``make signoff`` from
a clean checkout was not run on this commit. The joint level's ``levels``
check has no passing engine run to read.
