==========================================================
Run 22: release 1.5 in a fresh clone
==========================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran in a fresh clone of
commit c382601, with the shared documents beside it, from 13:56 to
16:56, about 3 h. It built every layout first, then signed off the six levels
one after another, each with the release bars, while a second lane wrote
each level's views ahead of its sign-off and ran its own checks after it.
No step was rerun or held by hand.

1. Rebuilt releases
===================

The table below gives the final DEF of each level. Releases 1.0 to 1.4
rebuilt byte for byte, and release 1.5's layout equals that of Run 21.

=========== ================= ================================================ ===============
Level       Release           Final DEF, SHA-256 (first 16 digits)             Sign-off ended
=========== ================= ================================================ ===============
pbuf        1.0               13b1c07595cadadc                                 14:35
pbuf_eco1   1.1               aaf160e82174bd7e                                 15:01
pbuf_t32    1.2               97d09e5746899fea                                 15:28
pbuf_hs     1.3               b3d0208d08d87637                                 15:53
pbuf_eco2   1.4               b684b216068a073f                                 16:20
pbuf_spare  1.5               57f0e038e5c1a3df                                 16:46
=========== ================= ================================================ ===============

2. Sign-off
===========

Every level gave ``SIGNOFF PASS`` under the release bars, and every project
check passed at every level, each check also rejecting its bad input. The
table below gives the verdicts.

=========== ========================================================================
Level       Verdict
=========== ========================================================================
pbuf        ``SIGNOFF PASS pbuf``: 30 passed; not applicable: frozen, antenna,
            levels, faults
pbuf_eco1   ``SIGNOFF PASS pbuf_eco1``: 32 passed; not applicable: antenna, levels
pbuf_t32    ``SIGNOFF PASS pbuf_t32``: 31 passed; not applicable: frozen, antenna,
            levels
pbuf_hs     ``SIGNOFF PASS pbuf_hs``: 31 passed; not applicable: antenna, levels,
            faults
pbuf_eco2   ``SIGNOFF PASS pbuf_eco2``: 32 passed; not applicable: antenna, levels
pbuf_spare  ``SIGNOFF PASS pbuf_spare``: 32 passed; not applicable: antenna, levels
=========== ========================================================================

The release bars were applied to every level within the one run, through
``SIGNOFF_ARGS=--release``, rather than by a separate run of
``signoff run signoff/pbuf_spare.toml --release`` afterwards, which the
session's time did not allow. The record check of ``pbuf_spare`` compared
its 55 figures with those that Run 21 recorded and found each within 2%.
``frozen`` held ports, pins, pin order, outline, placement and clock tree
against release 1.4's final DEF, with the 143 spare flip-flops excepted from
the clock tree, and ``goals`` met the stage's targets: 2,083 cells added,
none removed, resized or moved, and 351 nets rerouted against 422.

The figures of ``pbuf_spare`` equal those of Run 21 (``runs/r21_spare.rst``,
Section 3), within the record check's 2%. The worst paths of every section
are in ``runs/r22_worst_paths.txt``, and the report lines and own checks of
every level in ``runs/r22_signoff_excerpt.txt``.

3. Memory
=========

The lowest free memory of the run was 17 GB of 47 GB, at 15:33 during the
speed grade's sign-off, when its own process held 14.5 GB and a timing
session 7.2 GB, beside the derivative's own checks in the second lane. One
sign-off at a time with views and own checks beside it thus kept to about
30 GB, where two sign-offs side by side had reached 43 GB in Run 21.
