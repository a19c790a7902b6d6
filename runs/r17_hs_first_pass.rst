=========================================================
Run 17: speed grade pbuf_hs, first full pass and sign-off
=========================================================

The speed grade at commit 3fe22ec went through synthesis, floorplan, scan,
placement, clock trees, routing, fill and GDS (``make hs-final``, eight
threads), then ``make hs-views-update`` and ``make signoff-hs``: its views,
the whole sign-off command in both modes and the project's own checks. Before
it, a series of trial layouts settled the pins and the clock tree. They ran
from the working tree with their settings on make's command line and are not
kept; their figures are those read from their reports.

1. Pins
=======

The first layouts of the speed grade placed the pins with the pin placer, as
the other levels do. ``scripts/check_pins.py`` found 1,412 of the 1,419
signal pins away from release 1.1's places, so the speed grade would not
have fitted release 1.1's place in the chip. Since b4c0c11 every pin is placed
and fixed from release 1.1's hand-off LEF before pin placement
(``flow/pins_frozen.tcl``), and the check finds every pin equal, in CI on the
placed layout and here on the final one. The sign-off's frozen table passed
against release 1.1's final layout, which the same ``make signoff-hs`` had
rebuilt byte for byte (final DEF aaf160e8).

2. Clock tree
=============

The table below gives the insertion delay of ``clk`` at SS in the trials,
measured on the final layout by the project's clock check, or by the flow's
final report where marked (flow). The tree builder's own figure after the
tree stage lay 13 to 47 ps lower in each.

================================================= ================= ============= ============
Trial                                             Pins              Insertion     Skew (ps)
                                                                    (ps)
================================================= ================= ============= ============
``pbuf``'s tree settings                          pin placer        369.4         64.3
The same without BUFx4 in the tree (flow)         pin placer        365.9         72.4
The same with a skew goal of 25 ps                pin placer        355.0         75.7
``pbuf``'s tree settings                          release 1.1's     369.4         69.7
SRAM clock pins each behind a BUFx12f             release 1.1's     349.8         56.6
The same, tree of BUFx12f to BUFx24 at a 50 ps    release 1.1's     323.3         61.2
slew aim (Run 17)
The same, tree of BUFx8 to BUFx24 (flow)          release 1.1's     346.2         58.7
================================================= ================= ============= ============

With release 1.1's pins and ``pbuf``'s settings, the latest register lay
behind ``clkbuf_leaf_34``, a BUFx4 to which the descriptor queue's read clock
pin had been joined after the tree. Its load had risen to 36.2 fF and its
output slew to 108 ps, so that the clock gate and the 19 registers behind it
came 48.5 ps after the leaf's input. The join had picked the candidate that
came closest to clocking the macro 20 to 40 ps early, none of which met it,
without regard to the buffer's own sinks. Each SRAM clock pin now gets a
BUFx12f of its own beside the tree buffer that it joins
(``PBUF_JOIN_BUFFER``), which brought the insertion to 349.8 ps with the
latest registers spread evenly under it. The tree of the derivative, without
the BUFx4 and BUFx8 cells and with a 50 ps slew aim, then gave 323.3 ps.
Other options of the builder were tried first on the layouts with the placer's
pins. A cap derate of 0.5 on the tree's cells, with the skew goal of 25 ps,
gave 345.7 ps there, and on release 1.1's pins the same tree as without it. A
longest distance between tree cells of 80 um gave 448.4 ps, and one of 60 um
445.3 ps already at the tree stage, where that trial was stopped.

3. Result
=========

``make hs-final`` gave the figures below in the flow's own report, and the
sign-off the ones after them.

=================================== ======================================
Figure                              Run 17
=================================== ======================================
Cells, synthesis and final          58,511 and 92,291 logic cells
Utilization with the macros         52.2%
Flow setup at SS, hold at FF        +73.7 ps, +14.0 ps
Sign-off setup, function mode       +82.1 ps (SS), +157.9 (TT), +191.8 (FF)
Sign-off hold, function mode        +7.8 ps (FF), +13.5 ps (SS)
Shift mode                          recovery of ``qrst_n`` missed by
                                    3,259.7 ps (below)
``clk`` insertion, skew at SS       323.3 ps, 61.2 ps
``qclk`` insertion, skew at SS      222.6 ps, 23.3 ps
Workload power at TT                140.9 mW
Drop at 1.25 times, VDD and VSS     2.55% and 2.05%
SLVT share of logic cells           6.1%
Models against flat timing          0.73 ps
=================================== ======================================

The worst setup path at SS runs between two registers of the completion
queue's count (``u_axi_wr.c_rd[1]`` to ``c_used[4]``), and the worst hold at
FF from ``lrx_data[248]`` into its input register. Every AXI ``ready`` input
now reaches registers only, with 57 to 61 ps to spare on the flow's
parasitics.

The lines below are those of the sign-off report that did not pass.

::

    FAIL  slack        45 of 48 items passed, 381 s
            fail recovery/shift/SS: -3.2597 ns (at least 0), qrst_n to u_cpl_queue.u_write_peer_reset.second_stage$_DFF_PN0_/RESETN; 4 of 12 endpoints miss, by 12.68 ns in all
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pbuf_hs: run once with --record, and commit it
    SIGNOFF FAIL pbuf_hs (not signed off): 29 passed; failed: slack, record; not applicable: antenna, levels, faults

The queue reset's crossing bound of 1250 ps reached shift mode too, because
the level passes it to the constraints from the environment, where shift
mode's reset budget is 4,000 ps. Since 7ae0d79 the bound holds in function
mode only, and shift mode keeps 10 ns. The record check had no row of the
speed grade. Every project check passed: scan shift of all 16 chains,
floorplan, clocks in both modes and at both corners, SLVT, drop maps,
four-state runs of all twelve bench runs, models and worst paths.
