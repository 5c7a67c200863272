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
                                                 extraction, functional mode,
                                                 one corner a session
Timing, TT          ``cgh_tt.lib``               as above
Timing, FF          ``cgh_ff.lib``               as above
Shift timing, SS    ``cgh_shift_ss.lib``         as above, shift mode
                                                 (section 6)
Shift timing, TT    ``cgh_shift_tt.lib``         as above
Shift timing, FF    ``cgh_shift_ff.lib``         as above
Netlist             ``cgh.v``                    the filled layout, without
                                                 taps and fillers
Parasitics          ``cgh.spef``                 the flow's extraction of the
                                                 routed wires
Constraints         ``cgh_MODE_CORNER.sdc``      standalone constraints of each
                                                 mode and corner (section 4.1)
Clock arrival       ``cgh_CORNER.arrival.tcl``   the mean arrival at the
                                                 registers, per corner
Pin report          ``pin_report.rst``           the LEF and the final DEF
Scan chains         ``scan_chains.rpt``          the chains as stitched after
                                                 the clock tree (section 6)
=================== ============================ ==============================

Each Liberty model is written in a session that holds only its own mode and
corner, from constraints without a driving cell, so that no arc counts a
driver and the fast model holds the fast clock-to-output times. The
functional models (libraries ``cgh_ss``, ``cgh_tt`` and ``cgh_ff``) are
written from the flow's ``constraints/cgh_func.sdc`` and the shift models
(``cgh_shift_ss`` and so on) from ``constraints/cgh_shift.sdc``, each with
``constraints/cgh_common.sdc``. Both sets describe
the same cell ``cgh``, so a level above reads the set of the mode that it
times. The models' setup and hold checks already hold the 5% and 10% derates
of the constraints, while their delay arcs do not, so a level above derates
the model's cell delays by 5% as it does its own cells.

``make check-liberty`` times the routed engine flat and its model under the
same constraints in each mode and at each corner, and compares the setup and
hold slack of every port at each of its clocks, against a limit of 10 ps.
The worst differences on the layout of run 40 are given below (release 1.2,
run 37: 0.64, 0.39 and 0.33 ps).

====== ============== ==============
Corner Functional     Shift
====== ============== ==============
SS     0.62 ps        0.62 ps
TT     0.57 ps        0.57 ps
FF     0.32 ps        0.36 ps
====== ============== ==============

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
SS     263.7              86.5                  316.5 (limit 380)
TT     200.8              65.9                  --
FF     165.6              54.7                  198.5
====== ================== ===================== =====================

The Liberty models hold the insertion as clock tree path arcs of the clock
pins. The skew of ``clk`` is 38.1 ps at SS and 25.7 ps at FF, and the skew
between the west and east stream registers 10.1 ps at SS and 5.6 ps at FF
(run 40, ``make check-clock``). Release 1.2's layout (run 37) had a mean
``clk`` arrival of 259.7 ps at SS, 198.7 ps at TT and 164.8 ps at FF, and a
mean ``cfg_clk`` arrival of 73.5, 56.4 and 47.1 ps. A chip that takes release
1.3 in place of 1.2 therefore moves the registers that it balances against
the engine's by 0.8 to 4.0 ps later on ``clk`` and 7.6 to 13.0 ps later on
``cfg_clk``, or keeps them and spends that much of its margin. The tree
stage sizes the stream registers' leaves to hold the stream skew, because
hold across an abutted joint rests on it.

4. Port Budgets
===============

Every input and output but ``scan_en`` (section 6) and the resets (section
7) is timed against the mean clock arrival at the engine's registers. The
budgets below are the time that the chip takes outside the engine.

========================== ========== ======================================
Ports                      Budget     Note
========================== ========== ======================================
``tgt_in_*``               240 ps     an abutted neighbour's ``tgt_out_*``
``tgt_out_*``              450 ps     the neighbour's input path takes it
``ctw_*``, ``ctr_*``       345 ps     field memory interface
``holo_*``                 310 ps     hologram output
``cfg_*``                  2.5 ns     on ``cfg_clk``
``scan_in``, ``scan_out``  2 ns       shift mode, tester at 200 MHz
========================== ========== ======================================

A level above times these budgets against a virtual clock that arrives with
the engine's registers: its own clock path to the engine's clock pin plus
the mean arrival of section 3. The joint level ``cgh_pair`` does so with
virtual clocks ``clk`` and ``cfg_clk`` at the branch to each copy plus the
engine's arrival, both measured by its layout at each corner (376.3 ps for
``clk`` at SS in run 41, of which 112.6 ps is the branch), while its real
trees are ``clk_pair`` and ``cfg_clk_pair`` (spec section 11). Timed from
the clock pin instead, every budget would lose the engine's insertion.

