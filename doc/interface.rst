.. ----------------------------------------------------------------------------
.. interface.rst : ports, protocols and registers of the engine
.. ----------------------------------------------------------------------------

==============================
Sousel-CGH Interface Datasheet
==============================

1. Ports
========

The engine ``cgh`` has the ports below. Widths are given at ``LANES = 2`` and
are the same at one lane. Every input is sampled and every output driven on the
rising edge of the clock named.

===================== ===== ===== =========== ====== ==========================
Port                  Dir   Width Clock       Edge   Budget (func)
===================== ===== ===== =========== ====== ==========================
``clk``               in    1                 south  core clock, 689.6 ps
``cfg_clk``           in    1                 south  register clock, 5 ns
``rst_n``             in    1     async       south  active low
``cfg_rst_n``         in    1     async       south  active low
``tgt_in_valid``      in    1     ``clk``     west   240 ps
``tgt_in_frame``      in    1     ``clk``     west   240 ps
``tgt_in_row``        in    1     ``clk``     west   240 ps
``tgt_in_amp``        in    48    ``clk``     west   240 ps
``tgt_out_valid``     out   1     ``clk``     east   240 ps (450 ps in the SDC)
``tgt_out_frame``     out   1     ``clk``     east   as above
``tgt_out_row``       out   1     ``clk``     east   as above
``tgt_out_amp``       out   48    ``clk``     east   as above
``ctw_valid``         out   1     ``clk``     south  345 ps
``ctw_ready``         in    1     ``clk``     south  345 ps
``ctw_addr``          out   17    ``clk``     south  345 ps
``ctw_data``          out   256   ``clk``     south  345 ps
``ctr_req_valid``     out   1     ``clk``     south  345 ps
``ctr_req_ready``     in    1     ``clk``     south  345 ps
``ctr_req_addr``      out   17    ``clk``     south  345 ps
``ctr_rsp_valid``     in    1     ``clk``     south  345 ps
``ctr_rsp_data``      in    256   ``clk``     south  345 ps
``holo_valid``        out   1     ``clk``     north  310 ps
``holo_frame``        out   1     ``clk``     north  310 ps
``holo_addr``         out   14    ``clk``     north  310 ps
``holo_data``         out   64    ``clk``     north  310 ps
``cfg_req``           in    1     ``cfg_clk`` south  2.5 ns
``cfg_we``            in    1     ``cfg_clk`` south  2.5 ns
``cfg_addr``          in    8     ``cfg_clk`` south  2.5 ns
``cfg_wdata``         in    32    ``cfg_clk`` south  2.5 ns
``cfg_ack``           out   1     ``cfg_clk`` south  2.5 ns
``cfg_rdata``         out   32    ``cfg_clk`` south  2.5 ns
``scan_en``           in    1                 south  0 in ``func``
``scan_in``           in    17                south  ``shift`` only
``scan_out``          out   17                south  ``shift`` only
===================== ===== ===== =========== ====== ==========================

The target pins ``tgt_in_*`` and ``tgt_out_*`` sit at identical layers, tracks
and offsets on the west and east edges, so abutted copies connect pin to pin.
Scan chains 0 to 15 are clocked by ``clk`` and chain 16 by ``cfg_clk``. In the
RTL ``scan_out`` is tied low, and the chains are stitched after placement.

2. Target Stream
================

The stream has no backpressure. A beat is a cycle with ``tgt_in_valid`` high,
and its fields are meaningful only then. The stream carries row pairs: beat k
of row pair p holds, for color c and sample s, the amplitude of pixel
(row 2p + s, column k) in ``tgt_in_amp[16c + 8s +: 8]``, unsigned.

The source must follow these rules for a subframe to be used.

- ``tgt_in_frame`` marks the first beat of a subframe, and ``tgt_in_row`` the
  first beat of each row pair (so ``tgt_in_frame`` beats also carry
  ``tgt_in_row``).
- A subframe is 524,288 contiguous beats (1,048,576 at one lane, one row per
  1,024 beats in sample 0).
- Between subframes the gap is either zero or at least L = 1,152 cycles.

Every beat, valid or not, leaves on ``tgt_out_*`` exactly 3 cycles after it
arrived, in every state of the engine, resets included. A subframe that breaks
a rule is discarded whole and sets ``STATUS.STREAM``. The engine then waits for
a frame mark after a gap of at least L. After ``rst_n`` the first frame mark is
taken without a gap, as section 5.3 gives.

3. Field Memory
===============

3.1 Write port
--------------

A word is transferred in a cycle with ``ctw_valid`` and ``ctw_ready`` both high.
``ctw_valid``, ``ctw_addr`` and ``ctw_data`` hold until the transfer. The
address is ``{page, row[9:0], stripe[5:0]}``, and slot i of the data (bits
``[16i +: 16]``) holds ``{Q8, I8}`` of row output position ``16 stripe + i``.

