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
controller can be balanced to them. The timing model gives the actual figures.
In the signed-off layout (Run 9 of "pbuf layout runs") the core clock's
insertion delay at SS was 331.2 ps and its skew 54.5 ps. The block's
constraints leave the outside of each interface 380 ps of the
period on the link ports, 470 ps on the AXI ports and 560 ps on the queue
engine's ports, counted from the mean clock arrival at the block's port
registers. The neighbouring logic and the wires to the block must fit in those
budgets.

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
Both resets         Everything in flight is lost, and the block starts empty.
=================== ==========================================================

A descriptor offered while a core reset alone is in progress is not taken,
since ``qdesc_ready`` is low. It is taken once the reset has been released.

6. Power
========

The block has one supply, VDD at 0.7 V nominal, and its ground VSS. Both come
from bumps on a 50 um pitch across the block, in a checkerboard. The bump at
(25 + 50i, 25 + 50j) um from the lower-left corner of the block is VDD where
i + j is even and VSS where it is odd. The die of 279.8 x 199.3 um, fixed at the
RTL freeze ("Run record: RTL freeze"), holds 24 bumps, 12 for each net.

The block's power grid is built for this map. Each copy must therefore be
placed unrotated and unmirrored, with its lower-left corner 25 um below and to
the left of a VDD bump of the chip's grid. A mirrored copy would not meet the
chip's grid, since the die's width is not a multiple of 50 um.

M8 and M9 carry only the block's grid, and M1 to M7 its signals, so no chip
signal may be routed across the block. The abstract gives the M8 and M9 straps
as pins of VDD and VSS, where the bump landings connect, and blocks M1 to M7. The block's static drop limit of 3% per
rail at 1.25 times the workload's power counts from its bump landings down to
its cells. The drop in the bumps, the package and the chip's supply network
comes on top and must be budgeted by the chip. In Run 9 of "pbuf layout runs" the block's own drop was
2.66% per rail at 1.25 times a workload power of 118.3 mW ("Seacliff-PBUF
Specification", Section 14.2). Every drop and power figure rests on the assumed
SRAM power and is an estimate.

7. Scan
=======

The scan ports are on the south edge. The table below gives them.

=================== ===== ==========================================================
Port                Dir   Function
=================== ===== ==========================================================
``scan_en``         in    High in shift mode, low in function mode
``scan_in[14:0]``   in    Chain inputs, chains shifting on ``clk``
``scan_in[15]``     in    Chain input, the chain shifting on ``qclk``
``scan_out[14:0]``  out   Chain outputs, chains shifting on ``clk``
``scan_out[15]``    out   Chain output, the chain shifting on ``qclk``
=================== ===== ==========================================================

The block has 16 chains, each in one clock domain, and shifts at 100 MHz with
both clocks at 10 ns. In Run 4 each ``clk`` chain held 1,396 flip-flops and the
``qclk`` chain 453. The lengths follow the netlist and are given with it. Every
stage inverts, because the kit's scan flip-flops have only an inverted output,
so a chain of odd length, such as the ``qclk`` chain of Run 4, delivers its
input inverted.

The first stages of the Gray pointer synchronizers and both stages of the reset
synchronizers are not on any chain. ``rst_n`` and ``qrst_n`` must therefore be
held high through scan shift and capture, so that the reset synchronizers keep
the logic out of reset. ``scan_en`` high also opens every clock gate of the
block. In shift mode every port's budget is 40% of the 10 ns period.

8. Hand-off views
=================

Each hand-off view is built by a make target from the block's final layout, as
the table below gives, and written to the build folder. ``make views`` builds
them all, byte for byte the same from the same layout, with a manifest of their
sizes and SHA-256 checksums. The abstract, both constraint files and the
manifest are also kept in the repository's ``views`` folder, and the sign-off
checks that a fresh build equals them.

============ ================= =================================================
View         Target            Contents
============ ================= =================================================
GDS          ``make gds``      Layout of the block with the cells and fill cells
                               merged, compressed. The SRAM macros have no
                               layout in the kit and are references only
LEF          ``make lef``      Abstract of 279.845 x 199.298 um: signal pins on
                               M4 to M7, the VDD and VSS straps of M8 and M9 as
                               pins, and M1 to M7 blocked over the whole block
Liberty      ``make lib``      Timing models at SS and at FF, function mode,
                               with extracted parasitics
Netlist      ``make netlist``  Final Verilog netlist with the scan chains, supply
                               pins and physical cells, and a copy without
                               physical cells or supply pins for simulation
SPEF         ``make spef``     Parasitics of the final layout, one file for SS,
                               TT and FF, which share one set of RC rules
SDC          ``make sdc``      Constraints of function and shift mode with
                               propagated clocks, the mode's case analysis and
                               the port budgets
============ ================= =================================================

The timing models are written without the ports' driving cells, so that the
chip's own drivers are counted once. In each constraint file the port budgets
count from the clock pin of one register near the mean clock arrival of the
mode (``-reference_pin``). The drop maps of both rails at 1.25 times the
workload's power and their worst instances are kept in ``views`` as well.
