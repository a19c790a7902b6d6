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

{VERDICTS}

3. Figures
==========

{FIGURES}

4. Not run
==========

{NOTRUN}
