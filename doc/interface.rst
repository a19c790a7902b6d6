===============================================
Seacliff-PBUF Port and Register Interface
===============================================

Seacliff-PBUF (level ``pbuf``) buffers the packets of one network port. Receive
packets arrive from the link layer, are translated to a host address and are
written to host memory by AXI4 write bursts. Transmit descriptors arrive from the
queue engine, their payloads are read from host memory by AXI4 read bursts and
are sent to the link layer. Both directions move one 256-bit beat per cycle at
once. This document states what is seen at the ports, fully enough to verify the
block from them.

This edition describes releases 1.4 and 1.5. ECO 1 (release 1.1) adds read-back of the
translation table and the registers by configuration packets, and ECO 2
(release 1.4) bounds how long acknowledgements and transmit packets wait for
each other on ``ltx``. Both leave the ports as they were. Each paragraph that
an ECO changed ends with the note "Changed in release 1.1 (ECO 1)" or "Changed
in release 1.4 (ECO 2)", each changed table row is marked "ECO 1" or "ECO 2",
and nothing else differs from release 1.0. Releases 1.2 and 1.3 hold the
function of release 1.1. This edition also covers release 1.5, which holds
the function and ports of release 1.4 and adds spare cells, and the paragraph
that gives its measured figure ends with "Changed in release 1.5".

This edition also covers releases 1.6, 1.7 and 1.8, which are releases 1.5,
1.2 and 1.3 with ECO 3 and keep their ports. ECO 3 mends the transmit rate
when short packets follow a long one and changes what the ports show in the
first cycles after a reset of one domain alone. The paragraphs that ECO 3
changed end with "Changed in releases 1.6 to 1.8 (ECO 3)", and the table rows
that it added are marked "ECO 3".

This edition also covers releases 1.9, 1.10 and 1.11, which are releases 1.6,
1.7 and 1.8 with ECO 4 and keep their ports. ECO 4 mends the transmit rate
when many short packets follow a 4 KB one on 16 trackers, and the transmit
queue at a value of ``OUTSTANDING`` that is not a power of two. The paragraph
that ECO 4 changed ends with "Changed in releases 1.9 to 1.11 (ECO 4)", and
what this edition says of releases 1.6 to 1.8 holds for releases 1.9 to 1.11
unless that paragraph says otherwise.

1. Conventions
==============

A transfer on a stream takes place at a rising clock edge at which ``valid`` and
``ready`` are both high. A beat of 32 bytes carries byte ``i`` in bits
``8i+7:8i``. Fields marked reserved are ignored on inputs and driven as zero on
outputs. The one exception is bits 11:3 of a translation entry, which a table
read returns as stored (Section 4.1). A cycle is one period of ``clk`` unless
``qclk`` is named. Changed in release 1.1 (ECO 1).

Every stream, inbound and outbound, keeps the ready/valid hold rules of "Testing
Plan: Hardware Queue, Rotating Arbiter, Ready/Valid Link", Part 3. Once ``valid``
is high it stays high, with every payload signal stable, until the transfer.
``ready`` may rise and fall freely and never waits for ``valid``. The block
requires the same of every stream that it receives, and its behaviour is
undefined otherwise.

2. Ports
========

The table below lists every port. Directions are seen from the block.

