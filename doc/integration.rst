===============================================
Seacliff-PBUF Integration Notes
===============================================

1. Design
=========

Seacliff-PBUF (level ``pbuf``) is the packet buffer of one network port. It sits
between the port's link layer to the west, the PCIe controller's AXI4 slave to
the east and the queue engine to the north. The chip holds two copies, one for
each network port. Each copy has its own link streams, its own host-bus master
and its own descriptor and completion queues, and no signal runs between the
two copies.

The block is delivered hardened, with the views of Section 8. Its ports and
registers are specified in "Seacliff-PBUF Port and Register Interface", and its
architecture, floorplan and budgets in "Seacliff-PBUF Specification". These
notes give what the chip must provide around each copy.

2. Host bus
===========

2.1 Tied AXI signals
--------------------

The block drives only the AXI4 signals that change. The table below gives the
values to tie at the PCIe controller's slave port for the signals that the
block does not have.

============================ ============ ================================================
Signal                       Value        Reason
============================ ============ ================================================
``AWID``, ``ARID``           0            One ID for each direction
``AWSIZE``, ``ARSIZE``       ``3'b101``   Every beat is 32 bytes wide
``AWBURST``, ``ARBURST``     ``2'b01``    INCR bursts only
``AWLOCK``, ``ARLOCK``       0            Normal access
``AWCACHE``, ``ARCACHE``     ``4'b0011``  Normal, non-cacheable, bufferable, unless the
                                          system needs another value
``AWPROT``, ``ARPROT``       As the       The block makes no distinction between accesses
                             system needs
``AWQOS``, ``ARQOS``         0            No priority between the block's transactions
``AWREGION``, ``ARREGION``   0            Where the slave has these inputs
============================ ============ ================================================

``BID`` and ``RID`` are not read. ``RLAST`` is a port but is not checked, since
the block counts the beats of each burst. Of ``BRESP`` only bit 1 is read, so
OKAY and EXOKAY both count as success. With ``AWLOCK`` and ``ARLOCK`` tied to 0
the slave never returns EXOKAY.

2.2 What the slave must accept
------------------------------

The slave must accept the transactions below, which are all that the block
issues.

* Unaligned start addresses on INCR bursts. ``m_axi_awaddr`` and
  ``m_axi_araddr`` carry the byte address, and the write strobes of the first
  and last beats mark the bytes that belong to the packet.
* Bursts of 4 to 128 beats. No burst crosses a 4 KB host address boundary.
* Responses of one direction in request order. With one ID in each direction
  this is the AXI ordering rule. The order between reads and writes is free.
* Exactly ``arlen + 1`` R beats for each read.

An error response (SLVERR or DECERR) on B or on any R beat completes the packet
or descriptor with the status ``HOSTERR``. Nothing is retried.

