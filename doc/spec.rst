.. ----------------------------------------------------------------------------
.. spec.rst : Sousel-CGH engine specification
.. ----------------------------------------------------------------------------

===============================
Sousel-CGH Engine Specification
===============================

1. Function
===========

Sousel-CGH turns one color's 1,024 x 1,024 target amplitude image into a
binary hologram by one-step phase retrieval. Every pixel gets a pseudo-random
phase, the field is inverse-transformed along rows and written to the chip's
field memory, read back in stripes of 16 columns, inverse-transformed along
columns, and thresholded on the sign of the real part. The row pass of
subframe n+1 runs while the column pass of subframe n runs.

The engine is hardened as one ASAP7 macro (level ``cgh``, flat inside). The
projector controller places three abutted copies, one for each laser color.
The joint level ``cgh_pair`` holds two abutted copies for sign-off of the
joint.

The sizing parameter is ``LANES`` (1 or 2). One lane carries one sample a
cycle through its own phase randomizer, row pipeline and column pipeline. The
design is built at ``LANES = 2``.

The plan estimated about 80,000 cells. At two lanes synthesis gives 107,745
cells (17,487 um\ :sup:`2`), and the routed engine holds 124,802 (run 16). One
lane would come near the estimate, at about 55,000 cells, but would double
the subframe interval to 1,048,576 cycles, over the limit of 524,288, so the
design keeps two lanes. The sign-off's size check holds the count under a
ceiling of 160,000 cells.

The main rates at ``LANES = 2`` follow from the image size and the clock.

========================== ==========================================
Figure                     Value
========================== ==========================================
Core clock                 1.45 GHz (689.6 ps)
Beats per subframe         524,288 (1,048,576 at one lane)
Subframe interval          524,288 cycles, 2,766 a second
Three instances            8,297 subframes a second
Field memory traffic       one 256-bit write and one 256-bit read
                           every 8 cycles on average
Hologram output            16,384 words of 64 bits a subframe,
                           one word every 32 cycles on average
========================== ==========================================

2. Levels, Clocks, Resets and Modes
===================================

The names below are used by the sign-off limits and must not change.

==================================== ===========================================
Item                                 Name
==================================== ===========================================
Engine level                         ``cgh`` (``signoff/cgh.toml``)
Joint level (copy 0 west, 1 east)    ``cgh_pair`` (``signoff/cgh_pair.toml``)
Core clock, 1.45 GHz                 ``clk``
Register clock, 200 MHz, async       ``cfg_clk``
Resets, active low, async inputs     ``rst_n`` (core), ``cfg_rst_n`` (register)
Modes                                ``func``, ``shift`` (both clocks 200 MHz)
==================================== ===========================================

The two clocks have no phase or frequency relation. ``clk`` may run at any
rate up to 1.45 GHz, also below ``cfg_clk`` (as in the shift mode), because
every transfer between the domains is a handshake.

Each reset input is synchronized by two flip-flops in its own domain and is
then a synchronous reset, because ASAP7 scan flip-flops have no asynchronous
reset. The synchronized reset also enters the enable of every clock gate, so
that a gated register sees its reset edge. Datapath registers and delay lines
carry no reset. The feedthrough registers of the target stream carry no reset
either, so a reset of one instance never interrupts the stream to its
neighbours.

3. Arithmetic
=============

3.1 Notation
------------

Values are two's-complement integers. ``rhu(x, k)`` is ``floor(x / 2^k + 1/2)``,
that is ``(x + 2^(k-1)) >>> k`` (round half up). ``sat(x, m)`` clamps x to
``[-m, m]``.

3.2 Phase randomizer
--------------------

Each lane has a 64-bit xorshift generator with shifts 13, 7 and 17
(``x ^= x << 13; x ^= x >> 7; x ^= x << 17``), as in the qor_harness
document, function ``next_state``. It is reseeded at every accepted frame
mark and advances once a beat.