===================== ===== ========= ======= ===================================================
Port                  Dir   Width     Clock   Function
===================== ===== ========= ======= ===================================================
``clk``               in    1                 Core clock, 943 ps
``qclk``              in    1                 Queue clock, 1250 ps, asynchronous to ``clk``
``rst_n``             in    1         async   Core reset, active low
``qrst_n``            in    1         async   Queue reset, active low
``lrx_valid``         in    1         clk     Receive beat offered
``lrx_ready``         out   1         clk     Receive beat accepted
``lrx_data``          in    256       clk     Receive beat
``lrx_sop``           in    1         clk     First beat of a packet
``lrx_eop``           in    1         clk     Last beat of a packet
``lrx_count``         in    13        clk     Packet length in bytes, valid with ``lrx_sop``
``ltx_valid``         out   1         clk     Transmit beat offered
``ltx_ready``         in    1         clk     Transmit beat accepted
``ltx_data``          out   256       clk     Transmit beat
``ltx_sop``           out   1         clk     First beat of a packet
``ltx_eop``           out   1         clk     Last beat of a packet
``ltx_count``         out   13        clk     Packet length in bytes, held on every beat
``m_axi_awvalid``     out   1         clk     Write address
``m_axi_awready``     in    1         clk
``m_axi_awaddr``      out   64        clk
``m_axi_awlen``       out   8         clk
``m_axi_wvalid``      out   1         clk     Write data
``m_axi_wready``      in    1         clk
``m_axi_wdata``       out   256       clk
``m_axi_wstrb``       out   32        clk
``m_axi_wlast``       out   1         clk
``m_axi_bvalid``      in    1         clk     Write response
``m_axi_bready``      out   1         clk
``m_axi_bresp``       in    2         clk
``m_axi_arvalid``     out   1         clk     Read address
``m_axi_arready``     in    1         clk
``m_axi_araddr``      out   64        clk
``m_axi_arlen``       out   8         clk
``m_axi_rvalid``      in    1         clk     Read data
``m_axi_rready``      out   1         clk
``m_axi_rdata``       in    256       clk
``m_axi_rresp``       in    2         clk
``m_axi_rlast``       in    1         clk
``qdesc_valid``       in    1         qclk    Transmit descriptor offered
``qdesc_ready``       out   1         qclk    Transmit descriptor accepted
``qdesc_data``        in    64        qclk    Transmit descriptor
``qcpl_valid``        out   1         qclk    Completion offered
``qcpl_ready``        in    1         qclk    Completion accepted
``qcpl_data``         out   64        qclk    Completion
``scan_en``           in    1                 Scan shift enable, low in function mode
``scan_in``           in    16                Scan chain inputs
``scan_out``          out   16                Scan chain outputs
===================== ===== ========= ======= ===================================================

The AXI signals that never change are not ports. Each direction uses one ID, so
the responses of one direction return in request order. AxSIZE is 32 bytes,
AxBURST is INCR, and the integration notes give the values to tie.

3. Receive packets
==================

3.1 Header
----------

A packet is ``lrx_count`` bytes long and takes ``ceil(count / 32)`` beats, from a
beat with ``lrx_sop`` to a beat with ``lrx_eop``. Its first eight bytes are the
header, laid out as the table below gives. The header is part of the packet, and
a data packet is written to host memory whole, header included.

========= ============ ==========================================================
Bits      Field        Meaning
========= ============ ==========================================================
3:0       ``type``     1: data packet. 12: configuration packet. Others: invalid
12:4      ``index``    Translation entry, window in 12:10 and page in 9:4
15:13     reserved
27:16     ``offset``   Byte offset of the packet in the host page
31:28     reserved
47:32     ``tag``      Returned in the completion or acknowledgement
63:48     reserved
========= ============ ==========================================================

3.2 Data packets
----------------

``lrx_sop`` is read only on the first beat after an end beat, or after a reset.
Beats between an end beat and the next beat with ``lrx_sop`` are dropped, and a
start beat inside a packet counts as an ordinary beat.

The header is checked in the order ``TYPE``, ``OFF``, ``COUNT``, ``CROSS``,
``MISS``, ``PERM``. The first check that fails decides the completion status,
and the packet is dropped with no host-bus traffic. The table below gives the
status codes.

===== ============ =============================================================
Code  Status       Condition
===== ============ =============================================================
0     ``OK``       Packet written, and its write response was OKAY
1     ``TYPE``     ``type`` is neither 1 nor 12
2     ``COUNT``    ``count`` is below 128 or above 4096
3     ``CROSS``    ``offset + count`` is above 4096 (the packet would cross a 4 KB host page)
4     ``MISS``     The translation entry is not valid
5     ``PERM``     The entry does not allow writes (bit 0 clear)
6     ``LENGTH``   The end beat came before or after beat ``ceil(count / 32)``
7     ``HOSTERR``  The write response was SLVERR or DECERR
8     ``OFF``      Receive is disabled (``CONTROL`` bit 0 clear)
===== ============ =============================================================

