.. ----------------------------------------------------------------------------
.. pair-1.rst : first layout of the joint level
.. ----------------------------------------------------------------------------

========================================
Run 8: First Layout of the Joint Level
========================================

1. Floorplan
============

The joint level ``cgh_pair`` was laid out from the views of run 7. The two
copies stand abutted and unmirrored at (10.368, 17.280) and (378.432,
17.280) in a die of 756.864 x 232.200 um, and rows exist only in the margins
(spec section 11). Every pair port sits on the die edge in line with the copy
pin that it feeds. A buffer stands at each of the 1,585 switching ports, the
inputs' at the port and the outputs' at the copy's pin. Each clock has a root
buffer at its port, midway between the copies' clock pins, and a mirrored
branch to each copy (a repeater halfway, a last buffer below the pin).

2. What Failed on the Way
=========================

The first route left 3,036 shorts and 89 other markers. The shorts were the
rails of the margin rows, which ran 1 nm into the copies' obstruction at
their west and east ends and along their south and north edges; a row of
halo above and below the copies and rows stopped 0.216 um from every edge
removed them. The 89 markers were all at the copies' south edge, where the
pins stood two tracks apart and each needed an M4 via to be reached; the
engine's pins now stand six tracks apart (run 7), and the route has none.

Buffering the ports before the clocks were declared put a buffer on the
``clk`` trunk, and the first timing run (sign-off's timing group, on the
models) missed an output budget by 19.4 ps:

::

    fail output_setup/func/SS: -0.019446 ns (at least 0), u_copy0/ctw_data[1]
         to c0_ctw_data[1]; 34 of 861 endpoints miss
      0.0802 ^ input639/Y (BUFx4_ASAP7_75t_L)           on the clock trunk
      0.6840 ^ u_copy0/ctw_data[1] (cgh)                19.1 fF of wire and buffer
      0.7731   data arrival time
      0.7537   data required time

The clocks are now declared before the port buffers, and each output's buffer
stands at the copy's pin, so that the copy drives one short wire. The same
check then passed with +14.7 ps of setup and +22.9 ps of hold.

3. Result
=========

================================ ===================================
Figure                           Run 8
================================ ===================================
Cells                            1,607 buffers, 2 engines
Fillers                          816,242
Overflow, markers, unrouted      0, 0, 0
Stream nets joined by abutment   51, each one wire over its two pins
Clock branch at SS (mean)        110.1 ps ``clk``, 110.8 ps ``cfg_clk``
Chip clock arrival at SS         363.5 ps (branch and engine mean)
================================ ===================================

Flat timing of the two routed engines inside the pair (``make check-flat``)
met setup and hold at SS and FF, with +264.8 ps of setup across the joint at
SS, +78.9 ps of hold across it at FF, and 19.5 ps of skew between copy 0's
east and copy 1's west stream registers at SS.

The branch of 110 ps comes on top of the engine's own mean arrival of 253 ps.
No limit binds the pair's insertion, but a shorter branch (fewer, larger
buffers on M7) would leave the chip more room.
