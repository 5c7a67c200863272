.. ----------------------------------------------------------------------------
.. design_review.rst : faults found in the plan and their cover
.. ----------------------------------------------------------------------------

========================
Sousel-CGH Design Review
========================

1. Result
=========

The plan was reviewed against the requirements by working concrete cases
through it: ordinary operation, limits, errors and mode changes, and the
budgets across boundaries and corners. Ordinary operation showed no serious
fault. The rates, the stripe and hologram mappings, the lane stagger, the
stage-0 ranges and the fit of the delay memories were recomputed and agree.
A second pass over the plan found cases R-1 to R-5. Every finding held, and
each was fixed in the specification before the RTL was written.

The findings are listed below with the test or run that covers each. Bench
runs are the ``+test=`` entries of ``designs/cgh.json``, and run numbers
refer to ``runs/runs.rst``.

2. Findings
===========

The table gives the failing case, its severity, the fix and the cover.

===== ====================================== ======== ========================================= ====================================
Item  Failing case                           Severity Fix                                       Covered by
===== ====================================== ======== ========================================= ====================================
DR-1  At full rate a column pass takes       serious  Stripe 0 is fetched row by row as its     Bench run with slow and bursty read
      524,288 cycles, so each late stripe             words are written. The column pipelines   responses (stall, early end, error
      delays every later pass. Seven late             stall as a whole, so lateness costs only  bit), and the workload run's
      stripes pushed the offset D past                its cycles. A guard ends the older pass   ``subframe_cycles``
      8,192 + L - D, and row pass n+2 then            with ``STATUS.COL_DISCARD`` before its
      overwrote rows of page n mod 2                  page is overwritten (spec 6.3, 6.4)
      silently
DR-2  One holding word per lane drops lane   serious  The interface states the longest          Bench runs with ``ctw_ready`` low
      1's word after 15 cycles of                     ``ctw_ready`` low time (32 cycles), the   for the stated time (no loss) and
      ``ctw_ready`` low, and a dropped last           queue holds 8 words, and a dropped word   beyond it (error bit, no hang,
      word hangs the reader for ever                  counts as done (spec 5.5)                 next subframes right)
DR-3  A frame mark at beat 300,000 with no   serious  The tap counts beats. A frame mark is     Bench run with an early and a late
      gap passed the old rule. Rows 586 to            accepted only after exactly 524,288       frame mark, a missing row mark and
      1,023 of the page were never written,           beats or a gap of at least L, a row mark  a short gap
      and the column pass hung or read                only every 1,024 beats; a breaking
      rows of subframe n-2                            subframe is discarded whole (spec 5.1)
DR-4  ``ROW_SHIFT`` changed at a frame mark  serious  Every block carries a tag with its page,  Workload run (settings changed
      scaled the last rows of the previous            ``ROW_SHIFT`` and subframe id, and        every subframe) and the run that
      subframe, still in the row pipeline.            ``SEED`` commits as a pair on the write   writes ``SEED`` across a frame mark
      A ``SEED`` written as two halves                of ``SEED_HI`` (spec 5.2, interface 5.2)
      could be taken between them
DR-5  A configuration register behind a      serious  The synchronized reset enters every       Reset runs with every enable low
      clock gate enabled only by its write            clock gate's enable (spec 2)              from a random start, and the
      strobe saw no edge during a minimum                                                       four-state check
      reset, and kept its power-up value                                                        (``make check-xprop``)
DR-6  With the copies touching the pair's    serious  A margin of about 10 um on the west,      Electrical check of ``cgh_pair``
      west, east and north edges, 262 pair            north and east, and the south strip,      in sign-off run 9 (13 of 13, a
      ports could only sit on the copies'             hold a buffer for every pair port (spec   buffer at each of 1,585 ports)
      pins, with no buffer between                    11)
DR-7  A hand-built trunk with the tree       serious  The tree builder builds the whole tree    ``make check-clock`` at SS on run
      builder below it leaves gated leaves            from the pin. The project's script        16 (``runs/rtl-2.rst``: 324.1 ps,
      45 to 65 ps late, 70 to 90 ps of skew           measures insertion, skew and the stream   35.4 ps, 4.3 ps)
                                                      register skew
DR-8  Each copy fed only from the south      serious  The joint level lays the chip's M8 and    ir check of ``cgh`` in run 17
      strip drops about 23 mV (3.3%)                  M9 grid over both copies, fed from M9     (0.77% against 1%) and of
                                                      pins (spec 11)                            ``cgh_pair`` with the engines'
                                                                                                power in run 19 (1.42%
                                                                                                against 2%)
DR-9  Two copies could use 430 ps each of    minor    A register at every stream pin,           ``make check-flat`` on runs 16 and
      their cycle at the joint, 860 ps                ``tgt_out_*`` output delay of 450 ps in   18: joint setup +328.4 ps at SS,
      against about 630 ps available; hold            the SDC, and stream-register skew         hold +59.7 ps at FF, 6.3 ps of
      at FF failed by 13 ps at 60 ps skew             within 20 ps (spec 10)                    skew across the joint
