=====================================================
Run 11: ECO 1, configuration read-back, release 1.1
=====================================================

1. What was run
===============

Run 11 is the release candidate of release 1.1, commit 078a93a. ``make
signoff THREADS=8`` ran in a fresh clone of it and built both levels. It rebuilt
release 1.0 from synthesis to GDS, its views and its sign-off, and then ECO 1 on
that final database: the patched sources, the synthesis of the changed RTL, the
patch and its proof, the patch's placement, routing and repair, the final
database, the views of the ECO layout, the sign-off of ``pbuf_eco1`` and the
project's own checks of both levels, in 4,672 s. ``signoff run
signoff/pbuf_eco1.toml --release`` then ran on the same build. The excerpts
``r11_signoff_excerpt.txt`` and ``r11_release_excerpt.txt`` hold their report
lines, ``r11_worst_paths.txt`` the worst paths of the ECO layout and
``r11_drc_windows.txt`` the DRC windows.

Release 1.0 came out byte for byte as in Run 10: its final DEF and every view
listed in ``views/MANIFEST.txt`` equalled those of Run 10, and its sign-off
passed again. The layout of ECO 1 equalled the one that the working tree built
before the clone, and so did its views (``views/eco1/MANIFEST.txt``).

2. The patch
============

The changed RTL synthesized to 58,043 cells, against 57,380 for release 1.0.
The patch compared 24,006 inputs of registers, clock gates, macros and output
ports between the routed netlist of release 1.0 and the new netlist, and 583 of
them differ. Their logic was copied from the new netlist, 1,593 gates and ten
flip-flops, and 581 gates of release 1.0 that then drove nothing were removed.

The first patch reused every existing net that simulation found equal to a net
of the new netlist. The equivalence check found that some of those matches
were wrong: they differ only when a configuration header of the right length
meets a full lookup queue, which random values never reach. A patch that kept
reusing nets except at the inputs that the check listed needed nine rounds of
the check and copied 1,451 gates. Copying the logic of every changed input
whole, down to registers, ports and macros, needed two: the first round listed
the 59 inputs of the header decode and the acknowledgement selection that
simulation had found unchanged, and with those copied too the check proved the
patched netlist equal to the new one, register by register with ``scan_en``
low. ``make test-eco1-equiv`` shows that the check fails on the patch without
that list.

3. Layout
=========

The first layout placed each new cell at the centre of the cells it joins and
legalized it. Cells of one cone shared that centre, so 1,269 of them moved over
12 rows, and the router left 1,268 violations with 69 nets through one gcell
at (92.2, 49.0) um. A global placement of the new cells alone, with every other
cell held, spread them (wire length 804,214 um against 856,828 um) and the
router then closed with no violation.

Before repair the patch's nets broke slew and load limits at 992 pins, and
setup missed by 531 ps at SS, on the flip-flop ``u_tx_dma.reading`` that the
copied acknowledgement selection loads and on the copied header decode. A
first repair with a 5 ps target ended at -15.5 ps at sign-off. Up to six rounds
aimed at 30 ps gave +40.8 ps on the final layout. Sign-off and the own checks
found three more faults of the first passes, each fixed in the flow. The
parasitics of 25 to 32 nets did not come back to the new flip-flops' pins,
whose names held unescaped brackets. A clock leaf that took five new
flip-flops broke the 60 ps clock slew at TT. The chains ranged from 1,396 to
1,399 flip-flops. Each new flip-flop now takes a clock leaf and a chain that no
other takes.

The table below compares Run 11 with Run 10 on the figures that the
specification asks the ECO to hold.

========================== ================ ================ ====================
Figure                     Run 10 (1.0)     Run 11 (1.1)     Limit
========================== ================ ================ ====================
Setup, SS, function mode   +46.0 ps         +40.8 ps         0
Hold, FF                   +11.2 ps         +11.3 ps         0
Setup, SS, shift mode      +5,556 ps        +5,568 ps        0
clk insertion / skew, SS   340.6 / 51.4 ps  342.0 / 52.9 ps  350 / 80 ps
qclk insertion / skew, SS  217.6 / 36.6 ps  218.2 / 36.5 ps  350 / 80 ps
Drop at 1.25 times, VDD    2.66%            2.66%            3%
Drop at 1.25 times, VSS    2.68%            2.69%            3%
Workload power, full rate  128.5 mW         129.2 mW         none
SLVT share                 3.1%             4.0%             25%
Model against flat timing  3.89 ps          3.90 ps          5 ps
Cell area, utilization     14,629 um2 51.6% 14,828 um2 52.4% none
========================== ================ ================ ====================

The repair changed cells of paths that ECO 1 does not touch, where its own
estimate showed slack to spare. It swapped three cells on the path from
``m_axi_arready`` to the AR clock gate of ``axi_rd`` for weaker ones, which
took that path from +79.0 ps to +40.8 ps, the new worst. A trial that held the
cells of release 1.0 to their type and place left the patch's own paths 41 ps
short by the router's estimate.

4. ECO figures and DRC windows
==============================

The sign-off counted 2,758 cells added, 581 removed, 1,479 resized and 1,725
moved, and 11,183 nets rerouted, each within the ECO's targets. The frozen
check held the ports, pins, pin order, outline and the placement of every
other cell of release 1.0 to Run 10's final DEF. Its exceptions are the 581
removed and the 1,725 moved cells, listed by ``scripts/eco_windows.py``.

``scripts/eco_windows.py`` lists 428 windows of 10 um that hold an
added, resized or moved cell or a new wire. The rerouted nets run across most
of the die, because the copied logic reads registers far from where it sits
and the router moved the wires around them. The sign-off's default DRC draw
and nine further draws (seeds 14, 15, 52, 12, 37, 27, 50, 16 and 4), each
with ``--only drc --seed N`` in its own output folder, judged 320 of them, all
with no marker. The rest were not
judged (``r11_drc_windows.txt``). In that file ``default`` is the sign-off of
the same layout by ``make signoff-eco1`` in the working tree, ``release`` the
release run of Run 11, which drew the same windows, and ``sN`` the run of seed
N, with four threads beside the other runs. Each seed added fewer new windows
than the one before it, from 71 to 6.

5. Worst paths
==============

The worst-path excerpt now reads the cell libraries as sign-off times them. The
kit's clock gates give their falling CLK to GCLK arc the condition ``(ENA) +
(!ENA * SE)``. Shift mode holds ``SE`` high, so the condition was true, and the
timer disabled the unconditional arc that carries the rising edge, which took
the clock from every register behind a gate. The excerpt's shift-mode hold was
therefore +13.9 ps in Run 10 where sign-off read +11.2 ps. With libraries
without that condition, the excerpt equals sign-off's worst setup and hold in
both modes and at both corners, on release 1.0 (46.0 and 11.2 ps) and on
release 1.1 (40.8 and 11.3 ps).

6. Not run or open
==================

* The DRC windows that the draws did not reach (Section 4) were not judged.
* The release run's DRC draws the same windows as the default draw and adds
  none.
* The shift-mode SDC views of both releases are written on OpenROAD from the
  kit's libraries, which take the clock from every register behind a gate
  when ``SE`` is high. Their reference pins were not compared with sign-off's.
* The two surviving mutants, 12 and 91, are those of release 1.0 and were not
  looked at again.
* The bench's three read-back checks that no wrong design failed, and the
  masked stale bits, are listed in "Seacliff-PBUF Specification", Section 16.5.
* Every power and drop figure rests on the assumed SRAM power, and every path
  through an SRAM on its typical-only view.
