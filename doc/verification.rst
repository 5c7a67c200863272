.. ----------------------------------------------------------------------------
.. verification.rst : testbench runs, mutants and what is not checked
.. ----------------------------------------------------------------------------

=======================
Sousel-CGH Verification
=======================

1. Testbench
============

The self-checking testbench (``tb/``, top ``cgh_tb``) was written from the
specification and the interface datasheet, and checks the engine at its pins
against the bit-exact model (``model/cgh_model.py``). It holds a field-memory
model with contract-edge and out-of-contract behaviour, a stream source, a
register-port driver on an asynchronous ``cfg_clk`` with drift and jitter,
checks of every protocol rule of the datasheet on the engine's side, the
3-cycle feedthrough in every cycle, and a hologram checker that compares every
word with the model's case at its address.

The runs are listed below, as ``designs/cgh.json`` gives them to the sign-off
command. The cycle counts are those of the runs on the RTL of ``a084ca5``
(``tb/run.sh``).

================================ ========== ===============================================
Run                              Cycles     Checks
================================ ========== ===============================================
``workload``                     1,584,972  three contiguous subframes, ``ROW_SHIFT`` and
                                            ``SEED`` changed each time, memory at the
                                            contract's worst case (reads 1 in 7 with 400
                                            cycles of latency, writes low 32 and high 8),
                                            two holograms in full, ``subframe_cycles``
``resets``                       1,607,664  ``rst_n`` and ``cfg_rst_n`` alone in traffic,
                                            an access in the first cycle after each, the
                                            programmed color used after ``rst_n``, a
                                            ``ROW_SHIFT`` write in the first cycle after
                                            ``rst_n`` reaching the core
``reset_sweep`` (two seeds)      93,945     resets at minimum length, alone and together,
                                 87,815     swept over every cycle of a register transfer,
                                            from random traffic and with every enable low,
                                            a frame mark after each core reset, a read
                                            held through ``rst_n``, ``STATUS`` clears
                                            meeting events, ``STATUS`` read age
``ctw_guard``                    1,585,038  write queue overflow (error, no hang), the page
                                            guard ending a pass early, the next subframe
                                            right under the contract's write pattern, the
                                            columns that leave after the guard
``malformed``                    1,702,654  early and late frame mark, missing row mark,
                                            short gap, the truncated subframe whose page an
                                            older pass still reads, paced read responses
``seed_race``                    1,578,222  ``SEED_HI`` racing a frame mark (one seed whole),
                                            ``SEED_LO`` alone, the register map, W1C, a late
                                            stripe 0
``slow_core``                    911        ``clk`` at 20 ns, STATUS cleared and read back
                                            at once, minimum resets, ``STATUS`` clears
                                            meeting events, ``STATUS`` read age
``reset_stream``                 1,642,500  ``rst_n`` alone at its minimum length at beat
                                            275,611 of the first of three contiguous
                                            subframes, with no register written after it.
                                            The next frame mark, right after the stray
                                            beats, must be accepted, the cut subframe leaves
                                            no field access and no hologram and sets
                                            ``STREAM``, and the next hologram is checked
                                            whole and the last over 2,048 words, with F
                                            counted from 0 and page 0 after ``rst_n``. The
                                            RTL of ``319c8a8`` failed it at cycle 531,198,
                                            accepting neither later frame mark. ``+whole``
                                            checks the last hologram whole (2,101,250
                                            cycles), and ``+lanes=1`` runs the one-lane
                                            case on an engine built at one lane, outside
                                            the sign-off list.
``pass_phase``                   1,585,179  three contiguous subframes with memory at the
                                            contract's worst case and the write pattern at
                                            phase 37 from the first frame mark, where the
                                            last field word of the second subframe is
                                            accepted 28 cycles later after its last beat
                                            than that of the first. First hologram words of
                                            consecutive subframes at most 524,288 cycles
                                            apart plus that lateness (524,316 on the RTL
                                            of ``2555bea``), holograms as in ``workload``
                                            but with the spacing between column pairs left
                                            free. The RTL of ``319c8a8`` failed it with
                                            525,312 cycles, an idle block between the
                                            passes.
``page_guard``                   2,114,254  five subframes with reads taken once in 24
                                            cycles and answered 100 to 300 cycles later.
                                            A complete one on page 0 is followed by two
                                            discarded on page 1 (a second frame mark at
                                            beat 74, a missing beat at beat 1,050), a
                                            complete one that reuses page 1, and a fifth
                                            whose first field word on page 0 meets the
                                            first one's column pass at stripe 22. Checks
                                            ``STREAM`` for each discard, the page of every
                                            row pass, ``COL_DISCARD``, at most four reads
                                            of page 0 and 32 to 48 words of the cut
                                            hologram after that word, and the last two
                                            holograms whole (F of 3 and 4).