DR-10 Four stripe-buffer macros side by      minor    The stripe buffer takes the east 165 um,  The placed floorplan and the
      side need about 163 um with their               the column region 75 um and the row       floorplan check in CI
      channels, against 114 um for a third            region 100 um (spec 8)
      of the width
R-1   Subframe 1 stops after 100,000 beats,  serious  The page toggles only after a complete,   Malformed-stream run, truncated
      subframe 2 reuses its parity and                valid subframe, and a stripe-0 fetch of   case: subframe 0's hologram whole
      overwrites page 0 while column pass 0           a discarded subframe is restarted for     and right
      still reads it                                  its successor (spec 6.1)
R-2   Stripe 0 loaded 32 cycles late: the    serious  At a block boundary the pipelines stall   Run with stripe 0 late at the end
      flush rule let 32 idle samples in,              while the next valid subframe waits for   of a pass, and ``pass_phase`` with
      so the next column started off its              the end of its row pass or its stripe 0,  a row pass that ends after the
      block and two columns were wrong                and idle samples enter only in whole      boundary: holograms right, the
                                                      blocks (spec 6.2)                         interval grows by the lateness
                                                                                                only
R-3   ``ctw_ready`` low 32, high 1, again:   serious  After each low period ``ctw_ready`` must  ``ctw_ready`` run at the contract's
      the chip keeps the stated limit but             stay high at least 8 cycles, which bounds edge (low 32, high 8, repeated)
      accepts a quarter of the words                  the queue at 6 words (interface 3.1)
R-4   Lane 1's lag leaves 7,936 cycles to    serious  A half is released macro by macro, and    Run at the guaranteed read rate:
      fill a stripe, against 8,192 at one             the chip guarantees one request in 7      ``subframe_cycles`` exactly 524,288
      read in 8 cycles: every stripe late             cycles and 400 cycles of latency, so a
                                                      row lands 2,160 cycles early (spec 5.6)
R-5   After ``rst_n`` alone the core ran     serious  The register block resends the whole      Reset run: after ``rst_n`` alone the
      on default ``COLOR`` while the                  configuration after ``rst_n`` and         next subframe uses the programmed
      registers read back the programmed one          withholds ``cfg_ack`` until it is in;     color without reprogramming
                                                      each reset and its length are specified
                                                      (spec 7)
===== ====================================== ======== ========================================= ====================================

3. Power Change of Release 1.1
==============================

The power change of release 1.1 was reviewed the same way before its RTL,
from the specification and the proposed change alone. The proposal had two
parts: delay lines of stages 1 to 4 that move words of four samples (A), and
the two-port macros' clocks gated by their accesses (B). A was built first
and missed the power goal by 1.2 mW (run 29), and B was then built on top of
it. Stalls at every phase, a stall in phase 3, the first block after reset,
the page overwrite guard, a reset in mid-pass, scan shift and the gate enable
timing of B were worked through and held, apart from the findings below.

===== ====================================== ======== ========================================= ====================================
Item  Failing case                           Severity Fix                                       Covered by
===== ====================================== ======== ========================================= ====================================
P-1   A 4:1 selection by phase between the   serious  The selection feeds a 20-bit output       Routed setup of run 29 at SS, and
      word chain and the butterfly adders             register that takes the sample due in     the unit bench of the delay
      lies on the worst setup loop (about             the next enabled cycle, so ``data_out``   (``tests/unit/delay``)
      +40 ps at SS) and costs 59 to 80 ps             comes straight from a flop (spec 5.3)
P-2   A restart of the block position from   minor    The specification claims exactness only   Unit bench of the delay: early
      phase 2 after 14 samples: the word              for blocks that begin at position 0 with  restarts from phases 1 to 3, each
      delay of 8 repeats three samples and            a running position. The cut block's tail  sample from the restart on exact
      drops three, unlike a shift register            is idle data under the stream rules
P-3   B: the clock script takes a macro      serious  Each two-port pin has its own kit         Clock check of the routed layout
      pin off the tree only on the clock              ``ICGx8DC`` gate, 43.8 ps worst clock     and routed hold at FF in both
      root's net, so gated macro pins stay            pin slew at TT (run 32). The              modes in the sign-off run (run
      on leaves, 70 ps after their drivers            clock script takes such a gate off the    32)
      at FF, and ICGx1's slew (202 ps at TT)          tree with its pin and feeds it from one
      fails the clock slew check                      level above the nearest leaf, in the
                                                      place of the leaf copy. Hold is repaired
                                                      again in both modes
P-4   B: a clock-gate cell in the RTL has    minor    ``cgh_clock_gate`` wraps the cell. The    Unit bench of the gates
      no model in the unit benches' file              unit benches and the four-state check     (``tests/unit/gate``), with an
      lists, so they no longer build                  take a model of it (``tests/cells``),     ungated gate that must fail, and
                                                      and the equivalence check reads the       ``check-units``, ``check-xprop``
                                                      cells' Liberty for the reference          and the equivalence check
===== ====================================== ======== ========================================= ====================================
