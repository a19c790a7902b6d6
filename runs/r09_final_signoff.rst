=================================
Run 9: final sign-off on a3389a0
=================================

1. What was run
===============

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit a3389a0, so that no file outside the commit could reach the
layout or the bench. It built the flow from synthesis to GDS, ran the
whole sign-off command with ``--record``, which wrote
``runs/signoff.csv``, and then the project's own checks. The layout is
that of Run 8. ``r09_signoff_excerpt.txt`` holds the verdict line, the
lines of the main checks and the figures line of that run.

2. Frozen outline
=================

The RTL is frozen at 19d8e53. ``flow/config.mk`` now fixes the outline
that 46% utilization, an aspect ratio of 0.708 and a 2 um margin gave
that netlist, and no longer sizes it from the netlist. The floorplan
check holds both figures and still judges the starting utilization
against 46%. The table below gives the frozen figures.

==================== ============================= ============
Figure               Corners (um)                  Area (um2)
==================== ============================= ============
Die (``DIE_AREA``)   0 0 279.845 199.298           55,772.5
Core (``CORE_AREA``) 2.052 2.160 277.830 197.100   53,760.2
==================== ============================= ============

The bump feed points in ``flow/power_sources.toml`` did not move, since
neither the outline nor the centre lines of the M9 straps changed.

3. Sign-off
===========

The command gave ``SIGNOFF PASS pbuf: 28 passed`` with frozen, antenna,
rebuilt, levels, faults and record not applicable. Record is not
applicable in a run that writes the file. The table below gives the
main figures from its report.

================================ ==========================================
Figure                           Value
================================ ==========================================
Setup slack, func, SS / TT / FF  +62.5 / +161.3 / +207.3 ps
Hold slack, func, SS / TT / FF   +28.5 / +21.3 / +12.3 ps
Setup slack, shift, SS / TT / FF +5,563 / +5,682 / +5,734 ps
Hold slack, shift, SS / TT / FF  +28.5 / +21.3 / +12.3 ps
Mean clk arrival, SS / TT / FF   277.0 / 220.2 / 190.7 ps
Mean qclk arrival, SS / TT / FF  198.8 / 158.5 / 137.8 ps
Clock skew, port skew            50.6 ps, 26.2 ps
Clock slew at TT                 34.4 ps against 60 ps
IR drop, VDD                     2.13%, 14.9 mV, at (219.7, 193.6) um
IR drop, VSS                     2.13%, 14.9 mV, at (160.4, 56.7) um
Workload power                   118.3 mW, 80.8 mW of it in the SRAMs
Router and deck violations       0 and 0
Wire length                      873,645 um on M2 to M7
Cell area, macro area            14,425 um2, 13,108 um2
Placed cells, utilization        89,258, 51.7%
================================ ==========================================

At 1.25 times the workload the drops scale to 2.66% a rail, under the
3% that the requirements set there.

4. Own checks
=============

Every own check passed. The table below gives their results.

================================ ==========================================
Check                            Result
================================ ==========================================
Scan shift, 16 chains            Pass; 0 of 96 bits wrong in every chain,
                                 the qclk chain of 453 flops inverted
Floorplan                        Pass; frozen outline, starting
                                 utilization 46.1%, pins, macros, chains
clk, SS                          Insertion 331.2 ps, skew 54.5 ps
clk, FF                          Insertion 228.7 ps, skew 46.3 ps
qclk, SS / FF                    Insertion 227.2 / 161.5 ps, skew 48.1 /
                                 30.5 ps
SLVT share                       Pass; 3,038 of 89,270 instances, 3.4%
IR maps at 1.25 times            Pass; VDD and VSS both 2.66% against 3%
Four-state bench runs            Pass; 12 of 12
Bad inputs                       Pass; every check rejected its case
================================ ==========================================

The clock figures are the same in func and shift mode. clk's insertion
at SS is 18.8 ps under its 350 ps limit, and its skew 25.5 ps under
80 ps.

5. What is open
===============

No sign-off check fails, so ``signoff/pending`` is empty. The two
drops stand 0.27 points under their limit. The worst VDD point is a
standard cell at the north end of the table pair's channel, and the
worst VSS point a clock leaf buffer south of pair 2, so the next
margin lies there rather than at the register files. The SRAMs' power
is still Liberty's figure plus an assumed one, since the kit's macros
have no power model. The sign-off DRC ran the deck on 112 of the die's
560 windows, as it does by default.