Configuration packets are served while receive is disabled. A packet that passes the header checks is written as
one burst. ``m_axi_awaddr`` is the entry's host page base plus ``offset`` (a
64-bit sum, unaligned allowed), and ``m_axi_awlen`` is
``ceil((awaddr mod 32 + count) / 32) - 1``. Byte ``i`` of the packet is host byte
``awaddr + i``. ``m_axi_wstrb`` marks exactly the packet's bytes, and the data of
a byte whose strobe is low is undefined. ``m_axi_wlast`` is high on the last beat
of the burst.

The count rules the burst. If ``lrx_eop`` comes before beat ``ceil(count / 32)``,
the missing bytes are sent with their strobes low and the status is ``LENGTH``.
If it comes later, the beats after beat ``ceil(count / 32)`` are dropped up to and
including the end beat, and the status is ``LENGTH``. ``LENGTH`` takes precedence
over ``HOSTERR``. A header failure takes precedence over both.

3.3 Configuration packets
-------------------------

A configuration packet is one beat with ``lrx_sop`` and ``lrx_eop`` both high and
``count`` equal to 32. It carries one write or one read of the translation table
or of a register, laid out as the table below gives.

========= ============ ==========================================================
Bits      Field        Meaning
========= ============ ==========================================================
3:0       ``type``     12
7:4       ``op``       0: table write. 1: register write. 2: table read.
                       3: register read. 4 to 15: invalid
16:8      ``address``  Table index, or register number
31:17     reserved
47:32     ``tag``      Returned in the acknowledgement
63:48     reserved
127:64    ``value``    Entry or register value of a write, ignored by a read
255:128   reserved
========= ============ ==========================================================

Ops 2 and 3 are new in release 1.1 (ECO 1).

Every configuration packet is acknowledged on ``ltx`` (Section 5.2). A packet
whose count is not 32 or which does not end on its first beat is acknowledged
with status 2 and changes nothing. Its beats up to the end beat are dropped, and
a table read of that form does not access the table. Otherwise a packet is
acknowledged with status 1 and changes nothing if its ``op`` is 4 to 15, if a
register write or read names a register other than 0 or 1, or if a register
write's value is rejected (Section 4.2). The value range applies to register
writes only. Status 2 takes precedence over every cause of status 1. Changed in
release 1.1 (ECO 1).

Writes and reads take effect in packet order on ``lrx``. A read returns what
every earlier configuration packet wrote and nothing that a later one writes. A
data packet whose header is transferred after a configuration packet's header is
translated with that write applied, and a read changes nothing that a data
packet sees. A transmit descriptor accepted on ``qdesc`` after the
acknowledgement of a write has been transferred on ``ltx`` is translated with
that write applied. For a descriptor accepted earlier, the order is free.
Changed in release 1.1 (ECO 1).

4. Translation table and registers
==================================

4.1 Translation entries
-----------------------

The table holds 512 entries of 64 bits, written by table writes and returned by
table reads. The table below gives an entry's fields.

========= ============ ==========================================================
Bits      Field        Meaning
========= ============ ==========================================================
63:12     ``page``     Host page number, so the page base is ``page * 4096``
11:3      reserved     Stored and returned by a table read, not used otherwise
2         ``valid``    Entry valid
1         ``read``     Transmit reads allowed
0         ``write``    Receive writes allowed
========= ============ ==========================================================

A core reset clears every ``valid`` bit, and ``valid`` then reads 0 until a table
write sets it. Every other bit of an entry is undefined after power-up and after
a core reset, until the entry is written by a table write that follows the
reset. This holds for an entry whose write was acknowledged before the reset,
since that write may not have reached the table (Section 5.2). A table read
returns the undefined bits as they happen to be. The testbench does not compare
them, and software must not rely on them. Changed in release 1.1 (ECO 1).

4.2 Registers
-------------

The table below gives the registers. Register values are 64 bits, and bits not
named are reserved. A register write ignores them, and a register read returns
them as zero.

====== ================ ======= ==================================================
Number Name             Reset   Fields
====== ================ ======= ==================================================
0      ``CONTROL``      3       Bit 0: receive enable. Bit 1: transmit enable
1      ``RX_PAGE_CAP``  48      Bits 6:0: pages that receive may hold, 17 to 111
====== ================ ======= ==================================================

Transmit may hold ``128 - RX_PAGE_CAP`` pages. A direction takes no new page
while it holds its cap or more, as it can after the cap is lowered. Pages that
it has already taken stay held and can still be used, the page on offer and its
spare among them ("Seacliff-PBUF Specification", Section 7.1), so reads whose
pages are already reserved can issue above the new cap.

