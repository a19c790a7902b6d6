=======================================================
Runs 12 and 13: first full pass of the derivative t32
=======================================================

1. What was run
===============

Run 12 is the first full pass of the derivative ``pbuf_t32`` ("Seacliff-PBUF
Specification", Section 18), on commit 9af9086 with the layout settings of
``pbuf``. ``make t32-final THREADS=8`` took the derivative's sources from
synthesis to GDS, and ``make signoff-t32 THREADS=6`` ran the whole sign-off
command in both modes and the project's own checks on that layout. Run 13 is
the second pass, on commit 8e2f58d and later, with the clock tree's change of
Section 18.5 and the derivative's bench patch, built and signed off by the same
targets with the sign-off's record of figures. ``r12_signoff_excerpt.txt`` and
``r13_signoff_excerpt.txt`` hold the report lines of both runs, and
``r13_worst_paths.txt`` the worst paths of Run 13.

2. Synthesis and floorplan
==========================

The derivative's RTL synthesized to 60,981 cells, 22,856 of them registers,
with 23,644 um2 of cells and macros, against 58,043 cells and 21,443 registers
for release 1.1. With the flip-flops swapped for scan flip-flops the netlist
held 25,582 um2, and the floorplan's sizing at 46% utilization, an aspect of
0.708 and a 2 um margin gave a die of 284.222 x 202.397 um and a core of
(2.052, 2.160) to (282.204, 200.340) um, which the derivative's settings then
fixed (``make t32-floorplan T32_SIZING=1`` repeats the sizing). The starting
utilization is 46.1%.

3. Placement and the tracker paths
==================================

Placed timing at SS, with scan flip-flops, clock gates, the 5% derate and the
setup uncertainty, missed by 42.2 ps, 4.5% of the 943 ps period. The worst
paths of the placed layout are given below, and neither runs through the
trackers. The first crosses the die from the receive beat queue to the write
data of pair 3, the second is the W queue's credit count behind
``m_axi_wready``. Both are paths of release 1.0 that its repair closes later.
The worst path ending in ``axi_rd``, where the read trackers are, had +33.6 ps
(``m_axi_arready`` to ``tracker_used``). The RTL was therefore not changed, and
the worst paths before and after are the same.

::

    slack  depth  startpoint                            endpoint
    -42.2     15  u_rx_dma.fifo_rd[1]$_SDFFE_PP0P_/QN   u_buf_banks.g_pair[3].u_low.u_sram/wd_in[10]
    -17.2     13  m_axi_wready                          u_axi_wr.w_reserved[3]$_SDFF_PP0_/D
      6.1     15  m_axi_wready                          u_axi_wr.wq_used[3]$_SDFF_PP0_/D
      6.7     13  m_axi_wready                          u_axi_wr.wq_used[0]$_SDFF_PP0_/D
      9.5     14  m_axi_wready                          u_axi_wr.wq_rd[2]$_SDFFE_PP0P_/D

The scan chains came out at 15 ``clk`` chains of 1,490 or 1,491 flip-flops
and one ``qclk`` chain of 453, 22,816 scan flip-flops in all.

4. Clock tree
=============

With the tree settings of ``pbuf`` the clock tree of Run 12 took 1,308
buffers for ``clk`` (1,008 in release 1.0) and reached 364.9 ps of insertion
at SS, over the 350 ps limit, with 60.5 ps of skew. The latest sinks lay just
north of the middle of the bank row, where the tree's root stands, and in the
channel of pair 3. The path to ``u_rx_dma.in_data[121]`` ran through nine
buffers from the pin, the last two BUFx8 driving 11 and 25 loads with 88 ps of
slew. Only 174 sinks lay over 350 ps.

Trials from the placement of Run 12, each with one change to the tree's call,
built to GDS with the flow's own final report, gave the figures below. The
skew goal had no effect, a slew aim of 50 ps cut the tree's levels, and leaving
out the weak buffers cut the ``qclk`` tree. The two together met the limit with
9.5 ps to spare, which the derivative's settings now hold. The trials ran from
the working tree and are not kept.

================================================ ================= =================
Tree change                                      ``clk`` latency   ``qclk`` latency
                                                 at SS (ps)        at SS (ps)
================================================ ================= =================
None (Run 12)                                    304.4 to 364.9    221.3 to 267.8
Skew goal 60 ps in place of 40                   304.4 to 364.9    221.3 to 267.8
BUFx12f, BUFx16f and BUFx24 only                 302.6 to 362.7    183.2 to 230.5
Slew aim 50 ps                                   278.5 to 352.4    191.9 to 244.4
Slew aim 65 ps                                   306.2 to 383.8    192.3 to 239.8
Both of the rows before last (Run 13)            289.3 to 340.5    189.2 to 230.4
================================================ ================= =================

Release 1.0's final DEF rebuilt byte for byte with the script's default
settings, in a build of its own and in the fresh clone of Section 6.

5. Sign-off
===========

Run 12's sign-off failed ``bench`` on the ``backlog`` run: receive held 718
beats at the cap of 96 against a floor of 720, because the backlog's packets
start in slot 1 at 32 trackers and leave part-empty pages ("Seacliff-PBUF
Specification", Section 16.6). Coverage, mutants and the gate-level runs
stopped on the same run, the goal ``bench_round_trip_cycles`` had no figure,
and the record had no row. Every other check passed, the slack check with
+30.2 ps of setup at SS and +13.2 ps of hold at FF. The project's clock check
failed at SS in both modes, the four-state runs failed ``backlog`` as the bench
did, and every other project check passed.

Run 13 carries the bench patch, the tree settings and the record, and gave
``SIGNOFF PASS pbuf_t32`` with 29 checks, with +42.2 ps of setup at SS,
+12.9 ps of hold at FF, 130.0 mW over the workload's full-rate window, and a
drop of 2.07% at 1.0 times. Every project check passed: the scan shift of all
16 chains, the floorplan, the clocks (340.5 ps and 51.2 ps at SS), the SLVT
share (3.5%), the drop maps (2.59% on VDD and 1.64% on VSS at 1.25 times), the
four-state runs and the worst paths. The table of the specification, Section
18.6, compares both runs. The figures of Run 13 are recorded in
``runs/signoff.csv``.

6. Fresh clone of all three levels
==================================

A fresh clone of commit a10b2b5 built release 1.0, ECO 1 and the derivative
with ``make final``, ``make eco1`` and ``make t32-final`` at eight threads.
Release 1.0's final DEF and that of ECO 1 equalled those of Runs 10 and 11
byte for byte, and the derivative's equalled that of Run 13. After a pull to
commit 643acb6, whose later commits changed only documents and tools notes,
``make signoff THREADS=8`` signed off both releases in 4,669 s, with
``SIGNOFF PASS pbuf`` (30 checks) and ``SIGNOFF PASS pbuf_eco1`` (32 checks,
the three read-back faults included), every view of ``views/MANIFEST.txt`` and
``views/eco1/MANIFEST.txt`` equal, ECO 1's patches applied as before, and
every project check of both levels passing. That commit's ``make signoff`` did
not yet call the derivative. After a pull to commit 0e56ddf, which adds it,
``make signoff-t32 THREADS=6`` in the same clone gave ``SIGNOFF PASS
pbuf_t32`` (30 checks, its figures equal to the record of Run 13) and its
project checks, as ``r13_fresh_clone_excerpt.txt`` gives.

7. Not checked
==============

* Sign-off's DRC judged its default draw of 122 of the die's 609 windows in
  each run. No other window was judged.
* The power and drop figures rest on the assumed SRAM power, and every path
  through an SRAM on its typical-only view.
* No hand-off view of the derivative was built.
* The page-budget cases of the review at caps 96 (128-byte packets) and 111
  were worked by hand and not run.
