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
===== =========================== ============ ========= ======== ======== ========== ===== ==================== ==================

The synthesis slack is the synthesis tool's estimate with ideal clocks and
wires estimated by fan-out, before any repair. The placement slack has ideal
clocks, because the clock tree is not built yet.
