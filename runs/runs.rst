=================
pbuf layout runs
=================

1. Runs
=======

The table below lists every layout run that decided something. Timing
is the flow's own report of the last stage reached (slow corner for
setup, both corners for hold), overflow is the global route's after the
clock tree and its repairs, and the DRC count is the router's. Area is
the standard-cell area and the utilization with the macros. Each run
has a record beside this file.

=== =========================== ============== ======== ======== =============== ======== ======= =================
Run Commit                      Stage reached  WNS (ps) TNS (ps) Hold SS/FF (ps) Overflow DRC     Area
=== =========================== ============== ======== ======== =============== ======== ======= =================
1   before e4185fa              global route   -224.8   -107,261 -180.5/-106.8   758      not run 14,506 um2, 51.4%
2   before e4185fa              GDS            +53.3    0        met at sign-off 790      0       14,397 um2, 51.2%
3   e4185fa, 10 ns shift bound  GDS            +55.0    0        +33.5/+14.2     187      0       14,364 um2, 51.1%
4   128d883                     GDS, sign-off  +51.5    0        +26.8/+13.5     235      0       14,536 um2, 51.4%
5   be80152 and mouth blockages global route   -23.6    -47.1    +25.9/+14.5     253      not run 14,433 um2, 51.2%
6   055bfb9 and M7 pitch 5.4    GDS, power, IR +34.5    0        +28.8/+13.2     238      0       14,756 um2, 51.8%
7   8b8ba13, pair moved         GDS, power, IR +57.8    0        +27.4/+13.5     272      0       14,641 um2, 51.6%
8   8b8ba13, pair in place      GDS, power, IR +60.1    0        +28.2/+12.2     199      0       14,415 um2, 51.2%
9   a3389a0                     GDS, sign-off  +60.1    0        +28.2/+12.2     199      0       14,415 um2, 51.2%
10  02e4ada                     GDS, release   +47.4    0        +29.0/+14.1     274      0       14,629 um2, 51.6%
11  078a93a, ECO 1 on run 10    GDS, release   +43.1    0        +13.2 (FF)      663      0       14,828 um2, 52.4%
12  9af9086, pbuf_t32           GDS, sign-off  +28.2    0        +31.5/+13.5     203      0       15,533 um2, 51.6%
13  1f9550b, pbuf_t32 tree      GDS, sign-off  +46.2    0        +26.4/+13.1     232      0       15,562 um2, 51.6%
14  df53a9a, release 1.2        GDS, release   +46.2    0        +26.4/+13.1     232      0       15,562 um2, 51.6%
15  778e37f, pin buffers        GDS, release   +46.2    0        +26.4/+13.1     232      0       15,564 um2, 51.6%
16  7ae0d79, pbuf_hs trial      clock tree     -69.1    -635.1   +8.5/+6.8       not run  not run 13,876 um2, 50.2%
17  3fe22ec, pbuf_hs            GDS, sign-off  +73.7    0        +25.8/+14.0     395      0       14,945 um2, 52.2%
18  7ae0d79, release 1.3        GDS, release   +73.7    0        +25.8/+14.0     395      0       14,945 um2, 52.2%
19  55d79f4, ECO 2 on run 11    GDS, sign-off  +43.0    0        +11.3 (FF)      not run  0       14,830 um2, 52.4%
20  64fab96, release 1.4        GDS, release   +43.0    0        +11.3 (FF)      not run  0       14,830 um2, 52.4%
21  c382601, spares and trial   GDS, sign-off  +40.9    0        +11.3 (FF)      not run  0       15,034 um2, 52.8%
22  c382601, release 1.5        GDS, release   +40.9    0        +11.3 (FF)      not run  0       15,034 um2, 52.8%
23  pbuf_eco3, working tree     GDS, sign-off  +35.2    0        +13.7 (FF)      238      0       15,812 um2, 53.8%
23  pbuf_t32_eco3, working tree GDS            +34.5    0        +25.7/+13.2     197      0       17,852 um2, 55.8%
23  pbuf_hs_eco3, working tree  GDS            +48.3    0        +32.8/+14.1     149      0       15,882 um2, 53.9%
24  a793c4d, pbuf_eco3 pins     GDS, sign-off  +35.2    0        +31.6/+13.7     238      0       15,812 um2, 53.8%
24  0e9fe51, pbuf_t32_eco3      GDS, sign-off  +34.5    0        +25.7/+13.2     197      0       17,852 um2, 55.8%
24  a793c4d, pbuf_hs_eco3       GDS, sign-off  +48.3    0        +32.8/+14.1     149      0       15,882 um2, 53.9%
25  65c8e12, release 1.6        GDS, release   +35.2    0        +31.6/+13.7     238      0       15,812 um2, 53.8%
25  65c8e12, release 1.7        GDS, release   +34.5    0        +25.7/+13.2     197      0       17,852 um2, 55.8%
25  65c8e12, release 1.8 grid   GDS, release   +51.2    0        +28.9/+14.1     206      0       15,863 um2, 53.9%
27  5d05171, pbuf_eco4          GDS, sign-off  +34.5    0        +30.2/+12.8     330      0       15,889 um2, 53.9%
27  663974e, release 1.9        GDS, record    +36.9    0        +28.4/+14.1     382      0       15,904 um2, 54.0%
27  5d05171, release 1.10       GDS, record    +44.5    0        +19.7/+10.9     182      0       17,904 um2, 55.9%
27  5d05171, release 1.11       GDS, sign-off  +48.8    0        +23.1/+14.2     431      0       16,127 um2, 54.4%
28  251a349, release 1.9        GDS, release   +36.9    0        +28.4/+14.1     382      0       15,904 um2, 54.0%
28  251a349, release 1.10       GDS, release   +44.5    0        +19.7/+10.9     182      0       17,904 um2, 55.9%
28  251a349, release 1.11 grid  GDS, release   +34.1    0        +30.6/+14.1     509      0       16,050 um2, 54.2%
=== =========================== ============== ======== ======== =============== ======== ======= =================

