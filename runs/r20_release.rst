==============================================
Run 20: release 1.4, ECO 2 in a fresh clone
==============================================

``make signoff THREADS=8 SIGNOFF_JOBS=2 SIGNOFF_ARGS=--record`` ran in a
fresh clone of commit 64fab96, with the shared documents beside it: releases
1.0 and 1.1 and the speed grade in one chain, and the derivative and then
ECO 2 in the other. Then ``signoff run signoff/pbuf_eco2.toml --release`` ran
on the same build with its own output folder, after the commit that records
ECO 2's figures had been pulled.

1. Rebuilt releases
===================

The table below gives the final DEF of each level. Releases 1.0 to 1.3
rebuilt byte for byte, and ECO 2's layout equals that of Run 19, whose
layout sources the release commit holds unchanged.

=========== ================= ================================================
Level       Release           Final DEF, SHA-256 (first 16 digits)
=========== ================= ================================================
pbuf        1.0               13b1c07595cadadc
pbuf_eco1   1.1               aaf160e82174bd7e
pbuf_t32    1.2               97d09e5746899fea
pbuf_hs     1.3               b3d0208d08d87637
pbuf_eco2   1.4               b684b216068a073f
=========== ================= ================================================

2. Sign-off
===========

Every level gave ``SIGNOFF PASS`` with every project check passing
(``runs/r20_signoff_excerpt.txt``), but not all in the one ``make signoff``.
The machine's memory limit killed two sign-off runs (exit 137), each while
another sign-off ran beside it: the derivative's, beside release 1.0's and
three DRC draws of ECO 2 that ran from another folder, and ECO 1's, beside a
second sign-off of the derivative. Both were run again in the same clone by
``make signoff-t32`` and ``make signoff-eco1`` with ``SIGNOFF_ARGS=--record``
(``SIGNOFF PASS pbuf_t32`` with 30 checks and ``SIGNOFF PASS pbuf_eco1`` with
31), and ``make signoff`` itself exited with an error for the two killed
runs. To keep two drop analyses apart, the chain of ECO 2 was held back by
hand, with a folder in place of the file that releases it, until the speed
grade's sign-off had passed its drop analysis. A first rerun of ECO 1's
sign-off beside ECO 2's was paused by a memory guard and then stopped, and
the second ran once ECO 2's had passed its drop analysis. At its peak a
sign-off held about 30 GB (a drop solver of 10 to 12 GB beside several timing
sessions of 2.4 GB each) on this 47 GB machine, so two at once no longer fit
reliably, where they did at release 1.3.

The ``--record`` option wrote ECO 2's 49 figures into ``runs/signoff.csv``
and left the other levels' rows as they were. The table below gives ECO 2's
figures against Run 19, whose layout it rebuilt.

=================================== ===================== =====================
Figure                              Run 19                Run 20
=================================== ===================== =====================
Setup, function mode, SS            +40.8 ps              +40.8 ps
Setup, shift mode, SS               +5,568 ps             +5,568 ps
Hold, FF                            +11.3 ps              +11.3 ps
``clk`` insertion, skew at SS       342.0 ps, 52.9 ps     342.0 ps, 52.9 ps
Clock slew at TT                    34.3 ps               34.3 ps
Workload power                      129.2 mW              129.2 mW
Drop at 1.25 times, VDD and VSS     2.66% and 2.69%       2.66% and 2.69%
Models against flat timing          3.90 ps               3.90 ps
Cells added, removed, resized,      15, 0, 1, 1, 56       15, 0, 1, 1, 56
moved, nets rerouted
Coverage, lines and branches        not quoted            99.9% and 99.8%
Mutants, all and control            not quoted            29 of 30, 20 of 20
=================================== ===================== =====================

Mutant 12 survives as before. Sign-off set mutant 91 aside by its own rule
in this level's draw, without proof, and drew another control mutant in its
place, which the bench caught. The worst paths of every section are in
``runs/r20_worst_paths.txt``: the worst setup path at SS is release 1.1's,
from ``m_axi_arready`` to the AR register's clock gate, and the worst hold
at FF ends in ``u_axi_rd.r0_data[185]``.

3. DRC windows
==============

Sign-off's DRC judges a sample of the die's 560 windows in each run.
``scripts/eco_windows.py`` lists the 34 windows of the even grid where ECO 2
added or resized a cell or rerouted a wire. The default draw and the draws of
seeds 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13 (each ``signoff run
signoff/pbuf_eco2.toml --only drc --seed N`` with its own output folder, on
the GDS of Run 19, whose checksum Run 20's manifest repeats) gave no marker
and judged 20 of those 34 windows and 358 of the die's 560.
``runs/r20_drc_windows.txt`` maps them. The other 14 changed windows have not
been judged: they lie in columns 6 to 9, rows 6 to 13, beside the bank row,
where the draws seldom take a window, and the last five draws added none of
them, so the draws were stopped there.

4. Release run
==============

The release run on the same build, after the commit that records ECO 2's
figures had been pulled, gave ``SIGNOFF PASS pbuf_eco2`` with 32 checks, the
record check against the 49 rows that ``--record`` had written included
(``runs/r20_release_excerpt.txt``).
