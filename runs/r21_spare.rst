==========================================================
Run 21: spare cells on releases 1.4 and 1.1, and the trial
==========================================================

The spare stage ran from the working tree at eight threads, on release 1.4's
final database (``make spare-final``, final DEF b684b216) and on release
1.1's (``make trial-base``, final DEF aaf160e8), both rebuilt from committed
files in an earlier clone. The metal-only trial of ECO 2 followed (``make
trial-final``), and both levels were signed off from the working tree. The
figures are in ``r21_spare_stage.txt`` and ``r21_trial.txt``, the report
lines in ``r21_signoff_excerpt.txt``.

1. Plan and stage
=================

The first plan kept every grid point within 4 um of a macro out. The reach
check then found 672 logic cells in the channels between bank macros more
than 58.3 um from a spare flip-flop (up to 65.3 um), and a few dozen beyond
the bound for the other basic kinds. Grid points over macros now move up
to 8 um east or west into the channels, which added 17 basic clusters.

======================================= ============== ==============
Figure                                  First plan     Final plan
======================================= ============== ==============
Clusters, basic and full                92 and 34      109 and 34
Spares and ties                         1,702 and 194  1,872 and 211
Farthest logic cell from a spare        65.3 um        33.2 um
flip-flop
Logic cells beyond 58.3 um, basic kinds 2 to 672       0
======================================= ============== ==============

Each cluster's cells went into the free sites of its 6 um window. Where
those ran short the legalizer moved cells further, up to 17.4 um from their
cluster's place in the final plan, and 52 cells moved over more than 12 rows. The stage
took 2,029 fill cells out and put 1,367 in the gaps, and the router left no
violation after routing the 211 tie nets. Sign-off counted 351 nets
rerouted. The whole stage took under a minute.

2. Trial of ECO 2
=================

ECO 2's patch took 15 spares and one more for ``rebuffer40079``'s load.
The first mapping took the spare flip-flop's clock from the flip-flop that
it joined in the scan chain, 63.6 um away, which would have hung that wire
on a clock leaf. The clock and scan enable now come from the nearest
``clk`` flip-flop (0.6 um), and only the scan input runs to the chain.

Holding the trial's global route and detailed route to M6 made the router
reroute 5,060 nets that had wires on M7 (DRT-9675), so the run was stopped.
With the global route of the changed nets alone held to M6, the router
still changed 57 M7 pieces on 15 nets around them.

=============================================== ===========================
Step                                            Setup / hold through the
                                                patch, route stage (ps)
=============================================== ===========================
Both routes to M7, clock from the chain's       +23.0 / +59.3
flip-flop
Global route of the changed nets to M6, clock   +28.0 / +44.8
from the nearest flip-flop (final)
=============================================== ===========================

3. Sign-off
===========

Both levels were first signed off side by side at 4 checks each. Each
failed only ``frozen``, on the tables that the final stages wrote.

* ``pbuf_spare``: the clock tree item counted the 143 spare flip-flops as
  added sinks, although their clocks are tied, and the 2,029 fill cells that
  the table listed matched no change, since the placement item does not
  count fill. The table now lists the spare flip-flops and no fill, and
  ``signoff run --only frozen,rebuilt`` then passed.
* ``pbuf_spare_trial``: the check counts a via on the metal layers above and
  below it, so the 223 new V1 vias changed M1. The table now holds V7, M8,
  V8 and M9.

The trial's own checks also failed the floorplan check, which counted the
142 unused spare flip-flops as scan flip-flops outside the chains, and the
model check, which the trial cannot run without views. The floorplan check
now counts unused spare flip-flops with tied clocks apart, and the trial's
own checks leave the model check out. The trial was then signed off whole
at 8 checks: ``SIGNOFF PASS pbuf_spare_trial`` with 31 checks, every own
check passing.

The table below gives the figures against release 1.4 (Run 20).

=============================== ================= ================= =================
Figure                          Release 1.4       ``pbuf_spare``    Trial
=============================== ================= ================= =================
Setup, function mode, SS        +40.8 ps          +40.9 ps          +40.0 ps
Hold, FF                        +11.3 ps          +11.3 ps          +11.3 ps
Workload power                  129.24 mW         129.24 mW         129.25 mW
Leakage                         1.765 mW          1.767 mW          1.767 mW
Drop at 1.25 times, VDD / VSS   2.66% / 2.69%     2.66% / 2.69%     2.66% / 2.69%
Cells added / removed /         15 / 0 / 1 / 1    2,083 / 0 / 0 / 0 0 / 0 / 0 / 0
resized / moved
Nets rerouted                   56                351               72
Utilization (cells and macros)  52.41%            52.79%            52.78%
Models against flat timing      3.90 ps           3.90 ps           no views
=============================== ================= ================= =================

4. Memory
=========

The two sign-offs side by side at 4 checks each left 3 GB of the machine's
47 GB free at the worst (``r21_memory.txt``): each sign-off's own process
held 10 to 11 GB throughout, and timing sessions of up to 7 GB came on top.
The schedule of ``make signoff`` therefore signs off one level at a time at
8 checks, as Run 20 found near 30 GB, and writes views and runs own checks
in a second lane beside it.

5. Checks on bad inputs
=======================

``r21_bad_inputs.txt`` shows each check that this run added failing on a bad
input: the layer count with M2 held on ECO 2's change, the start-cell
comparison with no removal allowed on ECO 2's change, the reach with a bound
of 20 um, and the receive-rate case on release 1.1's RTL
(``make spare-before``).

6. Not run
==========

DRC judged the default draw of 112 windows on each layout, with no marker,
and no further seeds were drawn, since a draw beside a sign-off risks the
memory limit. The spare stage changed 343 of the die's 560 windows (a cell
added or a net rerouted there), of which the draw judged 99, and the trial
changed 33, of which its draw judged 15. ``r21_drc_windows.txt`` maps the
windows not judged.
``pbuf_spare``'s whole sign-off ran once, before the frozen table's fix; the
fixed table was judged by ``--only frozen,rebuilt``, and the whole run is
that of Run 22.
