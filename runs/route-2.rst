.. ----------------------------------------------------------------------------
.. route-2.rst : engine layout on the abutment grid with spread pins
.. ----------------------------------------------------------------------------

===================================================
Run 7: Engine Layout for Abutment and Hand-off
===================================================

1. Changes
==========

Run 7 is the engine's flow from synthesis to GDS and views with three
changes against run 4.

1. The layout stages keep the scan-port paths in the functional constraints
   (``::scan_ports_timed``), so that hold repair, which runs with
   ``scan_en`` free, also covers ``scan_in`` to the first scan flops. These
   paths missed hold by 38.6 ps at SS in shift mode in run 5.
2. The die width is rounded up to a whole number of 1.728 um (366.660 to
   368.064 um). The first layout of the joint level placed copy 1 at an
   offset of 377.028 um, 0.036 um off the M5 track grid, so the pins of one
   copy were off the tracks of the level above.
3. The pins of the south and north edges stand at least six M5 tracks
   (0.288 um) apart. At the default of two tracks the 275 ``ctw`` pins filled
   26 um, and the first route of the joint level left 89 router markers, all
   at the copies' south edge, where each pin needed a via on M4.

2. Result
=========

The flow's figures on its own extraction are given below, against run 4.

============================= ================= ==================
Figure                        Run 4             Run 7
============================= ================= ==================
Die (um)                      366.66 x 204.66   368.064 x 204.660
Standard cells                132,279           131,974
Standard cell area (um2)      22,620            22,530
Utilization                   64.2%             63.8%
Setup WNS at SS (ps)          +40.1             +1.3
Hold WNS at FF (ps)           +9.3              +7.1
Overflow, router markers      0, 0              0, 0
Clock insertion at SS (ps)    334.3             317.2
Clock skew at SS (ps)         45.1              36.3
Stream register skew (ps)     9.9               16.4
SLVT share                    6.7%              4.8%
Filler cells                  834,565           847,583
============================= ================= ==================

The setup margin fell from +40.1 to +1.3 ps. The worst path is inside the
column transform of lane 1 (stage 4, ``pos_out[1]`` to ``out_re[9]``), a
chain of eleven full adders that also carries two hold buffers, launched
26 ps later than it is captured:

::

    292.2  clock network delay (propagated)            launch
    266.0  clock network delay (propagated)            capture
    916.8  v hold23348/Y (BUFx2_ASAP7_75t_L)
    938.2  v hold24976/Y (BUFx2_ASAP7_75t_L)
      1.3  slack (MET)

No logic changed. The new outline moved every placement, and this adder path
came out on the far side of the tree from its capture register. It meets,
but with no margin for the sign-off command's extraction.

The hand-off checks on this layout: the scan shift simulation passed on all
17 chains, the pin report matched all 51 stream pairs, and the Liberty models
agreed with the flat timing within 0.66 ps at every corner. Run 7 is the
layout of the sign-off runs 9 and 10.
