==========================================
Run 5: soft blockages at the channel mouths
==========================================

1. What was run
===============

After Run 4 the global route still overflowed by 235 tracks, mostly on
M6 (104) and M4 (80), with the tightest gcell at (122.0, 144.8) um, just
north of pair 1's channel where it meets the east macro. The trial put
soft placement blockages 6 um deep over the north and south ends of
every pair channel, so that the placer would leave the mouths to the
nets that enter the channels. It ran to the global route on the same
netlist as Run 4.

2. Results
==========

The table below compares the two runs after the tree and the global
route's repairs.

======================== ================ ================
Figure                   Run 4            Run 5
======================== ================ ================
Overflow                 235 tracks       253 tracks
  of which M6 / M4       104 / 80         189 / 27
Tightest gcell           (122.0, 144.8)   (122.0, 144.8)
Setup WNS, SS            +40.8 ps         -23.6 ps
======================== ================ ================

3. Decision
===========

The trial moved overflow from M4 to M6 and cost 64 ps of setup, and the
tightest gcell stayed where it was. The mouths are not filled by
placement but crossed by the nets between the channel and the north
band, so the blockages were dropped. The detailed router closes the
remaining overflow with no violation in Runs 2 to 4.
