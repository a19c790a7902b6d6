=====================================================
Run 14: release 1.2, the derivative pbuf_t32
=====================================================

1. What was run
===============

Run 14 is the release candidate of release 1.2. ``make signoff THREADS=8``
ran in a fresh clone of commit df53a9a and built all three levels from
synthesis: release 1.0 with its views and sign-off, ECO 1 on that final
database with its views and sign-off, and the derivative ``pbuf_t32`` from its
patched sources to GDS, its hand-off views and its sign-off, each followed by
the project's own checks, in 8,345 s. It gave ``SIGNOFF PASS`` at ``pbuf``
(30 checks) and ``pbuf_eco1`` (32), and ``SIGNOFF FAIL`` at ``pbuf_t32`` on
two items. The disk of the machine filled while the fault runs compiled their
benches, so neither fault run built, and the two figures of the page-budget
cases were not yet in ``runs/signoff.csv``. Space was freed, and commit
4e8d11c added the two figures, written by ``signoff run signoff/pbuf_t32.toml
--only design,bench --record``, and changed nothing else. After a pull to
4e8d11c, ``signoff run signoff/pbuf_t32.toml --release -j 6`` ran on the same
build in 2,390 s. A ``make signoff-t32`` started beside it lost its sign-off
to the machine's memory limit (exit 137), and was run again alone after the
release run, where its sign-off gave ``SIGNOFF PASS pbuf_t32: 31 passed``.
``r14_signoff_excerpt.txt`` and
``r14_release_excerpt.txt`` hold their report lines, ``r14_worst_paths.txt``
the worst paths of the derivative and ``r14_drc_windows.txt`` its DRC
windows.

Releases 1.0 and 1.1 came out byte for byte as in Runs 10 and 11. Their final
DEFs and every view listed in ``views/MANIFEST.txt`` and
``views/eco1/MANIFEST.txt`` equalled the committed ones, and ECO 1's patches
applied as before. The derivative's final DEF equalled that of Run 13
(``7744c60b...``), so release 1.2 is the layout of Run 13, and its views equal
``views/t32/MANIFEST.txt``.

2. Results
==========

The release run gave ``SIGNOFF PASS pbuf_t32: 31 passed`` with frozen,
antenna and levels not applicable. Its goals held the frozen outline at
57,526 um2 (57,475 to 57,575) and the round trip at 120 cycles, its record
check compared every main figure with ``runs/signoff.csv`` and found each
equal to the figure of Run 13, and both faults of the derivative's
configuration failed their bench run. The table below gives the main figures
of the release run, which are those of Run 13 on the same layout.

================================ ================================
Figure                           Run 14, release run
================================ ================================
Setup slack, func, SS            +42.2 ps
Hold slack, func, FF             +12.9 ps
Setup slack, shift, SS           +5,515 ps
clk insertion / skew at SS       340.5 / 51.2 ps (own check)
qclk insertion / skew at SS      230.4 / 41.5 ps (own check)
Clock slew at TT                 37.5 ps
Workload power                   130.0 mW (full-rate window)
IR drop at 1.0 times, VDD / VSS  2.07% / 1.31%
Drop map at 1.25 times           2.59% / 1.64%
Cell area                        15,571 um2
Wire length                      887,970 um
Coverage, lines / branches       99.33% / 99.06%
Mutants, all / control           29 of 30 / 19 of 20
================================ ================================

The own checks of the derivative passed except the models against flat
timing (Section 3): scan shift put 96 bits through each of the 16 chains with
none wrong, the floorplan check held the frozen outline, the clock check gave
the figures above, the SLVT check gave 3,383 of 96,927 instances (3.5%), the
drop maps gave the figures above, the four-state runs passed 12 of 12, and
every own check rejected its bad input.

3. Timing models
================

The derivative's models were first written as those of the releases are, and
their check against flat timing failed at SS, TT and FF in both modes, by up to
11.44 ps (``m_axi_rvalid`` hold at SS). Two causes were found.

* The model writer gave a falling ``m_axi_rvalid`` a hold 12.2 ps above the
  timer's own path at SS (8.8 ps at TT, 6.9 ps at FF), while the rising arc
  matched flat timing within 0.3 ps. Swapping the flip-flop, the hold buffers,
  the clock leaf buffer or the gate of the path moved the gap by 0.3 ps at
  most, and with ideal clocks it vanished. The writer's fault inside was not
  isolated. The derivative's models therefore take each input's hold tables
  from the timer at the model's own index points (``MODEL_HOLD_CHECKS=timer``),
  which moved ``m_axi_rvalid`` by 12.24 ps at SS and every other hold table by
  0.04 ps or less. The models of releases 1.0 and 1.1 rebuilt byte for byte
  without the option.
* 19 inputs of the derivative have no buffer near their pin, and their port
  wire runs 80 to 115 um to the first cell, with 10 to 19.5 fF against at most
  12.9 fF in release 1.0 (``m_axi_rdata[31]``, where release 1.0's largest
  difference of 3.89 ps lay). The model puts the wire's capacitance at the pin,
  so the driving cell of the constraints sees it without the wire's resistance.
  At ``m_axi_bresp[1]`` the driver's delay is 16.95 ps flat against 22.94 ps
  with the model at SS (hold), which accounts for 6.0 of the 6.4 ps
  difference. The index ranges (input slews of 12 to 64 ps against tables to
  319 ps), clock latency, derates and CRPR were ruled out.

