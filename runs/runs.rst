.. ----------------------------------------------------------------------------
.. runs.rst : table of the engine's flow runs
.. ----------------------------------------------------------------------------

===========
Flow Runs
===========

1. Runs
=======

Each row is one run of the flow on the full-size engine at ``LANES = 2``. Slacks
are at SS in ``func`` with 5% OCV and 20 ps of setup uncertainty. Hold,
overflow and router DRC are given once a run reaches the stage that measures
them, and a dash marks a figure that the run did not measure.

===== =========================== ============ ========= ======== ======== ========== ===== ==================== ==================
Run   Record                      Stage        WNS (ps)  TNS (ps) Hold     Overflow   DRC   Std cell area (um2)  Cells
===== =========================== ============ ========= ======== ======== ========== ===== ==================== ==================
1     ``place-1.rst``             synthesis    -93.6     -46,119  --       --         --    17,499               107,034 + 16 macros
1     ``place-1.rst``             placement    +18.9     0        --       --         --    20,858               114,075 + 11,464 taps
2     ``cts-1.rst``               clock tree   -10.3     --       -22.7    --         --    --                   --
2     ``cts-1.rst``               clock tree   +11.6     0        +10.0    --         --    22,312               129,369 + 11,464 taps
3     ``route-1.rst``             routing      +41.4     0        -5.1     14 tracks  0     22,632               132,365 + 11,464 taps
4     ``gds-1.rst``               clock tree   +12.0     0        +10.0    --         --    22,227               128,484 + 11,464 taps
4     ``gds-1.rst``               routing      +40.1     0        +9.3     0          0     22,620               132,279 + 11,464 taps
4     ``gds-1.rst``               fill, GDS    +40.1     0        +9.3     0          0     22,620               132,279 + 834,565 fillers
5     ``signoff-1.rst``           sign-off     +47.7     0        -38.6    --         --    22,620               132,279 + 834,565 fillers
6     ``signoff-2.rst``           sign-off     --        --       --       --         --    22,620               132,279 + 834,565 fillers
7     ``route-2.rst``             routing      +1.3      0        +7.1     0          0     22,530               131,974 + 11,464 taps
7     ``route-2.rst``             fill, GDS    +1.3      0        +7.1     0          0     22,530               131,974 + 847,583 fillers
8     ``pair-1.rst``              pair, GDS    --        --       --       0          0     165                  1,607 + 2 engines
9     ``signoff-3.rst``           sign-off     +14.7     0        +22.9    --         0     165                  1,607 + 2 engines
10    ``signoff-4.rst``           sign-off     +7.2      0        +4.6     --         0     22,530               131,974 + 847,583 fillers
11    ``rtl-1.rst``               synthesis    --        --       --       --         --    17,502               107,064 + 16 macros
11    ``drop-1.rst``              routing      +27.7     0        --       0          0     22,651               132,671 + 11,464 taps
12    ``hold-1.rst``              routing      +42.9     0        +6.5     0          0     21,936               122,918 + 11,464 taps
12    ``hold-1.rst``              fill, GDS    +42.9     0        +6.5     0          0     21,936               122,918 + 867,136 fillers
13    ``signoff-5.rst``           sign-off     +47.5     0        +2.8     --         0     21,936               122,918 + 867,136 fillers
14    ``pair-2.rst``              pair, GDS    --        --       --       0          0     165                  1,607 + 2 engines
15    ``signoff-6.rst``           sign-off     +20.8     0        +24.5    --         0     165                  1,607 + 2 engines
16    ``rtl-2.rst``               synthesis    --        --       --       --         --    17,487               107,745 + 16 macros
16    ``rtl-2.rst``               routing      +32.7     0        +9.4     0          0     21,886               124,802 + 11,464 taps
16    ``rtl-2.rst``               fill, GDS    +32.7     0        +9.4     0          0     21,886               124,802 + 869,160 fillers
17    ``signoff-7.rst``           sign-off     +38.7     0        +6.0     --         0     21,886               124,802 + 869,160 fillers
18    ``signoff-8.rst``           pair, GDS    --        --       --       0          0     165                  1,607 + 2 engines
19    ``signoff-8.rst``           sign-off     +35.4     0        +26.5    --         0     165                  1,607 + 2 engines
20    ``signoff-8.rst``           release      +35.4     0        +26.5    --         0     165                  1,607 + 2 engines
21    ``signoff-9.rst``           release      +38.7     0        +6.0     --         0     21,886               124,802 + 869,160 fillers
22    ``signoff-9.rst``           fill, GDS    +32.7     0        +9.4     0          0     21,886               124,802 + 869,160 fillers
22    ``signoff-9.rst``           sign-off     +38.7     0        +6.0     --         0     21,886               124,802 + 869,160 fillers
23    ``signoff-9.rst``           pair, GDS    --        --       --       0          0     165                  1,607 + 2 engines
23    ``signoff-9.rst``           sign-off     +35.4     0        +26.5    --         0     165                  1,607 + 2 engines
24    ``signoff-10.rst``          fill, GDS    +32.7     0        +9.4     0          0     21,886               124,802 + 869,160 fillers
24    ``signoff-10.rst``          sign-off     +38.7     0        +6.0     --         0     21,886               124,802 + 869,160 fillers
25    ``signoff-10.rst``          pair, GDS    --        --       --       0          0     165                  1,607 + 2 engines
25    ``signoff-10.rst``          sign-off     +35.4     0        +26.5    --         0     165                  1,607 + 2 engines
26    ``signoff-10.rst``          DRC draw     --        --       --       --         0     165                  1,607 + 2 engines
27    ``signoff-10.rst``          DRC draw     --        --       --       --         0     165                  1,607 + 2 engines
28    ``handoff-1.rst``           hand-off     --        --       --       --         --    21,886               124,802 + 869,160 fillers
29    ``rtl-3.rst``               fill, GDS    +26.7     0        +8.7     0          0     23,600               134,883 + 809,617 fillers
29    ``signoff-11.rst``          sign-off     +30.7     0        +7.5     --         0     23,600               134,883 + 809,617 fillers
30    ``signoff-11.rst``          sign-off     +9.4      0        +25.7    --         0     165                  1,607 + 2 engines
31    ``rtl-4.rst``               fill, GDS    +36.7     0        +9.6     0          0     23,594               135,529 + 809,988 fillers
31    ``signoff-12.rst``          sign-off     +40.4     0        +4.5     --         0     23,594               135,529 + 809,988 fillers
32    ``signoff-12.rst``          sign-off     +40.4     0        +4.5     --         0     23,594               135,529 + 809,988 fillers
33    ``signoff-12.rst``          sign-off     +22.6     0        +24.5    --         0     165                  1,607 + 2 engines
34    ``rtl-5.rst``               fill, GDS    +23.2     0        +8.2     0          0     23,555               134,943 + 811,463 fillers
34    ``rtl-5.rst``               sign-off     +31.0     0        +6.2     --         --    23,555               134,943 + 811,463 fillers
35    ``signoff-13.rst``          sign-off     +31.0     0        +6.2     --         0     23,555               134,943 + 811,463 fillers
36    ``signoff-13.rst``          fill, GDS    +47.1     0        +6.2     0          0     23,470               133,641 + 814,209 fillers
37    ``signoff-14.rst``          sign-off     +50.4     0        +3.0     --         0     23,470               133,641 + 814,209 fillers
38    ``signoff-14.rst``          sign-off     +37.2     0        +24.6    --         0     165                  1,607 + 2 engines
39    ``rtl-6.rst``               fill, GDS    +14.4     0        +5.6     0          0     23,382               132,860 + 817,476 fillers
39    ``rtl-6.rst``               sign-off     +19.7     0        +3.4     --         --    23,382               132,860 + 817,476 fillers
40    ``signoff-15.rst``          sign-off     +19.7     0        +3.4     --         0     23,382               132,860 + 817,476 fillers
41    ``signoff-15.rst``          sign-off     +15.8     0        +23.7    --         0     165                  1,607 + 2 engines
===== =========================== ============ ========= ======== ======== ========== ===== ==================== ==================