================================ ========== ===============================================

The sign-off command's last bench run (run 40) gave ``bench_subframe_cycles``
of 524,288, and 110 s of simulation for all eleven runs. That is over its 40 s
guideline, because each run but the reset sweeps and ``slow_core`` needs one
to four full subframes.

2. Coverage and Mutants
=======================

All runs together reach the 90% bars of line and branch coverage
(``signoff run --only coverage``). The twiddle saturation of stages 1 to 3
is not reached, because no input in the symmetric range can reach it.

The mutants checks of sign-off runs 32, 37 and 40 each caught 29 of the 30 mutants drawn over
all modules (bar 26) and 19 of the 20 in control logic (bar 14). Mutant 22,
which survived in runs 17 and 29 as an inverted write clock of a register
file, now falls on the clock input of that pin's gate and was caught. The
two survivors change nothing that an input sequence can observe, as
reasoned below, so no test was written for them.

====== ========================================================= =============================================
Mutant Change                                                    Why it is not observable
====== ========================================================= =============================================
14     bit 7 of the output position in the column tag's capture  the tag is sampled only at position 0, and
                                                                 the wrap passes position 128 first
94     one column-transform unit held in reset                   its position is wrong only until the first
                                                                 block marker reaches it, before any sample
                                                                 that leaves the pipeline
====== ========================================================= =============================================

3. Other Checks
===============

The project's other checks are listed below, each with the negative case that
was seen to fail.

============================== ============================================ ======================================
Check                          What passes                                  Seen to fail on
============================== ============================================ ======================================
``make check-model``           the model's transform within 12.8 LSB of a   a planted wrong twiddle sign
                               direct inverse DFT, an independent rebuild,
                               xorshift values worked by hand
``make check-cases``           the committed holograms equal a fresh run    (compares files)
                               of the model
``make check-units``           unit benches of the transform, the sample    a corrupted expected word in each, a
                               delay, the register-file clock gates, the    sample delay one stage short, an
                               front end and the corner turn                ungated clock gate
``make check-xprop``           no control output unknown after reset, in    ``make check-xprop-negative``
                               four-state simulation                        (no reset)
``make check-floorplan``       utilization, aspect, frozen outline,         ``make check-floorplan-negative``
                               macros, keep-outs, pins, chains, routing     (a pin moved, a macro rotated, the
                               layers                                       die one abutment step wider)
``make equiv``                 the last layout netlist equals the RTL       ``make equiv-negative`` (an A and a
                                                                            B pin on different nets swapped in
                                                                            the gate before ``cfg_ack``)
``make check-scan``            a sequence shifted through all 17 chains of  ``make check-scan-negative`` (two SI
                               the routed netlist leaves each ``scan_out``  nets swapped in chain 3, chain 16
                               after the reported length and polarity       claimed one flop longer)
``make check-clock``           insertion, skew and stream-register skew     a skew limit of 1 ps
                               within their limits at SS and FF
``make check-pins``            west and east stream pins equal in layer,    ``make check-pins-negative`` (one
                               y, track, width and depth, LEF against DEF   ``tgt_out`` pin moved by a track)
``make check-vt``              SLVT at most 25% of the routed cells         a limit of 1%
``make check-liberty``         every port's setup and hold slack of the     ``make check-liberty-negative`` (one
                               Liberty models within 10 ps of the routed    setup arc of a functional model and
                               engine's, at SS, TT and FF in both modes     one hold arc of a shift model, each
                                                                            moved by 20 ps)
``make check-handoff``         the package's own constraints read alone,    ``make check-handoff-negative`` (a
                               and every port's slack within 1 ps of the    file that sources the helper, budgets
                               flow's flat timing at SS, TT and FF in both  counted from the clock pin)
                               modes
``make pair-equiv``            the pair's last layout netlist equals its    ``make pair-equiv-negative`` (two
                               RTL, with the engine as a black box          bits, and the copies of one input,
                                                                            crossed)
``make check-flat``            no setup or hold miss in the flat pair at    ``make check-flat-negative`` (400 ps
                               SS and FF, across the joint and inside       of setup uncertainty)
``tb/pair_run.sh``             the pair bench (section 4)                   ``tb/pair_run.sh -c`` (copy 1 checked
                                                                            against the wrong COLOR)
============================== ============================================ ======================================

The figures of these checks on the layouts of runs 40 and 41, release 1.3,
are given below, from its ``make signoff``, where every check and its
negative case passed. Release 1.2's figures, from runs 37 and 38, are in
``runs/signoff-14.rst``, release 1.1's, from runs 32 and 33, in
``runs/signoff-12.rst`` and release 1.0's, on the layouts of runs 16 and 18,
in ``runs/signoff-10.rst``. Those releases' ``make signoff`` passed every
check as well.

