=====================================================
Run 18: release 1.3, the speed grade in a fresh clone
=====================================================

``make signoff THREADS=8 SIGNOFF_JOBS=2 SIGNOFF_ARGS=--record`` ran in a
fresh clone of commit 7ae0d79, with the shared documents beside it: releases
1.0 and 1.1 and the speed grade in one chain, the derivative beside it. Then
``signoff run signoff/pbuf_hs.toml --release`` ran on the same build with its
own output folder, and sign-off's DRC ran four further draws on the speed
grade's GDS, each with ``--only drc --seed N`` and its own output folder.

1. Rebuilt releases
===================

The table below gives the final DEF of each level. Releases 1.0, 1.1 and 1.2
rebuilt byte for byte, and every view of their manifests passed the
``rebuilt`` check. The speed grade's layout equals that of Run 17, whose
commit it rebuilt with the constraint change of 7ae0d79, which holds in shift
mode only and moves no cell.

=========== ================= ================================================
Level       Release           Final DEF, SHA-256 (first 16 digits)
=========== ================= ================================================
pbuf        1.0               13b1c07595cadadc
pbuf_eco1   1.1               aaf160e82174bd7e
pbuf_t32    1.2               97d09e5746899fea
pbuf_hs     1.3               b3d0208d08d87637
=========== ================= ================================================

2. Sign-off
===========

Each level gave ``SIGNOFF PASS``, with every project check passing
(``runs/r18_signoff_excerpt.txt``). The ``--record`` option wrote the speed
grade's 49 figures into ``runs/signoff.csv`` and left the other levels' rows
as they were. The table below gives the speed grade's figures against Run 17.

=================================== ===================== =====================
Figure                              Run 17                Run 18
=================================== ===================== =====================
Setup, function mode, SS            +82.1 ps              +82.1 ps
Setup, shift mode, SS               -3,259.7 ps           +5,490.3 ps
Hold, function and shift mode, FF   +7.8 ps               +7.8 ps
``clk`` insertion, skew at SS       323.3 ps, 61.2 ps     323.3 ps, 61.2 ps
Clock slew at TT                    39.1 ps               39.1 ps
Workload power                      140.9 mW              140.9 mW
Drop at 1.25 times, VDD and VSS     2.55% and 2.05%       2.55% and 2.05%
Models against flat timing          0.73 ps               0.73 ps
Coverage, lines and branches        99.6% and 99.2%       99.6% and 99.2%
Mutants, all and control            29 of 30, 19 of 20    29 of 30, 19 of 20
=================================== ===================== =====================

The worst paths of every section are in ``runs/r18_worst_paths.txt``. The
worst setup path at SS runs between two registers of the completion queue's
count, and the worst hold at FF from ``lrx_data[248]`` into its input
register, with nothing but hold buffers between the pin and the flip-flop.

3. DRC windows
==============

Sign-off's DRC judges a sample of the die's 560 windows of 10 um in each run.
The default draw and the draws of seeds 14, 2, 4 and 6 on the GDS of release
1.3 gave no marker and judged 292 of the windows, each further draw adding
fewer (72, 47, 34 and 27). ``runs/r18_drc_windows.txt`` maps them. The other
268 have not been judged.

The release run on the same build gave ``SIGNOFF PASS`` with 31 checks, the
record check against the rows that ``--record`` had written included
(``runs/r18_release_excerpt.txt``).