Runs 1 and 2 ran from the working tree before the flow's first commit.
Run 1 stopped at the global route's report, and its figures are those of
the clock-tree and global-route stages. Run 4's sign-off read +60.3 ps
of setup and +10.2 ps of hold on extracted parasitics, against the
flow's +51.5 and +13.5 ps. Runs 2 to 4 passed the sign-off DRC, which
judges only rules that stock blocks do not break.

Run 8 ran the settings of a3389a0 on the commit before them, with the
queue pair's place given on the command line. Run 9 rebuilt the same
layout from a fresh clone of a3389a0, and its sign-off passed every
check, reading +62.5 ps of setup and +12.3 ps of hold. From Run 9 on
the outline is frozen at a die of 279.845 x 199.298 um and a core of
275.778 x 194.940 um from (2.052, 2.160) um.

Run 10 takes the power figure over the workload's full-rate window, which
raised the VDD drop of Run 9's layout to 2.78%, and feeds the top of the table
channel from an M6 set over the table pair, with M9 every 6.4 um a rail. Its
record lists the six grid trials that led there, each run to GDS with
sign-off's power and IR checks, from the working tree. A fresh clone of
02e4ada rebuilt the same layout, passed the whole sign-off (+46.0 ps setup,
+11.2 ps hold) and then its release bars.

2. Records
==========

The records are ``r01_gated_trees.rst``, ``r02_first_gds.rst``,
``r03_row_grid.rst``, ``r04_first_signoff.rst``,
``r05_mouth_blockages.rst``, ``r06_north_m7.rst``,
``r07_moved_queues.rst``, ``r08_queue_grid.rst``,
``r09_final_signoff.rst``, ``r10_release.rst``, ``r11_eco1.rst``,
``r12_t32.rst``, ``r14_release.rst``, ``r15_release.rst``,
``r16_hs_trial.rst``, ``r17_hs_first_pass.rst``, ``r18_release.rst``,
``r19_eco2.rst`` and ``r20_release.rst``.

Run 11 is release 1.1, ECO 1 on the final database of Run 10, which its fresh
clone rebuilt byte for byte. Its timing is the router's own report after the
repair on extracted wires (hold at FF only), and its overflow is that of the
incremental global route of the patched nets before that repair. Its sign-off
read +40.8 ps of setup and +11.3 ps of hold. Its record gives the patch, the
faults of the first passes and the figures against Run 10.

