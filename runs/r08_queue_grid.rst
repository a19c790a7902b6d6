================================================
Run 8: queue grid and wide straps, pair in place
================================================

1. What was run
===============

Run 8 is Run 7 with the queue pair back at 0.42 of the core's width,
over the VSS bump at (125, 175) um. It keeps the register files' M5
grid at 1.08 um a rail and the M8 and M9 straps at 2.0 um. It ran to
GDS on the same netlist, and sign-off's power and IR checks ran on it
(``--only power,ir``).

2. Results
==========

The table below compares it with Runs 6 and 7.

============================== ============= ============= =============
Figure                         Run 6         Run 7         Run 8
============================== ============= ============= =============
Sign-off drop, VDD             3.58%         1.84%         2.13%
Sign-off drop, VSS             under 2.4%    2.00%         2.13%
Worst VDD drop, register file  25.1 mV       12.8 mV       14.7 mV
Setup WNS, SS, flow's final    +34.5 ps      +57.8 ps      +60.1 ps
Hold WNS, SS / FF, final       +28.8 / +13.2 +27.4 / +13.5 +28.2 / +12.2
Overflow after repairs         238 tracks    272 tracks    199 tracks
clk insertion at SS, flow      347.6 ps      399.5 ps      331.2 ps
clk spread at SS, flow         71.2 ps       78.5 ps       54.5 ps
Cell area, utilization         14,756 um2,   14,641 um2,   14,415 um2,
                               51.8%         51.6%         51.2%
============================== ============= ============= =============

3. Decision
===========

Run 8's drop of 2.13% a rail is 2.66% at 1.25 times the workload, under
the 3% that the requirements set there. The worst VDD point is now a
standard cell at the north end of the table pair's channel, (219.7,
193.6) um, and the worst VSS point a clock leaf buffer at (160.4, 56.7)
um, south of pair 2. The register files read 14.7 mV on VDD and 8.8 mV
on VSS. The tree kept its Run 6 form, 970 buffers on ten levels, and
clk's insertion at SS came 16 ps lower than in Run 6. This layout's
settings are the ones committed for the final sign-off in Run 9.