With the timer's hold tables the worst difference is 7.16 ps (``m_axi_bresp[1]``
setup at TT), and the check still fails at ``m_axi_bresp[1]`` at every corner,
at ``m_axi_rdata[79]`` at SS and TT, and at ``lrx_data[36]`` for setup at SS.
The models are pessimistic for setup and optimistic for hold there, by up to
7.2 and 6.4 ps. A buffer at each of the 19 pins would end the miss and needs a
change of the layout, which this release does not make. "Seacliff-PBUF
Integration Notes", Section 12.3, gives the chip the 19 inputs and a hold
margin of 7 ps at them.

4. DRC windows
==============

Sign-off's DRC judges a draw of 122 of the derivative's 609 windows on each
run, and ``--seed`` draws others. The die of 284.222 x 202.397 um is not a
multiple of 10 um, and sign-off divides it evenly into 29 x 21 windows of
9.801 x 9.638 um. ``scripts/drc_windows.py`` placed each window on a 10 um
grid, which puts the far windows of such a die into their neighbours, so it
now uses the even pitch; the maps of Runs 10 and 11 were written before that
change. The default draw ran in the sign-off of Run 13, and further seeds ran
with ``signoff run signoff/pbuf_t32.toml --only drc --seed N``, each in its own
output folder, on the same layout in the working tree, whose final DEF equals
that of this run. Seeds 3, 7, 9 and 10 were started and dropped when the windows
that their runs wrote first added few new ones. Seeds 1, 5 and 8 were dropped
once and later run whole, and seed 13 ran again after the disk filled during
its first run. Only complete runs count as judged, and the table below gives
each of them.

============ ======== ======= ====== =========
Run          Markers  Windows New    Judged
============ ======== ======= ====== =========
default      0        122     122    122
seed 14      0        122     70     192
seed 2       0        122     46     238
seed 4       0        122     35     273
seed 6       0        122     30     303
seed 1       0        122     20     323
seed 8       0        122     15     338
seed 5       0        122     10     348
seed 11      0        122     12     360
seed 12      0        122     10     370
seed 13      0        122     7      377
seed 15      0        122     11     388
seed 16      0        122     8      396
seed 17      0        122     6      402
seed 18      0        122     5      407
seed 19      0        122     4      411
============ ======== ======= ====== =========

Every run found no marker outside the rules that stock blocks break. After
16 runs 411 of the 609 windows have been judged, and 198 have not
(``r14_drc_windows.txt``). Each further seed added fewer new windows, 4 to 11
for the last six. Of the windows not reached, 84 lie over the bank row's eight
SRAMs (rows 6 to 14), 14 over the two table SRAMs in the north-east and 3 over
the queue register files. The other 97 hold fill and few logic cells: the
south-west and south-east corners below the bank row, the west and east edges,
and the channels beside the first and last bank pairs. In the 20 draws seen, a
window over a macro or with fewer than 60 logic cells came up in about 2% to 3%
of draws, and one with 300 or more logic cells in about 45%, so judging the
rest this way, some 30 further runs for half of them by that rate, is left
open.

5. Bench and mutants
====================

The derivative's ``backlog`` run ends with 128-byte transmit beside a full
receive backlog at caps of 96 and 111 and a round trip of 120 cycles. It
measured 94.81% and 50.47% against bounds of 88.28% to 96.97% and 46.90% to
51.52% ("Seacliff-PBUF Specification", Section 18.3). The first run of these
cases was judged against bounds that counted the read slot's four R beats
twice and failed at both caps, and the specification was corrected. A fault
with transmit two pages short of its cap fails the page-budget cases alone
(44.54% at cap 111, ``make test-t32-page-budget``). In sign-off's fault run the
4 KB case at cap 96, earlier in the same ``backlog`` run, fails first (44.44%
against 45.71% to 48.48%). With transmit one page short the page-budget cases
stay within their bounds (92.09% and 47.41%), and that fault was not run
through the whole bench.

Mutant 12 survives the new bench of core resets in the high phase of ``clk``
(45 resets over five seeds), which passes on the RTL and fails on a lookup
queue that keeps its request through a reset. The mutant differs only in
values that the specification leaves undefined. Mutant 91 gave no answer in
the equivalence check at 4,500 s (2,839 s of search, 5.2 GB), and ``make
formal-mutant-91`` proved it equivalent unit by unit from the first core reset
in 42 s. Sign-off still counts both as survivors.

6. What is open
===============

No sign-off check fails, so ``signoff/pending`` is empty. The items below
stay open.

* The derivative's models miss flat timing by up to 7.16 ps at three inputs
  (Section 3), so its own check fails and ``make signoff-t32`` exits with an
  error.
* 198 of the 609 DRC windows have not been judged (Section 4).
* Sign-off counts mutants 12 and 91 as survivors (Section 5).
* The drops stand 0.41 (VDD) and 1.36 (VSS) points under the 3% limit at 1.25
  times the workload's power, and rest on the assumed SRAM power.
