=====================================================
Run 15: release 1.2 with pin buffers
=====================================================

1. What was run
===============

Run 14's candidate of release 1.2 (4e8d11c) passed sign-off, but its timing
models missed flat timing by up to 7.16 ps at three inputs against the
project's 5 ps. Run 15 adds a stage on the routed database that puts a buffer
beside the pin of every input whose nearest load lies over 50 um away
("Seacliff-PBUF Specification", Section 18.8), and signs the result off as
release 1.2.

The stage was first run in the working tree, on a copy of Run 14's build of
the derivative, whose detailed route is that of Run 13. A trial at 20 um
buffered 25 inputs, and its final report read a setup slack of +41.4 ps at SS
on ``m_axi_awready``, one of the three inputs with a first cell 24 to 39 um
away, against +46.2 ps before. At 50 um (commit 58866ca) the stage buffered
22 inputs and the flow's report read +46.2 ps of setup and +26.4/+13.1 ps of
hold, as before. ``make t32-check-models`` then passed with a worst
difference of 0.69 ps. ``make signoff-t32 THREADS=8`` on that build gave
``SIGNOFF FAIL`` on ``rebuilt`` alone, since the new views were copied into
``views/t32`` only after its ``rebuilt`` check had run; ``signoff run
signoff/pbuf_t32.toml --only rebuilt`` passed 10 of 10 items on the same
build afterwards, and every own check passed. Commit 13b6d32 holds those
views, and commit 778e37f records the figures that the buffers moved (cell
area, wire length, power), written by ``signoff run signoff/pbuf_t32.toml
--only size,placement,routing,power --record``.

Commit 778e37f is the release commit. ``make signoff THREADS=8`` ran in a
fresh clone of it and built all three levels from synthesis in 8,422 s, with
no error from make. It gave ``SIGNOFF PASS`` at ``pbuf`` (30 checks),
``pbuf_eco1`` (32) and ``pbuf_t32`` (31), and every own check of the three
levels passed. ``signoff run signoff/pbuf_t32.toml --release -j 8`` then ran on
the same build in 1,614 s and gave
``SIGNOFF PASS pbuf_t32: 31 passed``, the record check included.
``r15_signoff_excerpt.txt`` and ``r15_release_excerpt.txt`` hold their report
lines, ``r15_worst_paths.txt`` the worst paths of the derivative,
``r15_pin_buffers.txt`` the buffers and ``r15_drc_windows.txt`` the DRC
windows.

Releases 1.0 and 1.1 came out byte for byte as in Runs 10 and 11: their final
DEFs and every view listed in ``views/MANIFEST.txt`` and
``views/eco1/MANIFEST.txt`` equalled the committed ones. The derivative's
detailed route before the new stage equalled that of Run 14
(``72b00696...``), its final DEF equalled that of the working tree
(``97d09e57...``), and its views equalled ``views/t32/MANIFEST.txt``.

2. Results
==========

The table below gives the main figures of the derivative in Run 15 beside
those of Run 14, the candidate without pin buffers. Sign-off's figures come
from the ``make signoff`` run; the release run read the same.

================================ ====================== ======================
Figure                           Run 14                 Run 15
================================ ====================== ======================
Setup slack, func, SS            +42.2 ps               +42.2 ps
Hold slack, func, FF             +12.9 ps               +12.9 ps
Setup slack, shift, SS           +5,515 ps              +5,515 ps
clk insertion / skew at SS       340.5 / 51.2 ps        340.5 / 51.2 ps
qclk insertion / skew at SS      230.4 / 41.5 ps        230.4 / 41.5 ps
Clock slew at TT                 37.5 ps                37.5 ps
Workload power                   130.0 mW               130.0 mW (130.05)
IR drop at 1.0 times, VDD        2.07%                  2.07%
Drop map at 1.25 times           2.59% / 1.64%          2.59% / 1.64%
Cell area                        15,571 um2             15,573 um2
Wire length                      887,970 um             888,010 um
Models against flat timing       7.16 ps (fails)        0.69 ps
Coverage, lines / branches       99.33% / 99.06%        99.33% / 99.06%
Mutants, all / control           29 of 30 / 19 of 20    29 of 30 / 19 of 20
================================ ====================== ======================

The worst paths are those of Run 14 (``m_axi_arready`` into the read tracker
intake for setup, a scan hop at FF for hold), since none passes through a
buffered input.

3. Pin buffers and timing models
================================