The synthesis slack is the synthesis tool's estimate with ideal clocks and
wires estimated by fan-out, before any repair. The placement slack has ideal
clocks, because the clock tree is not built yet.

From the clock tree on, clocks are propagated and hold is the worst of SS and
FF, which is FF in every run. Clock tree rows rest on placement estimates and
routing rows on extracted wires. The first row of run 2 kept the unit fences
and stopped short of closing (its slacks are those after hold repair, before
the stage ended). Overflow counts the tracks over the derated capacity of the
global route, and DRC the router's markers.

Run 5 is the sign-off command's timing of run 4's layout on its own
extraction. Its hold figure is the shift mode's at SS, and functional hold is
+9.0 ps at FF. Run 6, the first whole sign-off run, was stopped in its gate
simulation and gave no timing. Runs 8 and 9 are the joint level of two
engines, whose slacks are those of its ports on the engines' Liberty models;
its DRC column is the router's, and sign-off's DRC of run 9 is in its record.
Run 10 is the first complete whole sign-off run of the engine, on run 7's
layout; its hold figure is at FF in both modes. Run 11 took the RTL change
of ``rtl-1.rst`` through synthesis and the new grid of ``drop-1.rst`` to
routing; its first layout, with M6 over every rail pair of the two-port
macros, stopped at global route on two overflowing edges, and the row is the
second. Run 12 adds the scan order along the tree and the balanced stream
leaves (``hold-1.rst``); its first two layouts stopped on two edges over at
the middle stripe channel's mouth and on a stream-register skew of 22.5 ps,
and the rows are the third. Run 13 is the engine's whole sign-off run on
run 12's layout; its hold figure is the worst of both modes (shift at FF,
+7.6 ps in ``func``). Run 16 takes the RTL change of ``rtl-2.rst`` from
synthesis to GDS with no change to the flow, and run 17 is the engine's
whole sign-off run on it, whose hold figure is +6.0 ps at FF in both modes.
Run 18 is the joint level laid out again on run 16's engine, run 19 its
whole sign-off run and run 20 the same run with the release bars. Run 21
is the engine's whole sign-off run with the release bars on run 16's layout.
Runs 22 and 23 are one ``make signoff`` from a clean checkout of
``de44ee7``, which built the engine and the pair again from the RTL (the
same layouts as runs 16 and 18) and ran both whole sign-off runs and the
project's checks. Runs 24 and 25 are the same ``make signoff`` at ``0683971``,
whose only change to the build and checks is the equivalence check's
negative case, and every step passed there. Runs 26 and 27 are two more draws of the pair's
DRC windows on run 25's GDS (``--only drc`` with seeds 2 and 3). Run 28 is
``make handoff`` of release 1.0.1 in a fresh clone, whose netlist and filled
DEF equal run 24's, and the check of its standalone constraints. Runs 29
and 30 are ``make signoff`` of the release 1.1 candidate at ``bebfe0c``,
with the word delay lines of ``rtl-3.rst`` in the frozen outline. The
engine missed only its power goal (224.2 mW against 223 mW) and the pair
only its ``levels`` check, which reads that verdict. Run 31 is ``make
signoff`` of ``95ebc82``, with the gated register-file clocks of
``rtl-4.rst``, stopped after the engine's sign-off, whose goals check failed
only on a pending row with no miss under it. Runs 32 and 33 are ``make
signoff`` of ``658bbe6``, which removed that row, on the same layout. Run
34 is a trial of ``2555bea``, the tap and column-control mends of
``rtl-5.rst``, with ``signoff run --only slack,electrical``. Run 35 is the
engine's part of ``make signoff`` of ``cee4304`` on the same layout, which
failed only its clocks check, and run 36 a trial of the tree stage of
``e43c4f3`` that mends it, on the same synthesized netlist. Runs 37 and 38
are ``make signoff`` of ``4bfc8b3``, release 1.2, whose layout equals run
36's by checksum, and both levels signed off. Run 39 is a trial of
``a084ca5``, the subframe ids of ``rtl-6.rst``, with ``signoff run --only
slack,electrical``. Runs 40 and 41 are ``make signoff`` of ``e970f86``,
release 1.3, whose layout equals run 39's by checksum, and both levels
signed off.