4.1 Standalone Constraints
--------------------------

The flow's constraints in ``constraints/`` find the register nearest the
mean arrival through the sign-off command's helper on the layout, so they
read only inside the flow. The package therefore carries constraints that
read alone in a plain timing session, one file for each mode and corner
(``cgh_func_ss.sdc`` to ``cgh_shift_ff.sdc``). Each holds the clocks,
uncertainty, derates, driving cell, loads, case analysis and exceptions of
its mode with their reasons, and times every port against a virtual clock
(``clk_io``, ``cfg_clk_io``) whose latency is the clock arrival at that
register at the file's corner. The early arrival is the minimum latency and
the late arrival the maximum, as the flow counts them. The latencies of both
modes are the same and are given below, from ``make handoff`` on the layout
of run 40.

====== ========================= =========================
Corner ``clk_io`` min/max (ps)   ``cfg_clk_io`` min/max (ps)
====== ========================= =========================
SS     256.2 / 304.7             88.0 / 105.2
TT     183.9 / 214.5             66.3 / 78.9
FF     157.6 / 186.7             54.2 / 64.3
====== ========================= =========================

The midpoint of each pair lies between 1.6 ps below and 16.8 ps above the
mean in the ``cgh_CORNER.arrival.tcl`` file of the same corner (for ``clk``
at SS, 280.5 against 263.7 ps). The arrival files are written without a
driving cell, as the Liberty models are, while the constraints drive the
clock pins through the driving cell of every input, and the reference
register is the one nearest the mean over all three corners together, not at
each. So a level above that times the Liberty model adds its own clock
path to the arrival file's mean, and a session on the netlist and SPEF uses
the constraints as they stand.

The flow's check of an output removes the clock path that the launching
register shares with the reference register (clock reconvergence
pessimism, 3.2 to 22.5 ps on run 40's layout). A virtual clock shares no
path, so each output whose worst path carries such a credit has its own
delay in a last section of the file: the maximum delay less the credit and the minimum
delay plus it. The chip sees no such credit between its own registers and
the engine's, so an output's slack at the chip is lower by up to that
amount than the engine's sign-off shows. Inputs carry no credit.

``make check-handoff`` reads only the package (netlist, SPEF and these
constraints) with the kit's standard-cell Liberty and the macros' models in a
plain timing session, at each corner in both modes, and compares the setup
and hold slack of every port at each of its register clocks, and the worst
slack between registers of each pair of clocks, with the flow's own flat
timing of the same layout under ``constraints/``. The limit is 1 ps. It also
refuses a file that names a path, tool, helper or flow variable. Its negative
cases are a copy of the SS functional file that sources the helper, and one
whose ``clk_io`` has no latency (budgets counted from the clock pin), and both
fail. The worst differences are below, the same on the layout of run 24
(run 28) and on those of runs 29, 32, 37 and 40.

====== ============== ==============
Corner Functional     Shift
====== ============== ==============
SS     0.01 ps        0.01 ps
TT     0.01 ps        0.01 ps
FF     0.01 ps        0.01 ps
====== ============== ==============

5. Power
========

The engine's grid ends on 36 pairs of M7 straps (0.544 um, VSS then VDD
1.088 um apart, a pair every 10.224 um), which are its VSS and VDD pins over
the full height. The die is 36 pitches wide, so the pattern runs on across
abutted copies. The chip's M8 and M9 grid lands on every pin, as the joint
level shows (spec section 11). The static drop inside the engine is held to
1% of the supply and the chip's grid has the remaining 2%. The sign-off's
drop counts each macro at its Liberty power at the workload plus the
specification's 3.0 mW (256x256) or 1.0 mW (two-port), which is 7.0 and at
most 3.1 mW, and the engine at 172.4 mW (run 40's workload). The joint level
still counts each copy at release 1.0's 262.6 mW, so its drop of 1.42% (run
41) rests on release 1.0's currents, which are higher.

The sign-off's analysis takes a hardened block's current at its centre line,
on every supply pin. The chip's M8 must therefore stand close to the engine's
centre line (102.33 um above its south edge) for each net: the joint level
puts a VSS and a VDD M8 strap 1.3 um either side of it, with pairs every 5.4
um and 72 M9 straps of each net over the pair.

6. Scan
=======

Every flip-flop is a scan flip-flop. The 17 chains, stitched along the clock
tree so that neighbours in a chain mostly share a clock driver, are listed
below as the layout of release 1.3 (run 40) holds them. ASAP7's scan
flip-flop passes its inverted output on, so a chain of an odd number of flip-flops gives its
``scan_in`` bit inverted at ``scan_out``.

