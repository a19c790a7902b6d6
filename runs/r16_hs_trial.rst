======================================================
Run 16: release 1.1's RTL at 870 ps, speed grade trial
======================================================

Release 1.1's RTL and constraints were synthesized at the speed grade's core
period of 870 ps and placed on release 1.1's floorplan and pins with the
speed grade's flow, with scan flip-flops, clock gates, the 5% derate and the
setup uncertainty, through the clock tree and its repair. ``make hs-trial``
ran at commit 7ae0d79 with four threads, in ``build/hs_trial``; it leaves out
the speed grade's RTL patch and its bound on the queue reset's crossing.

1. Result
=========

The table below gives the flow's own stage reports at SS.

==================== ============== ==============
Figure               Placed         After the tree
==================== ============== ==============
Setup WNS            -72.8 ps       -69.1 ps
Setup TNS            -3,513.7 ps    -635.1 ps
Failing endpoints    76             24
Endpoints under 60   257, 54        210, 48
ps, classes
Hold WNS at FF       -14.5 ps       +6.8 ps
==================== ============== ==============

Synthesis gave 57,226 cells with 21,443 registers, and estimated the 870 ps
clock missed by 53 ps. ``runs/r16_trial_classes.txt`` lists every class of
endpoint under 60 ps at both stages. After the tree the failing classes were
these:

* ``m_axi_wready`` to the enables of the W queue entries' clock gates
  (-69.1 ps, 8 endpoints) and to the W queue's read pointer, count and
  read-out credit (-16.5 ps, 7), and to two of its last and final fields
  (-0.2 ps);
* ``m_axi_awready`` to the AW queue's count (-24.2 ps) and to the AW output
  register's clock gate (-0.4 ps);
* ``qrst_n`` into the four queue-side reset synchronizers of the ``clk``
  domain, under the crossing bound of one core period (-13.9 ps).

The read trackers behind ``m_axi_arready`` kept 6.1 ps and the packet records
behind ``m_axi_wready`` 0.4 ps, which routing takes back. The completion
count and the receive FIFO count, which failed at placement with ideal clocks,
passed after the tree.

2. Cause and fix
================

Each ``ready`` input reached, through one gate, the load enable of its output
register and with it the queues, counts, records and clock gates behind that
register. The wire from the east edge takes 100 to 220 ps of the 372 ps
budget, and a clock gate's enable must be met about 115 ps before the mean
clock arrival. The speed grade's RTL patch gives W and AR a skid register and
writes the AW queue on every decision, so that each ``ready`` reaches only its
output register's load enable, valid bits and a 2-bit count, and it replaces
the output registers' clock gates by load enables ("Seacliff-PBUF
Specification", Section 19.5). The queue reset's crossing into ``clk`` is
bounded by one ``qclk`` period in function mode (Section 19.3 there).

3. Not run
==========

The trial stops after the clock tree: it was not routed, and its hold and
power were not judged.
