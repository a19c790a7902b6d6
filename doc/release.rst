==========================================
Seacliff-PBUF Releases 1.0 to 1.11
==========================================

1. Release
==========

Release 1.0 hands over the hardened ``pbuf`` block, which the chip places
twice, once per network port. It is commit 02e4ada, the layout of Run 10 in
"pbuf layout runs". ``make signoff`` in a fresh clone of that commit gave
``SIGNOFF PASS`` with 29 checks and passed every project check, and
``signoff run signoff/pbuf.toml --release`` on the same build gave
``SIGNOFF PASS`` with 30 checks, the record check included.
``signoff/pending`` is empty. "Seacliff-PBUF Integration Notes" give what the
chip must provide around each copy.

The RTL was frozen at commit 19d8e53 with ``OUTSTANDING`` at 16, which gave
57,380 cells at the first synthesis of the frozen RTL (the sign-off's own
count is 57,368). The outline was frozen at a die of 279.845 x 199.298 um and
a core of (2.052, 2.160) to (277.830, 197.100) um, 53,760 um2, which is what
46% utilization gave at 1.4:1. "Run record: RTL freeze" and "Run record:
choice of OUTSTANDING" give the figures. The locked limits hold the frozen
outline as a goal, and the die of 55,772.5 um2 meets it. A later RTL change
of any level needs a reason from a report, a review or a failing test. The
frozen RTL stays as it is in the later releases, which apply their changes to
a copy as patches.

The power figure is taken over the workload's full-rate window, in which every
bank pair serves each of its four ports in 25% of the cycles and is busy in
all of them. The table is read in 50% of the cycles, because each 128-byte
packet of each direction needs one lookup and a packet takes four cycles, so
two lookups fall in every four cycles. That power is 8.6% above the
whole-run average that earlier runs used, and Run 10 changed the grid to hold
the drop at it. Section 3 gives the margin that the change cost.

Transmit keeps full rate beside a receive side that holds its whole page cap,
with 128-byte and 4 KB packets (100% against a bound of 99%). The worst paths
of the release run are kept with its record, and the SLVT share is counted
over logic cells alone as well as over all instances. The design has one
hardened level, so flat timing across a hierarchy has nothing to join.

2. Views
========

Every view is built by ``make views`` from the final layout, byte for byte the
same from the same layout. The table below gives each view with its size and
SHA-256 checksum, as the generated manifest of the views folder lists them.
The GDS, the netlists and the SPEF are not kept in the repository and are
rebuilt by make.

===================== ================ =========== ================================================================
View                  Target           Bytes       SHA-256
===================== ================ =========== ================================================================
``pbuf.gds.gz``       ``make gds``     20,360,954  c9b1b8fd1b7da0c0c6bc91f8ed47826ca7d90287e52c978d2b105cb4bec32e26
``pbuf.lef``          ``make lef``     231,165     a6f4ec791800def39c95f42806c572eb680499fac998ec2876e1c10e5d0371b2
``pbuf.spef``         ``make spef``    164,021,596 7f73359fffeb528f56c7278fc1c1d1a9e90e343dbdfcc6cc1f60579229e26a66
``pbuf.v``            ``make netlist`` 23,809,953  7c2eed11495af4949e6a79377fe18d494627a05d2a9032378be19c676022e587
``pbuf_func.sdc``     ``make sdc``     590,792     676cf425c5fd89f4207e4a5925993be678b347cb63d9b753365940cf35c627e6
``pbuf_func_FF.lib``  ``make lib``     3,531,913   70c2f6413fe6da8d98316c4734e987defc9be98ec1789d049d0e980a969b742d
``pbuf_func_SS.lib``  ``make lib``     3,505,527   36e82348e1ba4bb66b960beb0b9d5c300b7376ba4164302308fa79017ebb36c4
``pbuf_func_TT.lib``  ``make lib``     3,569,127   27d372c62d7f18ec1fc819ca3e58a467582481c63f128e656e6b283a75932545
``pbuf_shift.sdc``    ``make sdc``     603,282     d528c3cb02d5eb37bf3189388ffda1366a67cacaae3ed691468cdd07aafbd7f4
``pbuf_shift_FF.lib`` ``make lib``     3,531,904   19b95019b83cd05f599f597e580db9f49a24f95e8884eb4bab2e613ef3042b83
``pbuf_shift_SS.lib`` ``make lib``     3,505,529   445588e673b3f87af0f59c72e9e9add1bd61167a0965bb14e85666bb5c5e5404
``pbuf_shift_TT.lib`` ``make lib``     3,569,125   00357749f07ebb4c014f957ad2f5e85f425bfaa57ce1ff052bb625ba6ee6f492
``pbuf_sim.v``        ``make netlist`` 11,635,952  8160315697dc00855610e13f3875ca2003712421cec275e988bb99219f9230f7
===================== ================ =========== ================================================================

The drop maps of both rails at 1.25 times the workload's power, with their
worst instances, are kept beside these views and named by the sign-off run
that made them.

Sign-off checks the views against a fresh build, and the timing models are
checked against flat timing. Run 11 rebuilt release 1.0 from commit 078a93a
byte for byte, with every view of ``views/MANIFEST.txt`` unchanged, and its
sign-off passed again.

3. Known limitations
====================

The figures below are estimates or open items, and the chip should plan for
them.

* The kit's SRAM macros have no power model and only typical timing views.
  Every power and drop figure rests on an assumed macro power (4.0 mW a
  256x128 macro, 2.0 mW a 256x64 or 64x64 macro), and paths through the
  macros carry a 10% derate in place of the 5% OCV.
* The SRAM macros have no layout in the kit. The GDS references them by name
  only, and the chip's GDS must supply them. The layout has fill cells but no
  metal fill.
* The shift-mode constraint views count their port budgets from other
  registers than sign-off does, up to 6.4 ps apart in clock arrival. Section 5
  gives the offsets and the reference pins that the chip should use.
