.. ----------------------------------------------------------------------------
.. rtl-1.rst : register correspondence of the synthesized netlist
.. ----------------------------------------------------------------------------

===========================================
Register Correspondence after Synthesis
===========================================

1. Failing Report
=================

Run 10's ``rtl`` check, which matches each register of the netlist to the
RTL and compares their next states, failed on one register:

::

    fail registers: 1 of 36804 registers' next states differ from the RTL:
         u_random_l1.tag_pipe[0]

The project's equivalence proof of the same netlist (``make equiv``) passed,
and the register was listed under ``[[retimed]]`` for the next run.

2. Diagnosis
============

Both phase randomizers delayed the beat's block mark and subframe tag
through a five-stage pipe, from the same inputs and the same reset, so lane
1's pipe always held lane 0's values. Synthesis keeps every register
(``set_register_policy keep``) but builds a register's next state from any
register that it proves equal, so lane 1's first stage took its input from
lane 0's logic.

3. Fix and Second Report
========================

The duplicate was removed in the RTL (commit ``2ec506c``, with the report
line above as its reason): lane 1's randomizer is built without the pipe
(``MARKS = 0``) and lane 1's row transform takes lane 0's marks and tags.
The eight bench runs pass on the RTL, and synthesis gives 107,064 cells.

``signoff run signoff/cgh.toml --only rtl`` on the new netlist (51 minutes,
about 18 GB) then failed one step further down:

::

    fail registers: 1 of 36884 registers' next states differ from the RTL:
         u_row_fft_l1.input_tag
    note: 1 registers of the final netlist have no partner: u_row_fft_l1.out_first

The two row transforms take the same beats, marks and tags at two lanes,
so their whole control, from the input tag to the output mark, is equal
from reset on, and synthesis again builds lane 1's tag input from lane 0's
registers. Removing this duplicate as well would mean sharing one control
between the two row transforms, a change to the transform's ports and its
unit tests that the frozen RTL does not take for a check that the proof
already covers. ``u_row_fft_l1.input_tag*`` is listed under ``[[retimed]]``
with this reason, and the whole run of ``signoff-5.rst`` judges the rest.
