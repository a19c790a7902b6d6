=====================================================
Run 1: clock trees built net by net behind the gates
=====================================================

1. What was run
===============

The first clock tree listed the trunk's last net and all 112 nets
behind the clock gates to the tree builder, so that each got a tree of
its own. The stage report of the tree and the first global route on the
same design gave the figures below (slow corner, placement estimates).

========================= ==============
Figure                    Value
========================= ==============
``clk`` latency            374 to 639 ps
``qclk`` latency           191 to 305 ps
Setup WNS, SS             -224.8 ps
Hold WNS, SS / FF         -180.5 / -106.8 ps
Cells after repair        85,584
Global-route overflow     758 tracks
========================= ==============

2. Diagnosis
============

Each listed net was balanced alone, so the registers behind a clock gate
came one gate and one subtree later than the ungated ones, and the
spread reached 265 ps. Hold repair then added about 21,000 buffers,
which crowded the channels and gave most of the overflow. The worst
setup path ran from ``scan_en`` to the ``SE`` pins, which the flow mode
timed against a 943 ps period although the enable changes only in shift
mode.

3. Fix
======

The tree builder now starts at the clock pins and keeps the trunk
buffers, so gated branches are balanced with the rest. Six trials on the
placed design (each from the same ``3_place.odb``) chose the tree cells,
as the table below gives. The trials ran with the placement estimates
and M5 clock wires, and the latencies are late, derated and at SS.

===== ======================================== ============== =========
Trial Tree                                     ``clk`` (ps)   Spread
===== ======================================== ============== =========
A     Trunk of four BUFx16f, LVT tree          382 to 404     22 ps
B     No trunk, LVT tree                       371 to 401     30 ps
C     Trunk of four, SLVT tree                 327 to 354     27 ps
D     As C, clock gates swapped to ICGx2 SLVT  327 to 354     27 ps
E     Trunk of two BUFx24 SLVT, SLVT tree      314 to 339     25 ps
F     No trunk, SLVT tree                      307 to 332     25 ps
===== ======================================== ============== =========

Trial E was taken. The trunk costs 7 ps against no trunk and keeps the
south band's buffers off the bank row, and SLVT tree buffers bring the
insertion delay under 350 ps at SS. In flow mode the paths from
``scan_en`` now get ten core cycles, since the enable is static in
function mode and shift runs at 10 ns.

4. After
========

The next run (Run 2) had a clock latency of 284 to 344 ps after the
tree, setup WNS +41.6 ps at SS, hold met at both corners after repair,
and 80,318 cells.
