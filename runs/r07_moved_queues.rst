=======================================================
Run 7: a grid of their own for the queue register files
=======================================================

1. Cause
========

Run 6 left the VDD drop at 3.58% on the descriptor queue's register file
and 2.71% on the completion queue's. Its IR map gives the cause. Each
register file draws 7.1 mW, 5.1 mW from its Liberty view and the 2 mW
assumed on top, which is as much as a bank on a sixth of a bank's area.
The flow's IR estimate had given the register files the 2 mW alone,
so it never showed them. Their supply pins are 18 M4 bars a rail, 0.096
um wide. With M5 at 5.4 um a rail over the bank row's width, each
register file met one M5 strap of each rail, and 2.6 mA of one file's
VDD current ran through a single M5 segment. The standard cells beside
the file read 14.4 mV against the file's 25.1 mV, so about 10 mV was
the local grid and the rest the 50 um from the nearest VDD bumps. Even
on the VSS side, with a bump right above, the file read 9.1 mV.

2. What was run
===============

``flow/pdn.tcl`` now gives the register files a macro grid of their
own, with M5 straps 0.312 um wide at 1.08 um a rail, joined down to
the M4 bars and up to the M6 rows. Each file now meets seven or eight
straps of each rail. ``flow/ir.tcl`` adds the Liberty power of each SRAM
to its assumed power, as sign-off does. The trials below ran on the
netlist of the frozen RTL (19d8e53) with the outline of Run 6.

========= ======================================================
Trial     Change
========= ======================================================
A         Queue grid, and the pair's channel moved to x = 100 um,
          halfway between the VDD bump at 75 um and the VSS bump
          at 125 um
B         As A, with the M8 and M9 straps 2.0 um wide instead of 1.6
========= ======================================================

The placement estimate read the worse register file's VDD drop as
45.4 mV on Run 6's placement, 17.7 mV in trial A and 15.6 mV in trial
B. Trial B went to GDS as Run 7, and sign-off's power and IR checks ran
on it (``--only power,ir``). The table below gives its figures.

============================== ================ ================
Figure                         Run 6            Run 7
============================== ================ ================
Sign-off drop, VDD             3.58%            1.84%
Sign-off drop, VSS             under 2.4%       2.00%
Workload power                 118.8 mW         118.9 mW
Setup WNS, SS, flow's final    +34.5 ps         +57.8 ps
Hold WNS, SS / FF, final       +28.8 / +13.2    +27.4 / +13.5
Overflow after repairs         238 tracks       272 tracks
clk insertion at SS, flow      347.6 ps         399.5 ps
Cell area, utilization         14,756 um2,      14,641 um2,
                               51.8%            51.6%
============================== ================ ================

3. Decision
===========

The grid and the wider M8 and M9 clear the drop on both rails. The moved
pair does not stay. With it the clock builder found no gain in skew on
purpose and built a plain tree with two more levels, 1,143 buffers
against 960, and clk's insertion at SS rose past its 350 ps limit. A
bound of 60 ps on the tree's skew gave the same tree. Run 8 keeps the
grid and the straps and puts the pair back.