A register write that clears ``CONTROL`` bit 1 completes with status ``OFF``,
with no host-bus traffic, every transmit descriptor accepted on ``qdesc`` after
the write's acknowledgement has been transferred on ``ltx``. A descriptor
accepted earlier is either completed with ``OFF`` or served as usual.

A write of ``RX_PAGE_CAP`` whose bits 6:0 lie outside 17 to 111 is rejected with
status 1 and leaves the register unchanged. The range applies to bits 6:0 only,
so a write of 0xB0 is accepted and reads back as 48 (0x30). ``CONTROL`` accepts
every value. Changed in release 1.1 (ECO 1), which states what release 1.0
already did.

5. Transmit
===========

5.1 Descriptors
---------------

A descriptor on ``qdesc_data`` asks for ``count`` bytes of host memory to be sent
as one link packet. Its fields are given in the table below.

========= ============ ==========================================================
Bits      Field        Meaning
========= ============ ==========================================================
15:0      ``tag``      Returned in the completion
24:16     ``index``    Translation entry
31:25     reserved
43:32     ``offset``   Byte offset in the host page
47:44     reserved
60:48     ``count``    Bytes to send
63:61     reserved
========= ============ ==========================================================

The descriptor is checked in the order ``OFF``, ``COUNT``, ``CROSS``, ``MISS``,
``PERM`` (the entry must allow reads, bit 1), with the codes of Section 3.2. A
descriptor that fails is completed with that status and causes no host-bus or
link traffic. Otherwise one read burst is issued, with ``m_axi_araddr`` the
entry's page base plus ``offset`` and ``m_axi_arlen`` equal to
``ceil((araddr mod 32 + count) / 32) - 1``. Host byte ``araddr + i`` becomes
byte ``i`` of the packet. ``m_axi_rlast`` is not checked, since the block counts
the beats.

The packet is sent on ``ltx`` once all its beats have been received. If any beat
of the burst has a response other than OKAY, the packet is not sent and the
descriptor completes with ``HOSTERR``. ``ltx_count`` equals the descriptor's
count on every beat of the packet, and the bytes of the last beat beyond the
count are zero.

5.2 Acknowledgements
--------------------

Each configuration packet is answered by a one-beat packet on ``ltx`` with
``ltx_sop``, ``ltx_eop`` and ``ltx_count`` of 32, laid out as the table below
gives. Acknowledgements are sent in configuration packet order, between transmit
packets, never inside one. Their order against transmit packets is free within
the bound below.

Acknowledgements and transmit records take turns when both wait. A transmit
record is a descriptor that passed its checks and is sent as a packet, or one
whose read returned ``HOSTERR``, whose pages are read out without a packet. A
descriptor that failed its checks is a record with neither packet nor pages,
and it waits only while the block has room for its completion.
Counted from the cycle in which it becomes the oldest waiting one, a
transmit record starts before a second acknowledgement starts, and an
acknowledgement starts before a second transmit record starts. An
acknowledgement or record starts when the read-out chooses it. After
``ltx_ready`` has been low, beats chosen earlier can still wait ahead of it on
their way to ``ltx``. A record waits from the transfer of the last R beat of
its read plus 12 cycles, or from the transfer of the previous packet's last
beat on ``ltx`` if that is later. An
acknowledgement waits from the transfer of its header on ``lrx`` plus 7 cycles
for a write (plus 10 for a table read that finds the table idle, and later, by
an amount left free, under table contention), or from 4 cycles after the
previous acknowledgement started if that is later. With ``ltx_ready`` high, a
waiting packet's first beat follows within 4 cycles, or within 8 when an
acknowledgement goes first. A waiting acknowledgement follows within 4 cycles
and one record's read-out (one cycle a beat, so 132 cycles behind a 4 KB
record).
When both keep waiting, acknowledgements go at one per transmit record.
Changed in release 1.4 (ECO 2).

========= ============ ==========================================================
Bits      Field        Meaning
========= ============ ==========================================================
3:0       ``type``     10
7:4       ``op``       As received
16:8      ``address``  As received
47:32     ``tag``      As received
51:48     ``status``   0: done. 1: invalid op, register or value. 2: length
127:64    ``value``    By op and status, as the next table gives
others    zero
========= ============ ==========================================================