Full rate on 128-byte packets holds while the host round trip at the pins is at
most ``4 x OUTSTANDING - 8`` cycles, from the AW handshake to the B handshake
and from the AR handshake to the first R handshake. ``OUTSTANDING`` is 16, set
at the first synthesis, so the round trip may be up to 56 cycles. Beyond that
the rate on 128-byte packets falls to about ``64 / (round trip + 8)`` of full
rate. The bench measured 44.9% at a round trip of 136 cycles ("Seacliff-PBUF
Specification", Section 16.3). Longer packets need fewer transactions per beat
and tolerate a longer round trip.

3. Link layer
=============

The link streams ``lrx_`` and ``ltx_`` are on the west edge and run on ``clk``.
Each beat carries 32 bytes, with ``sop`` on the first beat, ``eop`` on the last
and the packet's byte count with ``sop`` on ``lrx``. ``ltx_count`` is held on
every beat of a transmit packet.

Configuration packets (type 12) arrive on ``lrx`` like data packets. Each is
answered on ``ltx`` by a one-beat acknowledgement packet of type 10, between
transmit packets, and the link layer must carry these like any other transmit
packet. Both streams keep the ready/valid hold rules of "Testing Plan: Hardware
Queue, Rotating Arbiter, Ready/Valid Link", Part 3, and the block requires them
of ``lrx``.

4. Queue engine
===============

The ports ``qdesc_`` and ``qcpl_`` are on the north edge and run on ``qclk``,
which is asynchronous to ``clk``. Descriptors are 64 bits wide, and each
produces exactly one completion unless a reset drops it. Completions of one
direction keep their order. When completions of both directions are waiting,
they enter the completion queue alternately, so neither direction waits behind
more than one completion of the other. The formats are given in "Seacliff-PBUF
Port and Register Interface", Sections 5 and 6.

5. Clocks and resets
====================

5.1 Pins
--------

The clock and reset pins are at the south-west corner of the block, next to the
adapter's clock generator. The table below gives them.

=========== ================= ================ =================================
Pin         Function mode     Shift mode       Function
=========== ================= ================ =================================
``clk``     943 ps            10 ns            Core clock, link and AXI ports
``qclk``    1250 ps           10 ns            Queue clock, asynchronous to
                                               ``clk``
``rst_n``   at least 10 ns    at least 80 ns   Core reset, active low
``qrst_n``  at least 10 ns    at least 80 ns   Queue reset, active low
=========== ================= ================ =================================

The insertion delay of the block's clock trees is at most 350 ps at every
corner, and their skew at most 80 ps, so that the link layer and the PCIe
controller can be balanced to them. The table below gives the insertion delay
from each clock pin to the block's registers and macros, as the timing models
carry it (rising edge, 0 ps input slew), and the skew among the sinks that the
layout check measured on the final layout of Run 10.

======== ====================== ====================== ====================== ===========
Clock    SS, min to max (ps)    TT, min to max (ps)    FF, min to max (ps)    Pin load
======== ====================== ====================== ====================== ===========
``clk``  257.4 to 316.8         204.1 to 252.8         174.6 to 221.0         2.83 fF
``qclk`` 155.1 to 196.0         128.9 to 157.0         115.9 to 138.1         4.15 fF
======== ====================== ====================== ====================== ===========

The layout check of Run 10 measured an insertion delay of 340.6 ps and a skew
of 51.4 ps for ``clk`` at SS (236.2 and 41.1 ps at FF), and 217.6 and 36.6 ps
for ``qclk`` at SS (150.6 and 18.5 ps at FF), over every register and macro
clock pin. These figures come from the router's own extraction, which on the layout of
Run 9 carried 9% more wire capacitance than the sign-off's.

The block's constraints leave the outside of each interface 380 ps of the
period on the link ports, 470 ps on the AXI ports and 560 ps on the queue
engine's ports, counted from the mean clock arrival at the block's port
registers. The neighbouring logic and the wires to the block must fit in those
budgets. Section 6 gives the port timing that the models hold.

5.2 Reset sequencing
--------------------

Both resets are asserted asynchronously and released synchronously inside the
block, so their release needs no timing relation to either clock. The chip's
reset controller must keep the rules below.

* Each reset is held low for at least 8 cycles of ``clk`` and 8 cycles of
  ``qclk``, with both clocks running. That is 10 ns in function mode and 80 ns
  in shift mode.
* A core reset (``rst_n``) is applied only while the host bus is idle or itself
  in reset. Idle means that every AW and AR that the block has issued has had
  its B response or last R beat. AXI cannot abandon a burst, so the simplest
  order is to reset the PCIe controller's slave port together with the block.
* At power-up both resets are asserted together.
* A queue reset (``qrst_n``) alone may be applied at any time.

The two resets need no order between them. Each reset pin reaches the other
clock domain inside the block, through a reset synchronizer of that domain on
each side of both two-clock queues, so either reset clears both queues from its
assertion on.

In releases 1.6 to 1.8 the side of each queue in the other domain sees a reset
through two more stages of its own clock, from its second edge after the
assertion until four edges after the pin rises. The rules above and the limits
below hold unchanged ("Seacliff-PBUF Specification", Sections 2.3 and 9.1).
Changed in releases 1.6 to 1.8 (ECO 3).

After the last reset is released, ``lrx_ready`` rises within 8 cycles of ``clk``
and ``qdesc_ready`` within 16 cycles of ``qclk``. A core reset clears the
translation table's valid bits and returns the registers to their reset values,
so the table must be written again by configuration packets before data
packets can be delivered.

5.3 What the queue engine sees
------------------------------

Either reset clears both two-clock queues. From the assertion of either reset,
``qdesc_ready`` is low until both resets have been released in the ``qclk``
domain. A queue reset takes ``qcpl_valid`` low at once, and a core reset alone
offers no new completion. The table below gives what the queue engine sees
after each reset.

=================== ==========================================================
Reset               Seen by the queue engine
=================== ==========================================================
Core reset alone    Descriptors in the queue or in the core are lost with no
                    completion, and so are the completions of receive packets
                    in flight. A completion already on offer stays offered,
                    with its data, until ``qcpl_ready`` takes it, and
                    ``qdesc_ready`` stays low until one cycle after that
                    transfer. No port
                    signals the reset, so the queue engine must learn of it
                    from the reset controller and treat every descriptor
                    without a completion as lost.
Queue reset alone   The queue engine is reset with it. Descriptors that the
                    core had already taken are still sent on ``ltx``, but their
                    completions are dropped, however many queue resets come in
                    a row. Receive completions made after the reset are
                    delivered, including those of packets received before it.
                    Receive completions made before the reset may be lost,
                    and those delivered keep packet order.
Both resets         Everything in flight is lost, and the block starts empty.
=================== ==========================================================

A descriptor offered while a core reset alone is in progress is not taken,
since ``qdesc_ready`` is low. It is taken once the reset has been released.

In releases 1.6 to 1.8 the first cycles after a reset of one domain alone
differ ("Seacliff-PBUF Port and Register Interface", Section 8). After a core
reset alone, completions already in the completion queue can still be
transferred on ``qcpl`` at the first three ``qclk`` edges after ``rst_n``
falls, in order and with their data, and the completion on offer after the
third edge is the one held. They belong to descriptors and packets from before
the reset, and the queue engine must count them as delivered. After a queue
reset alone, the core can still take descriptors that the queue held at the
first two ``clk`` edges after ``qrst_n`` falls, and their packets are sent on
``ltx`` with their completions dropped. ``qdesc_ready`` still falls at the
assertion of either reset. Changed in releases 1.6 to 1.8 (ECO 3).

6. Port timing
==============

The timing models of Section 10 hold every port's timing at SS, TT and FF in
both modes, written from the extracted final layout with the clocks propagated
through the built tree, so each arc includes the block's insertion delay. The
table below gives the worst port of each interface, relative to the clock at
the block's own pin, with a BUFx4 driver and a 5 fF load. The figures are the
same in function and shift mode.

========= ====== ========== ========== =============== ===============
Interface Corner Input      Input      Clock to output Clock to output
                 setup (ps) hold (ps)  max (ps)        min (ps)
========= ====== ========== ========== =============== ===============
Link      SS     77.0       206.0      720.8           376.3
Link      TT     34.4       171.0      535.4           288.0
Link      FF     10.5       156.2      432.8           239.3
AXI       SS     91.2       195.2      631.0           360.5
AXI       TT     42.4       160.1      472.3           279.6
AXI       FF     25.0       149.3      386.1           235.1
Queue     SS     116.6      101.1      487.3           271.1
Queue     TT     61.2       92.2       356.2           207.7
Queue     FF     32.4       90.9       284.5           172.7
Scan      SS     -37.8      202.5      650.1           352.1
Scan      TT     -41.1      163.9      484.3           269.2
Scan      FF     -43.5      147.3      389.8           224.2
========= ====== ========== ========== =============== ===============

The hold figures at the inputs are mostly the block's own insertion delay, so
the chip must balance its clock to the insertion delay of Section 5.1.

A make target checks each model against the block's flat timing: at every port,
mode and corner the setup and hold slack of a one-instance wrapper around the
model must lie within 5 ps of the slack of the final netlist with its
parasitics, under the same constraints. On the layout of Run 10 the largest
difference was 3.89 ps. The largest differences lie at ports with long
input nets, such as ``m_axi_rdata``, where the model can be optimistic for
hold. The chip should therefore keep 5 ps of hold
margin at the block's inputs. Three further points hold for the models.

* The clock-to-output arcs carry no derate, while the setup and hold arcs
  include the block's 5% early and late derates. The chip must apply the same
  derates to each ``pbuf`` instance.
* Flat timing credits clock reconvergence pessimism between a port register
  and the budget's reference register, which on the layout of Run 9 reached
  28.8 ps at TT. No model can carry that credit, so the check compares without
  it.
* The models leave out the bounds on the reset crossings (``rst_n`` and
  ``qrst_n`` into the other clock's synchronizers) and have no arcs for
  ``scan_en``. The chip must bound those paths itself (Section 5.2).

7. Placement, pins and supply
=============================

7.1 Outline and orientation
---------------------------

The die is 279.845 x 199.298 um, fixed at the RTL freeze, and the abstract has
exactly that size. M8 and M9 carry only the block's grid, and M1 to M7 its
signals, so no chip signal may be routed across the block. The chip must keep
its own cells and wires out of the die area, and should keep a halo of 2 um of
standard cells around it, so that its wires can reach the pins on M4 to M7. The
block leaves the same 2 um between its die and its core.

The block's grid is built for the bump map of Section 7.3. Each copy must
therefore be placed unrotated (R0), with its lower-left corner 25 um below and
to the left of a VDD bump of the chip's grid. A mirrored or rotated copy would
not meet the chip's grid, since the die's width is not a multiple of 50 um and
the pins would leave their edges.

7.2 Pins
--------

The table below gives the pins by edge, with their layers and the span that
they occupy along the edge, measured from the die's lower-left corner. It was
written by ``scripts/pin_table.py`` from the final layout of Run 10. Every pin
stands on the die's edge.

===== ============= === ==== ====== ================
Edge  Port          Dir Pins Layers Place (um)
===== ============= === ==== ====== ================
west  ltx_data      out 256  M4, M6 y 0.8 to 45.5
west  ltx_count     out 13   M4, M6 y 5.4 to 10.8
west  ltx_sop       out 1    M6     y 8.5
west  ltx_eop       out 1    M6     y 38.2
west  ltx_ready     in  1    M6     y 38.8
west  ltx_valid     out 1    M4     y 39.0
west  lrx_data      in  256  M4, M6 y 91.3 to 198.3
west  lrx_count     in  13   M4, M6 y 151.1 to 193.9
west  lrx_ready     out 1    M6     y 152.1
west  lrx_valid     in  1    M6     y 169.4
west  lrx_sop       in  1    M6     y 180.5
west  lrx_eop       in  1    M6     y 186.8
north qcpl_data     out 64   M5, M7 x 97.5 to 116.8
north qdesc_data    in  64   M5, M7 x 116.5 to 132.4
north qcpl_ready    in  1    M7     x 133.0
north qcpl_valid    out 1    M5     x 133.1
north qdesc_valid   in  1    M5     x 133.8
north qdesc_ready   out 1    M5     x 134.3
east  m_axi_wdata   out 256  M4, M6 y 0.8 to 16.7
east  m_axi_wstrb   out 32   M4, M6 y 10.3 to 16.5
east  m_axi_wlast   out 1    M4     y 16.2
east  m_axi_bresp   in  2    M4     y 16.7 to 58.5
east  m_axi_rlast   in  1    M6     y 16.8
east  m_axi_wready  in  1    M4     y 31.4
east  m_axi_wvalid  out 1    M4     y 31.6
east  m_axi_araddr  out 64   M4, M6 y 138.8 to 194.3
east  m_axi_awaddr  out 64   M4, M6 y 140.0 to 162.5
east  m_axi_awlen   out 8    M4, M6 y 140.2 to 142.0
east  m_axi_awready in  1    M4     y 142.3
east  m_axi_awvalid out 1    M6     y 142.4
east  m_axi_rready  out 1    M6     y 149.4
east  m_axi_arready in  1    M4     y 151.2
east  m_axi_arvalid out 1    M4     y 151.9
east  m_axi_rvalid  in  1    M6     y 152.8
east  m_axi_arlen   out 8    M4, M6 y 154.6 to 171.2
east  m_axi_bready  out 1    M4     y 168.9
east  m_axi_bvalid  in  1    M6     y 170.3
east  m_axi_rdata   in  256  M4, M6 y 184.0 to 198.3
east  m_axi_rresp   in  2    M4, M6 y 198.0 to 198.4
south clk           in  1    M7     x 11.8
south qclk          in  1    M5     x 11.8
south qrst_n        in  1    M5     x 11.9
south rst_n         in  1    M7     x 11.9
south scan_en       in  1    M5     x 28.0
south scan_in       in  16   M5, M7 x 32.5 to 263.7
south scan_out      out 16   M5, M7 x 60.8 to 65.7
===== ============= === ==== ====== ================

7.3 Bumps and the chip's grid
-----------------------------

The block has one supply, VDD at 0.7 V nominal, and its ground VSS. Both come
from bumps on a 50 um pitch across the block, in a checkerboard. The bump at
(25 + 50i, 25 + 50j) um from the lower-left corner of the block is VDD where
i + j is even and VSS where it is odd. The die holds 24 bumps, 12 for each net,
in 6 columns (x = 25 to 275 um) and 4 rows (y = 25 to 175 um).

Under the bumps the block's M9 straps run vertically and its M8 straps
horizontally, each 2.0 um wide, VDD and VSS alternating, so that each rail has a strap
every 10 um on M8 and every 6.4 um on M9. The abstract gives these straps as pins of VDD and VSS and blocks M1 to M7
over the whole block. It does not block M8 and M9 between the straps, so the
chip must keep its own signals off those layers over the block. The chip's bump landings
connect to the block's M9 straps directly above them, and the chip adds no M8
or M9 wiring inside the die.

8. Power
========

The workload of the specification's power virus (minimum-size packets in both
directions at full rate) drew 128.5 mW in Run 10, at TT and the signed-off
period, of which 81.1 mW in the SRAM macros. The static drop limit is 3%
per rail at 1.25 times that power, counted from the block's bump landings down
to its cells. The drop in the bumps, the package and the chip's supply network
comes on top and must be budgeted by the chip. The table below gives the
block's own drop.

==================== ============ ============ ===================================
Figure               VDD          VSS          Worst place (um)
==================== ============ ============ ===================================
Power, 1.0 times     128.5 mW     128.5 mW
Power, 1.25 times    160.6 mW     160.6 mW
Drop at 1.0 times    2.13%        2.14%        VDD (219.0, 193.6), VSS (161.4,
                                               58.3)
Drop at 1.25 times   2.66%        2.68%        The same places
Limit at 1.25 times  3% (21 mV)   3% (21 mV)
==================== ============ ============ ===================================

The VDD peak lies at the top of the channel between the two table macros, at
the north edge, and the VSS peak among the clock leaf buffers south of bank
pair 2.

The kit's SRAM macros have no power model, so each 256x128 macro takes an
assumed 4.0 mW and each 256x64 and 64x64 macro 2.0 mW on top of its Liberty
power. Every power and drop figure therefore rests on that assumption and is an
estimate. The drop maps of both rails are delivered with the views
(Section 10).

The table below splits the workload power of releases 1.4 and 1.5 by the
groups of sign-off's power analysis, at TT over the workload's full-rate
window. Each group holds its internal, switching and leakage power, and
leakage is also given on its own. The SRAM row holds the assumed power above.
The clock network is the tree's buffers and clock gates, and the registers
are the flip-flops with their clock pins.

============================== ============================= =============================
Group                          Release 1.4 (Run 20)          Release 1.5 (Run 21)
============================== ============================= =============================
SRAM macros (assumed)          81.15 mW                      81.15 mW
Clock network                  8.70 mW                       8.70 mW
Registers                      19.48 mW                      19.48 mW
Other logic                    19.91 mW                      19.91 mW
Total                          129.24 mW                     129.24 mW
Leakage, within the above      1.765 mW                      1.767 mW
============================== ============================= =============================

9. Scan
=======

The scan ports are on the south edge. The block has 16 chains, each in one clock
domain, and shifts at 100 MHz with both clocks at 10 ns and ``scan_en`` high.
The table below gives the chains of the final netlist of Run 10.

=================== =============== ======= ========= ===================================
Ports               Clock           Chains  Length    Output
=================== =============== ======= ========= ===================================
``scan_in[14:0]``,  ``clk``         15      1,396     Equal to the input 1,396 cycles
``scan_out[14:0]``                                    earlier, since the length is even
``scan_in[15]``,    ``qclk``        1       453       Inverse of the input 453 cycles
``scan_out[15]``                                      earlier, since the length is odd
=================== =============== ======= ========= ===================================

Every stage inverts, because the kit's scan flip-flops have only an inverted
output. The chains hold 21,393 of the block's 21,433 flip-flops (99.8%). The 40
left off are the 28 first stages of the Gray pointer synchronizers and the 12
stages of the reset synchronizers. A first synchronizer stage samples an
asynchronous signal and would capture an unknown value, and the reset
synchronizers have an asynchronous reset, which the kit's scan flip-flops lack.
``rst_n`` and ``qrst_n`` must therefore be held high through scan shift and
capture, so that the reset synchronizers keep the logic out of reset.
``scan_en`` high also opens every clock gate of the block. In shift mode every
port's budget is 40% of the 10 ns period.

10. Hand-off views
==================

Each hand-off view is built by a make target from the block's final layout, as
the table below gives, and written to the build folder. ``make views`` builds
them all, byte for byte the same from the same layout, with a manifest of their
sizes and SHA-256 checksums. The abstract, the timing models, both constraint
files, the drop maps and the manifest are kept in the repository's ``views``
folder, and the sign-off checks that a fresh build equals them. The GDS, the
netlists and the SPEF are not kept in the repository, and the manifest gives
their checksums.

============ ================= =================================================
View         Target            Contents
============ ================= =================================================
GDS          ``make gds``      Layout of the block with the cells and fill cells
                               merged, compressed. The SRAM macros have no
                               layout in the kit and are references only
LEF          ``make lef``      Abstract of 279.845 x 199.298 um: signal pins on
                               M4 to M7, the VDD and VSS straps of M8 and M9 as
                               pins, and M1 to M7 blocked over the whole block
Liberty      ``make lib``      Timing models at SS, TT and FF in function and
                               shift mode, from the extracted final layout
                               (Section 6)
Netlist      ``make netlist``  Final Verilog netlist with the scan chains, supply
                               pins and physical cells, and a copy without
                               physical cells or supply pins for simulation
SPEF         ``make spef``     Parasitics of the final layout, one file for SS,
                               TT and FF, which share one set of RC rules
SDC          ``make sdc``      Constraints of function and shift mode with
                               propagated clocks, the mode's case analysis and
                               the port budgets
Drop maps    ``make ir-views`` Static drop of VDD and VSS at 1.25 times the
                               workload's power, with the 3% limit marked, and
                               the worst instances of each rail (Section 8)
============ ================= =================================================

The timing models are written without the ports' driving cells, so that the
chip's own drivers are counted once. In each constraint file the port budgets
count from the clock pin of one register near the mean clock arrival of the
mode (``-reference_pin``).

11. Release 1.1
===============

Release 1.1 adds read-back of the translation table and the registers by
configuration packets (ECO 1). Nothing changes at the chip's boundary with the
block. The ports, the outline of 279.845 x 199.298 um, the pin placement of
Section 7.2 and the scan ports are those of release 1.0, and so are the rules
for clocks, resets and the host bus.

The timing models of release 1.1 (``views/eco1``) are new files with the same
1,419 pins and the same arcs as those of release 1.0. The patch and the timing
repair after routing moved some port paths, so their values differ. The table
below gives the change in the first entry of each delay and constraint table
between the two releases, in function mode, as a comparison of the committed
models of both releases gave it. Shift mode gives the same figures.

====== ====================== ================================= ================================
Corner Tables over 5 ps apart Largest decrease                  Largest increase
====== ====================== ================================= ================================
SS     194 of 4,086           ``lrx_ready`` clock to output,    ``lrx_data[216]`` setup,
                              -159.1 ps                         +111.3 ps
TT     176 of 4,086           ``lrx_ready``, -109.1 ps          ``lrx_data[216]``, +67.5 ps
FF     151 of 4,086           ``lrx_ready``, -80.1 ps           ``lrx_data[216]``, +43.3 ps
====== ====================== ================================= ================================

Every port of release 1.1 meets its budget of Section 6 at every corner in the
sign-off of Run 11, so the chip's budgets hold unchanged. A chip that was timed
with the models of release 1.0 must be timed again with those of release 1.1.
The scan chains carry the ten flip-flops that ECO 1 adds, one in each of ten
``clk`` chains, so chains 1, 2, 4 and 7 to 13 hold 1,397 flip-flops and deliver
their input inverted, chains 0, 3, 5, 6 and 14 hold 1,396, and chain 15 holds
453, in place of the table of Section 9 ("Seacliff-PBUF Specification", Section
15).

For software, ops 2 and 3 of a configuration packet, which release 1.0
acknowledged as invalid with status 1, are now reads. Writes keep their
acknowledgement. The table below gives the acknowledgement of each op, with the
formats of "Seacliff-PBUF Port and Register Interface", Sections 3.3 and 5.2.

============== ====================================================================
Op             Acknowledgement
============== ====================================================================
0 table write  Status 0 when accepted, value as received
1 register     Status 0 when accepted, 1 for a register other than 0 or 1 or a
write          value of ``RX_PAGE_CAP`` outside 17 to 111 in bits 6:0, value as
               received
2 table read   Status 0, value the entry as stored with ``valid`` in bit 2
3 register     Status 0 and the register's value with reserved bits zero for
read           ``CONTROL`` and ``RX_PAGE_CAP``, status 1 and value zero for any
               other number
4 to 15        Status 1, value as received
============== ====================================================================

A packet of the wrong length gets status 2 and its value as received, whatever
its op. The ``value`` field of a read is ignored. Reads take effect in packet
order on ``lrx``, so a read returns every earlier write and no later one, and
acknowledgements keep configuration packet order.

Some results are undefined, and software must not rely on them.

* After power-up and after a core reset, every bit of an entry except ``valid``
  is undefined until the entry is written again. ``valid`` reads 0 until a table
  write sets it.
* Status 0 on a write means accepted. A core reset can lose a table write that
  has not reached the table, even once its acknowledgement has been sent, so
  every entry must be written again after a core reset, as in release 1.0.
* A read in flight at a core reset is lost with no acknowledgement.

A table read's acknowledgement waits for the table's result and can follow one
transmit packet later than a write's would. Every acknowledgement takes about 3
cycles of ``ltx`` between transmit packets, for writes and reads alike, so
frequent configuration traffic lowers the transmit rate ("Seacliff-PBUF Port and
Register Interface", Section 9.1).

12. Release 1.2: derivative pbuf_t32
====================================

12.1 Design
-----------

Release 1.2 is the derivative ``pbuf_t32``. It has the function of release
1.1 and tracks 32 host-bus transactions in each direction in place of 16, for
a host whose round trip at the pins is up to 120 cycles ("Seacliff-PBUF
Specification", Section 18). Its ports, clocks, modes, port budgets, registers
and scan ports are those of release 1.1, and Sections 2 to 6 and 9 hold for it
with the figures below. It has an outline, a pin placement and hand-off views
of its own (``views/t32``), so it is a different block for the chip and does
not replace a copy of release 1.0 or 1.1 in place.

12.2 Outline, pins and bumps
----------------------------

The die is 284.222 x 202.397 um, 4.377 um wider and 3.099 um taller than that
of releases 1.0 and 1.1, and its core leaves the same 2 um margin. The outline
was fixed at the derivative's RTL freeze and is a locked limit of its
sign-off. The rules of Section 7.1 hold: the copy is placed unrotated, with its
lower-left corner 25 um below and to the left of a VDD bump, and the chip keeps
its cells and wires out of the die and a 2 um halo around it.

The pins keep the edges of Section 7.2, but their places differ, because the
derivative's pins were placed anew on its own layout. The table below gives
them, written by ``scripts/pin_table.py`` from the final layout of Run 13.
The pin buffers of release 1.2 moved no pin, and its LEF equals that of
Run 13.

===== ============= === ==== ====== ================
Edge  Port          Dir Pins Layers Place (um)
===== ============= === ==== ====== ================
west  ltx_data      out 256  M4, M6 y 1.2 to 43.9
west  ltx_count     out 13   M4, M6 y 2.7 to 14.2
west  ltx_sop       out 1    M6     y 11.0
west  lrx_data      in  256  M4, M6 y 68.6 to 201.6
west  ltx_eop       out 1    M6     y 116.1
west  ltx_ready     in  1    M6     y 124.4
west  ltx_valid     out 1    M6     y 145.8
west  lrx_count     in  13   M4, M6 y 154.5 to 195.1
west  lrx_ready     out 1    M4     y 163.2
west  lrx_eop       in  1    M4     y 170.4
west  lrx_valid     in  1    M4     y 172.6
west  lrx_sop       in  1    M6     y 174.9
north qcpl_data     out 64   M5, M7 x 77.6 to 91.2
north qcpl_valid    out 1    M5     x 79.0
north qcpl_ready    in  1    M7     x 79.1
north qdesc_valid   in  1    M7     x 87.8
north qdesc_ready   out 1    M5     x 88.3
north qdesc_data    in  64   M5, M7 x 118.4 to 121.8
east  m_axi_wdata   out 256  M4, M6 y 0.8 to 16.7
east  m_axi_wstrb   out 32   M4, M6 y 8.8 to 15.5
east  m_axi_wlast   out 1    M6     y 10.4
east  m_axi_bresp   in  2    M4, M6 y 16.7 to 182.9
east  m_axi_rlast   in  1    M6     y 16.8
east  m_axi_araddr  out 64   M4, M6 y 69.7 to 201.1
east  m_axi_arlen   out 8    M4, M6 y 112.4 to 126.1
east  m_axi_arready in  1    M6     y 141.2
east  m_axi_arvalid out 1    M4     y 141.9
east  m_axi_rvalid  in  1    M6     y 152.1
east  m_axi_awaddr  out 64   M4, M6 y 154.6 to 201.5
east  m_axi_rready  out 1    M4     y 155.0
east  m_axi_wready  in  1    M4     y 160.2
east  m_axi_awready in  1    M6     y 175.2
east  m_axi_wvalid  out 1    M6     y 176.9
east  m_axi_awvalid out 1    M4     y 177.2
east  m_axi_bready  out 1    M6     y 177.9
east  m_axi_bvalid  in  1    M4     y 178.7
east  m_axi_rdata   in  256  M4, M6 y 183.0 to 201.0
east  m_axi_awlen   out 8    M4, M6 y 183.1 to 196.5
east  m_axi_rresp   in  2    M4     y 200.3 to 201.6
south clk           in  1    M5     x 10.5
south rst_n         in  1    M5     x 11.8
south qrst_n        in  1    M5     x 11.9
south qclk          in  1    M7     x 11.9
south scan_in       in  16   M5, M7 x 24.0 to 268.9
south scan_en       in  1    M5     x 28.0
south scan_out      out 16   M5, M7 x 76.8 to 83.0
===== ============= === ==== ====== ================

The bumps stand on the same 50 um grid and checkerboard as in Section 7.3, six
columns (x = 25 to 275 um) by four rows (y = 25 to 175 um), 12 for each rail.
The east column lies 9.2 um inside the east edge, against 4.8 um in release
1.0, and the north row 27.4 um below the north edge, against 24.3 um.

12.3 Clocks and port timing
---------------------------

The table below gives the insertion delay from each clock pin to the block's
registers and macros as the timing models of release 1.2 carry it (rising edge,
0 ps input slew), as in Section 5.1.

======== ====================== ====================== ====================== ===========
Clock    SS, min to max (ps)    TT, min to max (ps)    FF, min to max (ps)    Pin load
======== ====================== ====================== ====================== ===========
``clk``  249.1 to 315.1         200.5 to 256.4         175.7 to 228.8         2.80 fF
``qclk`` 164.6 to 210.9         137.2 to 171.9         124.0 to 152.4         2.59 fF
======== ====================== ====================== ====================== ===========

The layout check of Run 15 measured an insertion delay of 340.5 ps and a skew
of 51.2 ps for ``clk`` at SS, and 230.4 and 41.5 ps for ``qclk``, over every
register and macro clock pin, against the limits of 350 and 80 ps. The
derivative's tree has stronger buffers than that of release 1.0, since its
22,395 ``clk`` sinks on a larger die gave 364.9 ps with the tree of release 1.0
("Seacliff-PBUF Specification", Section 18.5). The ``qclk`` tree is 12.8 ps
later at SS than in release 1.0, so a chip that balances ``qclk`` to the
block must use these figures.

The table below gives the worst port of each interface as the models of release
1.2 hold it, in the terms of the table of Section 6. Function and shift mode
give the same figures.

========= ====== ========== ========== =============== ===============
Interface Corner Input      Input      Clock to output Clock to output
                 setup (ps) hold (ps)  max (ps)        min (ps)
========= ====== ========== ========== =============== ===============
Link      SS     143.7      208.6      685.9           392.5
Link      TT     79.8       173.7      515.5           300.4
Link      FF     42.5       159.7      421.9           250.5
AXI       SS     88.7       208.8      603.6           359.4
AXI       TT     50.8       167.2      467.8           278.5
AXI       FF     34.5       154.2      393.5           235.1
Queue     SS     70.6       119.2      431.7           272.9
Queue     TT     29.0       105.2      326.0           212.1
Queue     FF     5.9        104.3      269.1           178.6
Scan      SS     -13.8      191.0      600.6           374.0
Scan      TT     -28.9      166.0      449.6           285.7
Scan      FF     -38.4      153.6      364.4           236.6
========= ====== ========== ========== =============== ===============

In release 1.2 each of the 22 inputs whose first cell the placer had left 66
to 114 um from its pin has a buffer (BUFx4) within 4.5 um of the pin, added on
the routed database by the stage ``make t32-pinbuf`` (``flow/pin_buffers.tcl``,
any input whose nearest load lies over 50 um from its pin). Each input pin now
carries one cell input and a short wire, and the long wires are timed inside
the block. The models lie within 0.69 ps of flat timing at every port, mode and
corner (``make t32-check-models`` in Run 15 of "pbuf layout runs"), against
the project's tolerance of 5 ps, as in Section 6. Without the buffers they
differed by up to 7.2 ps at these inputs, since a model puts a port wire's
capacitance at the pin, where the driver outside sees it without the wire's
resistance. The chip needs no hold margin beyond the models' at any input. The
buffered inputs are those below.

* ``m_axi_bresp[1]``, ``m_axi_bvalid``
* ``m_axi_rdata[16]``, ``[23]``, ``[32]``, ``[79]``, ``[119]``, ``[127]``,
  ``[144]``, ``[155]``, ``[176]``, ``[208]``
* ``lrx_data[3]``, ``[6]``, ``[9]``, ``[17]``, ``[18]``, ``[19]``, ``[36]``,
  ``[46]``, ``[133]``, ``[162]``

Three inputs have their first cell 24 to 39 um from the pin
(``lrx_data[129]``, ``lrx_data[32]``, ``m_axi_awready``) and no buffer, since
their models lie within 0.7 ps of flat timing and ``m_axi_awready`` starts the
worst setup path of the block, which a buffer made 4.8 ps worse in a trial.

The hold tables of these models are timed again by the timer at the model's
own index points (``MODEL_HOLD_CHECKS=timer``), because the model writer gave
a falling ``m_axi_rvalid`` 12.2 ps more hold than the timer's own path at SS.
Every other hold table moved by 0.04 ps or less. The setup tables are the
writer's.

Sign-off of Run 15 gave the derivative a setup slack of +42.2 ps at SS, on
``m_axi_arready`` into the read tracker intake, and a hold slack of +12.9 ps at
FF, on a scan path between two adjacent flip-flops. The block's port budgets
are those of Section 5.1.

12.4 Power
----------

The workload's full-rate window drew 130.0 mW at TT in Run 15, 1.5 mW more than
release 1.0. The table below gives the block's own drop, counted from its bump
landings.

==================== ============ ============ ===================================
Figure               VDD          VSS          Worst place (um)
==================== ============ ============ ===================================
Power, 1.0 times     130.0 mW     130.0 mW
Power, 1.25 times    162.5 mW     162.5 mW
Drop at 1.0 times    2.07%        1.31%        VDD (128.1, 184.6), VSS (166.2,
                                               58.3)
Drop at 1.25 times   2.59%        1.64%        The same places
Limit at 1.25 times  3% (21 mV)   3% (21 mV)
==================== ============ ============ ===================================

The rails peak in different places because their bumps alternate. The VDD
peak lies over the descriptor queue's register file at the north edge, where
the two queue register files draw about 14 mW within 40 x 30 um. A VSS bump
lands right over them at (122.5, 175) um, so VSS reads only 1.22% there, while
the nearest VDD bumps lie about 50 um away, at (74.5, 175), (176.9, 175) and
(125.7, 125) um. The VSS peak lies in the cell row along the south edge of the
bank row, at the mouth of the channel between the macros of bank pair 2, among
the leaf buffers of the ``clk`` tree. The nearest VSS bumps are at (173.7, 25)
and (122.5, 75) um, and VDD reads 1.27% there.

Release 1.0 gave 2.66% on VDD at the root buffer of a gated ``clk`` branch at
the north-east corner (219.0, 193.6 um) and 2.68% on VSS in the same row under
bank pair 2 (161.4, 58.3 um). The derivative's tree was built anew with
stronger buffers, no such buffer stands at the north-east corner, and that
corner reads 1.68% on VDD. The register files read 2.45% on VDD in release
1.0 and 2.59% now, 2.2 um further north on the taller die. The VSS row under
bank pair 2 has the same straps and bumps in both layouts, about the same
power within 20 um (8.5 and 8.2 mW) and SRAM drops within 0.1 points, so its
peak is a local one. It stood 1.5 points above the rows 5 um away in release
1.0 and stands 0.6 points above them now, following where the rebuilt tree's
leaf buffers sit along the row. The finer cause was not traced. These figures
come from the drop and power tables of the sign-off runs of both layouts in
the fresh clone of commit 0e56ddf, read with short scripts that are not kept.

VDD margin at the north edge could come back from a VDD bump nearer the
register files, which is the chip's bump map and not the block's, or from
wider VDD straps over the north rows, which would move no cell. Neither was
tried, and the frozen layout stays as it is, since no check needs it (2.59%
against 3%). The drop maps of release 1.2 are ``views/t32/ir_VDD.png`` and
``views/t32/ir_VSS.png``, with the worst instances in
``views/t32/ir_worst.txt``.

12.5 Scan
---------

The block has 16 chains, as in Section 9. The 15 ``clk`` chains hold 1,490 or
1,491 flip-flops, and the ``qclk`` chain 453. A chain of 1,490 delivers its
input unchanged, and one of 1,491 or 453 delivers it inverted. The chains hold
22,816 of the block's 22,856 flip-flops, and the 40 left off are the
synchronizer first stages and reset synchronizers of Section 9.

12.6 Host round trip and receive cap
------------------------------------

Full rate on 128-byte packets holds while the host round trip at the pins is at
most ``4 x OUTSTANDING - 8`` = 120 cycles. At a round trip of 128 cycles, the
"about 128" of the requirements, transmit runs at about 94.8% of full rate and
receive at about 97.0%, since a read slot is held for the round trip and its
7 cycles of overhead, and a write slot for the round trip and 4
("Seacliff-PBUF Specification", Section 18.2).

With a receive backlog, the receive cap decides how much transmit rate is
kept, as the table below gives at a round trip of 120 cycles ("Seacliff-PBUF
Specification", Section 18.3). The reset cap of 48 keeps full rate in every
case. Software that raises ``RX_PAGE_CAP`` above these values trades transmit
rate for receive backlog.

========================================= ======================== ===================================
Transmit packets                          Full rate up to cap      Rate above it
========================================= ======================== ===================================
128 bytes                                 91                       88.3% to 97.0% at cap 96 (94.81%
                                                                   measured), 46.9% to 51.5% at cap
                                                                   111 (50.47% measured)
4 KB                                      about 74                 45.7% to 48.5% at cap 96 (47.06%
                                                                   measured)
========================================= ======================== ===================================

12.7 What changes for the chip
------------------------------

The items below differ from releases 1.0 and 1.1.

* The outline, the pin places and the LEF (12.2). The bump grid and its
  placement rule are the same.
* The host-bus slave must accept up to 32 outstanding writes and 32
  outstanding reads, in place of 16 each, with the rules of Section 2.2.
* The clock insertion delays and port timing of the models (12.3), and the
  timing models, SDC and LEF of ``views/t32``. The SDC views are written as
  sign-off times the clock gates, so their shift-mode reference pins are those
  of sign-off and Section 5 of "Seacliff-PBUF Releases 1.0 to 1.11" does
  not apply to them.
* The 22 inputs of 12.3 that have a buffer beside their pin load the chip's
  drivers with 0.7 to 1.5 fF in the models, where the layout of the candidate
  4e8d11c put 8.8 to 19.5 fF of port wire on them. The pins, the LEF and the
  SDC views are those of that candidate.
* 1.5 mW more power at the workload, with the drop of 12.4.
* Chains of 1,490 and 1,491 flip-flops in place of 1,396 and 1,397 (12.5).

13. Release 1.3: speed grade pbuf_hs
====================================

13.1 Design
-----------

Release 1.3 is the speed grade ``pbuf_hs`` for the adapter's faster bin. It
has the function of release 1.1, read-back included, and runs ``clk`` at
870 ps (1.149 GHz); ``qclk`` stays at 1250 ps ("Seacliff-PBUF
Specification", Section 19). Its ports, registers, port budgets and scan ports
are those of release 1.1, and Sections 2 to 9 hold for it with the figures
below. It replaces a copy of release 1.1 in the chip's floorplan unchanged.

13.2 Outline, pins and bumps
----------------------------

The outline, the pin places, the pin order and the layers of the pins are
those of release 1.1: the speed grade places and fixes its pins from release
1.1's hand-off LEF, and its sign-off compares them with release 1.1's final
layout. Its LEF (``views/hs/pbuf.lef``) is byte for byte that of release 1.1,
with the same obstructions and supply pins. The bumps, the M8 and M9 straps
and the placement rules of Section 7 are unchanged, and the pin table of
Section 7.2 holds.

13.3 Clocks and port timing
---------------------------

The table below gives the insertion delay from each clock pin to the block's
registers and macros as the timing models of both releases carry it, and the
worst port of each interface at SS, all as the first entry of the models'
tables (the smallest input slew and load), written by
``scripts/model_summary.py``. Function and shift mode give the same figures.

========================== ====================== ======================
Figure at SS               Release 1.1 (ps)       Release 1.3 (ps)
========================== ====================== ======================
``clk`` insertion          256.6 to 318.0         229.8 to 302.1
``qclk`` insertion         155.7 to 196.5         171.2 to 203.3
Link input setup, hold     77.2, 203.4            61.7, 227.2
Link clock to output       380.5 to 647.4         383.3 to 576.7
AXI input setup, hold      92.6, 194.2            -13.9, 230.9
AXI clock to output        363.8 to 622.4         381.6 to 521.6
Queue input setup, hold    117.0, 99.5            173.8, 114.4
Queue clock to output      268.7 to 447.9         270.1 to 435.0
Scan input setup, hold     -30.1, 199.4           -24.5, 205.3
Scan clock to output       352.6 to 603.2         370.2 to 577.4
========================== ====================== ======================

The ``clk`` tree of release 1.3 is built from stronger buffers and reaches
the registers 16 to 27 ps earlier, and its ``qclk`` tree 7 to 16 ps later, so
a chip that balances its clocks to the block must use the new figures. The
layout check of the speed grade measured 323.3 ps of insertion and 61.2 ps of
skew for ``clk`` at SS, and 222.6 and 23.3 ps for ``qclk``, against 350 and
80 ps. The AXI inputs reach registers only, so their setup figure fell by
about 100 ps, and every input takes more hold. The port budgets of the
specification hold at 870 ps with the absolute figures of Section 6: 380 ps
on the link, 470 ps on the host bus and 560 ps on the queue engine.

No input needs a stage after routing for its model: each input whose nearest
load lay over 50 um from its pin after global placement, 19 of them, has a
BUFx4 beside the pin, and the models lie within 0.73 ps of flat timing at
every port, mode and corner. The buffered inputs are ``lrx_count[0]``,
``[4]`` and ``[11]``, ``lrx_data[17]``, ``[19]``, ``[20]``, ``[22]``, ``[27]``,
``[38]``, ``[83]`` and ``[104]``, ``lrx_eop``, ``m_axi_rdata[37]``, ``[55]``,
``[190]``, ``[211]``, ``[244]`` and ``[252]``, and ``scan_in[15]``.

13.4 Power and drop
-------------------

The workload's full-rate window draws 140.9 mW at TT at the speed grade's
clock, 11.7 mW more than release 1.1, with the assumed SRAM power scaled to
the access rate (Specification, Section 19.2). The block's own drop at 1.25
times that power is 2.55% on VDD, over the descriptor queue's register file at
(125.9, 182.4) um, and 2.05% on VSS, in the cell row south of bank pair 2 at
(160.5, 57.2) um, against 3%. Release 1.1 read 2.66% and 2.69%. The drop maps
are ``views/hs/ir_VDD.png`` and ``views/hs/ir_VSS.png``, with the worst
instances in ``views/hs/ir_worst.txt``. Like every power figure of the block,
these rest on the assumed SRAM power and are estimates.

13.5 Scan
---------

The block has 16 chains, as in Section 9. The 15 ``clk`` chains hold 1,420 or
1,421 flip-flops, and the ``qclk`` chain 453. A chain of 1,420 delivers its
input unchanged, and one of 1,421 or 453 delivers it inverted.

13.6 What changes for the chip
------------------------------

The items below differ from release 1.1. The outline, pins, pin order, LEF,
bumps and grid do not.

* ``clk`` runs at 870 ps. The host bus, the link and the queue engine keep
  their absolute port budgets, so their own timing must hold at the faster
  clock.
* The clock insertion delays and port timing of the models (13.3), and the
  timing models and SDC of ``views/hs``.
* 11.7 mW more power at the workload, with the drop of 13.4.
* Full rate on minimum-size packets holds up to a host round trip of 56
  cycles, as in release 1.1, which is 48.7 ns at 870 ps against 52.8 ns at
  943 ps.
* Acknowledgements and transmit packets may meet on ``ltx`` in another order
  than in release 1.1, within the freedom that the interface leaves
  ("Seacliff-PBUF Port and Register Interface", Section 5.2).
* Chains of 1,420 and 1,421 flip-flops in place of 1,396 and 1,397 (13.5).

14. Release 1.4: ECO 2 on release 1.1
=====================================

14.1 Design
-----------

Release 1.4 (level ``pbuf_eco2``) is release 1.1 with the acknowledgement
yield of ECO 2 ("Seacliff-PBUF Specification", Section 20), built on release
1.1's routed database. It has the function, ports, registers, clocks and port
budgets of release 1.1, and Sections 2 to 11 hold for it with the changes
below. It replaces a copy of release 1.1 in the chip's floorplan unchanged.

14.2 Outline, pins, bumps and LEF
---------------------------------

The outline, the pin places, the pin order, the pin layers, the bumps, the
grid and the placement rules of Section 7 are those of release 1.1, and the
sign-off's frozen table holds them against release 1.1's final layout. The LEF
(``views/eco2/pbuf.lef``) is byte for byte that of release 1.1.

14.3 Clocks and port timing
---------------------------

The patch adds one flip-flop on a ``clk`` leaf of the existing tree, and the
tree is otherwise unchanged. The timing models of ``views/eco2`` differ from
release 1.1's by at most 0.1 ps in the figures of Section 13.3 at SS (the link
inputs' setup 77.1 ps and hold 203.3 ps, and the link's shortest clock to
output 380.4 ps), so a chip balanced to release 1.1 needs no change. The SDC
of both modes keeps every budget of release 1.1, and the function-mode view
counts its budgets from another register of the same arrival
(``u_page_alloc.tx_cap[6]`` in place of ``u_tx_dma.lookup_tag[1][3]``), since
the reference is chosen from the arrivals of the hand-off parasitics.

14.4 Power and drop
-------------------

The workload's full-rate window draws 129.2 mW at TT, as in release 1.1; the
15 new cells and the resized one add no figure that shows at that precision.
The block's own drop at 1.25 times that power is 2.66% on VDD, at the clock
buffer ``clkbuf_0__022821_`` near (219.0, 193.6) um, and 2.69% on VSS, in the
cell row near (161.4, 58.3) um, against 3%, the same places and figures as
release 1.1. The drop maps are ``views/eco2/ir_VDD.png`` and
``views/eco2/ir_VSS.png``, with the worst instances in
``views/eco2/ir_worst.txt``. These figures come from the sign-off of Run 19
and rest on the assumed SRAM power, so they are estimates.

14.5 Scan
---------

The new flip-flop enters chain 5 of ``clk``, which grows from 1,396 to 1,397
flip-flops and then delivers its input inverted. The ``clk`` chains hold 1,396
or 1,397 flip-flops and the ``qclk`` chain 453, so they stay within one
flip-flop of each other. Chains 0, 3, 6 and 14 hold 1,396 and deliver their
input unchanged.

14.6 What changes for the chip
------------------------------

The items below differ from release 1.1.

* Acknowledgements and transmit packets take turns on ``ltx`` when both wait,
  within the bound of "Seacliff-PBUF Port and Register Interface", Section
  5.2. A table load during a transmit backlog no longer stops transmit.
* While transmit is backlogged, acknowledgements go at one per transmit
  record, so configuration packets faster than that hold ``lrx_ready`` low
  until the backlog ends (Interface, Section 9.1). With 4 KB transmit packets
  back to back that is one acknowledgement per 132 cycles.
* The timing models, netlists, GDS, SPEF and SDC of ``views/eco2``, with the
  model figures of 14.3.
* Chain 5 of ``clk`` is one flip-flop longer (14.5).

Releases 1.0 to 1.2 keep release 1.1's rule, so a table load of more than
four configuration packets back to back stops their transmit while transmit
is backlogged. The speed grade of release 1.3 keeps the first form of the
yield, which holds the bound while ``ltx_ready`` stays high but can starve a
waiting record when the link takes beats slowly.

15. Release 1.5: spare cells on release 1.4
===========================================

15.1 Design
-----------

Release 1.5 (level ``pbuf_spare``) is release 1.4 with 1,872 spare cells and
211 tie cells in 143 clusters over the standard-cell area ("Seacliff-PBUF
Specification", Section 21). It has the function, ports, registers, clocks
and port budgets of release 1.4, and Sections 2 to 14 hold for it with the
changes below. It is the base for tapeout, and it replaces a copy of release
1.4 in the chip's floorplan unchanged.

15.2 Outline, pins, bumps and LEF
---------------------------------

The outline, the pin places, the pin order, the pin layers, the bumps, the
grid and the placement rules of Section 7 are those of release 1.4, and the
sign-off's frozen table holds them, every cell's place and the clock tree
against release 1.4's final layout. The LEF (``views/spare/pbuf.lef``) is
byte for byte that of release 1.1.

15.3 Clocks and port timing
---------------------------

The spares are off the clock tree, and no cell of the tree moved. The timing
models of ``views/spare`` differ from release 1.4's by at most 3.0 ps, on the
outputs ``m_axi_wdata[197]`` and ``ltx_data[71]``, whose wires the router
moved beside a tie net, and lie within 3.90 ps of flat timing. The SDC of
both modes keeps every budget of release 1.4.

15.4 Power and drop
-------------------

The workload draws 129.24 mW at TT, as release 1.4 does, and the spares add
2.3 uW of leakage (Section 8 gives the split). The block's own drop at 1.25
times that power is 2.66% on VDD and 2.69% on VSS, at release 1.4's places,
against 3%. The drop maps are
``views/spare/ir_VDD.png`` and ``views/spare/ir_VSS.png``, with the worst
instances in ``views/spare/ir_worst.txt``. These figures come from the
sign-off of Run 21 and rest on the assumed SRAM power.

15.5 Scan
---------

The chains are those of release 1.4. The spare flip-flops are in no chain,
and scan tests no spare cell, which costs the block's own logic nothing
(Specification, Section 15).

15.6 Using the spares
---------------------

``views/spare/spares.txt`` lists every spare and tie cell with its kind, the
place of its lower-left corner and orientation, and the tie net of each
input. A fix in metal alone takes the nearest free spare of each function
it needs, cuts that spare's inputs off its tie net, and joins its pins to the
nets of the fix. A spare flip-flop also takes the clock net of a nearby
``clk`` flip-flop and enters a scan chain by metal, ahead of one of the
chain's flip-flops, at the cost of one more flip-flop in that chain. The
spares are dont_touch in the database, and a fix clears that on the spares
that it takes. Every cell and all fill then keep their kind and place, so the
base layers do not change. The trial of the specification's Section 21.8
built ECO 2 so, from 16 spares, changing only V1 to V6 and M2 to M7.

15.7 What changes for the chip
------------------------------

The items below differ from release 1.4.

* The GDS holds the spare and tie cells, in fill sites of release 1.4, and
  2,029 fill cells fewer and 1,367 new ones in the gaps beside them.
* The netlists, SPEF, timing models and SDC of ``views/spare``, with the
  figures of 15.3, and the spare list of 15.6.
* The spares' leakage (15.4).

The outline, pins, bumps, LEF, function, scan chains and clock tree are those
of release 1.4.

16. ECO 3 (releases 1.6 to 1.8)
===============================

16.1 Design
-----------

Releases 1.6, 1.7 and 1.8 are releases 1.5, 1.2 and 1.3 with ECO 3
("Seacliff-PBUF Specification", Section 22). ECO 3 sizes the transmit
stored-packet queue at 2 x ``OUTSTANDING`` records, so that transmit keeps its
rate when short packets follow a long one, and lets each side of the two-clock
queues see the other domain's reset at one clock edge. Each level has the
function, ports, registers, clocks, modes and port budgets of its base, and
the sections of these notes that hold for the base hold for it with the
changes below. Release 1.6 is the new tapeout base and carries spare cells as
release 1.5 does. The table below gives the three levels.

======= ================= ============================ ====================
Release Level             Replaces                     Views
======= ================= ============================ ====================
1.6     ``pbuf_eco3``     Release 1.5 (``pbuf_spare``) ``views/eco3``
1.7     ``pbuf_t32_eco3`` Release 1.2 (``pbuf_t32``)   ``views/t32_eco3``
1.8     ``pbuf_hs_eco3``  Release 1.3 (``pbuf_hs``)    ``views/hs_eco3``
======= ================= ============================ ====================

16.2 Outline, pins and LEF
--------------------------

Each level is laid out anew from synthesis on its base's outline, macro
places, bumps and grid, with every signal pin placed and fixed as the base's
hand-off LEF gives it. Its LEF is byte for byte that of its base, so it
replaces the base in the chip's floorplan with the same outline, pins, pin
order, pin layers, bumps and placement rules (Sections 7, 12.2 and 13.2).
Everything inside the outline is new: the netlist, placement, clock tree,
routing, GDS, SPEF, timing models and SDC, and for release 1.6 the spare list
(``views/eco3/spares.txt``), drawn from the new layout. A chip timed
with the base's views must be timed again with those of the new level.

16.3 Resets
-----------

The reset pins, their minimum lengths and the rules of Section 5.2 are those
of the base. The ports differ in the first cycles after a reset of one domain
alone, as Section 5.3 gives.

* After ``rst_n`` alone falls, completions already in the completion queue can
  still be transferred on ``qcpl`` at the first three ``qclk`` edges, and the
  completion on offer after the third edge is held until ``qcpl_ready`` takes
  it.
* After ``qrst_n`` alone falls, the core can still take descriptors that the
  queue held at the first two ``clk`` edges, and it sends their packets and
  drops their completions.
* ``qdesc_ready`` falls at the assertion of either reset, as before. After
  the release of a core reset it rises two ``qclk`` edges later than in the
  base, within the limit of 16 cycles of Section 5.2.

16.4 Scan
---------

The scan ports, the 16 chains and their clocks are those of the base. The
chains hold the mend's new flip-flops, so their lengths differ from the base's.
The first of the two stages behind each of the four reset synchronizers of
the other domain's pin stays out of the chains, like every synchronizer first
stage, so 44 synchronizer flip-flops are left off in place of the 40 of
Section 9. The spare flip-flops of release 1.6 are in no chain, as in release
1.5.

16.5 Power and timing
---------------------

The power and timing figures of the three levels are given in the release
note, Section 10.

16.6 What changes for the chip
------------------------------

The items below differ from each level's base.

* The netlists, GDS, SPEF, timing models and SDC of ``views/eco3``,
  ``views/t32_eco3`` or ``views/hs_eco3``, and for release 1.6 the spare list.
* Transmit keeps its rate when short packets follow a long one, where the
  base can fall to about 58% ("Seacliff-PBUF Port and Register Interface",
  Section 9.1).
* The reset behaviour of 16.3 at ``qcpl`` and ``qdesc``.
* The scan chains' lengths (16.4).

The outline, pins, pin order, LEF, bumps, grid, ports and registers are those
of the base, except that release 1.8's grid adds 326 M2 to M5 via stacks
beside the banks' halos inside the outline, 163 of them open at M4
("Seacliff-PBUF Specification", Section 22.6); its straps, bumps and LEF are
release 1.3's.

17. ECO 4 (releases 1.9 to 1.11)
================================

17.1 Design
-----------

Releases 1.9, 1.10 and 1.11 are releases 1.6, 1.7 and 1.8 with ECO 4
("Seacliff-PBUF Specification", Section 23). ECO 4 sizes the transmit
stored-packet queue at 2 x ``OUTSTANDING`` records and at least 34, so that
transmit keeps its rate when many short packets follow a 4 KB one, and wraps
the queue's indices at its depth, so that every ``OUTSTANDING`` from 16 to 64
works. Each level has the function, ports, registers, clocks, modes, resets
and port budgets of its ECO 3 level, and what Section 16 and the sections
before it say of releases 1.6 to 1.8 holds for it with the changes below.
Release 1.9 is the new tapeout base and carries spare cells as release 1.6
does. The table below gives the three levels.

======= ================= =============================== ====================
Release Level             Replaces                        Views
======= ================= =============================== ====================
1.9     ``pbuf_eco4``     Release 1.6 (``pbuf_eco3``)     ``views/eco4``
1.10    ``pbuf_t32_eco4`` Release 1.7 (``pbuf_t32_eco3``) ``views/t32_eco4``
1.11    ``pbuf_hs_eco4``  Release 1.8 (``pbuf_hs_eco3``)  ``views/hs_eco4``
======= ================= =============================== ====================

17.2 Outline, pins and LEF
--------------------------

Each level is laid out anew from synthesis on the outline, macro places,
bumps, grid and fixed pins of its ECO 3 level, and its LEF is byte for byte
that of release 1.5, 1.2 or 1.1, as the ECO 3 level's is (Section 16.2).
Everything inside the outline is new: the netlist, placement, clock tree,
routing, GDS, SPEF, timing models and SDC, and for release 1.9 the spare list
(``views/eco4/spares.txt``). A chip timed with the views of an ECO 3 level
must be timed again with those of its ECO 4 level.

17.3 Scan
---------

The scan ports, the 16 chains and their clocks are those of the ECO 3 level.
The chains are stitched anew on each layout, so their lengths follow the new
netlist; release 1.9 has 15 ``clk`` chains of 1,497 or 1,498 flip-flops and
one ``qclk`` chain of 455 (Run 27). The spare flip-flops of release 1.9 are
in no chain.

17.4 Power and timing
---------------------

The power and timing figures of the three levels are given in the release
note, Section 11 ("pbuf layout runs", Run 28). Release 1.11's VDD drop, 2.36%
at 1.0 times the workload against 2.4%, leaves the least margin of the three;
its peak lies at the west end of the rails between the two queue register
files.

17.5 What changes for the chip
------------------------------

The items below differ from each level's ECO 3 level.

* The netlists, GDS, SPEF, timing models and SDC of ``views/eco4``,
  ``views/t32_eco4`` or ``views/hs_eco4``, and for release 1.9 the spare list.
* On 16 trackers, transmit keeps its rate when 31 or more 128-byte packets
  follow a 4 KB one, where releases 1.6 and 1.8 fall to about 96.9%
  ("Seacliff-PBUF Port and Register Interface", Section 9.1).
* The scan chains' lengths (17.3).

The outline, pins, pin order, LEF, bumps, grid, ports, registers and reset
behaviour are those of the ECO 3 level, except that release 1.11's grid joins
on M4 the 163 via stacks that release 1.8's leaves open ("Seacliff-PBUF
Specification", Section 23.4).
