===========================
Run 4: first whole sign-off
===========================

1. What was run
===============

``make signoff`` ran on the layout of commit 128d883 (RTL with
``OUTSTANDING`` at 16): the flow to GDS, the whole sign-off command and
the project's own checks. The table below gives the flow's figures at
each stage, from its own reports.

============== ============ ============== ============== ==========
Stage          Setup SS     Hold SS/FF     Overflow       Cells
============== ============ ============== ============== ==========
Placement      -6.3 ps      +13.2/-12.6    (not routed)   64,965
Clock tree     +29.7 ps     +8.9/+7.6      (not routed)   80,824
Global route   +40.8 ps     +19.1/+14.9    235 tracks     88,893
Final          +51.5 ps     +26.8/+13.5    router: 0 DRC  90,797
============== ============ ============== ============== ==========

2. Sign-off
===========

The command passed 26 checks, among them slack in both modes at SS, TT
and FF (worst setup +60.3 ps, worst hold +10.2 ps), equiv, rtl, gatesim,
crossings, power (118.6 mW), routing, DRC and LVS. The lines below are
the failures.

::

   FAIL  structure    5 of 6 items passed, 43 s
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": m_axi_bresp[0], m_axi_rlast
   FAIL  ir           0 of 2 items passed, 1278 s
           fail drop/VDD: 3.5757 % (at most 2.4), 25 mV at u_desc_queue.u_ram.u_regfile (125.948, 182.4)
           fail drop/VSS: 2.4454 % (at most 2.4), 17.1 mV at clkbuf_leaf_80_clk_trunk_clk_1 (160.164, 58.32)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pbuf: run once with --record, and commit it
   SIGNOFF FAIL pbuf (not signed off): 26 passed; failed: structure, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks gave the results below.

================================ ===================================================
Check                            Result
================================ ===================================================
Scan shift, 16 chains            Pass; 15 chains of 1,396 flops pass their pattern
                                 unchanged, the qclk chain of 453 inverted
Floorplan, utilization, chains   Pass; starting utilization 46.1%, final 51.4%
Skew and insertion, func/shift   Pass; clk at SS 57.3 ps skew, 334.4 ps insertion;
                                 at FF 40.4 and 225.4 ps; qclk 40.9 and 215.9 ps
SLVT share                       Pass; 3,680 of 91,043 instances, 4.0%
IR maps at 1.25 times            Fail; VDD 4.47% at the descriptor queue's register
                                 file, VSS 3.06% by the south end of pair 2's channel
================================ ===================================================

3. Diagnosis
============

The VDD peak is at the two register files against the north edge, which
draw their assumed 2 mW each through a few straps. The nearest VDD bumps
are 50 um away, because the register files stand over a VSS bump. Outside
the bank row M7 had one strap a rail every 10.8 um, so a register file
of 8.4 um met at most one M7 strap of each rail. The VSS peak lies among
clock leaf buffers gathered at the south end of pair 2's channel, which
the tree keeps out of the channel.

The two unread inputs come from the RTL and need no layout change. The
record check needs a run with ``--record``.

4. Fix under trial
==================

M7 straps outside the row are now every 5.4 um a rail, as over the row;
M7 carried 16% of its signal tracks, so the layer has the room. The
trial's drop is in Run 6.
