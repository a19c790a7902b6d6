==========================================================
Run 25: releases 1.6 to 1.8 under the release bars
==========================================================

Run 25 ran in a fresh clone of commit 65c8e12, with the shared documents
beside it, at ``THREADS=8``. It built the three ECO 3 layouts and the bases
of the two frozen tables (releases 1.2 and 1.3) and ran::

    make signoff THREADS=8 SIGNOFF_LEVELS="eco3 t32-eco3 hs-eco3" \
        SIGNOFF_ARGS=--release SIGNOFF_ARGS_hs-eco3=--record

Before release 1.8's sign-off the clone was brought to commit 7c58e03, which
commits release 1.8's views and pictures and changes no layout input. Once
release 1.8's figures were recorded (commit 1932acc), the same clone was
brought to commit 79d2549 and ran
``make level-signoff-hs-eco3 SIGNOFF_ARGS=--release``.

1. Layouts
==========

Every final DEF equals the working tree's: 9fbe2885971353ce (release 1.6),
0b1c6e44e42c6c3a (release 1.7) and dd8819d5a9f7ed02 (release 1.8). The
bases rebuilt byte for byte (97d09e57 and b3d0208d). Release 1.8's grid
carries the 326 M2 to M5 via stacks of ``flow/pdn_vias.tcl`` beside the
banks' halos ("Seacliff-PBUF Specification", Section 22.6); its LEF equals
release 1.1's.

2. Sign-off
===========

Each level's own checks ran after its sign-off: scan shift, floorplan,
clocks, SLVT share, drop maps, four-state runs, models against flat timing,
worst paths and the LEF against the base's, each check also rejecting its
bad input.

================================== ======================================================
Level and run                      Verdict
================================== ======================================================
``pbuf_eco3``, ``--release``       ``SIGNOFF PASS pbuf_eco3``: 32 passed; every own
                                   check passed, models within 1.46 ps
``pbuf_t32_eco3``, ``--release``   ``SIGNOFF PASS pbuf_t32_eco3``: 32 passed; every own
                                   check passed, models within 1.74 ps
``pbuf_hs_eco3``, ``--record``     ``SIGNOFF PASS pbuf_hs_eco3``: 31 passed; every own
                                   check passed, models within 3.36 ps
``pbuf_hs_eco3``, ``--release``    ``SIGNOFF PASS pbuf_hs_eco3``: 32 passed; every own
                                   check passed
================================== ======================================================

The report lines and own checks are in ``r25_signoff_excerpt.txt``. The
recording run's full report of release 1.8 was replaced by the release
run's, which ran in the same folder; its verdict and own checks were kept.

3. Figures
==========

The README's second table and the release note, Section 10, give the main
figures. Those of releases 1.6 and 1.7 equal Run 24's, as their layouts do.
Release 1.8's, from its release run:

================================ =======================================
Figure                           Release 1.8
================================ =======================================
Setup slack, func, SS / TT / FF  +63.3 / +142.1 / +183.0 ps at 870 ps
Hold slack, func, FF / TT / SS   +11.7 / +20.7 / +29.5 ps
Setup slack, shift, SS           +5,517 ps
clk insertion / skew (own, SS)   327.2 / 45.2 ps
qclk insertion / skew (own, SS)  213.3 / 25.6 ps
Clock slew, TT                   35.9 ps
Static drop, 1.0 x (sign-off)    2.03%
Static drop, 1.25 x (own maps)   2.54% VDD, 2.44% VSS
Workload power                   141.8 mW (estimate)
SLVT share, all / logic          2.3% / 2.3%
Synthesized cells                60,845
Utilization, final               54.3%
Coverage, lines / branches       99.6% / 99.2%
Mutants, all / control           30 of 30 / 19 of 20
Transmit, mixed sizes            100% / 99.90%
Router / DRC deck violations     0 / 0
================================ =======================================

The worst paths of each level are in its build (``worst_paths.txt``) and
were not committed.

4. Not run
==========

* Sign-off's DRC beyond its default draw of 112 of 560 windows (122 of 609
  on release 1.7); Run 26 ran further draws.
* ``.ci/run`` as one command in the session of the run: only the lane step
  ``ci-hs-eco3-early`` ran then, in a clean clone of 65c8e12, and passed.

5. CI
=====

``.ci/run`` ran afterwards as one command in a clean clone of e1710b6, with
the shared documents beside it, on an otherwise idle machine of 15 cores:
25 steps passed and none failed, in seven lanes, 1,263 s from the first step
to the last and 21 min 11 s from start to end (``ci-t32-eco3-early`` the
longest step, 1,057 s). Its first try at the landing of e1710b6 stopped
after 275 s when the machine's disk filled with earlier runs' builds, which
were then removed.
