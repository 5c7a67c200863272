.. ----------------------------------------------------------------------------
.. rtl-3.rst : delay lines that move words of four samples
.. ----------------------------------------------------------------------------

===================================================
Run 29: Word Delay Lines for Release 1.1
===================================================

1. Cause
========

Release 1.1 must take 15% off the engine's power on the workload run, to at
most 223 mW at TT, with the standard cells alone at most 121 mW. The power
report of run 24 (``power/instances.tsv`` of the engine's sign-off run,
grouped by ``scripts/power_groups.py``) put the largest share of the standard
cells into the flip-flops of the sample delay lines of stages 1 to 4:

=========================== ======== ===========
Group                       Cells    Power (mW)
=========================== ======== ===========
Delay line flip-flops       20,380   51.4
Other flip-flops            16,384   26.4
Two-port macros             8        63.6
256x256 macros              8        32.3
Clock tree buffers          1,983    24.0
Clock gates                 3,137    8.8
Hold buffers                8,662    2.7
Other logic                 74,256   21.3
=========================== ======== ===========

The macros' figures of the limits (32.0 mW) come on top, for 262.6 mW. Each
delay of 8 to 128 samples was a shift register, so every one of its flops
took a clock edge and usually new data in every enabled cycle.

2. Change
=========

A delay of N samples, N a multiple of 4 from 8 up, now keeps three gather
registers written one sample each in its own phase, a chain of four-sample
words that moves once in four enabled cycles, and an output register that
takes the sample due in the next enabled cycle (spec section 5.3). Each
register is written under the enable and its phase only, so synthesis puts
it behind a clock gate, and about 5N + 30 flops take an edge in an enabled
cycle instead of 20N. The phase is the low two bits of the writing
butterfly's position, so no counter was added. The delays of 4, 2 and 1
samples stay shift registers. The 64-bit gather of each register-file delay
is now written slot by slot as well. The change was reviewed before its RTL
(``doc/design_review.rst``, section 3), and the review moved the 4:1
selection ahead of the output register, off the butterfly's feedback loop.

On the RTL, the FFT unit bench with both macro models, the new unit bench of
the delay (every depth from 1 to 128 against a queue model, with stalls in
each phase and early restarts, and a delay one stage short that must fail),
the corner-turn benches, the four-state check and the eight runs of the
locked top-level testbench passed.

The first layout of the change (a trial build of the RTL) grew its outline
to 371.520 x 206.820 um, because the floorplan sized the core from the
synthesized area. The outline is frozen at RTL freeze, so the floorplan now
keeps 368.064 x 204.660 um and reports the derived outline beside it.

3. Layout
=========

Run 29 is the engine's part of one ``make signoff SIGNOFF_CORES=10`` in a
fresh clone of ``bebfe0c``. The layout equals the trial build of the same
design files (the synthesized netlist and the filled DEF have the same
checksums). The table compares it with run 24, from the flow's reports, the
project's checks and the sign-off runs.

============================== ============== ==============
Figure                         Run 24         Run 29
============================== ============== ==============
Synthesized cells              107,745        110,175
Synthesized area (um2)         17,487         18,326
Registers                      36,764         37,964
Clock gates                    3,137          4,767
Routed cells                   124,802        134,883
Hold buffers                   8,662          15,776
Utilization                    62.9%          65.2%
Setup at SS (sign-off, ps)     +38.7          +30.7
Hold at FF (sign-off, ps)      +6.0           +7.5
Clock insertion at SS (ps)     324.1          306.2
Clock skew at SS (ps)          35.4           35.7
Stream register skew, SS (ps)  4.3            3.8
SLVT share                     6.44%          6.84%
Static drop, worst rail        0.77%          0.66%
============================== ============== ==============

The delays' clock gates hold about seven flops each, so 1,630 gates were
added. Most of the 7,114 added hold buffers sit in front of the word chains
of stage 1 (about 4,700), where a word's flops and those of the next word
hang on different gates and their direct links see the skew between them.
The worst setup path is now the reader's input from ``ctr_rsp_data``, and
the worst hold is still the stripe buffer's write data at its macro.

4. Power
========

The sign-off's power on the workload run at TT, grouped as above, is given
below, with the macros' figures of the limits (32.0 mW) added in the last
row.

=========================== ======== ========== ======== ==========
Group                       Run 24   Run 24     Run 29   Run 29
                            cells    (mW)       cells    (mW)
=========================== ======== ========== ======== ==========
Delay line flip-flops       20,380   51.4       21,580   16.7
Other flip-flops            16,384   26.4       16,384   26.1
Two-port macros             8        63.6       8        63.6
256x256 macros              8        32.3       8        32.3
Clock tree buffers          1,983    24.0       1,270    21.3
Clock gates                 3,137    8.8        4,767    10.1
Hold buffers                8,662    2.7        15,776   2.0
Other logic                 74,256   21.3       75,106   20.1
Instances                   124,818  230.6      134,899  192.2
With the limits' figures    --       262.6      --       224.2
=========================== ======== ========== ======== ==========

The delay lines' flip-flops fell to a third, the standard cells alone from
134.7 to 96.3 mW, against the goal of 121 mW, which is met. The total of
224.2 mW misses the goal of 223 mW by 1.2 mW, because the macros' clock-pin
energy (95.9 mW by their Liberty) did not move, and the added clock gates
took back 1.3 mW. The miss stands in ``signoff/pending`` as the first of
three attempts. The next attempt is change B of the review, the two-port
macros' clocks gated by their accesses, which the review put at about
48 mW, with the clock script and the gate cell mended first (items P-3 and
P-4).

5. Not Checked
==============

The power of the macros rests on their abstract models, so every figure
above is an estimate. The added hold buffers were counted and placed, but
the skew between the delays' gates was not reduced. No power figure was
measured before the sign-off run, which decided.
