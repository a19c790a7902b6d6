==========================================
Run 3: landing rows over the bank row
==========================================

1. What was run
===============

Run 2's global route overflowed by 790 tracks after the tree and its
repairs, mostly on M3 and M7 over the bank row and tightest at the
north end of pair 1's channel. M5 carried 5.5% of its tracks. The M5
straps over the row were 0.696 um wide every 2.16 um, so they took
about two thirds of the layer there, and the vertical nets that cross
the row and reach the channels were pushed onto M7 and M3.

The grid over the row was changed as the specification lays it out. M5
straps there are 0.504 um every 5.4 um, about three per macro and rail.
M6 carries eight landing rows a rail over the row, 0.16 um wide, which
join M7 to M5 over the macros and in the pair channels.
``flow/pdn_rows.tcl`` cuts each row at the three gaps between the pairs'
backs, so no M6 strap crosses the row. A macro grid with a halo into
the channels was tried first, and the grid generator refused it, since a
halo may not reach the standard-cell rows.

2. Results
==========

The table below compares the two runs on the same netlist. The IR
figures are the flow's estimate at placement, with a flat activity of
0.2 and the macros' assumed power, fed at the bump points.

============================== ================ ================
Figure                         Run 2            Run 3
============================== ================ ================
Global-route overflow, after   790 tracks       187 tracks
the tree and repairs
  of which M3 / M6 / M7        261 / 139 / 254  9 / 101 / 5
M5 use                         5.5%             16.4%
Setup WNS, SS, final           +53.3 ps         +55.0 ps
Hold WNS, SS / FF, final       see Run 2        +33.5 / +14.2 ps
Router DRC count               0                0
IR estimate VDD / VSS          not run          3.25% / 3.40%
============================== ================ ================

The IR estimate of the hand-over grid was 2.9% and 2.7% on the RTL of
b986794; it was not rerun on this netlist. The hottest cells of Run 3
are clock gates just north of pair 1's channel (100, 150 um and
125, 157 um), so the sparser M5 raised the drop there.

3. Sign-off
===========

The whole sign-off command ran on this layout. It passed 20 checks,
among them slack (all modes and corners), clocks, parasitics, routing,
DRC, LVS, grid and macros. The failures and their causes are below.

::

   FAIL  equiv   fail macros: 6 of 1550 macro inputs differ from the synthesised
                 netlist: u_xlate.u_low.u_sram/clk, u_xlate.u_high.u_sram/clk, ...
   FAIL  gatesim fail final/test=workload: ... completion 1d287e4fb94fb588 has
                 reserved bits set
   FAIL  electrical  fail port_buffers: 1 ports meet logic with no buffer or
                 pad between: m_axi_rvalid
   FAIL  crossings   fail unlisted/func: 36 crossings with no [[crossing]] entry
   FAIL  structure   fail unread_input: m_axi_bresp[0], m_axi_rlast

The SRAM clock join searched the tree through the clock gates, so six
macro clock pins landed on gated branches. That changed the function,
which equivalence, the gate-level bench and the workload (and with it
power and IR) all caught. The join now takes only buffers of the macro's
own ungated clock. A repair had removed the buffer at ``m_axi_rvalid``,
and every port now keeps its buffer. The crossing entries now list the
Gray pointers and the two reset crossings. The two unread inputs are
left so by the RTL, and no layout change covers them.

4. What is open
===============

The remaining overflow is on M6 (101) and M4 (48), at the north end of
pair 1's channel. The record check needs ``runs/signoff.csv``.