Runs 12 and 13 are the first full pass of the derivative ``pbuf_t32`` with 32
trackers, on its own outline of 284.222 x 202.397 um. Run 12 used the clock
tree settings of ``pbuf`` and missed the insertion limit at 364.9 ps, and its
sign-off failed on a bench floor that did not hold at 32 trackers. Run 13
builds the tree from stronger buffers at a 50 ps slew aim (340.5 ps) with the
derivative's bench patch, and its sign-off passed every check. Their record is
``r12_t32.rst``.

Run 14 is the first candidate of release 1.2 (4e8d11c), the layout of Run 13
rebuilt byte for byte in a fresh clone, with releases 1.0 and 1.1 rebuilt
beside it. Its sign-off at the release bars passed with 31 checks, and it is
the first sign-off of the derivative that holds its hand-off views, but its
timing models missed flat timing by up to 7.16 ps against 5 ps. Its record is
``r14_release.rst``.

Run 15 is release 1.2: the layout of Runs 13 and 14 with a buffer beside the
pin of each of 22 inputs whose first cell lay over 50 um away, added by a
stage on the routed database before the final one. Its overflow is that of
the global route before that stage, which routes its 44 nets incrementally
with no violation. A fresh clone of 778e37f rebuilt all three levels and
passed the whole sign-off of each, and the derivative's release bars. Its
timing models lie within 0.69 ps of flat timing, against 7.16 ps in Run 14.

Run 16 is the trial of the speed grade ``pbuf_hs``: release 1.1's RTL and
constraints at a core period of 870 ps on release 1.1's floorplan and pins,
through the clock tree. Every failing endpoint after the tree started at
``m_axi_wready``, ``m_axi_awready`` or the queue reset. Its record is
``r16_hs_trial.rst``, with the endpoint classes in ``r16_trial_classes.txt``.

Run 17 is the speed grade's first full pass, with its RTL patch, release 1.1's
pins, a buffer beside each far input pin after global placement and the clock
tree of its record, which also lists the trials of pins and trees before it.
Its sign-off read +82.1 ps of setup and +7.8 ps of hold in function mode and
failed in shift mode on the queue reset's crossing bound, which reached that
mode too, and on the record check, which had no row of the speed grade yet.
Its record is ``r17_hs_first_pass.rst``.

Run 18 is release 1.3: a fresh clone of 7ae0d79 rebuilt releases 1.0, 1.1 and
1.2 byte for byte and the layout of Run 17, and passed the whole sign-off of
all four levels, with the speed grade's shift mode now met, and the speed
grade's release bars. Its record is ``r18_release.rst``, with the report lines
in ``r18_signoff_excerpt.txt`` and ``r18_release_excerpt.txt``, the worst paths
in ``r18_worst_paths.txt`` and the DRC windows in ``r18_drc_windows.txt``.

Run 19 is ECO 2, on the final database of release 1.1 (Run 11's layout,
rebuilt byte for byte). Its timing is the flow's final report after the
ECO's own stages, and hold is sign-off's at FF. The incremental global route
of the patched nets reports no overflow figure. Its record gives the patches
tried, the setup repair confined to the patch's cone and the development
sign-off.

Run 20 rebuilt Run 19's layout from a fresh clone of 64fab96 beside releases
1.0 to 1.3, each byte for byte, and signed off every level, two of them after
reruns in the same clone, and then ECO 2's release bars.

Run 21 added the spare cells of release 1.5 to the final databases of
releases 1.4 and 1.1 and built ECO 2 from the spares of the second in metal
alone. Its timing is sign-off's at SS and FF, since the spare stage routes
only the tie nets and reports no flow timing of its own, and the trial
matches it within 1 ps. Its record is ``r21_spare.rst``, with the stage's
figures in ``r21_spare_stage.txt``, the trial's mapping and changed layers in
``r21_trial.txt``, the report lines in ``r21_signoff_excerpt.txt``, the
memory of two sign-offs side by side in ``r21_memory.txt`` and the new
checks on bad inputs in ``r21_bad_inputs.txt``.