The chip may hold ``ctw_ready`` low for at most 32 consecutive cycles, and must
then hold it high for at least 8 consecutive cycles. Under this rule no word is
lost. Beyond it a word can be dropped, which sets ``STATUS.CTW_DROP``. The
subframe still gets its column pass (with the stale word), and the engine never
waits for a dropped word. A word at an address not written since power-up can
hold -128, and the hologram column of a stored -128 is not defined.

3.2 Read port
-------------

A read request is transferred in a cycle with ``ctr_req_valid`` and
``ctr_req_ready`` both high. ``ctr_req_valid`` and ``ctr_req_addr`` hold until
the transfer. The chip returns one response for each request, in
request order, on ``ctr_rsp_valid`` with ``ctr_rsp_data``, with no
backpressure. A read requested after a write to the same address was
transferred returns the written data. A read whose request is transferred in
the same cycle as a write to its address, or earlier, returns the old data.

While ``ctr_req_valid`` is high the chip must accept at least one request in
every 7 consecutive cycles, and must return each response within 400 cycles of
its request. At this rate no stripe after the first is ever late (spec
section 5.6). A slower memory stalls the
column pipelines, and a much slower one ends column passes early
(``STATUS.COL_DISCARD``). The engine holds at most 64 requests outstanding. A
response with no request outstanding is ignored and sets ``STATUS.RSP_ERR``.

The chip's field memory interface is reset by ``rst_n`` together with the
engine, and returns no response to a request accepted before the reset.

4. Hologram Output
==================

A word leaves in each cycle with ``holo_valid`` high. There is no backpressure.
``holo_addr`` is ``{column[9:0], word[3:0]}``, and bit b of ``holo_data`` is the
hologram bit of row 64 word + b in that column (1 where the real part is zero
or more). ``holo_frame`` is high with the first word of each subframe's
hologram (column ``bitrev10(0) = 0``, word 0). The 16 words of a column leave
in 16 consecutive cycles (with gaps only where the column pipelines stall for a
memory slower than its contract), in the word order 0, 8, 4, 12, 2, 10, 6, 14, 1, 9,
5, 13, 3, 11, 7, 15 (``bitrev4`` of the cycle). Two columns of one pair leave
256 cycles apart and the pairs 1,024 cycles apart (at one lane the columns of a
stripe leave in slot order, one every 1,024 cycles), and the pairs and stripes
leave in order, so a subframe's 16,384 words take about 524,288 cycles. A stall
of the column pipelines, the one before the next pass included (spec section
6.2), delays every word that has not yet left by its length. A subframe whose
column pass ends early leaves fewer words, and one that was discarded leaves
none.

A pass that the page overwrite guard ends (``STATUS.COL_DISCARD``) still
delivers the columns that the column pipelines have already read whole from
the stripe buffer. These are the last two columns read whole, and the column
before them if its words have not all left yet, so 32 to 48 words of the cut
subframe leave after the guard acts (16 to 32 at one lane: the last column
read whole, and the one before it if its words have not all left). They leave whole, correct and in their
normal order. The column that each lane is reading and every later column of
the pass never leave. The guard acts when the engine takes the first field
word of the subframe that reuses the page into its write queue. That is at the
latest one cycle after the word is first offered on ``ctw_*``, and earlier when
the word waits in the queue.

5. Register Port
================

5.1 Protocol
------------

A transfer starts when ``cfg_req`` is high. ``cfg_req``, ``cfg_we``,
``cfg_addr`` and ``cfg_wdata`` hold until ``cfg_ack``. The engine ends the transfer by raising ``cfg_ack`` for exactly one
``cfg_clk`` cycle, with ``cfg_rdata`` valid in that cycle for a read (0 for a
write). The next transfer starts in the cycle after ``cfg_ack`` if ``cfg_req``
is still high. The engine takes a transfer at the end of the ``cfg_clk`` cycle
in which it starts, or, while ``cfg_ack`` is withheld, once the withholding
ends. A read is acknowledged within 4 ``cfg_clk`` cycles. A write to a register
that the core uses is acknowledged once the core holds the new value, within 4
``cfg_clk`` cycles plus 8 ``clk`` cycles. Both bounds are counted from the
``cfg_clk`` edge that takes the transfer to the edge that samples ``cfg_ack``.

