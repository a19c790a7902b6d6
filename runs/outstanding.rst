======================================
Run record: choice of OUTSTANDING
======================================

1. Purpose
==========

The specification sets ``OUTSTANDING`` at the first synthesis of the whole
design, within 16 to 64, to the value whose cell count comes nearest the
planned 50,000 cells. The host round trip of the workload follows it as
``4 * OUTSTANDING - 8`` cycles.

2. Runs
=======

The whole RTL was synthesized three times at the slow corner with the
project's synthesis script (``make synth``), on the RTL of commit 1b4cce5
with only ``OUTSTANDING`` changed. The table below gives the figures that
synthesis printed. Slack is the synthesis estimate with ideal clocks, before
any layout or repair.

============= ========= =========== ============ =============
OUTSTANDING   Cells     Registers   Area (um2)   Worst slack
============= ========= =========== ============ =============
16            57,306    21,433      22,955       -47.5 ps
32            61,291    22,846      23,601       -113.0 ps
64            67,979    25,673      24,862       -377.1 ps
============= ========= =========== ============ =============

3. Decision
===========

``OUTSTANDING`` is 16, the value nearest 50,000 cells. The design is about
15% above the planned size at every value, because the registers of the
elastic buffers, the write queue and the allocator's free list and links
outnumber the plan's estimate of 14,000. The host round trip that keeps full
rate on 128-byte packets is therefore 56 cycles at the pins, and the workload
run uses it.
