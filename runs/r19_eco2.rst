==========================================================
Run 19: ECO 2 on the routed database of release 1.1
==========================================================

ECO 2 was built on the final database of release 1.1 (final DEF aaf160e8,
rebuilt unchanged three times during the run as its keys moved) by ``make
eco2-final`` at eight threads, in steps whose reports are in
``runs/r19_eco2_stages.txt``, then signed off once from the working tree by
``make eco2-views-update`` and ``make signoff-eco2``. The trial patches and
layouts below ran from the working tree and are not kept; their figures are
those read from their reports.

1. Patch
========

The first patch copied the logic of every changed register input from the
new netlist, as ECO 1 does. Since ``ack_go`` feeds the read-out's decisions,
102 inputs differed, and the patch copied 153 gates and removed 259. The
patch script now looks first for internal nets of the routed netlist where a
value taken from the new netlist makes every input behind them right
(``--rectify``). It found one, ``eco1_net_1995``, the decision of release 1.1
with 179 gates behind it, and each of its two loads then takes the cheapest
source that keeps every register behind it right. The table below gives the
patches, each placed and routed, with the worst setup slack at SS of the
paths through the new cells on the route stage's extracted wires.

=============================================== =========== ======== ================= ================
Patch                                           Gates added Removed  Cone repair       Slack through
                                                                                       new cells (ps)
=============================================== =========== ======== ================= ================
Copy of every changed input's logic             153 + 1 FF  259      not laid out      not timed
One net rectified, both loads on the new value  16 + 1 FF   0        none              -150.5
Load that starts a record on old ``ack_go``     19 + 1 FF   0        none              -53.5
gated by ``ack_yield``
The same, cone repair                           19 + 1 FF   0        14 resized,       +107.7
                                                                     1 moved
Rule of review item E1 and shortest scan chain  14 + 1 FF   0        3 resized,        +146.2
(final)                                                              1 moved
=============================================== =========== ======== ================= ================

The worst path of the second row ran from ``u_tx_dma.stored_read_index[1]``
through the head record's start-pair compare, four new cells (an AO221x1 in
LVT drove 15.5 fF with 199 ps of slew) and release 1.1's logic behind
``ack_go`` to ``packet_status[2]``. A record can start only when nothing
holds it, so the load that leads to the record's start needs only release
1.1's ``ack_go`` gated by ``ack_yield``, which took the start-pair compare
off that path. The remaining miss ran to ``ack_busy`` through
``rebuffer40079``, an HB1xp67 that drove 14 loads.

The patch's first proof failed: eqcheck found ``ack_yield``'s data input
different and named ``eco1_net_2092``, an OR4 that simulation had matched to
a net of the new netlist. With that net listed in ``eco2/forced_inputs.txt``
the patch was proved equal, and it is in every later row.

2. Setup repair in the cone
===========================

``flow/eco2_size.tcl`` repairs setup on the global route's wires with every
cell outside the cone dont_touch. The first try held the cells but not their
nets, and the repair inserted 146 buffers, which a dont_touch cell does not
prevent on the nets it drives. Every net is now held but those that a cell
of the cone joins, and the repair then resized only cells of the cone and
moved one. In the final layout it resized ``rebuffer40079``
(HB1xp67 to BUFx2), which the legalization moved, and two new cells.

3. Scan
=======

The new flip-flop first entered a chain of 1,397 flip-flops, which left the
chains at 1,396 to 1,398. With ``ECO_CHAIN_CHOICE=shortest`` it enters only
the shortest chains of its clock, and joined chain 5, ahead of
``u_rx_dma.in_data[37]``: the ``clk`` chains now hold 1,396 or 1,397, and
the project's scan check shifted every chain without error.

4. Sign-off
===========

The sign-off of the final layout gave every check but one: ``record``
failed, since ``runs/signoff.csv`` had no row of ``pbuf_eco2`` yet. The
table below gives its figures against release 1.1 (Run 11). Its bench ran
while the bench patch was being extended, so its bench, coverage and mutant
results are not quoted; the release run's are.

=================================== ===================== =====================
Figure                              Release 1.1, Run 11   Run 19
=================================== ===================== =====================
Setup, function mode, SS            +40.8 ps              +40.8 ps
Setup, shift mode, SS               +5,568 ps             +5,568 ps
Hold, FF                            +11.3 ps              +11.3 ps
``clk`` insertion, skew at SS       342.0 ps, 52.9 ps     342.0 ps, 52.9 ps
Drop at 1.25 times, VDD and VSS     2.66% and 2.69%       2.66% and 2.69%
Workload power                      129.2 mW              129.2 mW
Models against flat timing          3.90 ps               3.90 ps
SLVT share                          4.0%                  4.0%
ECO goals                           met                   met (15, 0, 1, 1, 56)
=================================== ===================== =====================

The worst setup path is release 1.1's, from ``m_axi_arready`` to the AR
register's clock gate, and the worst hold path ends in ``u_axi_rd.r0_data``.
The picture ``doc/layout_eco2_changed.png`` (``make eco2-image``) shows the
15 added cells and the resized one over release 1.1's layout.

5. Checks of the patch
======================

``scripts/eco_patch.py`` now simulates the patched netlist against the new
one on a third draw of random values at every compared input before it
writes the patch. It was seen to fail once: a wrapper kept outside the
project gave each rectified load a NOR2 of the right inputs in place of the
chosen gate, and the script stopped with "the patched netlist differs from
the new one at 101 inputs". The drop-map notes' new refusal of a report with
two final DEFs and none given was seen to fail on ``pbuf_eco2``'s report.

6. Not done here
================

The DRC windows that the change touched are judged in the release record.
No timing of the cone's hold was repaired or needed: the new paths have
55.3 ps of hold slack at FF on extracted wires.
