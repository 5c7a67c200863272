.. ----------------------------------------------------------------------------
.. rtl-6.rst : subframe ids after discarded subframes
.. ----------------------------------------------------------------------------

===============================================
Run 39: Subframe Ids After Discarded Subframes
===============================================

1. Fault
========

Release 1.2's page overwrite guard did not act when two discarded subframes
came between a complete subframe and the one that overwrote its page. The
case was seen at the ports with a read memory far slower than its contract
(one request taken in 24 cycles, answered 100 to 300 cycles later), which
runs column passes at about a third of their rate:

============ === ============================================ ======
Subframe     F   Stream                                       Page
============ === ============================================ ======
A            0   complete                                     0
B            1   a second frame mark at beat 74, discarded    1
C            2   a missing beat at beat 1,050, discarded      1
D            3   complete                                     1
E            4   complete                                     0
============ === ============================================ ======

When E's first field word was transferred, A's pass was at stripe 22 with
about 23,100 of its 65,536 read requests made. A's requests went on, from
stripe 23 on they read rows that E had rewritten, the whole of A's hologram
left, and ``STATUS.COL_DISCARD`` stayed 0. With one discarded subframe in
place of two, the guard acted as specified.

The column control, the reader and the writer told subframes apart by a
2-bit id, F mod 4. B and C leave the subframe list when they are discarded,
but they use up ids, so E took id 0 while A, also id 0, was still listed.
The guard ignores a first word whose id is that of the reader's own
subframe, so it took E's word for A's. The same id keys the done, ended and
discard events, the abort, and the ownership of stripe-buffer halves and
macros, where two held subframes with one id could meet as well.

2. Change
=========

The tap gives each subframe a 4-bit id, the count of discarded subframes mod
4 above the count of complete subframes mod 4 (``rtl/cgh_tap.sv``). The low
bit of the complete count is the page, as before. Two subframes in a row
always differ, because one of the two counts moves at every end of a
subframe. A subframe that is not discarded gets its id back only four such
subframes later, and at most three are held, because the fetch of subframe n
has ended, at the latest by the guard, when subframe n + 2 writes its first
word. A discarded subframe's id returns after four more discards, at least
4 L cycles later, when its words have left the writer. A 3-bit id with one
bit of discard parity would not be enough, because the writer reports the end of a
discarded subframe when the next subframe's first word reaches it, which can
be later than the frame mark of the subframe after that, and that subframe
would then have the discarded one's id.

Every id in the column control, the writer, the reader and the corner turn
widens from 2 to 4 bits, the row tag from 17 to 19 bits and the write
queue's entry from 275 to 277 bits. Spec sections 5.1 and 5.2 state the id.

3. Tests
========

The testbench run ``page_guard`` sends the case above and checks the pages
of the five row passes, ``STATUS.STREAM`` after each discard, at most four
read requests of page 0 and 32 to 48 words of A after E's first field word,
``STATUS.COL_DISCARD``, A's hologram up to its cut against the model, and
the holograms of D and E whole. On the RTL of ``88f68bd`` (release 1.2) it
fails, here with ``+max_errors=12``:

::

    BENCH FAIL cycle 1058018: 5 read requests of page 0 after the first field
                              word of E, at most 4
    BENCH FAIL cycle 1058042: STATUS 00000000 after the first field word of
                              E, expected 00000004 in bits 0000000f
    BENCH FAIL cycle 1061878: 50 words of A already after the first field
                              word of E, expected 32 to 48
    BENCH FAIL cycle 1069812: hologram page_guard.0 cut by the guard word 5888
                              addr 03a0 is bffccd7d53bbb37b, expected
                              bff8cd7c523ba37b

On the RTL of ``a084ca5`` it passes in 2,114,254 cycles: four requests of
page 0 follow E's first word, ``COL_DISCARD`` is set, 32 words of A leave
after it (5,632 in all), and D and E equal the model. The other ten runs of
the testbench and the joint level's four runs pass on the new RTL, and the
tap and corner-turn unit benches pass with the new widths and, in the tap's
model, the new id.

4. Layout
=========

Run 39 is a trial build of ``a084ca5``, synthesis to fill at 8 threads in 4
minutes, with ``signoff run --only slack,electrical`` on it. The figures are
given below against release 1.2's build (run 36).

====================================== ============== ==============
Figure                                 Run 36         Run 39
====================================== ============== ==============
Synthesized cells                      110,352        110,523
Routed cells                           133,641        132,860
Hold buffers                           14,340         13,363
Flow setup at SS (ps)                  +47.1          +14.4
Flow hold at FF (ps)                   +6.2           +5.6
Clock insertion at SS (ps)             336.1          316.5
Clock skew at SS (ps)                  58.9           38.1
Stream register skew at SS (ps)        9.5            10.1
====================================== ============== ==============

The sign-off's timing on its own extraction gave setup +19.7 ps at SS and
hold +3.4 ps at FF, and its ``slack`` (36 items) and ``electrical`` checks
passed.

The flow's worst setup paths are now in the row twiddle multipliers of
stage 3, where the capture flop's clock arrives about 40 ps before the
launch flop's. The units that carry the id have their worst flow paths at
+39.5 ps (writer), +59.9 ps (reader) and +61.5 ps (column control).
The release run on this layout is recorded in ``signoff-15.rst``.

5. Not Checked
==============

- ``page_guard`` takes one seed and one read spacing, and the case in which
  48 words of the cut pass leave, three columns in the pipelines, is not
  reached (the mend leaves 32).
- The one-lane engine was run only in the corner-turn unit bench.
