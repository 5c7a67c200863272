.. ----------------------------------------------------------------------------
.. integration.rst : hand-off views and rules for chip integration
.. ----------------------------------------------------------------------------

=========================
Sousel-CGH Integration
=========================

1. Hand-off Views
=================

The engine ``cgh`` is handed off as a hard macro. Every view is built from
the repository by ``make handoff``, which runs the flow up to the filled
layout, writes the views and collects them with the constraints in
``build/cgh/handoff/``. The views are listed below.

=================== ============================ ==============================
View                File                         Made by
=================== ============================ ==============================
Layout              ``cgh.gds``                  the filled DEF, streamed with
                                                 the kit's cell layouts
Abstract            ``cgh.lef``                  the routed layout, every
                                                 routing layer blocked over the
                                                 die but at the pins
Timing, SS          ``cgh_ss.lib``               routed layout and its
                                                 extraction, one corner a
                                                 session
Timing, TT          ``cgh_tt.lib``               as above
Timing, FF          ``cgh_ff.lib``               as above
Netlist             ``cgh.v``                    the filled layout, without
                                                 taps and fillers
Parasitics          ``cgh.spef``                 the flow's extraction of the
                                                 routed wires
Constraints         ``cgh_func.sdc``,            the project's constraints by
                    ``cgh_shift.sdc``,           mode
                    ``cgh_common.sdc``
Clock arrival       ``cgh_CORNER.arrival.tcl``   the mean arrival at the
                                                 registers, per corner
Pin report          ``pin_report.rst``           the LEF and the final DEF
=================== ============================ ==============================

Each Liberty model is written in a session that holds only its own corner,
from constraints without a driving cell, so that no arc counts a driver and
the fast model holds the fast clock-to-output times. The models' setup and
hold checks already hold the 5% and 10% derates of the constraints, while
their delay arcs do not, so a level above derates the model's cell delays by
5% as it does its own cells. ``make check-liberty`` times the routed engine
flat and its model under the same constraints at each corner, and the two
agree port by port within 0.7 ps, against the 10 ps allowed (run 7).

2. Placement and Abutment
=========================

The die is 368.064 x 204.660 um. Its width is a whole number of 1.728 um, so
an instance abutted on the east of another keeps the sites and the M1 to M7
tracks of the first when the first stands on that grid. Instances are placed
unmirrored. The 51 stream pins of the west edge and their twins on the east
edge are on M4 at equal y, so that the stream of one instance meets the next
pin to pin with no wire. ``make check-pins`` compares every pair in the LEF
and against the final DEF.

The target stream takes exactly three cycles through each instance, from its
west pins to its east pins, and the feedthrough registers carry no reset, so
a reset of one instance never interrupts the stream to its neighbours.

3. Clocks
=========

``clk`` and ``cfg_clk`` enter on the south edge. The engine's own tree brings
``clk`` to its registers with a mean arrival, measured from the clock pin on
the extracted layout, as given below. The chip balances its registers that
talk to the engine against this arrival, and every port budget counts from
it.

====== ================== ===================== =====================
Corner ``clk`` mean (ps)  ``cfg_clk`` mean (ps) ``clk`` insertion (ps)
====== ================== ===================== =====================
SS     253.4              82.7                  317.2 (limit 380)
TT     194.4              62.8                  --
FF     161.8              51.9                  197.3
====== ================== ===================== =====================

The Liberty models hold the insertion as clock tree path arcs of the clock
pins. The skew of ``clk`` is 36.3 ps at SS, and the skew between the west and
east stream registers 16.4 ps at SS and 14.4 ps at FF (run 7,
``make check-clock``).

4. Port Budgets
===============

Every input and output is timed against the mean clock arrival at the
engine's registers. The budgets below are the time that the chip takes
outside the engine.

========================== ========== ======================================
Ports                      Budget     Note
========================== ========== ======================================
``tgt_in_*``               240 ps     an abutted neighbour's ``tgt_out_*``
``tgt_out_*``              450 ps     the neighbour's input path takes it
``ctw_*``, ``ctr_*``       345 ps     field memory interface
``holo_*``                 310 ps     hologram output
``cfg_*``                  2.5 ns     on ``cfg_clk``
``rst_n``, ``cfg_rst_n``   689.6 ps   bound only, synchronized inside
``scan_*``                 2 ns       shift mode, tester at 200 MHz
========================== ========== ======================================

The reset bounds are ``set_max_delay -ignore_clock_latency`` in the
constraints, which a Liberty model cannot hold. A level above that times the
resets on the model reads about one clock insertion more slack than the
engine has, so it must keep its own bound on the reset paths.

5. Power
========

The engine's grid ends on M7 straps of 0.544 um at a pitch of 10.8 um, which
are its VDD and VSS pins over the full height. The chip's M8 and M9 grid
lands on every one of them, as the joint level shows (spec section 11). The
static drop inside the engine is held to 1% of the supply, with 3.0 mW for
each 256x256 macro and 1.0 mW for each two-port macro, and the chip's grid
has the remaining 2%.

6. Scan
=======

Every flip-flop is a scan flip-flop. The 17 chains, stitched by location, are
listed below. ASAP7's scan flip-flop has only an inverted output, so a chain
is inverting where it holds an odd number of inversions.

====== ============= ========== ==============
Chains Clock         Length     ``scan_out``
====== ============= ========== ==============
6      ``clk``       2,311      inverted
10     ``clk``       2,312      true
1      ``cfg_clk``   155        inverted
====== ============= ========== ==============

The chain of each ``scan_in`` bit, and its polarity, stand in the layout's
chain report (``build/cgh/place/scan_chains.rpt``). ``make check-scan`` shifts
a sequence through every chain of the routed netlist. ``scan_en`` must be low
in functional mode. The Liberty models are written for the functional mode,
so they have no arc from ``scan_in``, and the arcs to ``scan_out`` are
functional ones that a level above must leave out. The shift mode is timed
inside the engine only.
