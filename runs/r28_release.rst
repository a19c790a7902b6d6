==========================================================
Run 28: releases 1.9 to 1.11 under the release bars
==========================================================

1. The drop of release 1.11
===========================

Release 1.11's first layout (Run 27) failed the drop check under the release
bars at 3.32% on VSS, 23.2 mV at ``clkbuf_leaf_140_clk_trunk_clk_1``,
(160.218, 58.32) um, against 2.4%. The drop fell from 23.2 mV there to 17.4
mV 3.4 um east, along one row at the west end of the pair 2 channel, where
seven ``clk`` buffers and one clock gate stood within 4 um. The currents that
the sign-off run wrote for VSS showed that the M2 to M5 via stacks at x =
159.656 um, which ``flow/pdn_vias.tcl`` adds beside the channel's first VSS
strap (159.24 to 159.744 um), carried none: the 163 M3 to M4 vias at that x
had zero current, and no M3 to M4 via elsewhere on either rail had. The rails there begin at
159.624 um, so the script had moved the stacks' M2 to M4 vias east into the
rail, to 159.656 um, while the strap's M4 to M5 via stayed at 159.492 um. The
M4 landing of the first spans 159.610 to 159.702 um and that of the second
159.440 to 159.544 um: 66 nm apart, so the stacks were open. The rails of the
channel's west end drew their current from the stacks at 164.892 um.

The grid of release 1.11 now joins the two landings of each such stack with
an M4 wire of their height (``PBUF_PDN_VIAS_JOIN`` = 1 in
``eco4/hs_config.mk``). ``flow/pdn_vias.tcl`` reports the count: 163 stacks
joined on release 1.11's floorplan, and 163 left open at M4 on release 1.8's,
whose grid is built as before. The new layout, built in the working tree at
8 threads (final DEF SHA-256 4ef2a2bd7f235d4e), read setup +34.1 ps, hold
+30.6 / +14.1 ps (SS / FF) and 509 of global-route overflow in the flow's
report. ``signoff run signoff/pbuf_hs_eco4.toml --only ir`` on it gave:

======= =========================== ==========================================
Rail    First layout (Run 27)       New layout
======= =========================== ==========================================
VSS     3.32%, (160.2, 58.3) um     1.84%, 12.9 mV at (162.3, 58.3) um
VDD     2.10%                       2.36%, 16.5 mV at (116.5, 175.2) um
======= =========================== ==========================================

The VDD peak lies at the west end of the rails between the two queue register
files (113.8 to 121.8 um), about 2.5 um from the only strap stack of that
channel, at 118.99 um. In the new layout's run no M2 to M5 via of either rail
carried zero current. Its margin, 0.04 points,
is the thinnest of the three levels.

``signoff run signoff/pbuf_eco4.toml --only ir`` on release 1.9's layout gave
2.25% VSS and 1.99% VDD. Release 1.10's release run at 251a349 in the clone
of Run 27, alone on the machine at ``-j 8``, gave ``SIGNOFF PASS
pbuf_t32_eco4`` with 31 checks passed and lock not applicable, since that
clone had no locked files beside it.

2. Recording
============

Release 1.11's figures were recorded on the new layout with ``signoff run
signoff/pbuf_hs_eco4.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions``. Six rows
changed: setup slack 53.8 to 45.3 ps, hold 13.9 to 12.2 ps, power 144.93 to
144.78 mW, cell area 16,136 to 16,059 um2, wire length 960,084 to 955,048 um
and timed endpoints 99,282 to 99,292. Its views were rebuilt with ``make
hs-eco4-views-update``; the LEF did not change.

3. Release run
==============

Run 28 ran in a fresh clone of commit 251a349, with the locked sign-off files
beside it, at ``THREADS=8``::

    make signoff THREADS=8 SIGNOFF_LEVELS="eco4 t32-eco4 hs-eco4" \
        SIGNOFF_ARGS=--release

Before release 1.11's sign-off the clone was brought to commit 0839784, which
commits release 1.11's views, recorded figures and pictures and changes no
layout input. A first start, in which the locked sign-off files were not yet
beside the clone, was stopped after two minutes of release 1.9's sign-off,
whose lock check had found nothing to compare, and started again.

Every final DEF equals the working tree's: 9dbee57ab6f8db11 (release 1.9),
afa4662e3eee780b (release 1.10) and 4ef2a2bd7f235d4e (release 1.11). The
bases rebuilt byte for byte (97d09e57 and b3d0208d).

================= ======================= ========= ======== ================= ==========
Level             Verdict                 Setup, SS Hold, FF Drop, VDD / VSS   Own checks
================= ======================= ========= ======== ================= ==========
``pbuf_eco4``     SIGNOFF PASS, 32 passed +40.5 ps  +13.2 ps 1.99% / 2.25%     all pass
``pbuf_t32_eco4`` SIGNOFF PASS, 32 passed +56.9 ps  +9.6 ps  2.00% / 2.25%     all pass
``pbuf_hs_eco4``  SIGNOFF PASS, 32 passed +45.3 ps  +12.2 ps 2.36% / 1.84%     all pass
================= ======================= ========= ======== ================= ==========

At each level antenna and levels were not applicable. Release 1.11's setup
slack is at its 870 ps clock. Release 1.11's model check gave 3.33 ps against
5 ps (``m_axi_rdata[146]`` setup at SS), its ``clk`` tree 64.2 ps of skew and
340.6 ps of insertion at SS against 80 and 350, and its drop maps at 1.25
times the workload 2.95% (VDD) and 2.30% (VSS) against 3%
(``views/hs_eco4/ir_worst.txt``).

The report lines and own checks are in ``r28_signoff_excerpt.txt``.

4. Not run
==========

* Sign-off's DRC beyond its default draw of windows (112 of 560 windows on
  releases 1.9 and 1.11, 122 of 609 on release 1.10). Run 29 drew further
  seeds on the same layouts (``r29_drc.rst``).
* ``.ci/run`` ran beside the sign-off runs on a clean clone of 0839784
  (30 steps passed and none failed, 73 min 45 s from start to end, with the
  sign-offs of releases 1.9 and 1.10 running beside it).