Status 0 means that a write has been accepted or that a read has returned its
value. An accepted write is applied later, in packet order, so a core reset can
still lose a table write that has not reached the table, although its
acknowledgement has been transferred with status 0 (Section 8). The table below
gives the value of each acknowledgement. Status 2 takes precedence over every
cause of status 1, for every op.

============== ========== ======================================================
Op             Status     Value
============== ========== ======================================================
0, 1           0 or 1     As received
2              0          The entry at ``address`` as stored in bits 63:3 and
                          1:0, with ``valid`` in bit 2 (Section 4.1)
3              0          The register's value, reserved bits zero (register
                          numbers 0 and 1)
3              1          Zero (register numbers 2 to 511)
4 to 15        1          As received
Every op       2          As received
============== ========== ======================================================

The status of a register read depends only on the register number. A table
read's acknowledgement is offered on ``ltx`` only once the table has returned
its value, and the acknowledgements behind it wait for it (Section 9.1).
Changed in release 1.1 (ECO 1).

6. Completions
==============

Each data packet and each descriptor produces exactly one completion on
``qcpl_data``, with the fields of the table below, unless a reset drops it
(Section 8). A receive completion follows the packet's write response, or its
header check if it was dropped. A transmit completion follows the transfer of the
packet's last beat on ``ltx``, or its check if it failed.

========= ============ ==========================================================
Bits      Field        Meaning
========= ============ ==========================================================
15:0      ``tag``      The packet's or descriptor's tag
28:16     ``count``    The packet's or descriptor's count as received
31:29     reserved
35:32     ``status``   Section 3.2
62:36     reserved
63        ``tx``       0: receive packet. 1: transmit descriptor
========= ============ ==========================================================

Completions of one direction are in packet or descriptor order. When
completions of both directions are waiting to enter the completion queue, they
enter it alternately, so that neither direction waits behind more than one
completion of the other. Beyond that, the order between the two directions is
free.

7. Resources shared between requests
====================================

The table below gives the outcome wherever two requests can meet on one address
or resource.

======================================= =============================================================
Meeting                                 Outcome
======================================= =============================================================
Two receive packets, same host bytes    Written in packet order, so the later packet's bytes remain
Receive write and transmit read, same   Free. The read returns what host memory holds when it reads
host bytes
Configuration write and data packet,    Packet order on ``lrx`` (Section 3.3)
same entry
Configuration write and descriptor,     Free unless the descriptor is accepted after the
same entry                              acknowledgement is transferred (Section 3.3)
Table write and table read, same entry  Packet order on ``lrx``. The read returns every earlier
                                        write and no later one (ECO 1)
Table read and data packet, same entry  Packet order on ``lrx``. Neither changes what the other
                                        returns (ECO 1)
Table read and descriptor, same entry   Free. Neither changes what the other returns (ECO 1)
Register write and register read        Packet order on ``lrx``. The read returns every earlier
                                        accepted write and no later one (ECO 1)
Receive and transmit table accesses,    Round robin. When both wait, the direction that was served
same cycle                              less recently goes first, so an access waits at most one
                                        access of the other direction. Receive accesses are data
                                        lookups, table writes and table reads (ECO 1)
Receive and transmit pages              Each direction holds at most its cap (Section 4.2), so
                                        neither can starve the other
Table read acknowledgement and later    Configuration packet order. Later acknowledgements wait
acknowledgements                        while a read's value is due (ECO 1)
Acknowledgement and transmit packet     Between packets, in either order, taking turns when both
                                        wait (Section 5.2, ECO 2). A table read's acknowledgement
                                        can follow one transmit packet later than a write's would
                                        (Section 9.1, ECO 1)
Receive and transmit completions        Alternate while both wait (Section 6)
======================================= =============================================================

8. Resets
=========

Both resets are asserted asynchronously and released synchronously inside the
block. Each must be held low for at least 8 cycles of ``clk`` and 8 cycles of
``qclk``, which is 10 ns in function mode and 80 ns in shift mode. That covers
the two-stage reset synchronizers of both clocks and the clock gates' latches.
Each reset reaches both sides of both two-clock queues through a synchronizer of
that side's clock, so either reset flushes both queues: each side stays empty
from the assertion until the reset has been released on that side. A core reset may be applied only while the host bus is idle
or itself in reset, because AXI cannot abandon a burst.