``make t32-pinbuf`` (``flow/pin_buffers.tcl``) reads the detailed route's
database, removes the fill, gives each chosen input a BUFx4 at the core point
nearest its pin, moves the input's loads to the buffer's output, legalizes the
22 buffers with every other cell held, destroys the wires of the 22 port nets,
routes them and the 22 new nets incrementally, checks antennas and fills
again. The router ended with no violation and the antenna check found no net.
The buffers stand 2.3 to 4.5 um from their pins (``r15_pin_buffers.txt``,
written by the stage). The stage changed no pin, no power wire and no other
net's wire: the DEFs before and after it differ only in the 22 buffers, the
fill and decap cells beside them (94 placements removed or added) and the 44
nets.

The models' worst difference from flat timing fell from 7.16 ps to 0.69 ps.
The table below gives the inputs that failed in Run 14 at SS.

====================== ================= ======================= =======================
Input                  Check, SS         Run 14, model - flat    Run 15, model - flat
====================== ================= ======================= =======================
``m_axi_bresp[1]``     setup / hold      -7.0 / +6.4 ps          within 0.7 ps
``m_axi_rdata[79]``    setup / hold      -7.0 / +5.8 ps          within 0.7 ps
``lrx_data[36]``       setup             -5.1 ps                 within 0.7 ps
====================== ================= ======================= =======================

The models' port figures moved by at most 1.8 ps: at TT the AXI inputs' worst
hold fell from 169.0 to 167.2 ps and the AXI outputs' latest clock-to-output
rose from 466.9 to 467.8 ps ("Seacliff-PBUF Integration Notes", Section 12.3).
In sign-off's worst paths, the output ``m_axi_bready`` lost 1.1 ps of setup
and the input ``m_axi_rdata[184]`` 0.7 ps of hold at FF, whose wires run beside
rerouted ones; neither is buffered, and neither is a worst path of the block.

4. DRC windows
==============

Sign-off's DRC judges a draw of 122 of the derivative's 609 windows on each
run, and ``--seed`` draws others. The pin-buffer stage changed 69 windows
(``make t32-pinbuf-windows``): those of the 22 buffers, of the fill and decap
cells placed again beside them, and of the wires of the 44 nets it routed,
which run from the west and east edges to the inputs' first cells. Outside
them the layout equals that of Runs 13 and 14: the DEFs before and after the
stage have the same pins, power wiring, cells and wires of every other net,
so a window that Run 14 judged there keeps its judgement.

The default draw ran in Run 15's sign-off, and seeds 14, 2, 4, 6, 1, 8, 5, 11,
12, 13, 15, 16 and 17 ran with ``signoff run signoff/pbuf_t32.toml --only drc
--seed N``, each in its own output folder, on the working tree's layout, whose
final DEF equals that of Run 15. Every run found no marker, and each seed added
as many new windows as it had in Run 14, run for run.
``scripts/drc_windows.py``, given the changed windows (``--need``) and Run
14's map (``--earlier``, new with this run), gives the result in
``r15_drc_windows.txt``: 36 of the 69 changed windows judged on the new
GDS, 402 windows judged on it in all, and 409 of the 609 judged on it
or unchanged since they were judged in Run 14. 200 windows are judged on
neither. The 33 changed windows not reached lie at the west edge and over the
west end of the bank row (columns 0 to 6), where the wires of the buffered
link inputs run from their pins to their first cells, and in the north-east
over and beside the table SRAMs (columns 20 to 28, rows 17 to 19), where those
of the buffered read-data inputs run. Windows there came up in few draws in
Run 14 too, for the reason given there. The router reported no violation on
the 44 nets. ``--earlier`` was seen to fail on a report of another window grid
(``r10_drc_windows.txt``) and on a report of changed windows only
(``r11_drc_windows.txt``).

5. What is open
===============

No sign-off check fails, so ``signoff/pending`` is empty. The items below
stay open.

* 33 of the 69 windows that the pin-buffer stage changed, and 200 of the
  609 in all, have not been judged by sign-off's DRC (Section 4).
* Sign-off counts mutants 12 and 91 as survivors, as in Run 14.
* The drops stand 0.41 (VDD) and 1.36 (VSS) points under the 3% limit at 1.25
  times the workload's power, and rest on the assumed SRAM power.
* Why the flow's global placement left 22 inputs without a buffer near the pin
  was not traced; the stage mends the layout after routing
  ("Seacliff-PBUF Specification", Section 18.8).
* The page-budget check misses transmit one page short of its cap, and at a
  128-cycle round trip transmit runs at about 94.8%, as in Run 14.