- Seed of lane l in subframe F, where F is the 16-bit count of frame marks
  accepted since ``rst_n`` before this one: ``s = SEED ^ {F[15:0], 47'b0, l}``.
  If s is zero, the constant ``64'h9E3779B97F4A7C15`` is used instead, so the
  generator never sticks at zero.
- Beat t of the subframe (t = 0 is the frame-mark beat) uses ``x[t+1]``, where
  ``x[0] = s`` and ``x[j+1] = xorshift(x[j])``. The phase is
  ``phi = x[t+1][63:58]``.
- The table gives ``C[phi] = round(127 cos(2 pi phi / 64))`` and
  ``S[phi] = round(127 sin(2 pi phi / 64))``.
- With the unsigned 8-bit amplitude A, ``I = rhu(A C[phi], 8)`` and
  ``Q = rhu(A S[phi], 8)``. Both lie in [-127, 127], so every input to the
  transforms is symmetric.

3.3 Transform
-------------

Both passes use the same 1,024-point inverse DFT,
``X[k] = (1/1024) sum_n x[n] exp(+j 2 pi n k / 1024)``, as a radix-2\ :sup:`2`
decimation-in-frequency single-delay-feedback (SDF) pipeline with natural
order in and bit-reversed order out. Output position p holds ``X[bitrev10(p)]``.

There are five radix-2\ :sup:`2` stages m = 0 to 4. Stage m works on
sub-blocks of ``M = 1024 / 4^m`` samples, in which a position is written
``n = (M/2) n1 + (M/4) n2 + n3`` with n1 and n2 in {0, 1} and
``0 <= n3 < M/4``. Each stage applies, in order:

1. BF2I on the pairs (n, n + M/2): ``a' = rhu(a + b, 1)``, ``b' = rhu(a - b, 1)``,
   with a the earlier sample.
2. Multiplication by +j, ``(re, im) -> (-im, re)``, of every sample with
   n1 = 1 and n2 = 1.
3. BF2II on the pairs (n, n + M/4) within each half, rounded as BF2I.
4. After stages 0 to 3 only, the twiddle multiplier. The sample at position n
   is multiplied by ``W = exp(+j 2 pi e / M)`` with ``e = n3 (n1 + 2 n2)``.
   The twiddle is quantized to 10 bits as ``Wr = round(511 cos)`` and
   ``Wi = round(511 sin)``, and the products are exact.

The first twiddle multiplier (after stage 0) places its product at twice the
stage-0 scale: ``y = sat(rhu(p, 8), 511)``. Its inputs are at most 127 in
magnitude, so ``|y| <= 127 sqrt(2) 511 / 256 = 359`` and the saturation never
acts. The later multipliers give ``y = sat(rhu(p, 9), 511)``. Every position
passes the multiplier, also where e = 0.

Stage 0 carries 8-bit I and Q. Its halved sums and differences of symmetric
values stay in [-127, 127], so the 512- and 256-sample delays of stage 0 hold
8 bits without loss. A value of -128 at the input would let a halved
difference reach +128, which is why every saturation in the design is
symmetric. From the first twiddle output on, I and Q are 10 bits wide and stay
in [-511, 511].

3.4 Shift, saturation and threshold
-----------------------------------

A row output is stored as ``I8 = sat(I10 << ROW_SHIFT, 127)`` and likewise Q8,
with ``ROW_SHIFT`` (0 to 7) taken from the row's own subframe tag. A hologram
bit is 1 where the real part (I10) of the column output is zero or more.

The column outputs are small, so rounding shapes the hologram. In the model's
run of the workload case (``tests/cases/workload.json``) at ``ROW_SHIFT`` 3 the
column outputs have a standard deviation of about 1.8 LSB, 22% of them are
exactly 0 and about 72% of the bits are 1. At ``ROW_SHIFT`` 5 the deviation is
6.2 LSB and 59% of the bits are 1, with 29% of the row outputs saturated. The
shift must therefore be chosen for each target's statistics.

4. Data Mapping
===============

4.1 Target stream
-----------------

Beat k (0 to 1,023) of row pair p (0 to 511) carries, for color c and sample
s, the amplitude of pixel (row 2p + s, column k) in ``tgt_in_amp[16c + 8s +: 8]``.
Lane l takes sample l of the color selected by ``COLOR``. The beat index in
the subframe is ``t = 1024 p + k``. At one lane the source sends one row per
1,024 beats in sample 0.

4.2 Field memory
----------------

Sixteen consecutive outputs of one row form one field word. Output position
``16 s + i`` of row r goes to slot i (bits ``[16i +: 16]``, Q8 above I8) of the
word at address ``{page, r[9:0], s[5:0]}``. Slot i of stripe s therefore holds
field column ``bitrev10(16 s + i)``.

4.3 Stripe buffer
-----------------

The stripe buffer holds two stripes in eight ``fakeram7_256x256`` macros,
arranged as two halves of four. Row r of a stripe lies in macro ``r[9:8]`` of
its half, at address ``r[7:0]``, as the field word read from memory.

4.4 Hologram
------------

Column slot i of stripe s is hologram column ``c = bitrev10(16 s + i)``. The
column transform's output position p holds row ``bitrev10(p)``. Word w of a
column holds rows 64w to 64w + 63 (bit b is row 64w + b) and leaves at address
``{c[9:0], w[3:0]}``.

5. Units
========

The units follow the data flow from the west pins to the east. Each lane has
its own phase randomizer, row pipeline and column pipeline.

================== ============================================================
Unit               Function
================== ============================================================
Target tap         3 register stages from the west pins through the die centre
                   to the east pins (fixed latency of 3 cycles, no reset);
                   beat counting, stream checks, subframe tags
Phase randomizer   xorshift per lane, phase table, amplitude product
Row pipeline       transform of section 3.3, memories of section 5.3
Shift and saturate section 3.4, per lane
Corner-turn writer one gather word per lane, queue of 8 words, field writes
Corner-turn reader stripe fetches into the stripe buffer, at most 64 requests
                   outstanding
Stripe buffer      8 macros, slot selection (8:1 per lane), macro selection
                   (8:1) into the column lanes' input registers
Column pipeline    the same transform, fed from the stripe buffer
Threshold          sign of the real part, 1,024-bit reorder register per lane,
                   hologram port
Register block     register file on ``cfg_clk``, handshake into ``clk``
================== ============================================================

5.1 Target tap and stream rules
-------------------------------

The tap registers the stream at the west pins, again at the die centre and at
the east pins, so ``tgt_out_*`` repeats ``tgt_in_*`` exactly 3 cycles later in
every instance, whatever the state of the engine. The engine reads the stream
at the first register.

The tap counts the beats of the subframe in progress. A beat is a cycle with
``tgt_in_valid`` high. The rules are these:

- A frame mark (``tgt_in_frame``) is accepted only on the beat right after the
  524,288th beat of a subframe with no gap, or after a gap of at least L cycles
  with no beat (L is given in section 5.4).
- Within a subframe the beats are contiguous, and ``tgt_in_row`` is high
  exactly on beats whose index is a multiple of 1,024.
- After ``rst_n`` the first frame mark needs no gap, because the reset leaves
  no sample in the pipelines, but none is accepted before the configuration
  has been received from the register block (section 7). The gap rule applies
  again from the first accepted frame mark.

A subframe that breaks a rule (a frame mark or a row mark in the wrong beat, a
missing row mark, a gap inside it) is discarded whole at the beat that breaks
the rule, and ``STATUS.STREAM`` is set. A frame mark without a row mark on the
same beat is not accepted. A subframe followed by more beats with no frame mark
is complete at its 524,288th beat and keeps its hologram, and the extra beats
set ``STATUS.STREAM``. A frame mark that is not accepted, and
every beat that belongs to no accepted subframe, is ignored, and such beats set
``STATUS.STREAM`` as well. A discarded subframe gets no column pass. Its words
already in the row pipeline are still written to the field memory, on its page,
which its successor reuses (section 6.1). The row block in progress at the
discard is written too, with undefined data.

At an accepted frame mark the tap takes ``COLOR``, ``ROW_SHIFT`` and ``SEED``
from the values last received from the register block, and gives the subframe
its page, its subframe id and its count F. The id holds the count of discarded
subframes mod 4 above the count of complete ones mod 4, so its lowest bit is the
page and two subframes in a row never share an id. The id of a subframe that is
not discarded returns four such subframes later, and the engine never holds
more than three of them, because the fetch of subframe n has ended, at the
latest by the guard of section 6.4, when subframe n + 2 writes its first word,
and its pass then ends within two stripes. The id of a discarded subframe
returns after four more discards, at least 4 L cycles later, when its last
word has left the writer. The generators step in every cycle and are reloaded at each accepted frame mark,
which gives the sequence of section 3.2 because the beats of a subframe are
contiguous.

5.2 Subframe tags
-----------------

Every block of 1,024 samples in the pipelines carries a tag. A stage that uses
a per-subframe setting takes it from the tag of the block in hand, so the tail
of subframe n, still in the row pipeline when subframe n+1 starts, keeps the
settings of subframe n. The row tag holds a valid bit, the subframe id, the
page, ``ROW_SHIFT`` and the row number. The column tag holds a valid bit, the
hologram column and a first-column mark.

The two row lanes take the same beats and run in step, so one set of block
marks and row tags, carried by lane 0 from the randomizer through the row
transform and the row shift, serves both. Lane 1's units are built without
marks and tag registers of their own and keep only the position counters
that drive their delays and twiddles. Two copies of one register would be
equal from reset on, which synthesis and the register comparison against
the RTL do not treat alike (``runs/rtl-1.rst``, ``runs/rtl-2.rst``).

5.3 Transform pipeline
----------------------

A block enters at position 0 and a new block starts every 1,024 samples.
Tags are carried with the block's first sample, not through the delay
memories. Each pipeline holds the delays below.

============================ ======== ======= ==============================
Delay                        Samples  Width   Held in
============================ ======== ======= ==============================
Stage 0, BF2I                512      16 bits ``fakeregfile_128x64``, 4 a word
Stage 0, BF2II               256      16 bits ``fakeregfile_64x64``, 4 a word
Stages 1 to 3                128 to 8 20 bits flip-flop words, 4 a word
Stages 3 and 4               4 to 1   20 bits flip-flop shift registers
============================ ======== ======= ==============================

The memory part of a memory delay is shortened by the latency of its gather,
read and scatter registers, so every delay is exact in enabled cycles. The
twiddle multipliers are pipelined so that no register stage holds more than
one 10 x 10 partial-product reduction.

A memory delay writes one word in phase 0 and reads one in phase 1 of every
four enabled cycles. The register file's ``wclk`` and ``rclk`` are each gated
by the write and read enable of the delay (``cgh_clock_gate``), so a clock
pin takes one edge in four enabled cycles and none in a stall. Read data is
captured in the cycle after its read and is not used later, so the macro's
output between reads does not matter. The gate is one kit ``ICGx8DC`` cell,
because a weaker cell drives the 25 fF clock pin beyond the clock slew limit.
Its test enable joins ``scan_en`` with every other clock gate, so in shift
mode both pins take every edge.

A flip-flop word delay of N samples moves most of its samples only once in
four enabled cycles. Its phase is bits [1:0] of the position of the butterfly
that writes it, which is 0 at the first sample of a block. The registers of
such a delay are listed below.

================== ======= ============================================
Register           Samples Written in enabled cycles of
================== ======= ============================================
Gather 0 to 2      1 each  phase 0, 1 and 2, the input sample
Words 0 to N/4-2   4 each  phase 3, the gathered group or the word before
Last word          3       phase 3, samples 1 to 3 of the word before
Output             1       every phase, the sample due in the next cycle
================== ======= ============================================

The output register takes sample p + 1 of the last word in phase p (p = 0 to
2), and sample 0 of the word before it in phase 3. The 4:1 selection therefore
lies before the register, and the delay output that feeds the butterfly adders
comes straight from a flip-flop. Each word delay holds N + 3 samples.

A word delay is exact in enabled cycles for every block that starts at
position 0, as long as the position advances by one in every enabled cycle. A
restart at a position whose low two bits are not 3 shifts the next N outputs
of the delay, so samples of the block cut short may come out wrong. Under the
stream rules these samples are idle data, because a row pipeline restarts away
from a position wrap only after a gap of at least L, and a column pipeline
restarts only at a block boundary, apart from its first restart after reset.
Such samples can reach the field memory only in the last row of a discarded
subframe (section 5.1).

The row pipelines run in every cycle. The column pipelines, the stripe buffer
reads and the threshold advance together under one enable, through their
clock gates, and stall as a whole (section 6.3).

5.4 Row pipeline latency L
--------------------------

L is 1,152 cycles. It bounds the time from a beat at the west pins to the
moment its last transform output has entered the writer's gather register,
which is 1,100 cycles at most in the RTL. A stream gap between subframes that
don't follow back to back must be at least L.

5.5 Corner-turn writer
----------------------

Each lane gathers 16 consecutive outputs of its row into one word. Both lanes
finish a word in the same cycle, every 16 cycles, and put it into a shared
queue of 8 words (lane 0 first). The queue drives ``ctw_*``. The chip may hold
``ctw_ready`` low for at most 32 consecutive cycles, and must then hold it high
for at least 8 cycles. A stall of S cycles needs at most ``S/8 + 2`` entries,
and under this rule the queue never holds more than 6. A word that finds the
queue full is dropped, and ``STATUS.CTW_DROP`` is set, because the stream
cannot be stalled. The writer counts a word as done when it is accepted or
dropped, so a drop never hangs the engine.

5.6 Corner-turn reader and stripe buffer
----------------------------------------

The reader fetches the stripes of each subframe in order, 0 to 63, each into
the stripe-buffer half that the column pass does not drain, rows 0 to 1,023 in
order. Stripe 0 of a subframe is fetched row by row, each row once its stripe-0
word is done at the writer, so it loads at the normal rate while the row pass
runs. A macro of a half is released as soon as the later lane has read its
rows of the last column pair of the stripe, so the next stripe's fill starts
512 cycles before the drain of the stripe ends. A fill write has priority over
a drain read of the same macro, and the column pipelines stall for that cycle.

The chip guarantees, while ``ctr_req_valid`` is high, at least one request
accepted in every 7 cycles, and a response within 400 cycles of acceptance.
The fill of stripe s + 1 then ends by ``7 x 1,024 + 400 = 7,568`` cycles after
it starts, and row r is needed ``8,704 + r`` cycles after the start, so no
stripe after the first is ever late.

5.7 Column pass
---------------

The column pass takes 8 column pairs a stripe. For pair p, lane l takes slot
2p + l and reads rows 0 to 1,023 in order. Lane 1 runs exactly 256 enabled
cycles behind lane 0, so the two lanes read different macros in every cycle and
their hologram words leave at different times. Lane l only takes slots of
parity l, so its slot selection is 8:1. At one lane the pipeline takes slots 0
to 15 of each stripe in order, one column every 1,024 cycles.

Word w of a column is complete at output position ``1008 + bitrev4(w)`` and
is overwritten from position ``1024 + bitrev4(w)`` of the next column. The
threshold copies the 1,024 bits at the end of the column and sends the 16
words during output positions 0 to 15 of the next block, in 16 consecutive
enabled cycles, at most one a cycle on the hologram port. Columns leave in the
order of the stripes and pairs, with their addresses on the port, and the last
column of a pass leaves during the block that follows it, idle or the first of
the next pass.

6. Scheduling and Hazards
=========================

6.1 Pages
---------

Row pass n writes page P(n). The first subframe after ``rst_n`` writes page
0. The page toggles only after a complete, valid subframe, so the successor of a discarded subframe reuses its page and never
overwrites the page that an older, good subframe is still reading. A stripe-0
fetch begun for a subframe that is then discarded is restarted for its
successor, and responses to requests made for it are not written.

6.2 Start of a column pass
--------------------------

The column pass of subframe n may start when its row pass has ended (every word
done at the writer) and its stripe 0 is fully loaded. A subframe is complete
once its last beat has been taken, and is valid if it is complete and not
discarded. Stripes 1 to 63 are
fetched only after the row pass has ended. The column control tracks at most
four subframes, and a subframe accepted while four are held gets no column
pass, which cannot happen with a stream that follows the rules. The column pipelines
decide only at a block boundary of lane 0, in this order:

1. If a pass is running, its next column starts, as soon as its rows are
   loaded (section 6.3).
2. If the next valid subframe's row pass has ended and its stripe 0 is
   loaded, its pass starts.
3. If there is a next valid subframe, the pipelines stall until its row pass
   has ended and its stripe 0 is loaded, which costs only the wait.
4. Otherwise, while the pipelines still hold samples of a pass, they run on
   with idle blocks of exactly 1,024 samples until flushed, and then stall.

Idle samples therefore enter only in whole blocks, and a column never starts
off the 1,024-sample block of the delay lines.

6.3 Stalls
----------

The column pipelines stall as a whole in any cycle in which lane 0 would read a
row that is not yet loaded, and in any cycle in which a fill write uses a macro
that either lane reads. With contiguous subframes the column pass has no slack
(524,288 cycles of work each 524,288 cycles), so every stall adds to the offset
D between the end of a row pass and the start of its column pass.

6.4 Page overwrite guard
------------------------

The row pass of subframe n+2 writes the page of subframe n again from its first
row pair. When the writer takes the first word of a subframe for page P while
the reader has not yet requested every row of page P for an older subframe, the
older subframe's column pass ends at once. Columns already read whole from
the stripe buffer finish their transform and leave on ``holo_*`` (interface
section 4). Every later column of that pass is not
output, its outstanding read responses are not written, and
``STATUS.COL_DISCARD`` is set. Requests of the cut pass that are already
queued, at most four, still go out. The reader fetches
stripe 63 during the drain of stripe 62, which ends ``8,192 + L - D`` cycles
before that first write, so the guard acts only after D has grown by about
8,000 cycles through late responses.

7. Resets
=========

Each reset clears only its own domain. A reset takes effect two cycles of its
clock after its pin falls, because the raw reset reaches only the
synchronizers, and ends two cycles after the pin rises. No port accepts a
transfer while the
logic behind it is in reset: ``ctw_valid``, ``ctr_req_valid`` and
``holo_valid`` are low, stream beats and read responses are ignored while
``rst_n`` is low, and ``cfg_ack`` stays low while ``cfg_rst_n`` is low. Both
clocks must run during either reset. ``cfg_clk`` may stop outside the resets
and the resend after ``rst_n``, and the core runs on the configuration that it
holds.

================== ================================ ==========================
Reset              Minimum length                   Reason
================== ================================ ==========================
``rst_n``          32 ``clk`` cycles and 4          two synchronizer stages, one
                   ``cfg_clk`` cycles               reset cycle, and the register
                                                    block's view of it through a
                                                    ``cfg_clk`` synchronizer
``cfg_rst_n``      4 ``cfg_clk`` cycles and 8       two synchronizer stages, and
                   ``clk`` cycles                   the core's view of it
================== ================================ ==========================

A reset of ``rst_n`` alone clears the tap, the pipelines' control, the writer,
the reader, the column control and the status bits, and forgets all
outstanding reads. The chip's field memory interface is reset with it and
returns no response to a request accepted before it. The stream feedthrough
goes on. When the reset ends, the register block resends the whole
configuration (``COLOR``, ``ROW_SHIFT``, ``SEED``), and the tap accepts no frame
mark before it has arrived. A frame mark that reaches the west pins 8 ``clk``
cycles plus 4 ``cfg_clk`` cycles or more after ``rst_n`` rises finds the
configuration in place, also when a register write was in flight at the
reset. ``cfg_ack`` is withheld until the resend is done,
so the configuration read back is always the one the core will use, apart
from a ``SEED_LO`` that waits for its ``SEED_HI``.

A reset of ``cfg_rst_n`` alone sets the registers to their defaults and
restarts both sides of the handshake. The core keeps running on its settings
and loads the defaults into its held copy as soon as it sees the reset, so it
takes them at the next frame mark. The status bits, which live in the core domain, survive it.

8. Floorplan
============

The outline is a rectangle 1.8 times as wide as tall, at 62% utilization
counted as standard cells plus macros over the core. With the estimate of about
16,000 um\ :sup:`2` of cells and the 24,404 um\ :sup:`2` of macros the core is
``40,404 / 0.62 = 65,168 um2``, about 343 x 190 um. The outline is fixed at RTL
freeze from the measured cell area.

The RTL is frozen at commit ``354bc72``, whose RTL last changed in
``c21dc17``. A later RTL change names its reason (a report line, a review
finding or a failing test) in its commit message and in the run record that
follows it. The outline is fixed with the freeze.

The measured area sets the frozen outline. Synthesis gives
17,499 um\ :sup:`2` of cells, and the scan swap adds 2,708 um\ :sup:`2`. With
a growth factor of 1.06 for the clock tree and repair up to routing, the
expected cell area is 21,419 um\ :sup:`2`, and with the macros the core is
``45,822 / 0.62 = 73,907 um2``, which gives a core of 750 rows (202.5 um) by
364.5 um. The die has a margin of 1.08 um on every side, and its width is
rounded up to a whole number of 1.728 um, the least common multiple of the
site width (0.054 um) and the M1 to M7 track pitches. A copy abutted on the
east then keeps the sites and tracks of the one to its west.

The frozen outline is given below. The sign-off holds the die area to
75,328 um\ :sup:`2` at most.

==================== ======================= ======================
Figure               Value                   Note
==================== ======================= ======================
Die                  368.064 x 204.660 um    213 x 1.728 um wide
Core                 365.904 x 202.500 um    origin at (1.08, 1.08)
Aspect of the die    1.798
Stream pins          M4, 0.384 um pitch      west and east at equal y
South and north pins M5, at least 0.288 um   six M5 tracks
Supply pins          M7 pairs, 10.224 um     VDD and VSS, full height
==================== ======================= ======================

The 16 macros are listed below.

====================== ===== ============== ======== ==================
Macro                  Count Size (um)      Access   Use
====================== ===== ============== ======== ==================
``fakeram7_256x256``   8     33.25 x 84.0   218 ps   stripe buffer
``fakeregfile_128x64`` 4     8.36 x 33.6    218 ps   512-sample delays
``fakeregfile_64x64``  4     8.36 x 28.0    218 ps   256-sample delays
====================== ===== ============== ======== ==================

All three have one typical-only Liberty view. Sign-off derates them by 10%, so
218 ps counts as 240 ps, and every figure that rests on them is an estimate.

The regions follow the data flow from west to east. The tap and the phase
randomizers sit at the west pins. The two row pipelines with their four
two-port macros fill the west 100 um, and the writer sits south-west near the
``ctw`` pins. The column pipelines with their four two-port macros, the
threshold and the ``holo`` pins take the next 75 um. The stripe buffer takes
the east 165 um, four macros wide (133 um) and two high (168 um), with the
reader at the south-east near the ``ctr`` pins. The macros form facing pairs,
one of each pair mirrored so that both pin edges face one vertical channel,
and each channel holds the slot selection for its four macros. The macro
selection sits between the two channels, beside the column pipelines' input
registers. The macros block M1 to M4 only, so the stream and the grid cross
them on M5 to M7. The register block and the clock entry are at south centre.

9. Clock, Power and Test
========================

The clock enters at south centre. The tree builder builds the whole tree from
the pin, so that gated and free branches are balanced, with the macros' clock
pins on the register tree. Insertion must stay within 380 ps at SS, skew within
60 ps, and the skew between the west and east stream registers within 20 ps.

A macro clock pin loads as much as 50 flip-flops. Each 256x256 macro pin is
driven by a copy of the nearest leaf buffer, fed from the net one level above
that leaf, because every macro input needs 50 ps of hold. A two-port macro
pin is driven by its own clock gate in the same place, so the gate stands in
for the copy and adds no stage to the macro's clock.

Signals route on M1 to M7. The grid runs up to M7, with its pins on M7 for the
chip's M8 and M9 grid. Static drop is shared as 1% for ``cgh`` and 2% for
``cgh_pair``, with 3.0 mW for each 256x256 macro and 1.0 mW for each two-port
macro.

9.1 Power Grid
--------------

The engine takes 172.4 mW at the workload (run 40), against 224.2 mW before
the register-file clocks were gated (run 29) and 263.8 mW before the word
delay lines (run 10). That is 246 mA on each rail at 0.7 V, and the engine's
share of the drop is 1%, or 7.0 mV from the M7 pins to any supply pin. The
sign-off's drop adds the figures above to each macro's Liberty power at the
workload (2.1 mW for a two-port macro of a row pipeline, 4.0 mW for a
256x256), so it counts 3.1 and 7.0 mW, against 1.0 and 3.0 mW by the figures
alone. The grid was sized for release 1.0's currents, with 7.9 mW of Liberty
power at each two-port macro and 136 mW and 194 mA for the standard cells,
so it meets the share by either count, and releases 1.1 and 1.2 keep it as
it was.

==================== ============ ============= ================================
Load                 Power (mW)   Current (mA)  Supply pins
==================== ============ ============= ================================
Two-port macro       3.1          4.4           M4 rails, 0.096 um, 1.536 um
                                                pitch a net, 8.26 um long
256x256 macro        7.0          10.1          M4 rails across 33.25 um
Standard cells       95           136           M1 rails, 0.018 um
==================== ============ ============= ================================

The drop analysis takes a macro's current at its centre on every supply rail,
and an M4 rail has 5.1 Ohm a micron, so the vias must sit at the centre. A
64x64 macro has 18 rails of each net, so each carries 0.25 mA (0.71 mA at
release 1.0's 12.8 mA). Over each
two-port macro the grid therefore lays one pair of 0.504 um M5 straps 0.096 um
apart at the centre, which takes every rail in a ten-cut via (1.2 Ohm), and a
0.416 um M6 strap over every rail pair, which lifts the current through another
ten-cut via (1.2 Ohm) and a six-cut via (1.4 Ohm) to an M7 pair right above.
With the rail from the centre to the strap (up to 2.8 Ohm), each rail is about
4 to 6 Ohm, and 18 rails in parallel give 1.0 to 1.5 mV at 4.4 mA, or 3 to
4.5 mV at release 1.0's 12.8 mA.

The M7 pairs (0.544 um, VSS then VDD) repeat at 10.224 um, the distance
between the two columns of two-port macros (92.016 um) over nine, so that one
pair stands over the centre of each column. The die is 36 pitches wide, so the
pattern runs on across abutted copies. Over the standard cells the M5 straps
(0.12 um at 5.4 um) and M6 straps (0.288 um at 5.4 um) stay as they were. At
the cells' average density of 3.8 uA/um2 a path from a cell to M7 drops about
3 mV (rails 0.3, the M2 to M5 stack 0.7, M5 0.4, the M5 to M6 via 0.9, M6 0.5
and the M6 to M7 via 0.4), and about twice that under clock buffers. Rails
that run on past their last strap beside a macro halo get a short strap at
their end, because they ran to 8 mV there. The 256x256 macros keep the M5
straps that cross their rails, about 2 mV.

The sign-off's drop on run 12's layout (run 13) was 0.73% on VDD and 0.72%
on VSS, 5.1 mV at a clock buffer on each, with 3.2 and 4.5 mV at the worst
two-port macro and 2.0 mV at the 256x256 macros. On run 16's layout (run
17) it is 0.77% on VDD and 0.75% on VSS, 5.4 and 5.3 mV at clock buffers.
With the word delay lines (run 29) it is 0.61% on VDD and 0.66% on VSS, 4.3
mV at a twiddle register and 4.6 mV at a clock buffer. With the gated
register-file clocks (run 32) it is 0.66% on VDD and 0.67% on VSS, 4.6 and
4.7 mV at clock buffers, on release 1.2's layout (run 37) 0.75% on VDD and
0.71% on VSS, 5.3 and 5.0 mV at clock buffers, and on release 1.3's layout
(run 40) 0.68% on each rail, 4.7 mV at clock buffers.

Full scan replaces every flip-flop. Sixteen chains serve ``clk`` and one serves
``cfg_clk``. Clock gates are ASAP7 ICG cells with their test enable on
``scan_en``. SLVT cells are at most 25% of all cells, and the twiddle
multipliers and the stripe read path are the first to use them.

10. Timing Budgets
==================

The stripe read path is the hardest. From the macro clock, 240 ps of derated
access, the 8:1 slot selection, at most 80 um of wire, the 8:1 macro selection
and the setup of the lane register must fit ``689.6 - 20`` ps less 5% OCV,
which leaves about 350 ps for selection and wire.

The tap's two half-width segments are about 170 um each, and a register sits at
every stream pin. Across the abutted joint one copy's output path and the next
copy's input path share one cycle. The SDC therefore holds ``tgt_out_*`` to an
output delay of 450 ps, stricter than the 240 ps budget, and keeps the 240 ps
input budget of ``tgt_in_*``. Hold across the joint at FF rests on the 20 ps
skew between the stream registers.

11. Joint Level
===============

The joint level ``cgh_pair`` places copy 1 abutted to the east edge of copy 0,
both unmirrored, so the stream pins of copy 0's east edge meet those of copy
1's west edge pin to pin. Each stream net across the joint is a single
segment over its two pins. A margin ring and a south strip hold a buffer for
every port of the pair, and the outputs' buffers stand at the copies' pins.
Each margin is a whole number of the abutment grid across and of the M4 and
M6 track pitches up, so that both copies keep their tracks.

The outline of the joint level is given below.

================ ================== =========================================
Part             Size (um)          Holds
================ ================== =========================================
West margin      10.368             buffers of ``tgt_in_*``, M9 straps
East margin      10.368             buffers of ``tgt_out_*``, M9 straps
North margin     10.260             buffers of ``c0_holo_*`` and ``c1_holo_*``
South strip      17.280             buffers of the south ports, clock branches
Die              756.864 x 232.200  two copies of 368.064 x 204.660
================ ================== =========================================

Each pair port stands on the die edge in line with the copy pin that it
feeds, on the same layer. The clock ports sit midway between the two copies'
clock pins. Each drives a root buffer, and the root drives one branch to each
copy through a repeater halfway and a last buffer below the copy's pin, so the
two branches are mirror images.

The chip's grid is drawn at the joint level. M8 straps (1.6 um wide, VSS and
VDD 1.0 um apart, a pair every 5.4 um) cross each copy's M7 supply pins, and
72 M9 straps of each net (1.6 um wide) over the whole die are the pair's
supply pins. The M9 straps also reach the rails of the margin rows. M8 and M9
are given the resistance of the extraction rules (8.4 and 8.9 mOhm a square)
in the layout's own analysis, while the sign-off's drop takes the kit's 0.4
Ohm a square.