``cfg_ack`` is withheld during ``cfg_rst_n``, and from the fall of ``rst_n``
until the configuration has been resent after it rises. The register block
sees ``rst_n`` through two ``clk`` and two ``cfg_clk`` stages, so a transfer
taken just before the fall can still end, but no ``cfg_clk`` edge later than 2
``clk`` cycles plus 3 ``cfg_clk`` cycles after the fall samples ``cfg_ack``
high. A transfer held on the port during ``rst_n``, or started in the first
``cfg_clk`` cycle after it rises, waits for the resend and then completes as at
any other time. A read returns the register, which ``rst_n`` does not change,
and a write is acknowledged once the core holds the new value.

5.2 Registers
-------------

The register map is given below. Addresses are byte addresses. Bits outside
a register's field read 0 and ignore writes. Unlisted addresses read 0 and
ignore writes, and are acknowledged.

======== ============= ====== ================== =================================
Address  Name          Access Reset              Function
======== ============= ====== ================== =================================
0x00     ``ID``        RO     ``0x43474801``     block identifier
0x04     ``COLOR``     RW     0                  [1:0] color taken from the stream
0x08     ``ROW_SHIFT`` RW     3                  [2:0] left shift of row outputs
0x0C     ``SEED_LO``   RW     ``0x89ABCDEF``     SEED[31:0], held until SEED_HI
0x10     ``SEED_HI``   RW     ``0x01234567``     SEED[63:32], commits the pair
0x14     ``STATUS``    RO/W1C 0                  sticky error bits, below
======== ============= ====== ================== =================================

``COLOR`` values 0, 1 and 2 select the color of the same number. The value 3 is
stored and read back, and selects color 2.

``SEED`` takes effect as a pair. A write of ``SEED_LO`` alone changes nothing in
the core. A write of ``SEED_HI`` sends ``{SEED_HI, SEED_LO}`` to the core at
once, so a frame mark never sees half a seed.

The status bits are listed below. Each is set by its event in the core, stays
set until cleared by writing 1 to it, and is cleared by ``rst_n``.

==== ================= ==========================================================
Bit  Name              Set when
==== ================= ==========================================================
0    ``STREAM``        a subframe is discarded, or a beat belongs to no subframe
1    ``CTW_DROP``      a field word is dropped because the write queue is full
2    ``COL_DISCARD``   a column pass ends early at the page overwrite guard
3    ``RSP_ERR``       a read response arrives with no request outstanding
==== ================= ==========================================================

5.3 Ordering
------------

The core takes ``COLOR``, ``ROW_SHIFT`` and ``SEED`` at each accepted frame mark,
from the last values that it holds. The outcomes where requests meet are these:

- A write acknowledged before a frame-mark beat reaches the west pins applies to
  that subframe. A write whose request starts after the frame-mark beat applies
  to the next one. Between the two the order is free: the write applies to one
  of the two subframes, whole.
- Writes take effect in the order of their acknowledges. A read returns the
  value of the last acknowledged write to its register.
- An error event sets its bit at the second rising ``clk`` edge after the
  engine samples its cause. The cause of ``STREAM`` is the cycle on
  ``tgt_in_*`` that breaks a rule or carries a stray beat, and that of
  ``RSP_ERR`` the cycle with the stray ``ctr_rsp_valid``. ``CTW_DROP`` and
  ``COL_DISCARD`` have their causes inside the engine.
- A ``STATUS`` write clears the written bits at the third rising ``clk`` edge
  after the ``cfg_clk`` edge that takes it, before it is acknowledged. An event
  whose cause is sampled at the first rising ``clk`` edge after that
  ``cfg_clk`` edge meets the clear in the same cycle and sets its bit again.
  Later events set it as well and earlier ones are cleared, so no event
  sampled after the write was taken is lost. Where the two edges fall within
  the setup window of the synchronizer, the clear can act one ``clk`` cycle
  later. A ``STATUS`` read issued after the acknowledge of a clear returns the
  cleared bits as 0 unless an event set them again.
- A ``STATUS`` read returns the bits as they stood at the second ``cfg_clk``
  edge before the one that takes it. It therefore shows every event whose
  cause was sampled more than 2 ``clk`` cycles plus 2 ``cfg_clk`` cycles
  before that edge, and no later one. With ``clk`` at least twice as fast as
  ``cfg_clk`` the bits are at most 4 ``cfg_clk`` cycles old. A read taken at
  the fourth ``cfg_clk`` edge after the cause, or later, shows the event, one
  taken at the third shows it if the first came more than 2 ``clk`` cycles
  after the cause, and one taken earlier does not.
- After ``rst_n`` the configuration is resent before any frame mark is
  accepted, so the core never runs on values other than those read back,
  apart from a ``SEED_LO`` that waits for its ``SEED_HI``. The first frame
  mark that reaches the west pins 8 ``clk`` cycles plus 4 ``cfg_clk`` cycles
  or more after ``rst_n`` rises is accepted if it follows the stream rules,
  whatever the gap before it, so an engine reset alone takes the next
  subframe of a stream that runs back to back.