* The clock-to-output arcs of the timing models carry no derate, and the models
  leave out the bounds on the reset crossings. The chip applies the block's 5%
  derates and bounds the reset paths itself ("Seacliff-PBUF Integration
  Notes", Section 6).
* The static drops stand 0.34 (VDD) and 0.32 (VSS) points under the 3% limit
  at 1.25 times the workload's power.
* Sign-off's DRC judges a sample of the die's 560 windows of 10 um on each
  run. The release candidate's runs judged 377 of them with no marker, over
  the default draw and the further seeds that the record of Run 10 lists, and
  the others have not been judged.
* The grid change of Run 10 moved the placement. Against Run 9, setup at SS
  fell from +62.5 to +46.0 ps, hold at FF from +12.3 to +11.2 ps, and
  ``clk`` insertion rose from 331.2 to 340.6 ps, while its skew fell from
  54.5 to 51.4 ps. Every figure stays within its limit.
* Two mutants of the sign-off's draw, 12 and 91, survive the bench. Mutant 12
  differs only in values that the specification leaves undefined, and the
  equivalence check of mutant 91 gave no answer. Both were examined further
  with release 1.2, as given below.
* The check of the completion merge order, which caught mutant 102, sees a
  direction held back only when it is shut out for a long run, because the
  entry into the completion queue cannot be seen at the ports.

Mutant 12 inverts the clock of the clock gate of the first entry of the
receive lookup queue, so that the entry loads half a cycle early. ``make
reset-edge-mutant-12`` asserts ``rst_n`` in the high phase of ``clk`` while a
request waits in that entry, 45 times over five seeds. The bench checks the
ports every 5 ps through the reset, checks that the block stays quiet and
leaves the table alone for 40 cycles after the release, and checks the
packets sent after it against the model. The RTL and the mutant both pass,
and ``make test-reset-edge`` shows the bench failing on a lookup queue that
keeps its request through the reset. The mutant differs only in the table
macro's address and write-enable pins at the first edge, while the macro is
not enabled, and in ``m_axi_awaddr`` and ``m_axi_araddr`` at the fourth and
sixth edges, while their valids are low. "Seacliff-PBUF Port and Register
Interface", Sections 1 and 8, and "Seacliff-PBUF Specification", Section
5.3, leave all of these undefined, so mutant 12 stays a survivor that no port
can show.

Mutant 91 reloads ``stored_start`` in every cycle. The equivalence check gave
no answer at 900 s nor at 4,500 s (``tools/logs/equiv_mutant_91.txt``), so
``make formal-mutant-91`` proves it unit by unit with the open tools. The
read unit matches the mutant's in every register but ``stored_start``, the
two hold the same value at every push, and transmit reads a stored start only
from an entry loaded at a push. Mutant 91 is therefore equivalent from the
first core reset on, in function mode, although sign-off still counts it as a
survivor. The proof models the mutant's register from its patch in the last
two of its three steps and takes the units' inputs as registers of ``clk``.
``make test-formal-mutant-91`` shows each step failing on a fault of its own.

4. Release 1.1
==============

Release 1.1 adds read-back of the translation table and the registers by
configuration packets (ops 2 and 3, "Seacliff-PBUF Port and Register
Interface", Sections 3.3 and 5.2). It was built as ECO 1 on the routed
database of release 1.0, which the flow rebuilds byte for byte, and is the
layout of Run 11 in "pbuf layout runs", signed off by the whole sign-off
command at both levels from a fresh clone and then by its release bars. Its
ports, outline, pins, pin order and scan ports are those of release 1.0, and so
is its LEF, whose checksum is unchanged. "Seacliff-PBUF Integration Notes",
Section 11, give what changes for the chip.

Release 1.1 is commit 078a93a. ``make signoff`` in a fresh clone of it
rebuilt release 1.0 byte for byte and gave ``SIGNOFF PASS`` at both levels,
``pbuf`` and ``pbuf_eco1``, and every project check of both levels passed.
``signoff run signoff/pbuf_eco1.toml --release`` on the same build gave
``SIGNOFF PASS``. The ECO level has the limits of ``pbuf``, a frozen table
that holds the ports, pins, pin order, outline and placement of release 1.0
with each exception listed, and targets of its own for what it changes. These
targets are the project's own, set in "Seacliff-PBUF Specification", Section
17, with the causes of the ECO's changes to the margins of release 1.0.

The read-back is specified with its order against writes, data packets and
resets, and tested in four bench runs, each check seen to fail on the RTL of
release 1.0 or on a single fault. The change was reviewed against the
requirements and the specification before the patch, and its twelve faults,
their fixes and their cover stand in "Seacliff-PBUF Design Review",
Section 3. ECO 1 is a scripted stage on the routed database of release 1.0.
Its patch is proved equal to the changed RTL's netlist before layout, and the
new flip-flops are in the scan chains.

Later commits add the derivative, faults for three read-back checks in the
ECO level's sign-off, and options of the clock tree and constraint scripts
whose defaults leave releases 1.0 and 1.1 as they were. A fresh clone of
commit 643acb6 rebuilt both releases byte for byte, with every view of both
manifests equal, and ``make signoff`` gave ``SIGNOFF PASS`` at ``pbuf`` and
``pbuf_eco1`` with every project check passing ("Runs 12 and 13: first full
pass of the derivative t32", Section 6). The three read-back checks that had
never been seen to fail now each fail on a fault of their own, kept in the
ECO level's sign-off configuration ("Seacliff-PBUF Specification", Section
16.5).

The table below gives each view of release 1.1 with its size and SHA-256
checksum, as the manifest of ``views/eco1`` lists them. ``make signoff-eco1``
builds them from the ECO's final layout in ``build/eco1/flow/views``.

===================== ================ =========== ================================================================
View                  Target           Bytes       SHA-256
===================== ================ =========== ================================================================
``pbuf.gds.gz``       ``make gds``     21,268,004  07791142182f5e52836f8590166fa6dad84a20a00fbe06be9822b301416c9620
``pbuf.lef``          ``make lef``     231,165     a6f4ec791800def39c95f42806c572eb680499fac998ec2876e1c10e5d0371b2
``pbuf.spef``         ``make spef``    173,021,161 e3ec9a8c220740b5a370c95aeb809a87026d67083a7360402a0411f9b8052c1e
``pbuf.v``            ``make netlist`` 24,063,185  3a904d00f7bad968cfaed157e19abc1a6c3a7c26a6b54e6c940d6d5c1a7fb127
``pbuf_func.sdc``     ``make sdc``     601,048     89303c9c76093062bae20f3dfe56e4adb2e980a212a5c916254a75f408b779a7
``pbuf_func_FF.lib``  ``make lib``     3,530,830   ef235479a3466046c37c5a9c21bd690eae78a42f887348cb5d2d802e0e41f715
``pbuf_func_SS.lib``  ``make lib``     3,504,389   f7b63cc070fc6a36a460aced54d1fd49f93373b944861430bf15a22fd8d48c6e
``pbuf_func_TT.lib``  ``make lib``     3,567,737   57bcbc55e6668fd468e282f9b35a7d9443b113fbb3d98464a4aab0deac0e1cc9
``pbuf_shift.sdc``    ``make sdc``     590,462     cdab9621639f11488416808e4bdd064b8d8fb8f515769d21362520c31e944e7f
``pbuf_shift_FF.lib`` ``make lib``     3,530,830   09ec928757997aef2974acecefd4c980496f367cb4da8331e5fcaeb36bcfc1ec
``pbuf_shift_SS.lib`` ``make lib``     3,504,394   65dc6e1e8046db70feb2ab4ddbecf7a58942e7cd02c73ed36de5a753e5cc17a9
``pbuf_shift_TT.lib`` ``make lib``     3,567,740   aab41f43eff70c396faeb8e24986b1104bf7a0576e7a1eb8363a33746b36be42
``pbuf_sim.v``        ``make netlist`` 11,913,875  7c4d7e52d8f01af99b996ea484f00f58eff7c44ba76285654189473be30d64c3
===================== ================ =========== ================================================================

Release 1.1 changes the items below.

* Table reads return the stored entry with the valid bit from the flip-flops,
  and register reads return the register with reserved bits zero. Ops 4 to 15
  stay invalid.
* The timing models are new files with the same pins and arcs. 194 of their
  4,086 tables at SS moved by more than 5 ps, from -159.1 ps
  (``lrx_ready`` clock to output) to +111.3 ps (``lrx_data[216]`` setup), and
  every port still meets its budget.
* Ten scan flip-flops join ten of the ``clk`` chains, so chains 1, 2, 4 and 7 to
  13 hold 1,397 flip-flops and deliver their input inverted.
* Setup at SS holds +40.8 ps against +46.0 ps in release 1.0. The repair
  after routing weakened three cells of the path from ``m_axi_arready`` to the
  AR clock gate, which ECO 1 does not change ("Seacliff-PBUF Specification",
  Section 17.2). The repair also resized 1,479 and moved 1,725 cells of
  release 1.0, all listed in the frozen table.
* The worst-path excerpt equals sign-off's worst setup and hold in both modes
  and at both corners. In release 1.0 the excerpt listed a worst shift-mode
  hold of +13.9 ps where sign-off reads +11.2 ps, because the kit's clock
  gates disable their rising arc when ``SE`` is held high.

The limitations of release 1.0 in Section 3 hold for release 1.1, with the
figures of Run 11. The drops stand 0.34 (VDD) and 0.31 (VSS) points under the
3% limit at 1.25 times the workload's power, and the same two mutants
survive. Release 1.1 leaves the items below open as well.

* Sign-off's DRC judged 320 of the 428 windows of 10 um that ECO 1 changed,
  over the default draw and nine seeds, with no marker. The others have not
  been judged. The rerouted wires cross most of the die.
* The stale bits of an entry not written since a core reset are masked, not
  checked. The ``reset_core`` sweep reaches a lost read only while its
  acknowledgement is still in ``cfg_regs``, and the intake stall is caught
  only where more than four acknowledgements are held ("Seacliff-PBUF
  Specification", Section 16.5).
* The shift-mode constraint views of releases 1.0 and 1.1 count their
  ``qclk`` budgets from a register 4.4 to 6.4 ps earlier, and their ``clk``
  budgets 1.3 to 1.7 ps later, than sign-off does. The chip should use the
  function-mode view's reference pins in shift mode (Section 5).

5. Shift-mode constraint views
==============================

5.1 Reference pins
------------------

The port budgets of each constraint view count from the clock pin of one
register near the mean rising clock arrival of its clock
(``-reference_pin``). The shift-mode views of both releases were written from
the kit's libraries, whose clock gates lose their rising arc while
``scan_en`` is high. With those libraries a shift-mode session sees a clock
at only 6,366 of the 20,960 ``clk`` registers and 89 of the 473 ``qclk``
registers of release 1.0 (6,373 of 20,970 and 89 of 473 in release 1.1), and
the views' reference pins were chosen among those. Sign-off times the gates
without that condition.

Both releases were compared at commit d765dfa, on copies of their final
layouts and hand-off SPEF. ``make reference-arrivals`` timed every register's
clock at SS, TT and FF in both modes, with the kit's libraries and with
copies that drop the gates' condition, ``make sdc SDC_LIBERTY=mended`` wrote
the views again from those copies, and ``scripts/sdc_references.py`` compared
the port delays. For release 1.1 the constraints as read by a sign-off run of
its layout (``SIGNOFF PASS``) were compared too, and the sessions with the
mended copies chose sign-off's reference pins at all three corners in both
modes. No sign-off run of the release 1.0 layout kept its constraints as
read, so release 1.0 rests on those sessions alone.

5.2 Result
----------

In both modes and both releases, the 1,417 ports of the released views have
the same clocks and budget values as those of the views written from the
mended copies, and in release 1.1 as sign-off's. Sign-off chooses a reference
pin at each corner, while a view holds one for all corners, so every port's
reference pin differs from sign-off's in function mode as well. What counts is the clock arrival at
the view's pin. The table below gives it against the arrival at sign-off's
reference pin of the same corner. The function-mode views and the views
written from the mended copies have the same reference pins.

======= =========================== ====== ======== ======== ========
Release View                        Clock  SS (ps)  TT (ps)  FF (ps)
======= =========================== ====== ======== ======== ========
1.0     Shift, released             clk    +1.5     +1.7     +1.6
1.0     Shift, released             qclk   -6.4     -4.9     -4.4
1.0     Function, or shift mended   clk    -0.3     +0.2     +0.3
1.0     Function, or shift mended   qclk   +0.6     -0.1     -0.4
1.1     Shift, released             clk    +1.3     +1.5     +1.5
1.1     Shift, released             qclk   -6.4     -4.9     -4.4
1.1     Function, or shift mended   clk    +0.1     +0.3     +0.3
1.1     Function, or shift mended   qclk   +0.6     -0.1     -0.4
======= =========================== ====== ======== ======== ========

The released shift views therefore place the budgets of the 135 ``qclk``
ports 4.4 to 6.4 ps earlier, and those of the 1,282 ``clk`` ports 1.3 to 1.7
ps later, than sign-off timed them. A chip that meets those budgets at their
limit can lose that much of the block's shift-mode setup or hold margin at
those ports.

5.3 Integration
---------------

The released shift views are not the constraints that sign-off timed, and
they stay unchanged in the releases. For shift mode, the chip should use the
released shift view with the reference pins of the function-mode view of the
same release, which the table below gives. Those pins lie within 0.7 ps of
sign-off's references at every corner. Shift mode must then be timed with
cell libraries in which the clock gates keep their rising arc while
``scan_en`` is high, as sign-off reads them. With the kit's libraries as they
are, the registers behind the gates have no clock in shift mode, and that
includes both releases' ``qclk`` reference pin.

======= ========================================= =============================================
Release ``clk`` reference pin                     ``qclk`` reference pin
======= ========================================= =============================================
1.0     ``u_rx_dma.in_data[108]$_DFF_P_/CLK``     ``u_cpl_queue.g_stage[3].entry[3]$_DFF_P_/CLK``
1.1     ``u_tx_dma.lookup_tag[1][3]$_DFF_P_/CLK`` ``u_cpl_queue.g_stage[3].entry[3]$_DFF_P_/CLK``
======= ========================================= =============================================

``make sdc SDC_LIBERTY=mended`` writes the shift view with these pins, and it
differs from the released one in nothing else.

6. Release 1.2
==============

Release 1.2, commit 778e37f, hands over the derivative ``pbuf_t32``: the
function of release 1.1 with 32 host-bus trackers in each direction in place
of 16, for a host round trip of up to 120 cycles at full rate, on an outline of
284.222 x 202.397 um ("Seacliff-PBUF Specification", Section 18). Its layout is
that of Run 13 in "pbuf layout runs" with a buffer beside the pin of each of
the 22 inputs whose first cell lay 66 to 114 um from the pin, added on the
routed database by the stage ``make t32-pinbuf``. Run 15 built it from a fresh
clone of the release commit and signed it off by the whole sign-off command
and then by its release bars. "Seacliff-PBUF Integration Notes", Section 12,
give what differs for the chip.

``make signoff`` in a fresh clone of 778e37f rebuilt releases 1.0 and 1.1
byte for byte, with ECO 1's patches applied as before, and gave ``SIGNOFF
PASS`` at ``pbuf``, ``pbuf_eco1`` and ``pbuf_t32``, with every project check
of the three levels passing. ``signoff run signoff/pbuf_t32.toml --release``
on the same build gave ``SIGNOFF PASS`` with 31 checks, the record check
included.

Commit 4e8d11c, the candidate of Run 14, had the layout of Run 13 without
these buffers. Its models missed flat timing by up to 7.16 ps at three of
those inputs, against the project's 5 ps, and release 1.2 replaces it.

The derivative's plan was reviewed against the requirements and the
specification before its layout. Its eleven faults, their fixes or the
reasons for none, and their cover stand in "Seacliff-PBUF Design Review",
Section 4, and the clock tree's insertion (T1) was confirmed by Run 12 and
fixed. The first full pass (Runs 12 and 13) took the derivative through
synthesis, floorplan, scan, placement, clock trees, routing and GDS, and its
sign-off in both modes passed on Run 13 with every project check. Its bench
measures full rate at a round trip of 120 cycles. The RTL was then frozen as
release 1.1's with ``OUTSTANDING`` at 32 (``t32/rtl.patch``), 60,981 cells at
its synthesis. The outline that Run 12 fixed was frozen with it, a die of
284.222 x 202.397 um (57,525.7 um2) and a core of (2.052, 2.160) to
(282.204, 200.340) um, 55,520.5 um2, which is what 46% utilization gave at
1.4:1 ("Seacliff-PBUF Specification", Section 18.7). The derivative's locked
limits hold that outline as a goal of 57,475 to 57,575 um2, and the die
meets it.

The table below gives each view of release 1.2 with its size and SHA-256
checksum, as the manifest of ``views/t32`` lists them. ``make signoff-t32``
builds them from the derivative's final layout in ``build/t32/flow/views``
(``make t32-views`` alone), and ``make t32-views-update`` copies the text
views, models and manifest into ``views/t32``. Sign-off's ``rebuilt`` check
holds them, and the manifest gives the checksums of the GDS, the netlists and
the SPEF.

===================== ================ =========== ================================================================
View                  Target           Bytes       SHA-256
===================== ================ =========== ================================================================
``pbuf.gds.gz``       ``make gds``     21,068,427  e5e1fdc9a4398c45dd991d821636c24896f22cba6809fb4523b008bc8429b438
``pbuf.lef``          ``make lef``     231,056     abb7626697f9508b51ceb36ee9697ce3b5629689e791067a1108b235fc37e095
``pbuf.spef``         ``make spef``    167,654,464 3f39da205d70196de98289e0129d02aa6a5772dc68c81f1442288a87a335b2d6
``pbuf.v``            ``make netlist`` 25,103,507  4a988a9534c3bf35599656550d31ebcb16d0cb8e6567ea8c2b89221ae109d8fa
``pbuf_func.sdc``     ``make sdc``     617,692     43039a78b9b7f1ac8c8e5a754a43844ff3164f2da2d3fe49a26a36ede080dd23
``pbuf_func_FF.lib``  ``make lib``     3,498,806   6ad480de26fca51b26d6f4e8871bf667fa127a11d76382ad6486df434a71b8d9
``pbuf_func_SS.lib``  ``make lib``     3,458,898   cb0c282ba1ec6f3799662cb3b62b9eec597c653e1256a93258e81399654f623f
``pbuf_func_TT.lib``  ``make lib``     3,529,773   8c753ff03beded11c227a04ec6c219b8993767d0b18348425bc47f2d78c5386b
``pbuf_shift.sdc``    ``make sdc``     619,116     ba31b429029b66088a4314cc482e112bb8bbeaf96fc2f7df58f761e6b24a2db0
``pbuf_shift_FF.lib`` ``make lib``     3,498,828   71e60e8c4e04d2f56ed01d03c1f40e00f310f54a4631ffff4ee20c9aea691889
``pbuf_shift_SS.lib`` ``make lib``     3,458,899   185c77a5a51d008071e105ff111a8273a84b194a2b2ca7dd471f4d3799b76521
``pbuf_shift_TT.lib`` ``make lib``     3,529,775   e80037dd3c692b0f0d828198265b1518702f6190722f42f2ebaeb7347214cd55
``pbuf_sim.v``        ``make netlist`` 12,314,358  0c5fba76472493c9f0c08d056d975fbd3d92759c76e84837d70b1f76cee26ff8
===================== ================ =========== ================================================================

The drop maps of both rails at 1.25 times the derivative's own workload power,
with their worst instances, are kept beside these views
(``make t32-ir-views``). "Seacliff-PBUF Integration Notes", Section 12.4,
give where each rail peaks and why the rails differ.

Release 1.2 changes the items below against release 1.1.

* ``OUTSTANDING`` is 32. The slave must accept 32 outstanding writes and 32
  outstanding reads, and full rate on 128-byte packets holds up to a host round
  trip of 120 cycles, against 56.
* The outline, the pin places and the LEF are new. The ports, pin edges, bump
  grid, registers, modes and port budgets are those of release 1.1.
* 22 inputs have a buffer (BUFx4) within 4.5 um of their pin, added on the
  routed database to every input whose nearest load lay over 50 um from its
  pin (``flow/pin_buffers.tcl``). The models then lie within 0.69 ps of flat
  timing, and the chip needs no extra hold margin at those inputs.
* The ``clk`` tree uses stronger buffers (BUFx12f to BUFx24 at a 50 ps slew
  aim), since the tree of release 1.0 gave 364.9 ps of insertion on the
  derivative's first pass.
* The constraint views are written as sign-off times the clock gates
  (``SDC_LIBERTY=mended``), so that their shift-mode reference pins are those of
  sign-off. Section 5 applies to releases 1.0 and 1.1 only.
* The backlog run of the derivative's bench also checks 128-byte transmit at
  receive caps of 96 and 111, within bounds whose derivation was corrected
  ("Seacliff-PBUF Specification", Section 18.3).

Three margins are thinner than the others, and each has a known cause.

* Hold at FF is +12.9 ps, on a scan hop between two adjacent flip-flops of a
  chain (``u_axi_wr.previous[219]`` to ``u_axi_wr.previous[15]``), where the
  wire is short and nothing but the hold buffers delays the data. The flow's
  hold repair aims at 15 ps and ended at +13.1 ps on its own parasitics, and
  sign-off reads +12.9 ps. Releases 1.0 and 1.1 stand at +11.2 and +11.3 ps on
  scan hops too.
* ``clk`` insertion is 340.5 ps against 350 ps at SS. The latest sink is a
  register of the descriptor queue at the north edge, across the die from the
  ``clk`` pin at the south-west corner, and the 22,395 sinks are 7% more than
  the 20,982 of release 1.1 on a die 3% larger.
* The VDD drop is 2.59% against 3% at 1.25 times the workload's power, at the
  queue register files on the north edge, about 50 um from the nearest VDD
  bumps ("Seacliff-PBUF Integration Notes", Section 12.4). VSS stands at 1.64%.

The limitations of Section 3 hold for release 1.2, with its own figures, as
the list below gives them.

* Every power and drop figure rests on the assumed SRAM power, and every path
  through an SRAM on its typical-only timing view with a 10% derate. The GDS
  references the SRAM macros by name only, and the layout has no metal fill.
* The static drops stand 0.41 (VDD) and 1.36 (VSS) points under the 3% limit at
  1.25 times the workload's power.
* The clock-to-output arcs of the models carry no derate, and the models leave
  out the bounds on the reset crossings, as in release 1.0.
* Sign-off's DRC judges a sample of the die's 609 windows on each run. On the
  GDS of release 1.2 the default draw and 13 further seeds judged 402 of
  them with no marker, and 409 count as judged with the windows that Run 14
  judged on the same geometry before the pin buffers. 200 have not been
  judged, 33 of them among the 69 windows that the pin buffers changed,
  mostly over the SRAM macros, at the west edge and in the sparse corners
  below the bank row ("pbuf layout runs", Run 15).
* Mutant 12 survives, and differs only in values that the specification leaves
  undefined. Mutant 91 is proved equivalent unit by unit from the first core
  reset, but sign-off still counts it as a survivor. The unit proof models the
  mutant's register from its patch in two of its three steps and takes the
  units' inputs as registers of ``clk`` (Section 3).
* Transmit keeps full rate up to a host round trip of 120 cycles, the locked
  goal. At 128 cycles it runs at about 94.8% and receive at about 97.0%.
* The page-budget check of the backlog run catches transmit two pages short of
  its cap but not one page short, since its bounds are about two pages wide.

7. Release 1.3
==============

Release 1.3, commit 7ae0d79, hands over the speed grade ``pbuf_hs``: the
function of release 1.1, read-back included, with ``clk`` at 870 ps
(1.149 GHz), on the outline, pins and pin order of release 1.1, so that it
replaces release 1.1 in the chip's floorplan unchanged ("Seacliff-PBUF
Specification", Section 19). Its RTL is release 1.1's with four changes that
take the AXI ``ready`` inputs to registers only and keep a waiting transmit
record from being held back by acknowledgements. Run 18 in "pbuf layout runs"
built it from a fresh clone of the release commit, beside releases 1.0, 1.1
and 1.2, and signed it off by the whole sign-off command and then by its
release bars. "Seacliff-PBUF Integration Notes", Section 13, give what
differs for the chip.

``make signoff SIGNOFF_JOBS=2`` in a fresh clone of 7ae0d79 rebuilt releases
1.0, 1.1 and 1.2 byte for byte and gave ``SIGNOFF PASS`` at ``pbuf``,
``pbuf_eco1``, ``pbuf_t32`` and ``pbuf_hs``, with every project check of the
four levels passing. ``signoff run signoff/pbuf_hs.toml --release`` on the
same build gave ``SIGNOFF PASS``. The RTL is release 1.1's with the patch
``hs/rtl.patch``. The pins are placed from release 1.1's hand-off LEF, and
CI and the sign-off's frozen table check the pins, pin order and outline
against release 1.1.

The speed grade is a level of its own, with its configuration, patched
sources, flow settings, make targets and build folder. Its limits are locked
and copied unchanged, and ``signoff lock`` passes. "Seacliff-PBUF
Specification", Section 19, gives its targets, period budget, trial, pipeline
changes with their cycle costs, floorplan, clock and freeze. Its plan was
reviewed by a reviewer given only the requirements and that section, and the
faults H1 to H10, their fixes and their cover stand in "Seacliff-PBUF Design
Review", Section 5.

The trial of release 1.1's RTL at 870 ps (Run 16) listed the failing
endpoints by class before any change. Every failing class started at an AXI
``ready`` input or the queue reset, and the RTL patch takes each ``ready`` to
registers only. Release 1.1's RTL also fails the locked ``fairness`` run at
870 ps (703 cycles to AR against 15), because acknowledgements every fourth
cycle held a transmit record back. The speed grade lets a record that has let
one acknowledgement pass go first, and its bench passes all twelve runs. The
far input pins of the derivative were traced to the timing-driven repairs of
global placement, which rebuffer input nets and leave their new first cells
among the loads, so the speed grade buffers such inputs right after global
placement. The RTL was frozen with the first full pass, as release 1.1's with
``hs/rtl.patch`` as of commit 7ae0d79, 58,511 cells at its synthesis, on the
outline, pins and pin order of release 1.1 ("Seacliff-PBUF Specification",
Section 19.8).

The table below gives each view of release 1.3 with its size and SHA-256
checksum, as the manifest of ``views/hs`` lists them. ``make signoff-hs``
builds them from the speed grade's final layout in ``build/hs/flow/views``,
and ``make hs-views-update`` copies the text views, models and manifest into
``views/hs``, and sign-off's ``rebuilt`` check holds them. The LEF is that of
release 1.1, byte for byte.

===================== ================ =========== ================================================================
View                  Target           Bytes       SHA-256
===================== ================ =========== ================================================================
``pbuf.gds.gz``       ``make gds``     20,276,085  d5942f70d66a22aa630709ca0780a2ef6c62526335681d541fbf2fb6c2fa7529
``pbuf.lef``          ``make lef``     231,165     a6f4ec791800def39c95f42806c572eb680499fac998ec2876e1c10e5d0371b2
``pbuf.spef``         ``make spef``    163,649,216 41290fcc7fbcd046e070a23400158a4a73aa66c3efd44dc44fa4188555c68b9c
``pbuf.v``            ``make netlist`` 23,908,975  2f965174ceab0e30726c2ca59b4286140205faddd339752c4bb5c42684385030
``pbuf_func.sdc``     ``make sdc``     606,491     6dbdd18a7f37e22a734471a75e27cbcf2b53dade57603048fc2fcfda25afbb5f
``pbuf_func_FF.lib``  ``make lib``     3,572,617   5ec1c47ad8c8f4fb0cc14e7803b28b437212711b1c6018f56c31509ebbff8fac
``pbuf_func_SS.lib``  ``make lib``     3,535,484   d3d6fb84a0a03aeee8c50e9d8792be13cdbebc14b068be2651ad439f43b60009
``pbuf_func_TT.lib``  ``make lib``     3,611,030   8164a649733478458fa9b27f4a7dead29dc98055dc3abac8cd682991a793edba
``pbuf_shift.sdc``    ``make sdc``     607,914     3b01319332212b64d97e66a41ba241cbc78e0f119e36e4c0a6cfbff45ecb698d
``pbuf_shift_FF.lib`` ``make lib``     3,572,611   e0c00fa04f70821a2fe9b62213852489c788e82197ace1c69eb6b777dd890d83
``pbuf_shift_SS.lib`` ``make lib``     3,535,488   948deff60c12874d6404326912f65e5b2249fc8f14a259cdf233de69e0ef36e9
``pbuf_shift_TT.lib`` ``make lib``     3,611,032   dde125afd8282e7f3a1aeaf9db7e0500dc63339732eef14310822213456b7db8
``pbuf_sim.v``        ``make netlist`` 11,742,778  fac5e98e876f149d4df0e732e119134507052a9b21111368bbfb4aa7d8c850bc
===================== ================ =========== ================================================================

The drop maps of both rails at 1.25 times the speed grade's own workload
power, with their worst instances, are kept beside these views (``make
hs-ir-views``).

Release 1.3 changes the items below against release 1.1.

* ``clk`` runs at 870 ps. The port budgets keep their absolute figures, so the
  host bus, the link and the queue engine must meet them at the faster clock.
* The W and AR streams have a skid register beside their output register, the
  AW queue is written on every decision, and the three output registers have
  load enables in place of clock gates. No stream gains a cycle while it is
  not held back: header to AW valid stays at 5 cycles and AW valid to the
  first W at 2.
* A transmit packet that has let one acknowledgement pass goes before the
  next. The order of acknowledgements against packets stays free at the port.
* The queue reset's crossing into ``clk`` is bounded by one ``qclk`` period in
  function mode.
* The ``clk`` tree is built from BUFx12f to BUFx24 at a 50 ps slew aim, and
  each SRAM clock pin joins it through a buffer of its own. Its insertion
  stays at 323.3 ps against 350 ps.
* 19 inputs have a buffer beside their pin, placed after global placement.
  The models lie within 0.73 ps of flat timing without a stage after routing.
* The workload power rises to 140.9 mW, 11.7 mW more than release 1.1. Both
  rails stay under 3% at 1.25 times the new power with the grid of release
  1.1 (2.55% and 2.05%).

The limitations of Section 3 hold for release 1.3, with the figures below.

* Every power and drop figure rests on the assumed SRAM power, scaled with the
  access rate, and every path through an SRAM on its typical-only timing view
  with a 10% derate. The GDS references the SRAM macros by name only, and the
  layout has no metal fill.
* The static drops stand 0.45 (VDD) and 0.95 (VSS) points under the 3% limit
  at 1.25 times the workload's power.
* Hold at FF is +7.8 ps, on ``lrx_data[248]`` into its input register, the
  thinnest hold margin of the releases.
* The clock-to-output arcs of the models carry no derate, and the models leave
  out the bounds on the reset crossings, as in release 1.0.
* Sign-off's DRC judges a sample of the die's 560 windows on each run. On the
  GDS of release 1.3 the default draw and four further seeds judged 292 of
  them with no marker, and 268 have not been judged ("pbuf layout runs",
  Run 18).
* Mutants 12 and 91 survive as in release 1.1, and sign-off still counts both
  as survivors. The bench does not reach the AW queue's push and pop under
  host back-pressure (two branches of ``axi_wr``), as in release 1.1's runs
  at 943 ps, and the locked bench has no run that sends configuration packets
  in each phase of the bank rotation. Both would need a change of the locked
  bench.
* The acknowledgement stall that change 4 removes remains in releases 1.0 to
  1.2, which stay as released. Their benches do not reach it.
* The review of ECO 2 later found that change 4 can still starve a waiting
  record when the link takes beats slowly, since acknowledgements may take
  every cycle in which the record cannot start ("Seacliff-PBUF Design
  Review", Section 6, item E1). Release 1.3 stays as released with this item
  open; release 1.4 has the corrected rule.

8. Release 1.4
==============

Release 1.4, commit 64fab96, hands over ``pbuf_eco2``: release 1.1 with the
acknowledgement yield of ECO 2, built as a functional ECO on release 1.1's
routed database, so that it replaces release 1.1 in the chip's floorplan
unchanged ("Seacliff-PBUF Specification", Section 20). Once an
acknowledgement has gone ahead of a waiting transmit record, no further
acknowledgement goes until that record has started, so acknowledgements and
records take turns on ``ltx`` and a table load no longer stops transmit. Run
20 in "pbuf layout runs" built it from a fresh clone of the release commit,
beside releases 1.0 to 1.3, and signed it off by the whole sign-off command
and then by its release bars. "Seacliff-PBUF Integration Notes", Section 14,
give what differs for the chip.

``make signoff SIGNOFF_JOBS=2`` in a fresh clone of 64fab96 rebuilt releases
1.0 to 1.3 byte for byte and gave ``SIGNOFF PASS`` at ``pbuf``, ``pbuf_hs``
and ``pbuf_eco2``. The memory limit of the machine killed the sign-off runs
of ``pbuf_t32`` and ``pbuf_eco1`` while other sign-offs ran beside them, and
``make signoff-t32`` and ``make signoff-eco1`` in the same clone then gave
``SIGNOFF PASS`` at both, so every level of the clone is signed off with
every project check passing, but not by one ``make signoff`` ("pbuf layout
runs", Run 20). ``signoff run signoff/pbuf_eco2.toml --release`` on the same
build gave ``SIGNOFF PASS``.

ECO 2 is a level of its own, with its configuration, patched sources, make
targets and build folder, and with the limits of release 1.1, locked and
copied unchanged. The patch adds one flip-flop and 14 gates and removes
nothing: it gives the change to the one net of release 1.1 that carries the
read-out's decision ``ack_go``, and keeps the 179 gates behind it. The new
cells sit in free sites beside the cells that they join, setup is repaired in
the patch's cone alone, which resized one cell of release 1.1 and moved it,
and only the 29 nets that the patch touched were routed again. The frozen
table holds the ports, pins, pin order, outline and placement of release 1.1
with that one cell excepted. The change was reviewed by a reviewer given the
requirements and the specification's section, and the faults E1 to E9 with
their fixes and cover stand in "Seacliff-PBUF Design Review", Section 6. E1,
the starving of a record on a slow link by the speed grade's form of the
rule, was fixed in the RTL before layout.

The table below gives each view of release 1.4 with its size and SHA-256
checksum, as the manifest of ``views/eco2`` lists them. ``make
signoff-eco2`` builds them from the ECO's final layout in
``build/eco2/flow/views``, ``make eco2-views-update`` copies the text views,
models and manifest into ``views/eco2``, and sign-off's ``rebuilt`` check
holds them. The LEF is that of release 1.1, byte for byte.

===================== ================ =========== ================================================================
View                  Target           Bytes       SHA-256
===================== ================ =========== ================================================================
``pbuf.gds.gz``       ``make gds``     21,274,431  baa5550c0b37eae5dfcb9eafdbecbd398fa6daacf4bb7fb9a27e2b76087d3832
``pbuf.lef``          ``make lef``     231,165     a6f4ec791800def39c95f42806c572eb680499fac998ec2876e1c10e5d0371b2
``pbuf.spef``         ``make spef``    173,068,256 f761c334aa9e25ab4d427766c3df0af004d828ae6e1fba467ec1906761c8f0c6
``pbuf.v``            ``make netlist`` 24,064,731  33ec2112ec2aabb39b37b0d4fcf71a4f437e483fc9c8eff6d54baf536c362358
``pbuf_func.sdc``     ``make sdc``     601,048     d27e6d68b11e19306f2014739f917801c3005e3baba05a99e2bb6f0b3ad737dc
``pbuf_func_FF.lib``  ``make lib``     3,530,726   bc179655f9caa6fce382491a4452bf7d983bbf41a73ee7555ca1c831018d31ce
``pbuf_func_SS.lib``  ``make lib``     3,504,290   43b1d5aa335202193db6da3cf1eb01b3f248bacda919441a6d841d84e1bd659f
``pbuf_func_TT.lib``  ``make lib``     3,568,012   84383bf11129eb42b228b90d2bba9c9aa1c61e0723cf2a9577f4fbfd3287e39e
``pbuf_shift.sdc``    ``make sdc``     590,462     cdab9621639f11488416808e4bdd064b8d8fb8f515769d21362520c31e944e7f
``pbuf_shift_FF.lib`` ``make lib``     3,530,742   8b1cc7d20eca6477c23bf9f16839659e490a2a2ea068f477029092ec8827f051
``pbuf_shift_SS.lib`` ``make lib``     3,504,293   3addf03cfebd071ebc7e3750891f50ea31ecdafa49b5c155bc3433cd96632cbf
``pbuf_shift_TT.lib`` ``make lib``     3,568,014   345d69753d9f9eecdad2cf7fdcfe2db4d67376161e1e22f0032b5a6b3c078d90
``pbuf_sim.v``        ``make netlist`` 11,915,755  736f338c2b619e01a8f264d203da00af00d4b3da4935c396ada33208a72535f8
===================== ================ =========== ================================================================

The drop maps of both rails at 1.25 times the workload's power, with their
worst instances, are kept beside these views (``make eco2-ir-views``).

Release 1.4 changes the items below against release 1.1.

* Acknowledgements and transmit records take turns on ``ltx`` when both
  wait: no record waits behind more than one acknowledgement, and no
  acknowledgement behind more than one record's read-out, counted from when
  each is the oldest waiting ("Seacliff-PBUF Port and Register Interface",
  Section 5.2). A table load during a transmit backlog no longer stops
  transmit.
* While transmit is backlogged, acknowledgements go at one per transmit
  record, so configuration packets faster than that hold ``lrx_ready`` low
  until the backlog ends (Interface, Section 9.1).
* The netlist, GDS, SPEF, timing models and SDC follow the changed layout.
  The models lie within 0.1 ps of release 1.1's figures, and the
  function-mode SDC counts its budgets from another register of the same
  arrival.
* Chain 5 of ``clk`` holds one flip-flop more (1,397) and delivers its input
  inverted.
* The bench of the level adds the acknowledgement bound in each phase of the
  bank rotation, on a slow link, with 4 KB packets and with ``HOSTERR``
  records, and an AW queue case under ``m_axi_awready`` back-pressure. Faults
  that restore release 1.1's rule and the speed grade's form of it both fail
  it.

CI runs its 20 steps in six lanes side by side, with the cores dealt out
among them, and ECO 2's lock, design, bench, coverage, mutant and four-state
checks and its bench on release 1.1's RTL are among them. On a clean clone
of 31d6b96 on an idle machine it passed in 462 s, against about 1,277 s at
release 1.3, and no step was moved out of it.

The limitations of Section 4 hold for release 1.4, with the figures below.

* Every power and drop figure rests on the assumed SRAM power, and every path
  through an SRAM on its typical-only timing view with a 10% derate. The GDS
  references the SRAM macros by name only, and the layout has no metal fill.
* The static drops stand 0.34 (VDD) and 0.31 (VSS) points under the 3% limit
  at 1.25 times the workload's power, as in release 1.1.
* Setup at SS is +40.8 ps and hold at FF +11.3 ps, release 1.1's figures.
* Mutant 12 survives as in release 1.1. Mutant 91 was set aside by sign-off's
  own rule in the level's draw, which drew another control mutant in its
  place.
* The receive rate under a table load beside a 4 KB transmit backlog is
  derived, not measured by the bench (review item E2). Release 1.5's bench
  measures it (Section 9).
* The derivative ``pbuf_t32`` keeps release 1.1's rule, and the speed grade
  ``pbuf_hs`` the first form of the yield, so both keep their stalls
  (Sections 6 and 7).
* Sign-off's DRC judges a sample of the die's 560 windows on each run. On the
  GDS of release 1.4 the default draw and 13 further seeds judged 20 of the 34
  windows that ECO 2 changed (on the draws' grid, which divides the die
  evenly into 28 by 20; the ECO's own report counts 33 on a 10 um grid from
  the origin), and 358 of the die's 560, with no marker. The
  other 14 changed windows, beside the bank row where the draws seldom take
  a window, have not been judged ("pbuf layout runs", Run 20).

9. Release 1.5
==============

Release 1.5, commit c382601, hands over ``pbuf_spare``: release 1.4 with
1,872 spare cells and 211 tie cells in 143 clusters over the standard-cell
area, the base for tapeout ("Seacliff-PBUF Specification", Section 21). The
spares were added to release 1.4's final database by a stage of their own,
which moved, resized and removed no cell and took out only the 2,029 fill
cells that the spares cover, so the function, outline, pins, bumps, LEF,
scan chains and clock tree are those of release 1.4. A trial built ECO 2 on
the same spares over release 1.1's final database in metal alone and passed
the whole sign-off (Specification, Section 21.8). "Seacliff-PBUF Integration
Notes", Section 15, give what differs for the chip and how a fix uses the
spares.

Run 22 in "pbuf layout runs" ran ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` in a fresh clone of c382601, as one run with no
rerun and no step held by hand. It rebuilt releases 1.0 to 1.4 byte for byte
and release 1.5's layout of Run 21, and gave ``SIGNOFF PASS`` at ``pbuf``,
``pbuf_eco1``, ``pbuf_t32``, ``pbuf_hs``, ``pbuf_eco2`` and ``pbuf_spare``,
each under the release bars, with every project check passing. The release
bars were applied within that run rather than by a separate
``signoff run signoff/pbuf_spare.toml --release`` afterwards. The run signed
off one level at a time and kept at least 17 GB of the machine's 47 GB free.
CI runs 23 steps in six lanes, release 1.5's lock, design and bench, the
trial's lock and design and the receive-rate case on release 1.1's RTL among
them. On a clean clone of 45ccbe8 its steps took 512 s.

The table below gives each view of release 1.5 with its size and SHA-256
checksum, as the manifest of ``views/spare`` lists them. ``make
signoff-spare`` builds them in ``build/spare/flow/views``, ``make
spare-views-update`` copies the text views, models, manifest and the spare
list into ``views/spare``, and sign-off's ``rebuilt`` check holds them. The
LEF is that of release 1.1, byte for byte.

===================== =================== =========== ================================================================
View                  Target              Bytes       SHA-256
===================== =================== =========== ================================================================
``pbuf.gds.gz``       ``make gds``        21,426,689  8c69b9f725dec429f49f45ec8b0e5718a345100982335b93dec57e5bb8ef8aa2
``pbuf.lef``          ``make lef``        231,165     a6f4ec791800def39c95f42806c572eb680499fac998ec2876e1c10e5d0371b2
``pbuf.spef``         ``make spef``       174,332,586 972715db348b47f43d5eef72926a00350db55ed90edbfb8ae943851d043a0cf2
``pbuf.v``            ``make netlist``    24,289,594  09d3ccb0affc136b9534bcb3e528c186aeb6538414067f989292a6fcf9650155
``pbuf_func.sdc``     ``make sdc``        601,048     89303c9c76093062bae20f3dfe56e4adb2e980a212a5c916254a75f408b779a7
``pbuf_func_FF.lib``  ``make lib``        3,530,109   187793f7ccf674fa095bfca0ee829a637a273b8004ceb8f10314e21e301d9d37
``pbuf_func_SS.lib``  ``make lib``        3,503,721   0b85283b2c287be1a5c91c473c60c161ceda52de8f22d681e23f6647a9aed8b9
``pbuf_func_TT.lib``  ``make lib``        3,567,913   1f783028b8c6d1388492ba3ee98f02402e07bce5e80993bdf5b0d0cc7f6ed440
``pbuf_shift.sdc``    ``make sdc``        590,462     cdab9621639f11488416808e4bdd064b8d8fb8f515769d21362520c31e944e7f
``pbuf_shift_FF.lib`` ``make lib``        3,530,125   40dba1153cfba4bd1c62cc6d3ab8849cd9b9d8a6dde69ae2ff2a19e166a12553
``pbuf_shift_SS.lib`` ``make lib``        3,503,723   4b3627db42f55745cda0e7ce2e8eae55d3dfe6d70a2bbf00ce83575fbbb5383a
``pbuf_shift_TT.lib`` ``make lib``        3,567,914   7be2aef42c7f11b2d5eb4c4f4ead98f91131d7f49700d06eae6ada4d8f6f00d6
``pbuf_sim.v``        ``make netlist``    12,116,046  36c90cf450df74a49dc9bc2ed710044a9d2d6d10639bea11b10667772b258502
``spares.txt``        ``make spare-list`` 232,988     018d071eff22acf88d7697e04cadb256cc4d2bba54c6cb953471729116569bcf
===================== =================== =========== ================================================================

Release 1.5 changes the items below against release 1.4.

* Spare and tie cells in fill sites of release 1.4, listed in
  ``views/spare/spares.txt`` for the chip's later ECOs, with their leakage
  (Integration notes, Section 15.4).
* The netlist, GDS, SPEF, timing models and SDC follow the spare layout.
  The models lie within 3.0 ps of release 1.4's figures, on two outputs
  whose wires the router moved beside a tie net, and within 3.90 ps of flat
  timing.
* The bench measures the receive rate of a table load beside a 4 KB
  transmit backlog (review item E2): one acknowledgement per 132 cycles and
  receive at 0.76% of full rate (Interface, Section 9.1).
* ``make signoff`` builds every layout first and then signs off in two chains
  of three levels, each sign-off with four checks at once, which keeps two
  sign-offs within the machine's memory (finding R1, "Seacliff-PBUF Design
  Review", Section 7).

The limitations of Section 4 hold for release 1.5, with the figures below.

* Every power and drop figure rests on the assumed SRAM power, and every path
  through an SRAM on its typical-only timing view with a 10% derate. The GDS
  references the SRAM macros by name only, and the layout has no metal fill.
* Setup at SS is +40.9 ps and hold at FF +11.3 ps, and the static drops
  stand 0.34 (VDD) and 0.31 (VSS) points under the 3% limit, release 1.4's
  figures.
* Sign-off's DRC judged the default draw of 112 windows, with no marker:
  99 of the 343 windows that the spare stage changed, and on the trial 15 of
  its 33. The others have not been judged ("pbuf layout runs", Run 21).
* Scan tests no spare cell, and the spares of the full cluster alone lie
  beyond the reach bound of about 3% of the logic cells (Specification,
  Sections 15 and 21.3).
* The trial changed M7 on 15 nets, where its own global route kept to M6,
  because the router moved neighbours' wires.
* The receive-rate case runs with ``ltx_ready`` high and with table writes
  only, so the rate on a slow link or with table reads is not measured.
* The derivative ``pbuf_t32`` keeps release 1.1's rule, and the speed grade
  ``pbuf_hs`` the first form of the yield.

10. Releases 1.6 to 1.8
=======================

Releases 1.6, 1.7 and 1.8 hand over ECO 3 on the three releases that share
release 1.4's transmit and queue sources ("Seacliff-PBUF Specification",
Section 22). ECO 3 sizes the transmit stored-packet queue at 2 x
``OUTSTANDING`` records, so that transmit keeps full rate when short packets
follow a long one, and passes each reset into the other clock's side of the
two-clock queues through two clocked stages, so that no register of a running
domain sees the asynchronous edge. Each level was laid out anew from synthesis
on its base's outline, macro places, bumps, grid and pins (release 1.8's
grid with added via stacks), and its LEF equals its base's byte for byte. "Seacliff-PBUF Integration Notes", Section 16, give
what changes for the chip.

=========== ================= ========================= ==================================
Release     Level             Replaces                  Final DEF, SHA-256 (first 16)
=========== ================= ========================= ==================================
1.6         ``pbuf_eco3``     Release 1.5, for tapeout  9fbe2885971353ce
1.7         ``pbuf_t32_eco3`` Release 1.2               0b1c6e44e42c6c3a
1.8         ``pbuf_hs_eco3``  Release 1.3               dd8819d5a9f7ed02
=========== ================= ========================= ==================================

Release 1.6 carries release 1.5's spare stage on its own layout: 1,803 spares
and 202 tie cells in 140 clusters (2,005 cells), placed in fill sites without
moving any cell, and listed in ``views/eco3/spares.txt``. Releases 1.7 and 1.8
let the tree builder copy clock gates to far groups of their registers, 732
copies on release 1.7 and 571 on release 1.8 ("pbuf layout runs", Run 23).

Run 25 in "pbuf layout runs" built the three layouts in a fresh clone of
commit 65c8e12 and ran ``make signoff THREADS=8 SIGNOFF_LEVELS="eco3 t32-eco3
hs-eco3"`` with the release bars on releases 1.6 and 1.7 and a recording run
on release 1.8, whose grid had changed; once its figures were recorded, the
same clone ran release 1.8's sign-off again under the release bars at commit
79d2549. Each layout equals the working tree's byte for byte, and the bases of
the two frozen tables, releases 1.2 and 1.3, rebuilt byte for byte. Every
level gave ``SIGNOFF PASS`` under the release bars with 32 checks
(``pbuf_eco3``, ``pbuf_t32_eco3``, ``pbuf_hs_eco3``), and every project check
passed at each level. Release 1.8's grid adds 326 M2 to M5 via stacks where an
M5 strap crosses a bank's halo ("Seacliff-PBUF Specification", Section 22.6),
and pin buffers were set on it as on release 1.6: no input lay over 50 um from
its first cell, so none was added.

The table below gives the main figures of Run 25. Those of releases 1.6 and
1.7 equal Run 24's, as their layouts do.

============================ ====================== ====================== ======================
Figure                       Release 1.6            Release 1.7            Release 1.8
============================ ====================== ====================== ======================
Setup slack, SS (func)       +48.8 ps               +37.9 ps               +63.3 ps (870 ps)
Hold slack, FF               +13.5 ps (FF)          +12.7 ps (FF)          +11.7 ps (FF)
Shift setup, SS              +5,505 ps              +5,495 ps              +5,517 ps
clk skew / insertion         61.4 / 330.0 ps (SS)   57.9 / 330.9 ps (SS)   45.2 / 327.2 ps (SS)
qclk skew / insertion        21.7 / 215.2 ps (SS)   23.6 / 216.1 ps (SS)   25.6 / 213.3 ps (SS)
Static IR, 1.0 x             2.00%                  2.01%                  2.03%
Static IR, 1.25 x            2.42% / 2.50%          2.52% / 1.82%          2.54% / 2.44%
Workload power               129.7 mW               133.9 mW               141.8 mW
SLVT, all / logic            2.5% / 2.5%            3.7% / 3.7%            2.3% / 2.3%
Cells                        60,279                 66,449                 60,845
Transmit, mixed sizes        100% / 99.97%          100% / 99.80%          100% / 99.90%
Model against flat           1.46 ps                1.74 ps                3.36 ps
Coverage, lines / branches   99.9% / 99.8%          99.3% / 99.1%          99.6% / 99.2%
Mutants, all / control       30 of 30 / 19 of 20    30 of 30 / 19 of 20    30 of 30 / 19 of 20
============================ ====================== ====================== ======================

The views of each release are in ``views/eco3``, ``views/t32_eco3`` and
``views/hs_eco3``, each with the manifest of its size and SHA-256 checksums,
which sign-off's ``rebuilt`` check holds. The GDS, netlists and SPEF stay in
the build folders.

The releases change the items below against their bases.

* ``tx_dma`` holds 2 x ``OUTSTANDING`` stored-packet records (32, or 64 on
  release 1.7), and transmit runs at 100% behind 2048-, 128-, 128- and
  128-byte packets, where the bases run at about 58%.
* After a core reset alone, ``qcpl`` can still transfer completions at the
  first three ``qclk`` edges, and after a queue reset alone the core can still
  take descriptors at the first two ``clk`` edges ("Seacliff-PBUF Port and
  Register Interface", Section 8).
* The constraints and views bound only the reset synchronizers' clear pins
  across the clocks, and the crossing check sees every other register.
* The bench adds the rate case, the reset-edge cases of both queues and a
  receive case beside a burst of transmit lookups ("Seacliff-PBUF
  Specification", Section 16.9).
* The netlists, GDS, SPEF, timing models and SDC follow the new layouts, and
  the scan chains hold the mend's flip-flops.

The limitations of Section 3 hold, with the items below.

* Every power and drop figure rests on the assumed SRAM power, and every path
  through an SRAM on its typical-only timing view with a 10% derate. The GDS
  references the SRAM macros by name only, and the layouts have no metal fill.
* Sign-off's DRC, over its default draw and further seeds ("pbuf layout
  runs", Run 26), judged 280 of the 560 windows on release 1.6, 255 of 609
  on release 1.7 and 264 of 560 on release 1.8, each with no marker; the
  other windows have not been judged.
* Mutant 91 of the control draw survives on every level, where sign-off
  counts it. Its unit proof on the ECO 3 queues (``make
  formal-mutant-91-eco3``) passes with the 32-record queue of releases 1.6 and
  1.8, and with the 64-record queue of release 1.7 when that level is named.
  The proof's induction runs 20 steps, too few to fill the queue, so a
  bounded run of the same assertions past the full queue stands beside it
  (86 steps for 32 records, 150 for 64) and passes on all three levels; a
  fault that shows only with a full queue leaves the induction undecided and
  fails the bounded run (at step 69 on release 1.6's units). The bounded run
  decides only faults that show within its steps.
* The starting utilization on the frozen outlines is 47.4%, 48.6% and 47.9%,
  above the 46% that the freezes set, since the outlines stay fixed.
* The tree builder copied 732 clock gates on release 1.7 and 571 on release
  1.8; sign-off's equivalence and RTL checks hold the copies.
* With ``ltx_ready`` held low for long, the stored-packet queue stops the fill
  at 2 x ``OUTSTANDING`` - 2 waiting records, before the pages would at the
  reset cap of 80 transmit pages with minimum-size packets, so the read-ahead
  is then bounded by the queue. No bench run measures that case, and records
  of descriptors that failed their checks hold no page.
* The reset-edge cases model a late arrival at chosen registers across one
  clock edge on copies of the real units. They do not simulate a flip-flop
  that samples the edge inside its setup and hold window.
* The grids of releases 1.0 to 1.7 lack the M2 to M5 via stacks where an M5
  strap crosses a bank's halo (326 or 111 crossings where the floorplans were
  read: releases 1.2, 1.3, 1.6 and 1.7); their drops are within the limits.
* Of release 1.8's 326 added via stacks, the 163 beside the first VSS strap
  of the pair 2 channel are open at M4, where their two landings end 66 nm
  apart; its drop figures are those of the grid with the other 163 stacks
  ("Seacliff-PBUF Specification", Section 22.6; found in Run 28). Release
  1.11 joins them.
* Release 1.6's spare plan was not measured for reach against ECO 2's longest
  net, as release 1.5's was, and scan tests no spare.

11. Releases 1.9 to 1.11
========================

Releases 1.9, 1.10 and 1.11 hand over ECO 4 on the three ECO 3 releases
("Seacliff-PBUF Specification", Section 23). ECO 4 sizes the transmit
stored-packet queue at 2 x ``OUTSTANDING`` records and at least 34, so that
transmit keeps full rate when 31 or more 128-byte packets follow a 4 KB one
on 16 trackers, and wraps the queue's indices at its depth, so that an
``OUTSTANDING`` that is not a power of two reads and writes only records that
exist. Each level was laid out anew from synthesis on its ECO 3 level's
outline, macro places, bumps, grid and pins, and its LEF equals its base's
byte for byte. Release 1.11's grid joins on M4 the 163 via stacks that
release 1.8's leaves open (Section 10). "Seacliff-PBUF Integration Notes",
Section 17, give what changes for the chip.

=========== ================= ========================= ==================================
Release     Level             Replaces                  Final DEF, SHA-256 (first 16)
=========== ================= ========================= ==================================
1.9         ``pbuf_eco4``     Release 1.6, for tapeout  9dbee57ab6f8db11
1.10        ``pbuf_t32_eco4`` Release 1.7               afa4662e3eee780b
1.11        ``pbuf_hs_eco4``  Release 1.8               4ef2a2bd7f235d4e
=========== ================= ========================= ==================================

Release 1.9 carries release 1.5's spare stage on its own layout: 1,895 spares
and 214 tie cells (2,109 cells), placed in fill sites without moving any
cell, and listed in ``views/eco4/spares.txt``. Its tree builder may copy
clock gates to far groups of their registers, as releases 1.10 and 1.11 do,
and each buffer that drives an output port is kept through the repair after
the tree ("Seacliff-PBUF Specification", Section 23.4).

Run 28 in "pbuf layout runs" built the three layouts and the bases of the two
frozen tables (releases 1.2 and 1.3) in a fresh clone of commit 251a349 and
ran ``make signoff THREADS=8 SIGNOFF_LEVELS="eco4 t32-eco4 hs-eco4"
SIGNOFF_ARGS=--release``; before release 1.11's sign-off the clone was
brought to commit 0839784, which commits release 1.11's views and recorded
figures and changes no layout input. Each layout equals the working tree's
byte for byte, and the bases rebuilt byte for byte. Each level gave
``SIGNOFF PASS`` with 32 checks passed (antenna and levels not applicable),
and every own check of each level passed.

========================== ==================== ==================== ====================
Figure                     Release 1.9          Release 1.10         Release 1.11
========================== ==================== ==================== ====================
Setup slack, SS (func)     +40.5 ps             +56.9 ps             +45.3 ps (870 ps)
Hold slack, FF             +13.2 ps             +9.6 ps              +12.2 ps
Shift setup, SS            +5,493 ps            +5,520 ps            +5,543 ps
clk skew / insertion       53.6 / 329.8 ps (SS) 69.8 / 339.0 ps (SS) 64.2 / 340.6 ps (SS)
qclk skew / insertion      23.1 / 209.7 ps (SS) 17.2 / 217.1 ps (SS) 25.9 / 214.6 ps (SS)
Static IR, 1.0 x           2.25%                2.25%                2.36%
Static IR, 1.25 x          2.49% / 2.82%        2.50% / 2.81%        2.95% / 2.30%
Workload power             131.6 mW             134.6 mW             144.8 mW
SLVT, all / logic          4.7% / 4.7%          3.4% / 3.4%          4.3% / 4.3%
Cells                      60,493               66,623               61,384
Transmit, mixed sizes      100% / 99.97%        100% / 99.80%        100% / 99.90%
Transmit behind 4 KB       100% / 100%          100% / 100%          100% / 100%
Model against flat         2.21 ps              2.09 ps              3.33 ps
Coverage, lines / branches 99.9% / 99.8%        99.3% / 99.1%        99.6% / 99.2%
Mutants, all / control     30 of 30 / 19 of 20  30 of 30 / 19 of 20  30 of 30 / 19 of 20
========================== ==================== ==================== ====================

The views of each release are in ``views/eco4``, ``views/t32_eco4`` and
``views/hs_eco4``, each with the manifest of its size and SHA-256 checksums,
which sign-off's ``rebuilt`` check holds, and the drop maps of the run. The
GDS, netlists and SPEF stay in the build folders.

The releases change the items below against their ECO 3 levels.

* ``tx_dma`` holds max(2 x ``OUTSTANDING``, 34) stored-packet records (34 on
  releases 1.9 and 1.11, 64 on release 1.10), and transmit runs at 100%
  behind one 4096-byte packet and 31 of 128 bytes at both round-trip bounds,
  where releases 1.6 and 1.8 run at about 96.9%.
* Both indices of the queue return to 0 after its last record, so that at an
  ``OUTSTANDING`` of 24 every packet completes; the bench runs that case.
* The bench adds the transmit cases behind 4 KB, a case of descriptors taken
  one by one, and the runs at an ``OUTSTANDING`` of 24 ("Seacliff-PBUF
  Specification", Section 16.10).
* The netlists, GDS, SPEF, timing models and SDC follow the new layouts, and
  the scan chains hold the new records' flip-flops.

The limitations of Sections 3 and 10 hold, with the items below.

* Every power and drop figure rests on the assumed SRAM power, and every path
  through an SRAM on its typical-only timing view with a 10% derate. The GDS
  references the SRAM macros by name only, and the layouts have no metal fill.
* Release 1.11's VDD drop, 2.36% at 1.0 times the workload against 2.4%, is
  the thinnest margin of the three; its peak lies at the west end of the
  rails between the two queue register files, about 2.5 um from the only
  strap stack of that channel.
* Sign-off's DRC, over its default draw and further seeds ("pbuf layout
  runs", Run 29), judged 281 of the 560 windows on release 1.9, 281 of 609
  on release 1.10 and 256 of 560 on release 1.11, each with no marker; the
  other windows have not been judged.
* Mutant 91 of the control draw survives on every level, where sign-off
  counts it. Its unit proof on the ECO 4 queues (``make
  formal-mutant-91-eco4-LEVEL``) passes with the 34-record queue of releases
  1.9 and 1.11 and the 64-record queue of release 1.10, with a bounded run of
  its assertions past the full queue.
* The starting utilization on the frozen outlines is above the 46% that the
  freezes set, since the outlines stay fixed.