In releases 1.6 to 1.8 the side of each queue in the other domain sees a reset
through two more stages of its own clock, from its second edge after the
assertion until four edges after the pin rises. The minimum length covers
those stages too. An assertion that falls within a flip-flop's setup and hold
window of an edge may be seen one edge later. Changed in releases 1.6 to 1.8
(ECO 3).

The table below gives what each reset does.

================================ ==================================================================
Event                            Behaviour at the ports
================================ ==================================================================
``rst_n`` low                    From the assertion on, ``lrx_ready``, ``ltx_valid``, every AXI
                                 ``valid`` and ``m_axi_bready`` and ``m_axi_rready`` are low until
                                 the core has left reset. Every packet, descriptor, completion and
                                 acknowledgement in the core is lost, the translation entries
                                 become invalid and the registers return to their reset values.
                                 Both queues are flushed. A table read in the core is lost with
                                 no acknowledgement, and a table write acknowledged with status
                                 0 is lost if it has not reached the table (ECO 1).
``qrst_n`` low                   Both queues are flushed. The core keeps running, and its link and
                                 host-bus traffic continues. The completions of every descriptor
                                 that the core took before the flush began are dropped, although
                                 their packets are still sent. Receive completions made after the
                                 flush are delivered, those made before it may be lost, and those
                                 delivered keep packet order.
Either reset, queue side         From the assertion of either reset until its release has reached
                                 the ``qclk`` side, ``qdesc_ready`` is low, and ``qcpl_valid`` is low once
                                 no completion is on offer. Descriptors and completions held in the
                                 queues are lost.
``rst_n`` alone, offered         A completion already offered on ``qcpl`` while ``qrst_n`` is high
completion                       is held, with its data, until ``qcpl_ready`` takes it. The queue
                                 side is then flushed, and ``qdesc_ready`` stays low until the
                                 held completion has been taken.
``rst_n`` alone, first ``qclk``  Completions already in the completion queue can still be offered
edges                            and transferred on ``qcpl`` at the first three ``qclk`` edges after
                                 ``rst_n`` falls, in order and with their data. The completion on
                                 offer after the third edge is the one held. ``qdesc_ready``
                                 falls at once (ECO 3).
``qrst_n`` alone, first ``clk``  The core can still take descriptors that the queue held at the
edges                            first two ``clk`` edges after ``qrst_n`` falls. Their packets are
                                 sent and their completions dropped, like those of descriptors
                                 taken before the reset. Completions that enter the completion
                                 queue at those edges are lost (ECO 3).
================================ ==================================================================

The last two rows hold for releases 1.6 to 1.8. In releases 1.0 to 1.5 a core
reset alone offers no further completion, the one on offer at the assertion is
the one held, and after a queue reset alone the core takes no further
descriptor. Changed in releases 1.6 to 1.8 (ECO 3).

After the last reset of a pair is released, ``lrx_ready`` rises within 8 cycles
and ``qdesc_ready`` within 16 cycles of ``qclk``. A descriptor offered while a
core reset alone is in progress waits, since ``qdesc_ready`` is low, and is taken
after the flush.

9. Performance
==============

9.1 Rate
--------

Receive accepts one beat per cycle, and transmit sends one beat per cycle, both
at once, for packets of 128 to 4096 bytes at 32-byte aligned host offsets, while
the host accepts every beat and the host round trip is within the bounds at the
end of this section. When longer packets come among 128-byte ones, transmit
keeps this rate only within the lower bound given there for that mix. An
unaligned packet may need one more beat on the host bus than on the link, and
then the link rate falls by that beat.

In releases 1.0 to 1.5 transmit can fall below this rate when short packets
follow a long one, to about 58% of cycles with packets of 2048, 128, 128 and
128 bytes repeated ("Seacliff-PBUF Specification", Section 22.2). In releases
1.6 and 1.8 it falls to about 96.9% of cycles when 31 or more 128-byte packets
follow each 4 KB one. Changed in releases 1.9 to 1.11 (ECO 4).

