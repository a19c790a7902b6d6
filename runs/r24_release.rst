==========================================================
Run 24: releases 1.6 to 1.8 in a fresh clone
==========================================================

Run 24 ran in a fresh clone of commit ab227a2, with the shared documents
beside it. It built the three ECO 3 layouts and the bases of the two frozen
tables (releases 1.2 and 1.3) at ``THREADS=8``, brought the clone to commit
0e9fe51, which changed no layout input, and from 02:09 ran ``make signoff
SIGNOFF_LEVELS="eco3 t32-eco3 hs-eco3"`` with the release bars on release 1.6
and ``--record`` on releases 1.7 and 1.8, whose figures were not yet recorded.
Every layout equals that of Run 23 byte for byte, and releases 1.2 and 1.3
rebuilt byte for byte (97d09e5746899fea and b3d0208d08d87637).

1. Release 1.6, first layout
============================

The release-bar sign-off of ``pbuf_eco3`` passed 31 checks and failed the
record check alone: 56 of its 57 figures lay within 2% of
``runs/signoff.csv``, and ``aw_latency_tx_burst_cycles``, which the bench's
``lookup_burst`` case prints since commit 0e9fe51, had no row yet. The project's
own model check then failed: the Liberty models missed flat timing by up to
12.0 ps, on ``lrx_data[126]`` at SS, against a tolerance of 5 ps. The inputs
that failed are those whose first cell lies far from the pin, as on the
derivative before its pin buffers (Specification, Section 18.8).

Commit e053b27 gives the tapeout base the derivative's pin buffers on the
routed database: 23 inputs whose nearest load lay over 50 um from the pin got
a BUFx4 beside it, at most 6.2 um away. The spare stage, its plan, the frozen
table, the spare list and the LEF came out unchanged, and the models came
within 1.46 ps of flat timing in the working tree. The clone was brought to
commit a793c4d, rebuilt the layout (final DEF 9fbe2885971353ce, equal to the
working tree's) and signed it off again with ``--record``, since its figures
moved.

2. Sign-off
===========

The table below gives the verdicts. Each level's own checks ran after its
sign-off: scan shift, floorplan, clocks, SLVT share, drop maps, four-state
runs, models against flat timing, worst paths and the LEF against the base's,
each check also rejecting its bad input.

================================== ======================================================
Level and run                      Verdict
================================== ======================================================
``pbuf_eco3``, first layout,       ``SIGNOFF FAIL``: 31 passed, record failed on
``--release``                      ``aw_latency_tx_burst_cycles`` (no row yet); own model
                                   check failed at 12.0 ps
``pbuf_t32_eco3``, ``--record``    ``SIGNOFF PASS pbuf_t32_eco3``: 31 passed; every own
                                   check passed, models within 1.74 ps
``pbuf_eco3``, pin buffers,        ``SIGNOFF PASS pbuf_eco3``: 31 passed; every own check
                                   passed, models within 1.46 ps
``--record``
``pbuf_hs_eco3``, ``--record``     Failed ``ir``: VSS 2.6964% at 1.0 times the workload against
                                   2.4%, 18.9 mV at ``clkbuf_leaf_176_clk_trunk_clk_1``
                                   (57.456, 143.1); every check before it passed;
                                   not ended at the landing
================================== ======================================================

``signoff_excerpt`` lines of each run are in ``r24_signoff_excerpt.txt``.

3. Figures
==========

The release note, Section 10, and the README's second table give the main
figures of the three levels. The worst paths of each level are in its build
(``worst_paths.txt``) and were not committed.

4. Not run
==========

* The release bars: a second run of each level against the figures that
  these runs recorded.
* The end of release 1.8's sign-off (exceptions, constrained, clocks, sdc,
  goals, faults) and its own checks that read that
  sign-off's outputs (drop maps, worst paths). Its scan, floorplan, clock,
  SLVT and LEF checks passed on the layout beforehand, and its model check
  failed: the models miss flat timing by 5.5 ps on ``lrx_data[160]`` at SS,
  against 5 ps, an input whose first cell lies far from its pin, as on release
  1.6 before its pin buffers.
* Sign-off's DRC beyond its default draw of 112 of 560 windows.
* ``.ci/run`` as one command: each of CI's seven lanes ran separately in a
  clean clone of 394ba47 and passed.
