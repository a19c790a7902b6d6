===================================================
Run 10: full-rate power window, grid, release 1.0
===================================================

1. What was run
===============

Run 10 is the release candidate, commit 02e4ada. ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` ran in a fresh clone of it and built synthesis, the
layout, the hand-off views, the whole sign-off command with ``--record`` and
the project's own checks, in 2,114 s. ``signoff run signoff/pbuf.toml
--release`` then ran on the same build and gave ``SIGNOFF PASS pbuf: 30
passed`` in 1,289 s, with the record check now comparing the figures that the
first run wrote. The layout and every
view of the clone equalled those built in the working tree, byte for byte
(``views/MANIFEST.txt``). ``r10_signoff_excerpt.txt`` holds the first run's
report lines, ``r10_release_excerpt.txt`` the release run's, and
``r10_worst_paths.txt`` the worst paths.

2. Cause and fix
================

Up to Run 9 the power figure averaged the activity of the whole workload run.
That run also holds set-up, warm-up, 1,408 cycles at a 136-cycle round trip,
where both directions fall to about 45%, and the drain, so each bank pair was
busy in only 66% of its cycles. The requirements define the power virus as
full rate in both directions with every bank pair busy each cycle, which is
the run's measured window of 2,000 cycles (455 to 2,341 ns). The power figure
now comes from that window alone (``[power]`` in the sign-off configuration).
On the layout of Run 9 the workload power rose from 118.3 to 127.8 mW and the
VDD drop from 2.13% to 2.78% at 1.0 times, over the 2.4% that gives 3% at
1.25 times.

The VDD peak stood in the top rows of the table pair's channel, at (219.7,
193.6) um. The last full-width M6 strap lies 10 um below the core's top edge
there, so those rows drew their current through M5 alone. The trials below
each ran the flow to GDS and sign-off's power and IR checks on the new window.

==== ============================================ ========== =============== ==============
Try  Grid change from Run 9                       Setup,     clk insertion / VDD / VSS at
                                                  flow (ps)  spread, flow    1.0 times
==== ============================================ ========== =============== ==============
0    None                                         +60.1      331.2 / 54.5    2.78% / 2.33%
a    M8 and M9 every 6.4 um a rail                +53.9      360.5 / 57.5    2.24% / 2.02%
b    M9 every 6.4 um a rail                       +60.8      331.9 / 58.5    2.63% / 2.22%
c    b, and M8 every 6.2 um north of y = 175 um   +45.6      347.6 / 73.5    2.91% / 2.18%
d    M6 set along the core's top edge             +35.3      368.7 / 76.8    2.64% / 1.79%
e    b and d                                      +25.9      368.7 / 76.7    2.04% / 1.66%
f    b, and d over the table pair only (Run 10)   +47.4      340.6 / 51.4    2.13% / 2.14%
==== ============================================ ========== =============== ==============

Denser M8 slowed the clock trunk's M7 wires by about 27 ps through their
coupling to M8 (a), and over the north band it slowed the north sinks (c). A
full-width M6 set at the top edge took the north edge's M6 tracks, added about
5,900 repair cells and moved the clock insertion past 350 ps (d, e). Run 10
keeps the top M6 set only over the table pair and 5 um beyond it, and closes
the M9 pitch to 6.4 um (f). The trial layouts were built from the working
tree and are not kept.

3. Results
==========

The command gave ``SIGNOFF PASS pbuf: 29 passed`` with frozen, antenna,
levels, faults and record not applicable (record writes the file in this
run). The die-area goal of the locked limits passed at 55,772.5 um2. The
table below gives the main figures beside those of Run 9. Run 9's power and
drop come from the whole run, Run 10's from the full-rate window.

================================ ======================== ========================
Figure                           Run 9                    Run 10
================================ ======================== ========================
Setup slack, func, SS / TT / FF  +62.5 / +161.3 / +207.3  +46.0 / +158.6 / +207.1
Hold slack, func, SS / TT / FF   +28.5 / +21.3 / +12.3    +32.1 / +22.2 / +11.2
Setup slack, shift, SS           +5,563                   +5,556
clk insertion / skew at SS       331.2 / 54.5 ps          340.6 / 51.4 ps
qclk insertion / skew at SS      227.2 / 48.1 ps          217.6 / 36.6 ps
Sign-off clock skew, port skew   50.6 / 26.2 ps           45.1 / 26.7 ps
Clock slew at TT                 34.4 ps                  33.0 ps
Workload power                   118.3 mW (whole run)     128.5 mW (full rate)
IR drop at 1.0 times, VDD / VSS  2.13% / 2.13%            2.13% / 2.14%
Drop map at 1.25 times           2.66% / 2.66%            2.66% / 2.68%
Placed cells, utilization        89,258, 51.7%            92,069, 52.1%
Cell area                        14,425 um2               14,639 um2
Wire length, M2 to M7            873,645 um               876,026 um
Overflow after repairs           199 tracks               274 tracks
Router and deck violations       0 and 0                  0 and 0
SLVT, all / logic cells          3.4% / not counted       3.1% / 3.1%
================================ ======================== ========================

The margins moved as the table gives. The drop holds its margin against a
power 8.6% higher, and the clock skews fell, but setup lost 16.5 ps at SS,
hold 1.1 ps at FF and clk's insertion 9.4 ps of its margin, all from the
new placement that the grid change brought. Each stays within its limit:
setup +46.0 ps is 4.9% of the period, and clk's insertion is 9.4 ps under
350 ps.

4. Own checks
=============

Every own check of ``make signoff`` passed. Scan shift put 96 bits through
each of the 16 chains with none wrong, the floorplan check held the frozen
outline at a starting utilization of 46.1%, the clock check gave the figures
above, and the SLVT check gave 2,828 of 92,081 instances and 2,828 of 91,836
logic cells (3.1% each, without tie cells and macros; the final netlist holds
no taps, fill or decap). The drop maps gave 2.66% (VDD, at the clock buffer
``clkbuf_0__022821_`` at the top of the table channel) and 2.68% (VSS, at
(161.4, 58.3) um south of pair 2). The four-state runs passed 12 of 12, the
timing models matched flat timing within 3.89 ps against 5 ps, and every
check rejected its bad input.

5. Worst paths
==============

``r10_worst_paths.txt`` gives the worst paths, timed on sign-off's own
parasitics with the constraints read as sign-off reads them. Its worst setup
(+46.0 ps) and hold (+11.2 ps) paths equal sign-off's. It was written by the
``worst-paths`` target of the commit after 02e4ada on the database of this
run, since the target of 02e4ada used the router's timer and read the
constraints ahead of the parasitics, which gave 27.0 ps.

* Setup, func, SS (+46.0 ps): ``m_axi_awready`` into the write address queue
  (``u_axi_wr.aq_addr``). The input carries four hold buffers (108 ps) that
  the input's hold budget needs, then fans out to the queue's 64 address
  bits, and the capturing register's clock arrives 47.9 ps before the
  reference arrival that the 470 ps budget counts from.
* Setup, shift, SS (+5,557 ps): ``lrx_ready`` from the core reset
  synchronizer, against the 40% port budget of the 10 ns shift period.
* Hold, func, FF (+11.2 ps): a scan-chain hop from a receive FIFO register
  to the read data register ``u_axi_rd.r0_data``, straight from QN to SI,
  where the capturing clock arrives 35.3 ps after the launching one.
* Hold, shift, FF: sign-off read +11.2 ps on the same scan-chain hop as in
  function mode. The excerpt's session gave +13.9 ps in shift mode, on a
  register to register path in ``u_axi_wr`` that sign-off puts second
  (+13.8 ps), and did not list the hop as the worst. That difference was not
  explained here.
* Clock-gate enable (+60.5 ps setup at SS): ``m_axi_arready`` into the enable
  of a read tracker's clock gate, limited like the worst path by the AXI
  budget.
* Port paths at SS, setup: link +119.2 ps (``lrx_ready`` from the reset
  synchronizer), AXI +46.0 ps (``m_axi_awready``), queue +326.3 ps
  (``qcpl_ready`` into the completion queue's output gate). The link and AXI
  paths are limited by their budgets of 380 and 470 ps, the queue path has
  the 1,250 ps period of ``qclk``.
* Port paths at FF, hold: link +16.0 ps (``lrx_data`` into the input
  register), AXI +23.1 ps (``m_axi_rdata``), queue +24.0 ps (``qdesc_data``),
  each a port straight into its first register, held by the input budget's
  minimum.

6. DRC windows
==============

Sign-off's DRC judges 112 of the die's 560 windows of 10 um on each run, and
``--seed`` draws others. In the draws below the dense cell areas came up far
more often than the bank row's macros and the sparse edges. The default draw
ran in both sign-off runs of the clone. The further seeds ran with ``signoff
run --only drc --seed N``, each with its own output folder, on the same layout
built in the working tree, whose final DEF and normalized GDS equal the
clone's (``views/MANIFEST.txt``). The table below gives each run, its markers and the windows that it
added.

============ ======== ======= ====== =========
Run          Markers  Windows New    Judged
============ ======== ======= ====== =========
default      0        112     112    112
release      0        112     0      112
seed 14      0        112     71     183
seed 15      0        112     51     234
seed 52      0        112     42     276
seed 12      0        112     24     300
seed 37      0        112     17     317
seed 27      0        112     16     333
seed 50      0        112     15     348
seed 16      0        112     6      354
seed 4       0        112     8      362
seed 2       0        112     9      371
seed 11      0        112     6      377
============ ======== ======= ====== =========

``scripts/drc_windows.py`` finds each window from its clipped GDS and wrote
the map in ``r10_drc_windows.txt``. Every run found no marker outside the
rules that stock blocks break. After 13 runs 377 of the 560 windows have been
judged, and 183 have not. These lie mostly over the bank row's macros, whose
interiors hold only the macros' pins, and along the sparse west and
south-east edges. Each further seed added 6 to 9 windows, about 10 minutes of
14 cores each, so judging every window this way was left open.

7. What is open
===============

No sign-off check fails, so ``signoff/pending`` is empty. The drops stand
0.34 and 0.32 points under their limit at 1.25 times, and rest on the assumed
SRAM power. Mutants 12 and 91 survive (README, Section 2). Not every DRC
window has been judged (Section 6).
