.. ----------------------------------------------------------------------------
.. rtl-2.rst : lane 1's row transform without marks of its own
.. ----------------------------------------------------------------------------

===================================================
Runs 16 and 17: Row Transform Marks in One Lane
===================================================

1. Failing Report
=================

Run 13's ``rtl`` check failed on one register of lane 1's row transform,
although it was listed under ``[[retimed]]`` (``rtl-1.rst``):

::

    fail registers: 1 of 36794 registers' next states differ from the RTL:
         u_row_fft_l1.input_tag
    note: 1 registers of the final netlist have no partner: u_row_fft_l1.out_first

2. Diagnosis
============

After the change of ``rtl-1.rst``, lane 1's row transform took its restart
and tag from lane 0's randomizer, the same signals as lane 0's transform.
Its input tag register loads the tag on a restart and holds it otherwise,
with the same reset, so in the RTL it is a copy of lane 0's register, with
the same data, enable and reset. In the netlist both registers stand, each
behind a clock gate of its own, with the same logic in front (traced from
their D and clock-gate enable pins). The comparison reads the RTL through
coarse synthesis passes, which can merge two registers with equal inputs,
and it then failed to pair the netlist's two registers with the one that
remains. This cause was reasoned from the RTL, the netlist and the check's
own script and output; the check reports only the line above. Once the
input tag is shared, every tag register further down lane 1's transform
has the same inputs as lane 0's, and lane 1's output and row-shift marks
feed nothing (``out_first`` above is one of them).

A ``[[retimed]]`` entry lifts only what the listed registers feed, so it
cannot lift this register's own comparison, and listing the whole transform
would leave its datapath to random runs for a register that has no reason
to exist.

3. Fix
======

The duplicate was removed in the RTL (commit ``1f4ab08``, with the report
line above as its reason). ``cgh_fft``, its butterflies, twiddle stages and
position trackers, and ``cgh_row_shift`` take a parameter that builds them
without tag registers and output marks. Lane 1 is built that way and takes
lane 0's marks and tags after each unit, as it already did after the
randomizer, so the two lanes share one control from the randomizer to the
field writer. The lane's own restart and position counters stay, because
they drive its delay lines and twiddles. The ``[[retimed]]`` entry was
removed from ``signoff/cgh.toml``.

The eight bench runs and the unit benches pass on the RTL, and ``make
equiv`` proves the routed netlist equal to the RTL. Run 16 took the change
through the flow from synthesis to GDS with no other change.

4. Results
==========

The table compares run 16 with run 12, both from the flow's reports on its
own extraction and from the project's checks.

============================== ============== ==============
Figure                         Run 12         Run 16
============================== ============== ==============
Synthesized cells              107,064        107,745
Synthesized area (um2)         17,502         17,487
Routed cells                   122,918        124,802
Hold buffers                   8,070          8,662
Utilization                    63.0%          62.9%
Setup at SS (ps)               +42.9          +32.7
Hold at FF (ps)                +6.5           +9.4
Clock insertion at SS (ps)     348.3          324.1
Clock skew at SS (ps)          37.5           35.4
Stream register skew, SS (ps)  14.2           4.3
SLVT share                     7.65%          6.44%
Overflow, router markers       0, 0           0, 0
============================== ============== ==============

Synthesis gives 681 more cells from about 200 fewer registers: the mapping
of the unchanged datapath moved, and the cell area fell by 15 um2.

Run 17, the whole sign-off run on run 16's layout, passed ``rtl``:

::

    PASS  rtl          7 of 7 items passed, 2517 s
        note: not a full proof: 47 of 114044 compare points rest on 20000
        random cycles (u_corner_turn.u_col_fft_l0.g_stage[1].g_twiddle...)

The 47 points are the column transforms' twiddle products, which the
proof leaves to random cycles, as it did in run 13. The rest of run 17 is in
``signoff-7.rst``.