Run 22 is release 1.5: a fresh clone of c382601 rebuilt releases 1.0 to 1.4
byte for byte and Run 21's layout of release 1.5, and one ``make signoff``
under the release bars passed at all six levels. Its record is
``r22_release.rst``, with the report lines and own checks in
``r22_signoff_excerpt.txt`` and the worst paths in ``r22_worst_paths.txt``.


Run 23 laid out the three ECO 3 levels of releases 1.6 to 1.8 from synthesis
in the working tree and signed off the tapeout base once with ``--record``.
Its timing is the flow's final report, except for that sign-off's. Its record
is ``r23_eco3.rst``, with the passes of the three clock trees, and the new
checks on bad inputs are in ``r23_bad_inputs.txt``.

Run 24 built the three layouts in a fresh clone, rebuilt the bases of the
frozen tables (releases 1.2 and 1.3) byte for byte, and signed off the three
levels. Its record is ``r24_release.rst``.

Run 25 built the three layouts in a fresh clone of 65c8e12, each equal to
the working tree's, and signed off releases 1.6 and 1.7 under the release
bars and release 1.8 first with ``--record`` and then under the release bars.
All three gave ``SIGNOFF PASS`` with 32 checks. Its record is
``r25_release.rst``, with the report lines and own checks in
``r25_signoff_excerpt.txt``.

Run 26 ran further DRC draws on the three ECO 3 layouts of Run 25, each
with no marker, and the bounded runs of mutant 91's unit proof past the
full stored queue. Its record is ``r26_checks.rst``, with the windows
judged in ``r26_drc_windows_eco3.txt``, ``r26_drc_windows_t32_eco3.txt``
and ``r26_drc_windows_hs_eco3.txt``.

Run 27 laid out the three ECO 4 levels of releases 1.9 to 1.11 from synthesis
in a clean clone of 5d05171, with the bases of the two frozen tables
(releases 1.2 and 1.3), and signed off the tapeout base once with
``--record``, which failed the port-buffer item of the electrical check on
``m_axi_wvalid`` and passed every other check (29), its six fault cases
among them. Release 1.9 was laid out again at 663974e with each output
buffer kept through the repair after the clock tree (the same final DEF,
9dbee57ab6f8db11, in the working tree and the clone). The figures of the
three levels were recorded with ``--record --only
bench,size,placement,routing,power,slack,constrained,exceptions``. Release
1.11's run under the release bars failed the drop check (3.32% on VSS at a
``clk`` leaf buffer near (160.2, 58.3) um, limit 2.4%) and passed its 30 other
checks; release 1.10's was killed by the memory limit with three sign-offs
side by side; release 1.9 had no release run. Timing is the flow's final
report. The report lines are in ``r27_signoff_excerpt.txt``. The ECO 4 levels were
not signed off in this run.

Run 28 found why release 1.11 failed the drop check: the 163 via stacks that
the speed grade's grid adds beside the pair 2 channel's first VSS strap were
open at M4, so the channel's rails drew over 5 um from the next strap. With
the landings joined on M4 (251a349) release 1.11 was laid out again, and a
drop-only sign-off run gave 1.84% VSS and 2.36% VDD. Its figures were recorded
with ``--record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` and its
views rebuilt. A fresh clone of 251a349, brought to 0839784 before release
1.11's sign-off, then rebuilt the three layouts, each equal to the working
tree's, and the bases byte for byte, and ran ``make signoff`` under the
release bars. All three gave ``SIGNOFF PASS`` with 32 checks passed (antenna and
levels not applicable), and every own check passed: setup +40.5, +56.9 and
+45.3 ps (release 1.11 at 870 ps), hold at FF +13.2, +9.6 and +12.2 ps, and
static drop 2.25%, 2.25% and 2.36% against 2.4%. Its record is ``r28_release.rst``, with the
report lines and own checks in ``r28_signoff_excerpt.txt``.

Run 29 ran further DRC draws on the three ECO 4 layouts of Run 28, each with
no marker: 281 of 560 windows judged on release 1.9, 281 of 609 on release
1.10 and 256 of 560 on release 1.11. Its record is ``r29_drc.rst``, with the
windows judged in ``r29_drc_windows_eco4.txt``,
``r29_drc_windows_t32_eco4.txt`` and ``r29_drc_windows_hs_eco4.txt``.
