.. ----------------------------------------------------------------------------
.. signoff-2.rst : first whole sign-off run of the engine, stopped
.. ----------------------------------------------------------------------------

===========================================
Run 6: First Whole Sign-off Run, Stopped
===========================================

1. Purpose
==========

Run 6 was the first whole run of ``signoff run signoff/cgh.toml -j 4
--record`` on the engine laid out with the scan-port hold repair (the flow of
commit "Engine layout: scan ports get hold repair", before the die width was
put on the abutment grid). The flow had given setup +40.3 ps at SS and hold
+9.3 ps at FF on its own extraction.

2. Result
=========

The run was stopped after 60 minutes, during the gate simulation, so it gave
no verdict. The checks that had ended are listed below.

=========== ======== =====================================================
Check       Verdict  Note
=========== ======== =====================================================
lock        pass
design      pass
size        pass
bench       pass     12 of 12; the runs took 56 s, over the 40 s guideline
coverage    pass     3 of 3
structure   fail     only because ``signoff/pending`` still listed it
antenna     fail     the kit has no antenna rules; only the pending row
placement   fail     only the pending row
equiv       fail     only the pending row; compared with ``scan_en`` at 0
grid        fail     only the pending row
lvs         fail     only the pending row; no deck for ASAP7, metal traced
                     to the cells' pins, macros taken as their LEF pins
=========== ======== =====================================================

Each "fail" above is the line ``nothing fails under the pending row ...:
remove the row``, so the check itself passed, and the rows were removed.

3. Gate Simulation
==================

The gate simulation runs each of the 8 bench runs on the synthesized and on
the final netlist, from three random starts and from all ones, which is 64
runs. On the 132,000 cells of the final netlist one run took about 20
minutes (Verilator, one thread, 0.9 us of simulated time a second). When the
run was stopped, five runs of the final netlist had ended, all with BENCH
PASS:

::

    final/run.test=workload,seed=1.ones.log:  BENCH PASS  walltime 1209.175 s
    final/run.test=workload,seed=1.seed1.log: BENCH PASS  walltime 1217.845 s
    final/run.test=workload,seed=1.seed2.log: BENCH PASS  walltime 1227.199 s
    final/run.test=workload,seed=1.seed3.log: BENCH PASS  walltime 1217.733 s
    final/run.test=resets,seed=2.seed1.log:   BENCH PASS  walltime 1257.494 s

At four runs at a time the whole gate simulation would take over five hours.
The next whole run uses ten cores, which still needs about two and a half
hours for this check alone. The gate simulation stands in
``signoff/pending`` under ``cgh:gatesim`` until a whole run has finished it.

4. Not Run
==========

Timing, crossings, RTL, power, drop, DRC, routing, macros and the record were
not reached in this run.