======================= ================================================================
Check                   Result
======================= ================================================================
``check-scan``          17 chains, 128 bits each
``check-clock``         insertion 316.5 ps, skew 38.1 ps, stream skew 10.1 ps at SS
``check-pins``          51 pairs match, 849 pins agree between LEF and DEF
``check-vt``            SLVT 5.80% of 132,860 cells
``check-liberty``       worst difference 0.62 ps (SS), 0.57 ps (TT), 0.32 ps (FF,
                        functional) and 0.36 ps (FF, shift)
``check-handoff``       worst difference 0.01 ps at every corner in both modes
``equiv``               the filled netlist equals the RTL (``scan_en`` at 0)
``pair-equiv``          the pair's netlist equals its RTL
``check-flat``          worst setup +14.4 ps at SS, hold +5.6 ps at FF; joint setup
                        +327.5 ps at SS, joint hold +68.2 ps at FF, joint skew 12.8 ps
                        at SS and 7.9 ps at FF
``check-units``         the FFT, sample delay, register-file gate, front-end and
                        corner-turn benches (in CI)
======================= ================================================================

4. Joint Level Bench
====================

The pair bench ``cgh_pair_tb`` drives the stream into copy 0 and gives each
copy its own field memory model, register port and hologram checker. Every
cycle, ``tgt_out_*`` must equal ``tgt_in_*`` of six cycles earlier. With both
copies configured at the same ``cfg_clk`` edges and memory models whose timing
depends only on their own requests, copy 1 must repeat every field request
and hologram strobe of copy 0 exactly three cycles later, which shows from
the ports alone that each copy's feedthrough is three cycles. Its runs are
listed below.

================== ========== ==================================================
Run                Cycles     What it checks
================== ========== ==================================================
``pair``           1,053,490  copy 0 on ``COLOR`` 1 and copy 1 on ``COLOR`` 2,
                              each with its own ``SEED`` and ``ROW_SHIFT``; the
                              first subframe of each whole, word by word
``pair_resets``    31,465     each reset alone and both together in mid-stream
``pair_guard``     1,077,604  read responses held back 11,704 cycles on three
                              stripes, odd-length column stalls, the page
                              overwrite guard and ``COL_DISCARD`` in both
                              copies, W1C clears, ``rst_n`` in a column pass
``pair_errors``    41,231     a stray read response (``RSP_ERR``), ``ctw_ready``
                              low for 200 cycles at copy 0 (``CTW_DROP``) and 32
                              at copy 1 (no loss), six malformed streams
================== ========== ==================================================

The runs take about 40 s together. ``tb/pair_run.sh -c`` checks copy 1
against a case of the wrong ``COLOR`` and ``-d`` holds copy 1's ``ctw_ready``
low past its limit in ``pair_errors``; both must fail. With the two later
runs, the pair's mutants went from 25 of 30 caught (run 9) to 28 of 30, and
from 16 to 17 of 20 in control logic (``signoff run --only mutants``). The
five survivors were each worked through and change no port of the pair:
the writer's last-word flag and end condition (9, 94), the column control's
entry flag (26), a row-pipeline counter that fires on the same cycle (91)
and the reset phase of a delay schedule that is flushed before any frame
(108). After the guard has fired, the columns of the cut subframe that were read
whole still leave, identically in both copies (32 words), as the datasheet
allows.

5. Not Checked
==============

The rules of the datasheet on ``STATUS`` timing, on ``cfg_ack`` during
``rst_n`` and on the columns that leave after the page overwrite guard, and
the specification's bound on read requests after the guard, are now checked
in the engine bench. The checks are listed below with their runs and the bad
input that each was seen to fail on.

======================== ==================================== ================= ================================
Rule                     Check                                Runs              Seen to fail on
======================== ==================================== ================= ================================
``STATUS`` clear         a stray response and a stray beat    ``reset_sweep``,  the clear given priority over a
                         planned from 2 ``clk`` cycles before ``slow_core``     set in the same cycle (RTL
                         to 2 after the first ``clk`` edge                      copy), ``+inject=collision``,
                         after the ``cfg_clk`` edge that                        a cap of 2 trials (bench copy)
                         takes the clear, then aimed at the
                         offsets not yet met, until each bit
                         has met the clear one cycle early,
                         in that cycle and one cycle late
``STATUS`` read age      ``RSP_ERR`` raised in eight ``clk``  ``reset_sweep``,  a third synchronizer stage on
                         phases and read back at every        ``slow_core``     the status bits (RTL copy),
                         ``cfg_clk`` edge after it, each read                   ``+inject=age``
                         against the bits two edges before
                         it, and against 4 edges at the
                         rated clocks
``cfg_ack`` in ``rst_n`` no ``cfg_ack`` later than 2 ``clk``  every run of      the register block answering
                         plus 3 ``cfg_clk`` cycles into       both benches      during ``rst_n`` (RTL copy)
                         ``rst_n``