============================== ============= ========== ==============
Chains                         Clock         Length     ``scan_out``
============================== ============= ========== ==============
0, 2, 4, 6, 9, 11, 13          ``clk``       2,371      inverted
1, 3, 5, 7, 8, 10, 12, 14, 15  ``clk``       2,372      true
16                             ``cfg_clk``   155        inverted
============================== ============= ========== ==============

The package's chain report (``scan_chains.rpt``) gives the same for each
chain, with its first and last flip-flop. ``make check-scan`` shifts a
sequence through every chain of the routed netlist. ``scan_en`` must be low
in functional mode.

The functional models have no arc from ``scan_in``, and their arcs to
``scan_out`` must be left out by a level above, because the functional
constraints make the scan ports false paths. The chip times its chains
through the engine on the shift models, whose scan arcs are listed below.
Each chain's ports are timed to the clock that shifts it.

=================== ===================== ===========================
Pins                Arcs                  Clock
=================== ===================== ===========================
``scan_in[15:0]``   setup, hold           ``clk``
``scan_in[16]``     setup, hold           ``cfg_clk``
``scan_out[15:0]``  clock to output       ``clk``
``scan_out[16]``    clock to output       ``cfg_clk``
``scan_en``         setup, hold           ``clk`` and ``cfg_clk``
=================== ===================== ===========================

The ``scan_en`` arcs end at the scan enable of every flip-flop and clock gate.
``cgh_shift.sdc`` holds ``scan_en`` high by case analysis, which leaves these
checks untimed, so the shift models are written with ``scan_en`` free. A
level above that holds ``scan_en`` high in shift mode disables the arcs in the
same way, and one that times the edges of ``scan_en`` around capture uses
them. Every other pin carries the same arcs in both sets of models.

7. Resets
=========

``rst_n`` resets the core domain and ``cfg_rst_n`` the register domain. Each
reset pin enters only the first stage of two-flop synchronizers, listed
below, and the synchronized reset is synchronous from there on, so the chip
may assert and release the pins at any time. The table gives the engine's
own part of each path at SS, from the pin through the setup time of the
first stage, as ``make reset-paths`` times it on the extracted layout of
release 1.3 (run 39, equal to run 40 by checksum).

============== =============================== =========== ===============
Pin            First stage                     Clock       Engine's part
============== =============================== =========== ===============
``rst_n``      ``u_reset_core.stage[0]``       ``clk``     55.5 ps
``cfg_rst_n``  ``u_reset_cfg_core.stage[0]``   ``clk``     54.0 ps
``cfg_rst_n``  ``u_reset_cfg.stage[0]``        ``cfg_clk`` 55.5 ps
============== =============================== =========== ===============

In both modes the engine's constraints bound each reset path to one core
cycle, 689.6 ps from the pin, with ``set_max_delay -ignore_clock_latency``,
and drop its hold check with ``set_false_path -hold``, because an
asynchronous input has no hold requirement. The chip must keep this bound
over the whole path from its own reset source to the first stage. It
constrains its part to each pin in the same way, with
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``, and
with a bound of at most 634 ps, which is 689.6 ps less the largest part
inside the engine.

The models of both modes carry no hold arc for the resets. They do carry a
setup arc from each reset pin to the clock of each of its synchronizers,
which times the path as data against the clock pin. That arc counts the
engine's clock insertion (section 3), which the bound ignores, so a level
above that times the resets on it reads about one insertion more slack than
the engine has. The chip must therefore take its reset bound from this
section, not from the models.

Both clocks must run during either reset, and each reset must be held for
at least the length below.

============== ============================================
Reset          Minimum length
============== ============================================
``rst_n``      32 ``clk`` cycles and 4 ``cfg_clk`` cycles
``cfg_rst_n``  4 ``cfg_clk`` cycles and 8 ``clk`` cycles
============== ============================================

The stream goes on through a reset of either instance, and an instance
whose ``rst_n`` ends takes the next subframe of the stream with no gap
needed before it (interface section 5.3).

8. Open Items
=============

Release 1.3 passed a whole sign-off at the engine and the joint level in
the ``make signoff`` from a clean checkout of runs 40 and 41, with every
check of the project passing and without the release bars. Its margins
that the chip should know are hold at FF, +3.4 ps in both modes at a
stripe-buffer macro's address pin inside the engine, and setup at SS, +19.7
ps inside the engine. The joint level's sign-off gave setup +15.8 ps at SS,
at the output ``c0_ctw_data[101]``, and hold +23.7 ps at FF at its ports.
The figures of sections 3 to 7 are those of release 1.3's layout.

Timing to and from the macros and the macros' share of power and drop rest
on their abstract, typical-only models and are estimates. The sign-off's
DRC ran its deck on a draw of each die's windows, not on the whole die.
