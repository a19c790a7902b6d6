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
the block counts the beats of each burst.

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
and from the AR handshake to the first R handshake. At the current
``OUTSTANDING`` of 32 that is 120 cycles. The value follows the first synthesis,
and the specification then states it.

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
direction keep their order, and the order between receive and transmit
completions is free. The formats are given in "Seacliff-PBUF Port and Register
Interface", Sections 5 and 6.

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
The block's constraints leave the outside of each interface 380 ps of the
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

After the last reset is released, ``lrx_ready`` rises within 8 cycles of ``clk``
and ``qdesc_ready`` within 16 cycles of ``qclk``. A core reset clears the
translation table's valid bits and returns the registers to their reset values,
so the table must be written again by configuration packets before data
packets can be delivered.

5.3 What the queue engine sees
------------------------------

Either reset flushes both two-clock queues. From the assertion until the flush
has ended, ``qdesc_ready`` is low, and ``qcpl_valid`` is low once no completion
is on offer. The table below gives what the queue engine sees after each reset.

=================== ==========================================================
Reset               Seen by the queue engine
=================== ==========================================================
Core reset alone    Descriptors in the queue or in the core are lost with no
                    completion, and so are the completions of receive packets
                    in flight. A completion already on offer stays offered,
                    with its data, until ``qcpl_ready`` takes it. No port
                    signals the reset, so the queue engine must learn of it
                    from the reset controller and treat every descriptor
                    without a completion as lost.
Queue reset alone   The queue engine is reset with it. Descriptors that the
                    core had already taken are still sent on ``ltx``, but their
                    completions are dropped, however many queue resets come in
                    a row. Receive completions made after the flush are
                    delivered, including those of packets received before it.
Both resets         Everything in flight is lost, and the block starts empty.
=================== ==========================================================

A descriptor offered while a core reset alone is in progress is not taken,
since ``qdesc_ready`` is low. It is taken after the flush.

6. Power
========

The block has one supply, VDD at 0.7 V nominal, and its ground VSS. Both come
from bumps on a 50 um pitch across the block, in a checkerboard. The bump at
(25 + 50i, 25 + 50j) um from the lower-left corner of the block is VDD where
i + j is even and VSS where it is odd. At the estimated outline of about
258 x 184 um this gives 20 bumps, 10 for each net. The final outline, fixed at
the first synthesis, sets the final count.

The block's power grid is built for this map. Each copy must therefore be
placed unrotated and unmirrored, with its lower-left corner 25 um below and to
the left of a VDD bump of the chip's grid. A mirrored copy would not meet the
chip's grid at the estimated outline, whose width is not a multiple of 50 um.

M8 and M9 carry only the block's grid, and M1 to M7 its signals, so no chip
signal may be routed across the block. The block's static drop limit of 3% per
rail at 1.25 times the workload's power counts from its bump landings down to
its cells. The drop in the bumps, the package and the chip's supply network
comes on top and must be budgeted by the chip.

7. Scan
=======

The scan ports are on the south edge. The table below gives them.

================== ===== ==========================================================
Port               Dir   Function
================== ===== ==========================================================
``scan_en``        in    High in shift mode, low in function mode
``scan_in[7:0]``   in    Chain inputs, chains shifting on ``clk``
``scan_in[15:8]``  in    Chain inputs, chains shifting on ``qclk``
``scan_out[7:0]``  out   Chain outputs, chains shifting on ``clk``
``scan_out[15:8]`` out   Chain outputs, chains shifting on ``qclk``
================== ===== ==========================================================

The block has 16 chains, each in one clock domain, and shifts at 100 MHz with
both clocks at 10 ns. A ``clk`` chain holds about 1,750 flip-flops (estimate),
and the ``qclk`` chains are far shorter. The length of each chain is given with
the netlist. Every stage inverts, because the kit's scan flip-flops have only an
inverted output, so a chain of odd length delivers its input inverted.

The first stages of the synchronizers and both stages of the reset
synchronizers are not on any chain. ``rst_n`` and ``qrst_n`` must therefore be
held high through scan shift and capture, so that the reset synchronizers keep
the logic out of reset. ``scan_en`` high also opens every clock gate of the
block. In shift mode every port's budget is 40% of the 10 ns period.

8. Hand-off views
=================

Each hand-off view is built by a make target from the block's final layout, as
the table below gives. The targets come with the routed flow and do not exist
yet.

============ ================= =================================================
View         Target            Contents
============ ================= =================================================
GDS          ``make gds``      Layout of the block with the macros merged in
LEF          ``make lef``      Abstract with pins, blockages and the power grid's
                               top straps
Liberty      ``make lib``      Timing model at SS and at FF, function mode
Netlist      ``make netlist``  Final Verilog netlist with the scan chains
SPEF         ``make spef``     Parasitics extracted from the final layout
SDC          ``make sdc``      Constraints of both modes
All          ``make handoff``  Every view above
============ ================= =================================================

The timing model is written without the ports' driving cells, so that the
chip's own drivers are counted once. The drop maps of both rails at 1.25 times
the workload's power are delivered with these views.