Held through ``rst_n``   a read raised in ``rst_n`` and held  ``reset_sweep``   the same RTL copy
                         through it, with the right value
First write after reset  a ``ROW_SHIFT`` write in the first   ``resets``        a write of 6 in place of 7
                         ``cfg_clk`` cycle after ``rst_n``,                     (bench copy), which fails on
                         seen in the next hologram                              the next hologram
Columns after the guard  32 to 48 words of the cut subframe   ``ctw_guard``,    every column in the pipelines
                         after the first field word of the    ``page_guard``    killed (RTL copy),
                         overwriting subframe is offered                        ``+inject=cut``, the RTL of
                                                                                ``88f68bd`` (``page_guard``)
Reads after the guard    at most four read requests of the    ``page_guard``    the RTL of ``88f68bd``
                         cut page after the first field word
                         of the overwriting subframe is
                         transferred
======================== ==================================== ================= ================================

On the RTL the clear trials met each bit one cycle early, in the collision
cycle and one cycle late in both reset sweeps and at 20 ns, with no trial on a
shared edge. On the routed netlist of run 12 the fixed sweep of five plans
came back to the same clock phase every five trials in ``reset_sweep`` seed
3, so both bits landed at -2, -1, +1 and +2 but never in the collision cycle,
and the run failed after 25 trials in sign-off run 13 (10/0/5 meetings at
-1/0/+1). The trials after the sweep now aim each bit's plan at an offset
that it has not met, from the error that it showed, and that run passes on
the routed netlist in 6 trials from each random start. In sign-off run 17
every gate-level run passed on the synthesized and the final netlist of run
16, from three random starts and from all ones.

At the rated clocks a read at the third ``cfg_clk`` edge after the
event showed it in 11 of 15 trials, and every read from the fourth edge on
showed it. At 20 ns the event first showed at the eleventh edge. Both the
engine and each pair copy left 32 words of the cut subframe after the guard.

The collision is checked for ``STREAM`` and ``RSP_ERR`` only, because the
causes of ``CTW_DROP`` and ``COL_DISCARD`` lie inside the engine. Zero-delay
simulation cannot show the synchronizer resolving late when the two clock
edges nearly meet. The three-column case after the guard is not reached. The
gate-level runs of the engine bench all passed in run 17, on the synthesized
and the final netlist from four starts each, in 91 minutes for the 64 runs
on the engine's 124,802 cells; they are too slow for CI and run only in
``make signoff``. The scan shift simulation
has zero delays and checks the shift path only, not capture. Equivalence is
proved in functional mode only (``scan_en`` held at 0), with glitches and
clock crossings unchecked. The transform bench's second macro model gives
random read data after a clock edge without a read, which can no longer
happen, because a two-port macro's clock pin takes an edge only when it is
accessed. The gate bench counts those edges, but no bench now shows that
the delays ignore a macro's output between reads.

Sign-off's register correspondence of the synthesized netlist against the
RTL (its ``rtl`` check) leaves 59 of its 118,068 compare points (run 40,
50 of 117,663 in run 37, 62 of 117,660 in run 32, 53 of 117,644 in run 29
and 47 of 114,044 in run 24), high product and sum bits of the row and
column pipelines' twiddle multipliers (for example
``u_corner_turn.u_col_fft_l0.g_stage[1].g_twiddle.u_twiddle.high_rr[10]`` and
``u_row_fft_l0.g_stage[2].g_twiddle.u_twiddle.high_rr[9]``), to 64 random runs of 20,000 cycles, which found no
difference. Those bits are not proved register by register. Three other
checks reach them, each in runs 24, 29, 32, 37 and 40 and in full. The project's own
equivalence proof of the filled netlist against the RTL (``make equiv``)
compares every output and macro pin, 456 and 3,296, over all cycles and left
no point open, so a wrong high bit that reached an output or a stripe-buffer
write would have failed it. Sign-off's ``equiv`` check proves every
register of the final netlist equal to the synthesized one. The testbench's
eleven runs compare every hologram word against the model on the RTL, and in
``make signoff`` on the synthesized and final netlists from four starts
each. A difference in those bits that never reaches an output or a macro pin
would pass all three. The Liberty check compares each arc at one slew
and the hand-off loads only. Flat timing uses the flow's own extraction, one
rule set for SS and FF and no crosstalk.
At ``LANES = 1`` the RTL elaborates and the unit benches of the front end and
the corner turn pass. The top-level testbench's sign-off runs are at two
lanes. Its ``reset_stream`` run with ``+lanes=1`` passes on an engine built
at one lane, which the sign-off command cannot build from its bench list, so
that run is made by hand on a copy of ``tb/cgh_tb.sv`` with ``LANES`` set to
1 and is not in any automated check.
