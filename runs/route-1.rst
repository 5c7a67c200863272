.. ----------------------------------------------------------------------------
.. route-1.rst : first routes, macro clock level and router capacity
.. ----------------------------------------------------------------------------

=======================================
Run 3: First Routes and Macro Clocking
=======================================

1. Purpose
==========

This run took the tree of run 2 through global routing, repair on the global
routes, detailed routing with 8 threads and extraction (``make route``),
with signals on M2 to M7 and clock trunks on M5 to M7. The router needs M1
only for pin access, and nothing is routed above M7.

2. Causes
=========

The first route met setup and routed without a marker, but it missed hold at
FF after extraction and left overflow in the global route.

::

    ff       hold           -5.1          -29.0         15

The global router found 13 gcell edges over the adjusted capacity by 14
tracks in all, every one of them with free tracks. The tightest area, from
(322.6, 13.7) to (324.9, 16.0) um, stood at 107% of what detailed routing
can fill, and 0.1% of the die was above 100%. The tools' own lines are kept
in tools/log_excerpts.rst.

All 15 hold misses end at stripe macro inputs. Each macro clock pin then hung
on a copy of its nearest leaf buffer, fed at the leaf level, and the heavy pin
made the macros the latest sinks of the tree. At FF the worst path launched
at 173 ps and the macro clock arrived at 213 ps, so each macro input needed
about 90 ps of hold delay against the 50 ps of the macro's own hold time.

The overflow lies at the mouth of the east stripe channel, on the row where
the macros begin. The congestion report names the ``ctr_rsp_data`` nets, and
the picture of that corner shows 905 hold buffers packed below the mouth.
They all feed ``u_corner_turn.u_reader.response_data``, whose inputs need
about five buffers each to meet the input budget's hold at 0 ps. Every gcell
edge there still had free tracks, so the overflow is against the capacity
that the 20% adjustment leaves, and detailed routing was clean.

3. Fixes
========

The copy that drives each macro clock pin is now fed from the net one level
above the nearest leaf, so the macros are clocked about one buffer ahead of
the registers around them. The stripe read path, which starts at the macro
clock, gains the same time, and after routing it is no longer among the ends
within a tenth of the period of failing. The hold buffers of the tree stage
fell from 14,110 to 13,286, and routed hold at FF went from -5.1 to +7.3 ps.

The macro change did not clear the channel mouth (746 hold buffers were left
there, and 15 edges still overflowed), because its crowding comes from the
port budget of the reader's inputs. The global router's adjustment therefore
went from 0.20 to 0.10 on M2 to M7. Usage is about 12%, and a trial at 0.15
left 5 edges over. At 0.10 the global route ends without overflow, and
detailed routing still ends with no marker.

Repair on the extracted routes was added after detailed routing, with the
router's own command in ``tools/hooks/pnr_route.tcl`` and a hold margin of
5 ps. In the final run it found 4.1 ps of hold at FF, added 1,360 hold
buffers and routed them clean.

4. Figures
==========

The table compares the first route with the route of run 4, which has all
three fixes. Slacks are on the extracted routes.

============================== ============== ============
Figure                         First route    Run 4
============================== ============== ============
Global route overflow (tracks) 14 on 13 edges none
Router markers                 0              0
Unrouted nets                  0              0
Setup WNS at SS (ps)           +41.4          +40.1
Hold WNS at SS (ps)            +27.4          +27.4
Setup WNS at FF (ps)           +131.4         +129.3
Hold WNS at FF (ps)            -5.1           +9.3
Hold TNS at FF (ps)            -29.0          0
Signal wire (um)               666,926        669,472
Standard cell area (um2)       22,632         22,620
============================== ============== ============

5. Not Checked
==============

Only ``func`` was timed. The shift mode was not, though its hold paths were
repaired with ``scan_en`` left free. Antennas were checked
but ASAP7's LEF has no antenna rules, so the check has nothing to find.