The drop analysis takes each copy's current (263.8 mW, 377 mA a rail, in
release 1.0) at its centre line, on every M7 pin, so the M7 pin from that line
to the nearest M8 strap of its net carries a pin's whole share (about 11 mA at
0.74 Ohm a micron). With M8 pairs at 10.8 um, 3.4 um from the line, this gave
24.2 mV (3.45%) on VSS. One M8 pair now straddles the centre line, 1.3 um each
side, the pairs repeat at 5.4 um so that each M7 pin has twice the vias, and
twice the M9 straps shorten the M8 runs to them.

The pair has no registers of its own, and the engines' Liberty models hide
theirs, so its ports are timed against virtual clocks ``clk`` and ``cfg_clk``
that arrive with the engines' registers: the branch to a copy's clock pin plus
the engine's mean insertion from its clock pin. This is the reading of the
pair's port budgets that the plan intends: each budget is the time outside
the pair, counted from the clock edge at the registers that the port
reaches. The layout measures both parts at each corner and writes them for
the constraints; run 30 gave the arrivals below (393.4 ps for ``clk`` at SS
in run 18, on release 1.0's engine).

====== ============ ============ ============ ============
Corner ``clk`` (ps) branch (ps)  ``cfg_clk``  branch (ps)
                                 (ps)
====== ============ ============ ============ ============
SS     364.5        109.5        196.8        113.5
TT     278.7        84.1         150.6        87.5
FF     230.7        69.6         124.8        72.8
====== ============ ============ ============ ============

The pair's own trees are the clocks ``clk_pair`` and ``cfg_clk_pair`` on the
ports ``clk`` and ``cfg_clk``.

