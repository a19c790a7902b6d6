======================================
Run 6: M7 every 5.4 um outside the row
======================================

1. What was run
===============

Run 4's sign-off found the VSS drop at 2.45% among clock leaf buffers by
the south end of pair 2's channel, and the VDD drop at 3.58% at the
register files against the north edge. Outside the bank row M7 had one
strap a rail every 10.8 um. This run set that pitch to 5.4 um, the same
as over the row, and ran the flow to GDS on Run 4's netlist. Only the
power and IR checks of the sign-off command ran on it
(``--only power,ir``), and the own clock and IR checks after them.

2. Results
==========

The table below compares the two runs.

============================== ================ ================
Figure                         Run 4            Run 6
============================== ================ ================
Sign-off drop, VDD             3.58%            3.58%
Sign-off drop, VSS             2.45%            under 2.4%
IR map at 1.25 times, VDD      4.47%            4.47%
IR map at 1.25 times, VSS      3.06%            2.70%
Workload power                 118.6 mW         118.8 mW
Setup WNS, SS, flow's final    +51.5 ps         +34.5 ps
Hold WNS, SS / FF, final       +26.8 / +13.5    +28.8 / +13.2
Overflow after repairs         235 tracks       238 tracks
Router DRC count               0                0
clk insertion at SS, skew      334.4, 57.3 ps   347.6, 71.2 ps
Cell area, utilization         14,536 um2,      14,756 um2,
                               51.4%            51.8%
============================== ================ ================

3. Decision and what is open
============================

The denser M7 clears the VSS drop and was kept. It leaves the VDD peak
where it was: both register files stand over a VSS bump, 50 um from the
nearest VDD bumps, and draw their assumed 2 mW each through the macro's
M4 pins, so the drop is set by the M8 and M9 spreading and the few M5
straps over an 8.4 um macro rather than by M7. Moving the queue macros
toward a VDD bump, or a denser macro grid over them, are the next
trials. The clock's insertion delay at SS came 13 ps closer to its
350 ps limit. The whole sign-off was last run on Run 4.
