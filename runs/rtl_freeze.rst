=====================
Run record: RTL freeze
=====================

1. Freeze
=========

The RTL is frozen at its content of commit 19d8e53, the last commit that
changed ``rtl/``. After the freeze an RTL change needs a reason from a
report, a review or a failing test, and the change and its reason are
recorded beside this file.

2. Figures at the freeze
========================

The table below gives the figures that fix the implementation. The cell
count is the synthesis of the frozen RTL by ``make synth``; the outline is
what the floorplan's 46% starting utilization gave at 1.4:1, now written as
fixed figures in the flow settings (commit 8b8ba13), so that later netlists
no longer move it. The floorplan check fails a layout whose outline differs.

========================== ===================================================
Item                       Value
========================== ===================================================
RTL commit                 19d8e53
``OUTSTANDING``            16 (record ``outstanding.rst``)
Synthesized cells          57,380, of which 21,433 registers
Synthesized cell area      22,955 um2, macros included (synthesis estimate)
Die                        279.845 x 199.298 um (1.404:1)
Core                       (2.052, 2.160) to (277.830, 197.100) um,
                           53,760 um2
Starting utilization       46.1% (floorplan check, run 4)
========================== ===================================================

3. Checks at the freeze
=======================

The twelve bench runs, coverage (99.2% of lines, 98.9% of branches) and
mutants (29 of 30, 18 of 20 in control logic) passed on this RTL through
``signoff run --only design,bench,coverage,mutants``. The placed netlist was
proved equal to it by the equivalence check of ``make ci``.
