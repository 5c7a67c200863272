.. ----------------------------------------------------------------------------
.. rtl-5.rst : core reset in a stream, and the start of a pass
.. ----------------------------------------------------------------------------

====================================================================
Run 34: Core Reset in a Back-to-Back Stream and the Start of a Pass
====================================================================

1. Faults
=========

Two faults of release 1.1's RTL were seen at the engine's ports. Neither
loses data, and neither shows in the eight testbench runs of that release.

A ``rst_n`` pulse of minimum length at beat 275,611 of the first of three
subframes sent back to back, with ``cfg_rst_n`` high and no register
written, left ``ctw_valid``, ``ctr_req_valid`` and ``holo_valid`` low for
the rest of the stream. The tap started a subframe only after a gap of L
cycles or right after a complete subframe, and the reset cleared both
conditions. In a stream with no gap the gap counter never reached L again,
so the engine took no frame mark while its neighbours, which share the
stream, ran on. The reset leaves no valid sample in the pipelines, so no
gap is needed after it.

Three subframes back to back with ``ctw_ready`` at the contract's worst
pattern, from a phase at which the second row pass ends 28 cycles later
after its last beat than the first, put the column passes 525,312 cycles
apart, one block over the interval of 524,288. At the block boundary after
the first pass the next subframe was complete and its stripe 0 loaded, but
its last field words were still in the write queue. A pass could start only
once the row pass had ended, and the stall of spec section 6.2 covered only
a subframe whose row pass had ended, so an idle block of 1,024 samples went
in. Review finding R-2 had been closed with the interval growing by the
lateness only, which this case broke.

2. Change
=========

- ``rtl/cgh_tap.sv``: a flag set by the reset admits the next frame mark
  without a gap, and the first accepted frame mark clears it. The
  configuration must still have arrived, so the resend after ``rst_n`` still
  comes first.
- ``rtl/cgh_column_control.sv``: the column pipelines stall at a block
  boundary for any complete, undiscarded subframe until its row pass has
  ended and its stripe 0 is loaded. Idle blocks go in only when no such
  subframe waits, so idle samples still enter in whole blocks.

Spec sections 5.1, 5.7, 6.2 and 7 and interface sections 2 and 5.3 state the
new rules. Spec section 7 gives the bound for the first frame mark after
``rst_n``: 8 ``clk`` cycles plus 4 ``cfg_clk`` cycles from the rise of the
pin. A simulation of the reset synchronizers and the register crossing
alone, outside the repository, gave at most 17.9 ns over 3,000 resets at
random ``cfg_clk`` phase, half of them with a write in flight, against the
bound's 25.5 ns.

3. Tests
========

Two runs were added to the top-level testbench, each failing on the RTL of
``319c8a8`` and passing on that of ``2555bea``:

::

    reset_stream  BENCH FAIL cycle 531198: no field word in the 5248 cycles
                  after the frame mark of subframe 1, which follows the stray
                  beats with no gap
    pass_phase    subframe 0 at phase 37: row pass ended 1073, stripe 0
                  loaded 487, first hologram word 3166
                  subframe 1 at phase 37: row pass ended 1101, stripe 0
                  loaded 481, first hologram word 4190
                  BENCH FAIL cycle 1586149: column passes of subframes 0 and
                  1 start 525312 cycles apart, over 524316

On the new RTL ``pass_phase`` gives 524,316 cycles, the interval plus the 28
cycles by which the second row pass ended later, and every hologram word of
both runs equals the model. A sweep of all 40 phases of the write pattern
passed on the new RTL, and on the old one 525,312 came exactly where a row
pass ended about 28 cycles later than the one before. ``pass_phase`` leaves
the spacing between column pairs unchecked, because the stall before a pass
holds back the last columns of the pass before it, and the datasheet gives
no value for that spacing. It checks the 16 consecutive words of a column
and the 256 cycles between the columns of a pair.

The tap's unit bench models the new rule and checks a frame mark with no
gap right after the reset, one refused for want of the configuration and
the next one taken, a reset inside a back-to-back stream, and the gap rule
after the first start. It fails on the old tap at both lane counts (first at
cycle 3,506, a frame mark after the reset not taken) and passes on the new
one.

All ten runs of the top-level testbench, the joint level's four runs and the
unit benches pass on the new RTL, and the eight older runs keep their cycle
counts.

4. Layout
=========

Run 34 is a trial build of ``2555bea`` (synthesis to fill at 8 threads) with
``signoff run --only slack,electrical``. The flow's routed timing was setup
+23.2 ps at SS and hold +8.2 ps at FF, with no overflow and no router
marker. The sign-off's timing on its own extraction gave setup +31.0 ps and
hold +6.2 ps, and both checks passed. The release run on the final commit is
recorded in ``signoff-13.rst``.

5. Not Checked
==============

- ``reset_stream`` at one lane passes only on a copy of the bench built at
  one lane, by hand, because the sign-off command builds the bench as it is
  listed.
- Each new run takes one reset beat, one seed and one write phase.
  ``pass_phase`` meets its bound with no cycle to spare and checks that its
  phase still makes the second row pass end later, so a change of the row
  pipeline's latency fails it rather than passing it silently.
- ``reset_stream`` checks the third hologram over its first 2,048 words (the
  whole of it with ``+whole``, 2,101,250 cycles), to keep the run near the
  length of the others.