This rate holds for data packets. Each acknowledgement takes about 3 cycles of
``ltx`` between transmit packets, for writes and reads alike, as in release 1.0.
With one configuration packet every 20 cycles among 128-byte packets at full
rate in both directions, ``ltx`` carries 85% of cycles, and receive keeps full
rate.

A write's acknowledgement can be offered at the earliest 1 cycle after its header
is transferred on ``lrx``, and a table read's only once the table has returned
the entry, at the earliest 4 cycles after the transfer. A table read's
acknowledgement can therefore miss a gap between transmit packets that a
write's would catch, and it then waits for the end of the next transmit packet,
up to about 128 cycles behind a 4 KB packet. The acknowledgement queue holds
four, and while ``ltx_ready`` is low up to nine more wait on their way to
``ltx``. A further configuration packet then waits inside the block,
the beats behind it fill the receive intake's seven beats, and ``lrx_ready``
falls. With 4 KB transmit packets back to back and receive at full rate, a
table read whose header arrives 2 cycles before a gap, followed by four more
configuration packets before the next gap, stops receive. When the last of the
four comes 102 cycles after the read, ``lrx_ready`` is low for about 20 cycles.
The same packets with a write in place of the read cause no stall. Changed in
release 1.1 (ECO 1).

Since acknowledgements and transmit records take turns when both wait
(Section 5.2), acknowledgements go at one per transmit record while transmit
is backlogged: one per 8 cycles with 128-byte packets and one per 132 cycles
with 4 KB packets. Configuration packets that come faster fill the four
acknowledgement entries and then hold the receive intake, so ``lrx_ready``
falls until the transmit backlog ends. In releases 1.0 to 1.2 such a load
stopped transmit instead, for as long as acknowledgements came every fourth
cycle. Changed in release 1.4 (ECO 2).

The bench of release 1.5 measured this rate (Run 21). With 4 KB transmit
packets back to back and ``ltx_ready`` high, a load of 40 one-beat table
writes back to back had one acknowledgement every 132 cycles, and the longest
gap was 132 cycles. After the first six configuration packets were taken,
``lrx_ready`` held the load, and receive took 34 beats in 4,477 cycles
(0.76% of full rate), while transmit kept 96.97% of its rate. A slow link
lowers the receive rate further, and that was not measured. Changed in
release 1.5.

``OUTSTANDING`` host-bus transactions of each direction are tracked. The host
round trip is counted at the pins, from the AW handshake to the B handshake for
a write and from the AR handshake to the first R handshake for a read, less any
time that the response waited for the burst's own W beats or for the R beats of
earlier reads. A tracker slot is held for the round trip, any time that its
response waited for those beats, and at most 8 cycles more. Full rate on
128-byte packets holds while the round trip is at most ``4 * OUTSTANDING - 8``
cycles. A read whose data waits behind a longer read's beats keeps its slot
meanwhile, so with longer packets among the 128-byte ones transmit keeps full
rate only while the round trip is at most ``4 * OUTSTANDING - 14`` cycles (50
with 16 trackers, 114 with 32).

9.2 Receive latency
-------------------

Without contention for the table and with the host ready, ``m_axi_awvalid`` for a
packet rises at most 6 cycles after its header beat is transferred on ``lrx``,
and the first ``m_axi_wvalid`` of the packet at most 2 cycles after that. An
idle cycle inside the previous packet, followed by back-to-back packets, keeps
both bounds. A transmit lookup in the same cycle can add one cycle to the first
bound. Behind unaligned packets that need one more host beat than link beats
(Section 9.1), the first bound is 8 cycles.

9.3 Bench figures
-----------------

The testbench prints the figures of the table below, each from its own run.

======================== ============ ============================================================
Figure                   Bound        Measure
======================== ============ ============================================================
``rx_rate_pct``          at least 99  Beats accepted on ``lrx`` per cycle over the workload window
``tx_rate_pct``          at least 99  Beats sent on ``ltx`` per cycle over the same window
``aw_latency_cycles``    at most 6    Worst header transfer to ``m_axi_awvalid``, latency run
``w_lag_cycles``         at most 2    Worst ``m_axi_awvalid`` to first ``m_axi_wvalid``, latency run
======================== ============ ============================================================
