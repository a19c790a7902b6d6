===================================
Run 2: first layout to GDS
===================================

1. What was run
===============

``make final`` ran from synthesis to the merged GDS with the scan chains
stitched, the trunked clock tree of Run 1's trial E, and the grid of the
hand-over (M5 straps of 0.696 um every 2.16 um over the bank row, no M6
over it). The whole sign-off command then ran on the result. The table
below gives the flow's own figures at each stage.

============== ============ ============ ============== ==========
Stage          Setup SS     Hold SS/FF   Overflow       Cells
============== ============ ============ ============== ==========
Clock tree     +41.6 ps     +12.3/+7.2   (not routed)   80,318
Global route   +12.9 ps     +27.0/+14.7  790 tracks     87,585
Final          +53.3 ps     see below    router: 0 DRC  87,585
============== ============ ============ ============== ==========

The global route's overflow lay on M3 (261 tracks), M7 (254) and M6
(139), with the tightest gcell at the north end of pair 1's channel.
M5 carried only 5.5% of its tracks, since the dense straps over the row
took most of them.

2. Sign-off
===========

The sign-off run passed lock, design, bench, coverage, size, placement,
grid, macros, routing, LVS, DRC (no marker outside the rules that stock
blocks break), corners, electrical, clocks, constrained, sdc and
exceptions. Hold passed in both modes at every corner, although the
flow's final report had shown -23 ps at FF. That report read one
extraction for both corners, and now reads the SPEF once a corner. The
report lines below are the failures.

::

   ERROR rtl          ... Cannot add cell `\clk_trunk_clk_0' because a signal
                      with the same name was already created
   FAIL  parasitics   5 of 89760 loaded nets have no or partial parasitics:
                      clk_trunk_clk_0, clk_trunk_clk_1, clk_trunk_qclk_0, ...
   FAIL  slack        recovery/shift/SS: -3.4821 ns, rst_n to
                      u_desc_queue.u_write_peer_reset.second_stage$_DFF_PN0_/RESETN

The same naming error stopped structure, crossings, equiv, gatesim on
the final netlist, power and ir.

3. Diagnosis and fixes
======================

The trunk buffers and their output nets had the same names, which the
netlist reader refuses and which left those nets out of the extraction.
The buffers are now named ``clk_trunk_PORT_buffer_N``.

In shift mode ``rst_n`` has an input delay of 40% of 10 ns, but its
crossing into the queue clock kept the function mode's bound of 943 ps.
The crossing bound is now one core period of the mode, 943 ps in
function mode and 10 ns in shift mode.

The overflow is taken up in Run 3.
