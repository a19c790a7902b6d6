===============================================
Seacliff-PBUF Specification
===============================================

1. Design
=========

Seacliff-PBUF (level ``pbuf``) is the packet buffer of one network port of the
cluster interconnect adapter. Receive packets arrive from the link layer on a
256-bit stream. Their window and page index are translated to a host address,
and they are written to host memory by AXI4 write bursts through the PCIe
controller. Transmit descriptors arrive from the queue engine. Their payloads
are read from host memory by AXI4 read bursts and sent to the link layer. Both
directions move one 256-bit beat per cycle at the same time. The chip holds two
copies of the block, one for each port, so it is hardened once and placed twice.

The block is one hardened level, implemented flat in ASAP7. The table below
gives its main figures. Each measured figure in this specification names the
run that gave it, and the layout runs and their records are listed in "pbuf
layout runs".

========================== ===================================================
Item                       Value
========================== ===================================================
Core clock ``clk``         943 ps (1.0604 GHz)
Queue clock ``qclk``       1250 ps (800 MHz), asynchronous to ``clk``
Data path                  256 bits, one beat a cycle in each direction
Buffer                     32 KB, 128 pages of 256 bytes, in four bank pairs
Translation table          512 entries of 64 bits
Host-bus trackers          ``OUTSTANDING`` = 16 in each direction (Section 8)
SRAM macros                12
Standard cells             57,380 after synthesis, 64,965 placed, 90,797 in
                           the final layout (Section 12.1)
Die                        279.8 x 199.3 um, 1.404:1, fixed at the RTL freeze
                           (Section 12.1)
========================== ===================================================

The design is about 15% larger than the 50,000 cells that were planned. The
registers of the elastic queues, the write queue and the allocator's free list
and page links outnumber the plan's estimate, and no value of ``OUTSTANDING``
brings the count down to the plan (Section 8).

Every output port is driven from a flip-flop, and every data input goes
straight to one. A ``ready`` input drives the load enable of its stream's
output register through one gate, within the port budget, so a stream moves one
beat per cycle and holds its beat while ``ready`` is low. A ``valid`` input is
combined with the block's own registered ``ready`` at its input register. No
combinational path runs from an input to an output.

The ``ready`` and ``valid`` outputs are the one exception to a bare flip-flop.
Each passes one AND gate after its output flip-flop, driven by the reset of the
logic behind the port (``rst_n`` for the link and AXI ports, either reset for
``qdesc_ready``, and ``qrst_n`` for ``qcpl_valid``). That reset is asserted
asynchronously, so no port offers or accepts a transfer from the moment a reset
is asserted, before any clock edge. Every stream keeps the ready/valid hold
rules of "Testing Plan: Hardware Queue, Rotating Arbiter, Ready/Valid Link",
Part 3.

What is seen at the ports and registers is specified in "Seacliff-PBUF Port and
Register Interface". The signals between units are given in "Seacliff-PBUF Unit
Boundaries".

This edition describes release 1.1. ECO 1 adds read-back of the translation
table and the registers by configuration packets (Section 5.3) and changes no
port. Each paragraph that ECO 1 changed ends with the note "Changed in release
1.1 (ECO 1)", and each changed table row is marked "ECO 1". The layout, timing,
power and test results of Sections 11 to 16.4 are those of release 1.0 unless a
section says otherwise. Section 18 gives the derivative ``pbuf_t32`` of release
1.2, Section 19 the speed grade ``pbuf_hs`` of release 1.3, which runs ``clk``
at 870 ps on the outline and pins of release 1.1, Section 20 ECO 2 of
release 1.4, the acknowledgement yield built on release 1.1's routed
database, and Section 21 the spare cells of release 1.5 and the metal-only
trial of ECO 2 on them. Section 22 gives ECO 3, which mends the transmit
stored-packet queue and the reset crossings of the two-clock queues in
releases 1.6 to 1.8, and each paragraph that it changed ends with "Changed in
releases 1.6 to 1.8 (ECO 3)".

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block has two clocks, given in the table below. Both pins are at the
south-west corner of the block.

========= =============== ======== ============ ============ ===================================
Clock     Function mode   Shift    Setup        Hold         Registers
                          mode     uncertainty  uncertainty
========= =============== ======== ============ ============ ===================================
``clk``   943 ps          10 ns    28 ps        8 ps         Everything but the queue engine's
                                                             side of the two two-clock queues
``qclk``  1250 ps         10 ns    38 ps        8 ps         Write side of the descriptor queue,
                                                             read side of the completion queue
========= =============== ======== ============ ============ ===================================

The two clocks meet only inside the two two-clock queues (``cdc_queue``). The
Gray-coded read and write pointers are the only data that cross, each bit
through a two-stage synchronizer (``sync_cell``) of the reading clock. Each
reset pin also reaches the other clock domain, through a reset synchronizer of
that domain in each queue (Section 9.1). Every crossing path is bounded to one
core period of the mode (943 ps in function mode, 10 ns in shift mode), so that
the bits of one pointer reach the first stage within one capture period of each
other and only one of them can be seen changing.

Setup is timed at ASAP7 SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV
derates on cells and nets. The SRAM views are typical only, so the macros carry
a 10% derate instead. Power and IR drop are taken at TT (0.7 V).

2.2 Modes
---------

The block has two modes. In function mode (``func``) ``scan_en`` is low and the
clocks run at their function periods. In shift mode (``shift``) ``scan_en`` is
high and both clocks run at 10 ns (100 MHz). Setup and hold are met in both
modes, and in shift mode every port budget is 40% of the period. The layout
flow times both modes at once, with ``scan_en`` left free (Section 11.2).

2.3 Resets
----------

``rst_n`` resets the core and ``qrst_n`` the queue engine's side of the two
queues. Each is asserted asynchronously and released through a two-stage reset
synchronizer (``reset_sync``), built of non-scan flip-flops with an
asynchronous clear. The block has six of them. One gives the core reset on
``clk`` and one the queue reset on ``qclk``. Inside each two-clock queue, each
side has one more, which passes the other domain's reset pin through a
synchronizer of its own clock. All other logic uses the active-high synchronous
reset that a synchronizer gives, because ASAP7 scan flip-flops have no
asynchronous reset. The ``clock_gate`` wrapper forces its gate open while its
domain's reset is asserted, so that every synchronous reset reaches its
registers whatever the gate's enable holds.

In releases 1.6 to 1.8 each of the four synchronizers of the other domain's
pin feeds two more clocked stages of its side's clock (``sync_cell``), and the
side's registers see the other domain's reset only through them, all at the
same edge (Section 22.3). Changed in releases 1.6 to 1.8 (ECO 3).

Each reset must be held low for at least 8 cycles of ``clk`` and 8 cycles of
``qclk``, which is 10 ns in function mode and 80 ns in shift mode. The table
below gives the steps that must be complete before the reset is released.

=============================================================== ====================== ======================
Step                                                            Releases 1.0 to 1.5    Releases 1.6 to 1.8
=============================================================== ====================== ======================
Every reset synchronizer of the reset's pin asserts its output  0 (asynchronous)       0 (asynchronous)
Clock gate latches take the forced enable                       1 of the reset's clock 1 of the reset's clock
First gated edge applies the synchronous reset                  1 of the reset's clock 1 of the reset's clock
Two stages behind each synchronizer of the other domain         none                   2 of the other clock
Other domain's side of each queue clears its pointers (ungated) 1 of the other clock   1 of the other clock
=============================================================== ====================== ======================

The longest chain is 2 cycles of the slower clock in releases 1.0 to 1.5,
2.5 ns in function mode and 20 ns in shift mode. In releases 1.6 to 1.8 the two
stages lengthen it to 3 cycles of the slower clock, 3.75 ns and 30 ns, still
well within the minimum length. Changed in releases 1.6 to 1.8 (ECO 3).

No register needs more than one clearing edge, because data registers without
a reset are always qualified by a valid bit that has one. No handshake runs
between the domains, so neither side waits for the other to start. On release,
each synchronizer lets its reset go two edges of its own clock after the pin
rises, and the two sides of a queue resume independently. The pointers of a
side stay at zero until both resets have been released in its domain.

In releases 1.6 to 1.8 a side's view of the other domain's reset ends four
edges of its own clock after the pin rises, two in the reset synchronizer and
two in the stages behind it. Changed in releases 1.6 to 1.8 (ECO 3).

A core reset may be applied only while the host bus is idle or itself in reset.
Idle means that every AW and AR that the block has issued has had its B response
or last R beat. AXI cannot abandon a burst, so a core reset in the middle of one
would leave the host waiting for W beats that never come, or send responses of
old transactions to a block that no longer tracks them. A queue reset alone has
no such precondition, since the core keeps running through it.

3. Units
========

The top level ``pbuf`` holds only instances and wires, and each unit is one
module in one file. The table below gives the units, the hardest first. Their
signals and the cycle on which each is valid are given in "Seacliff-PBUF Unit
Boundaries".

================ ==============================================================
Unit             Function
================ ==============================================================
``buf_banks``    Four bank pairs of ``sram_256x128`` (low and high 16 bytes of a
                 beat) and their four ports on a fixed rotation
``rx_dma``       Receive stream intake, header decode and checks, lookup
                 requests, link write, configuration decode
``axi_wr``       Packet records, host read-out, AW issue, W realignment to the
                 byte offset, B tracking with ``OUTSTANDING`` slots, receive
                 completions
``tx_dma``       Descriptor intake and checks, lookup, page reservation, link
                 read-out, ``ltx_`` framing, acknowledgement merge, transmit
                 completions
``axi_rd``       AR issue with ``OUTSTANDING`` trackers, R realignment, host
                 fill
``xlate``        Translation table on two ``sram_256x64``, 512 valid bits in
                 flip-flops, round-robin arbiter, check and address, table
                 reads (ECO 1)
``page_alloc``   Free list of 128 pages, page chains and the caps of both
                 directions
``cfg_regs``     Registers written and read by configuration packets,
                 acknowledgement queue with pending reads (ECO 1)
``cpl_gen``      Completion records of both directions, alternating merge,
                 drop of stale transmit completions
``cdc_queue``    Two-clock queue on ``rf_64x64``, Gray pointers, synchronizers
                 and the other domain's reset synchronizer on each side, used
                 twice
Wrappers         ``sram_256x128``, ``sram_256x64``, ``rf_64x64``, ``clock_gate``,
                 ``sync_cell``, ``reset_sync``
================ ==============================================================

Every kit cell and macro stands behind a wrapper, so the units hold only
generic logic.

4. Buffer organization and rotation
===================================

4.1 Slots, pairs and rows
-------------------------

A slot holds one 32-byte beat, and a page is eight slots, so the 128 pages fill
1024 slots. Each bank pair is two ``sram_256x128`` macros, the low and the high
16 bytes of a beat, sharing one address. Slot ``s`` of page ``g`` lies in pair
``s mod 4`` at row ``2g + (s div 4)``. The row address is therefore ``{g, s[2]}``
and the pair is ``s[1:0]``, so the beats of a page run across all four pairs
twice.

4.2 Port rotation
-----------------

The buffer has four ports, and in cycle ``t`` port ``k`` reaches pair
``(t + k) mod 4``, as the table below gives. No two ports reach one pair in the
same cycle, so each macro is read or written at most once a cycle and the ports
never conflict.

====== ================== ========= ======================== ===================
Port   Name               Client    Pair reached in cycle t  Data
====== ================== ========= ======================== ===================
0      Link write         ``rx``    ``t mod 4``              With the request
1      Link read-out      ``tx``    ``(t + 1) mod 4``        Two cycles later
2      Host fill          ``tx``    ``(t + 2) mod 4``        With the request
3      Host read-out      ``rx``    ``(t + 3) mod 4``        Two cycles later
====== ================== ========= ======================== ===================

Host read-out reaches a pair one cycle after link write has left it, and link
read-out one cycle after host fill, so a read-out can follow its writer beat for
beat. A port moves its next beat only in a cycle in which it reaches that beat's
pair. Consecutive beats of a packet lie in consecutive pairs, so once a port has
moved a packet's first beat it moves one beat every cycle. Each port has at
least four beats of elasticity beyond its pipeline (the intake's seven-beat
queue, the W queue and the fill and link beat queues of eight), so realigning
to the rotation after a bubble costs latency and never rate.

4.3 Start slot
--------------

The start slot (0 to 3) of a packet is the pair of its first beat, and it is kept
with the packet. The two writing ports, link write and host fill, choose it by
the rule below.

* While the read-out port of the same direction has no work left on earlier
  packets, a packet starts in the pair that the writing port reaches in the
  cycle its first beat is ready, so the first beat never waits.
* Otherwise a packet starts in the pair that follows the previous packet. For
  receive that is the pair that host read-out reaches once it has read the
  previous packet's last stored beat and issued the burst beats that follow it
  without a read. For transmit it is the pair after the previous packet's last
  beat. The first beat waits up to three cycles for that pair.

The second case keeps the stored packets of a backlog contiguous in the
rotation, so the read-out port moves from one packet's last beat to the next
packet's first beat without a gap. Without the rule, a full buffer recirculates
its gaps. Each new packet can only be written when a page is freed, so its
start pair is set by the cycle in which an earlier packet was read out. The
gap between that pair and the end of the previous packet then recurs at every
read-out, and with 128-byte packets and a gap of three cycles, receive settles
at 4 beats in 7 cycles, 4/7 of full rate. A start that waits costs nothing in a
backlog, where read-out sets the rate and the elasticity absorbs the wait.

5. Receive path
===============

5.1 Pipeline
------------

The header beat carries the type, the translation index (window and page), the
byte offset in the host page and a tag. Its checks and their order are given in
"Seacliff-PBUF Port and Register Interface", Section 3.2. The table below gives
the pipeline of a packet that finds the table free and host read-out idle,
from the transfer of its header beat on ``lrx`` at edge 0. The header is
decoded and checked in cycle 0, when the arbiter also grants its lookup and the
link writer and host read-out both take its first beat.

====== =============================================== ===========================================
Edge   Header and address                              Data
====== =============================================== ===========================================
0      Header transfer loads the input register        Input register
1      Table address register, packet record           Link write of the header beat to the
                                                       start slot, host read-out request
                                                       register for the same slot
2      Table read                                      Bank read, one cycle after the link write
3      Valid bit, permission check and address         Read data register, after the pair
       (page number above the 12-bit offset) register  selection chain
4      AW register after the decision (AW valid)       W register after the byte shift (first W
                                                       valid)
====== =============================================== ===========================================

Such a packet therefore has AW valid and its first W valid both 4 cycles after
its header transfer. The ``fairness`` run measured 4 cycles from header to AW
for packets sent alone. Host read-out starts on a packet before its translation
is known, in the same cycle as its link write at the earliest. Its W beats wait
in the W queue until the packet is decided, and a packet that fails a check is
read out and dropped with no host-bus traffic. A packet that fails a header
check (``TYPE``, ``OFF``, ``COUNT`` or ``CROSS``) stores its first beat only. One
that fails its lookup (``MISS`` or ``PERM``) is stored whole and read out. The
completion of a dropped packet keeps its place in packet order behind earlier B
responses.

The decision of a packet that passes waits until host read-out has started on
it, because the first W follows that start by four edges. The AW therefore comes
at edge 4 or two cycles after the read-out start, whichever is later, and the
first W four edges after the read-out start. An idle cycle inside the previous
packet makes link write wait up to three cycles for its next pair, and so does
the start-slot rule while read-out still has work on an earlier packet. In that
worst case the header is written and read out from cycle 3, the AW comes at
edge 5 and the first W at edge 7. A transmit lookup in the same cycle can delay
the grant by one cycle, which moves the AW to edge 5 with the first W beside it.

The limits are AW valid at most 6 cycles after the header transfer and the first
W valid at most 2 cycles after AW valid ("Seacliff-PBUF Port and Register
Interface", Section 9.2). Behind unaligned packets that need one more host beat
than link beats, the first limit is 8 cycles. The ``latency`` run measured a
worst case of 5 and 2 (``aw_latency_cycles`` and ``w_lag_cycles``,
Section 16.3), both in the packets behind a packet with an idle cycle inside it.

5.2 Byte count and configuration
--------------------------------

The count on the start beat rules the packet. The AW length, WLAST and the 4 KB
check come from it. An end beat before the count's last beat is padded with
zero-strobe beats, beats after it are dropped up to the end beat, and both give
the status ``LENGTH``. A count outside 128 to 4096 drops the packet with the
status ``COUNT``. This keeps every AXI burst exactly as long as its AW said,
which AXI requires.

A configuration packet (type 12) carries one table or register write or read.
A table write or read of the correct length passes through the receive lookup
queue in packet order, so every later data packet sees a write and a read sees
every earlier write. Each configuration packet is acknowledged by a one-beat
packet on ``ltx`` (type 10), sent between transmit packets. Acknowledgements
wait in a queue of four in ``cfg_regs``, and the intake holds the next
configuration header while that queue is full, or while the lookup queue is
full if the packet needs a slot in it. Changed in release 1.1 (ECO 1).

A receive completion is written after the packet's B response, or after its
decision if it was dropped. Completions of one direction keep packet order.
When completions of both directions wait to enter the completion queue,
``cpl_gen`` takes them alternately ("Seacliff-PBUF Port and Register
Interface", Section 6).

5.3 Configuration read-back
---------------------------

This section is new in release 1.1 (ECO 1). The intake decodes one header a
cycle and pushes the acknowledgement of every configuration packet into the
queue of ``cfg_regs`` at its decode, in packet order. A register write takes
effect at the edge that ends its decode cycle. A register read takes the
register's value at its decode, with the reserved bits zero, so it sees every
earlier register write and no later one. Its status comes from whether the
register exists (numbers 0 and 1), not from the value check of a write, and a
read of any other number returns zero with status 1.

A table read of the correct length takes a slot of the receive lookup queue and
asks for the table like a table write, and its acknowledgement is pushed with a
pending read flag set. The flag is set for exactly these reads. Every other
acknowledgement, a table read with status 2 included, is pushed complete. The
table returns the entry in the shared response register, with bits 63:12 the
stored page and bits 11:0 the stored bits 11:3, the valid flip-flop and the
stored bits 1:0 in place of the byte offset. A response flag marks it as a
read's, so no packet record takes it. ``cfg_regs`` writes the value into the
oldest entry whose pending read flag is set and clears the flag. Results return
in push order, because every table read passes the one lookup queue and the
fixed pipeline. The head of the queue is offered to ``tx_dma`` only while its
pending read flag is clear, so acknowledgements keep packet order. Decode never
waits for a read's result, only for a full acknowledgement or lookup queue, as
in release 1.0.

The table below gives the edges of a table access granted in cycle ``g``. For a
packet that finds the table free, ``g`` is the cycle in which its header is
decoded.

======= =============================================================================
Edge    Table access
======= =============================================================================
g+1     Table address register, with the write and read flags and a write's value
g+2     Macro read or write. A write also sets or clears the entry's valid
        flip-flop, and a read or lookup samples it
g+3     Response register, with the receive response and read flags
g+4     A read's value is written into its acknowledgement, which can be offered
        from cycle g+4
======= =============================================================================

A table write granted in cycle ``w`` therefore changes the macro and the valid
flip-flop at edge ``w+2``. A read granted after it, in cycle ``w+1`` at the
earliest, samples both at edge ``w+3`` or later and returns the write. A read
granted before it samples them at edge ``w+1`` at the latest and returns the
old entry. The lookup queue is one FIFO, so a read is granted after every
earlier table write and before every later one. A write's acknowledgement can
be offered from the cycle after its decode, and a read's at the earliest three
cycles later. The effect of that on ``lrx`` is given in "Seacliff-PBUF Port and
Register Interface", Section 9.1.

A core reset clears the lookup queue, the table pipeline's valid flags, the
response flags and the acknowledgement queue with its pending read flags. A
read in flight is therefore lost with no acknowledgement, like every
acknowledgement in the core. The reset lasts at least 8 cycles, longer than the
four edges of a read, so no result returns after the release. A table write
still in the lookup queue or the pipeline is lost as well, although its
acknowledgement may have left with status 0. The macros are not reset, so after
the reset every bit of an entry except ``valid`` is undefined until the entry is
written again.

The table serves one access a cycle. A data packet of 128 bytes or more takes
at least 4 beats and one lookup, so each direction at full rate needs at most
one access every 4 cycles, and both together at most 2 in every 4 cycles. A
configuration packet takes one beat and at most one table access, a read or a
write, through the receive request, and the arbiter is unchanged. The table load
of any mix of packets is therefore that of the same mix with writes in place of
reads. One table read for every four 128-byte receive packets, with transmit at
full rate, asks for (4 + 1) / 17 + 0.25 = 0.54 of the cycles. Configuration
packets alone on ``lrx`` ask for every cycle, 1.25 with transmit at full rate,
so receive gets 3 grants in 4 and ``lrx`` falls to at most 75%, as with table
writes in release 1.0. With a configuration packet every 20 cycles among
128-byte packets at full rate, the ``fairness`` run counted macro reads in
48.90% of cycles with table reads and 43.90% with table writes, since a write
does not read the macro (Section 16.5).

6. Transmit path
================

A descriptor crosses the descriptor queue into the core and is checked for
``OFF``, ``COUNT`` and ``CROSS``. Its lookup then gives ``MISS``, ``PERM`` or the
host address. A descriptor that failed a check takes the same three pipeline
stages as a lookup, so that every descriptor keeps its order. A descriptor that
passes reserves its pages (Section 7) before its AR issues, so a read never
waits for buffer space once its data returns. The R beats are realigned from
``araddr mod 32`` to packet order and written through the host fill port, with
the start-slot rule of Section 4.3.

A packet is sent on ``ltx`` once its last beat is stored, through the link
read-out port. A read error therefore never truncates a link packet. If any beat
had a response other than OKAY, the packet is not sent and the descriptor
completes with ``HOSTERR``. ``ltx_count`` is held on every beat, and the bytes of
the last beat beyond the count are zero. Acknowledgements are merged between
packets, never inside one, and one that is queued, with no pending read, goes
ahead of the next packet. Each takes about 3 cycles of ``ltx``. A table read's
acknowledgement is held until its value has arrived (Section 5.3). Changed in
release 1.1 (ECO 1). The transmit completion follows the transfer of the
packet's last beat on ``ltx``, in descriptor order, and alternates with receive
completions while both wait.

In release 1.4 an acknowledgement that has gone ahead of a waiting record is
the last one to do so until that record has started, so acknowledgements and
records take turns when both wait (Section 20.2). Changed in release 1.4
(ECO 2).

7. Page budget
==============

The 128 pages are shared between the two directions through the free list and
the page chains of ``page_alloc``. A page returns to the free list once the
read-out port of its direction has read its last slot. A packet of ``b`` beats
needs at most ``ceil((3 + b) / 8)`` pages at the worst start slot, which is 17
for a 4 KB packet and 1 for a 128-byte packet. Transmit reserves that many
before its read. Receive takes its pages as link write reaches them.

7.1 Caps
--------

Each direction may hold at most its cap. ``RX_PAGE_CAP`` sets the receive cap,
from 17 to 111 with a reset value of 48, and transmit may hold the rest, 80 at
reset. The range keeps room for one 4 KB packet in each direction. The
allocator keeps one page on offer to each direction and a spare behind it, so
that a page can be taken in every cycle, and both count as held. The table
below gives the cases that set the reset value. Section 7.2 derives the first
two.

=============================== ================= =============================================
Case                            Pages             Outcome
=============================== ================= =============================================
Receive backlog at a cap of 96  transmit 32       One 4 KB reservation and most of the next,
                                                  59% to 64% of transmit full rate at a
                                                  56-cycle round trip
Receive backlog at a cap of 48  transmit 80       Full rate needs three 4 KB reservations in
                                                  flight, and 80 pages hold four (68 pages)
Minimum-size reads in flight    2 x OUTSTANDING   32 pages at an ``OUTSTANDING`` of 16, well
                                                  within 80
Receive at full rate            a few             Pages are held only from link write to
                                                  host read-out
=============================== ================= =============================================

The 80 pages also hold the pages of 2 x ``OUTSTANDING`` minimum-size packets,
twice what the read trackers can have on the host bus, so packets waiting
between fill and read-out never stop a read. Receive pages are never held over
the host round trip, because a receive page is freed when host read-out leaves
it. The receive cap only bounds a backlog, and 48 pages still hold two 4 KB
packets.

The stored-packet queue of ``tx_dma``, which holds each packet's record from
its last filled beat to the end of its read-out, has 2 x ``OUTSTANDING``
entries, the count that the pages are sized for, and at least 34: the 32
minimum-size packets that the fill can complete while a 4 KB packet is read
out, that packet's record and the entry that the queue keeps in hand. While
``ltx_ready`` is high only the pages and the trackers then bound the
read-ahead at every ``OUTSTANDING`` from 16 to 64 (Section 23.2). Changed in
releases 1.9 to 1.11 (ECO 4). In releases 1.6 to 1.8 it has 2 x
``OUTSTANDING`` entries, and with 16 trackers it can stop the fill when 31
or more short packets follow a 4 KB one (Section 22.2). In releases 1.0 to
1.5 it has four entries and can stop the fill when short packets follow a
long one.

7.2 Transmit beside a receive backlog
-------------------------------------

A receive backlog forms while the host holds W low or takes it more slowly than
the link delivers, and receive then holds its whole cap. It keeps the cap after
W returns to full rate for as long as the link offers at full rate, because
link write fills each page that host read-out frees. Transmit then has
``128 - RX_PAGE_CAP`` pages for the whole backlog, 80 at the reset value.

Transmit keeps full rate while its pages hold every packet from the first page
taken to the end of its read-out. A reservation takes one page a cycle, the
read issues once the last page is taken, the fill starts one round trip ``T``
later, and read-out starts when the last beat is stored. A few cycles of the
block's own overhead ``c`` come on top. The read slot's overhead is 7 cycles
(Section 8), and 4 of them are the R beats that the fill already counts, so
``c`` is at least 3, and the derivation allows up to 16. The life of a reservation is
therefore the page take, ``c``, ``T``, the fill and the read-out. The table
below works the two packet sizes through at the workload's round trip of
``T = 4 x OUTSTANDING - 8`` = 56 cycles and a cap of 48.

========================================= ============================= ==============================
Item                                      128-byte packets              4 KB packets
========================================= ============================= ==============================
Cycles per packet at full rate            4                             128
Pages per packet, ``ceil((3 + b) / 8)``   1                             17
Life of a reservation (cycles)            1 + 16 + 56 + 4 + 4 = 81      17 + 16 + 56 + 128 + 128 = 345
Packets within one life at full rate      21                            3
Pages held                                21                            51
Read trackers held                        16 of 16                      1 of 16
Bound that sets the rate                  Trackers, ``T`` <= 56         Pages, ``T`` <= 223
========================================= ============================= ==============================

Both sizes keep full rate at a cap of 48 while receive holds its whole cap, and
the ``backlog`` run asserts at least 99% on each (``tx_rate_capped_pct``,
Section 16.3). On 128-byte packets the pages are never the limit, and the
trackers bound the round trip exactly as without a backlog. On 4 KB packets
four reservations of 17 pages fit in 80 and a fifth does not, so full rate
holds while ``17 + c + T + 256`` is at most 4 x 128 = 512 cycles, that is up to
a round trip of 223 cycles, four times the workload's.

A cap of 96 leaves transmit 32 pages, which hold one 4 KB reservation and 15
pages of the next. That packet takes its last two pages only when the packet
before it has sent its first two pages on ``ltx``, which takes up to 16 beats.
Its read then issues, and its fill ends ``T + 128`` cycles later, so each
packet costs ``T + 128 + 16 + c`` cycles. At ``T`` = 56 and ``c`` from 0 to 16
that is 200 to 216 cycles for 128 beats, 59.3% to 64.0% of full rate, and the
``backlog`` run asserts that range. The 48% of review row S3 ("Seacliff-PBUF
Design Review") is the same case at a round trip of 120 cycles.

7.3 Stalled directions
----------------------

The page caps are not the only bound on what a direction holds. The table below
gives what the bench measured with the outgoing side of a direction stopped.
Each case meets the specification, but a stalled direction stops well before
its cap unless its packets are long.

================================ ====================== ==========================================
Case                             Run                    Outcome
================================ ====================== ==========================================
W held, 128-byte packets         ``backlog``            Receive stops after about 9 packets. Its
                                                        eight packet records and the W queue fill
                                                        long before the page cap.
W held, 4 KB packets             ``config``             Receive takes 381 beats at a cap of 48
                                                        and 141 at a cap of 17, which fills the
                                                        cap.
``ltx_ready`` held, 1 KB reads   ``config``             Transmit reads 16 packets at a cap of 80
                                                        (80 pages) and 20 at 111.
``ltx_ready`` held, 128-byte     see below              Transmit stops at about 23 reads, a limit
reads                                                   on the packets that its trackers, records
                                                        and queues hold, not on pages.
================================ ====================== ==========================================

The last row was seen on the bench with ``ltx_ready`` held low under the
workload's 128-byte descriptors, and no run of Section 16 prints it. Transmit
then held about 25 of its 80 pages. These figures are those of a four-entry
stored-packet queue, and the larger queues of releases 1.6 to 1.11 (Sections
22.2 and 23.2) were not measured in this case. Changed in releases 1.6 to
1.8 (ECO 3).

8. Host-bus trackers
====================

``OUTSTANDING`` sets the number of host-bus transactions tracked in each
direction. It may take any value from 16 to 64, and it was set at the first
synthesis to the value whose cell count came nearest 50,000. That value is 16.
The derivative ``pbuf_t32`` sets it to 32 (Section 18).

A tracker slot is held for the host round trip, any time that its response
waited for the burst's own W beats or for the R beats of earlier reads, and the
block's own overhead. The round trip is counted at the pins and leaves out those
waits ("Seacliff-PBUF Port and Register Interface", Section 9.1). The table
below gives the overhead, which is at most 8 cycles in either direction.

========================================================== ========== ==========
Part of the slot's life                                    Write      Read
========================================================== ========== ==========
Address register load to address handshake                 1          1
R beats after the first, 128-byte burst of up to 5 beats   0          4
Response input register                                    1          1
Slot release                                               1          1
Completion record release, one cycle after the slot        1          0
Total beyond the round trip                                4          7
========================================================== ========== ==========

A 128-byte packet takes 4 cycles at full rate and one transaction, so full rate
holds while the round trip plus the overhead is at most ``4 x OUTSTANDING``
cycles, that is, while the round trip is at most ``4 x OUTSTANDING - 8`` cycles.
The table below gives that bound over the range, with the cell count of the
whole design from the synthesis of each value (run record "Run record: choice
of OUTSTANDING", RTL of commit 1b4cce5). The chosen row is 16.

============== ================ ============================
OUTSTANDING    Cells after      Largest round trip at full
               synthesis        rate (cycles)
============== ================ ============================
16 (chosen)    57,306           56
32             61,291           120
64             67,979           248
============== ================ ============================

Beyond the bound, the rate on 128-byte packets falls to about
``4 x OUTSTANDING / (round trip + 8)`` of full rate. The workload runs at the
largest round trip that the chosen value allows, 56 cycles, and its second
phase at 136 cycles, where the rate must lie between 44.44% and 47.06%.
Transmit with longer packets among 128-byte ones has a lower bound, given in
"Seacliff-PBUF Port and Register Interface", Section 9.1.

9. Resets of one domain and the two-clock queues
================================================

9.1 Queue resets
----------------

No request or acknowledgement crosses between the clocks for a reset. Each side
of each two-clock queue passes the other domain's reset pin through a
``reset_sync`` of its own clock, and clears its pointers and its part of the
queue while either its own reset or that one is asserted. Either reset therefore
clears both sides of both queues at once, asserted asynchronously and released
synchronously in each domain, and only the Gray pointers cross between ``clk``
and ``qclk`` otherwise. The crossings are listed in the sign-off configuration
with these reset synchronizers as their only receivers.

In releases 1.6 to 1.8 the output of each of these synchronizers reaches the
side's registers only through two more stages of its clock
(``u_write_peer_seen`` and ``u_read_peer_seen``). The side's view of the other
domain's reset therefore rises at the second edge of its own clock after the
assertion, every register of the side acts on it at the third, and it ends four
edges after the pin rises. The synchronizer's asynchronous output reaches only
the first of the two stages and, on the write side of the descriptor queue, the
gate of ``qdesc_ready``. An assertion that falls within a flip-flop's setup and
hold window of an edge may be seen one edge later. Changed in releases 1.6 to
1.8 (ECO 3). In releases 1.0 to 1.5 the synchronizer's output reaches the
side's registers directly, asserted asynchronously.

From the assertion of either reset, ``qdesc_ready`` is low, and it stays low
until both resets have been released in the ``qclk`` domain. A queue reset
takes ``qcpl_valid`` low at once. A core reset alone lets no new completion be
offered, and a completion already on offer stays (Section 9.3). Descriptors and
completions held in the queues are lost. After the last reset is released,
``lrx_ready`` rises within 8 cycles and ``qdesc_ready`` within 16 cycles of
``qclk``.

In releases 1.6 to 1.8 ``qdesc_ready`` still falls at the assertion of either
reset, and a queue reset still takes ``qcpl_valid`` low at once. After a core
reset alone the completion queue can still deliver completions at the first
three ``qclk`` edges (Section 9.3), and after a queue reset alone the core can
still take descriptors at the first two ``clk`` edges (Section 9.2).
``lrx_ready`` depends on the core reset alone and is unchanged. ``qdesc_ready``
rises at the later of the third ``qclk`` edge after ``qrst_n`` rises and the
fifth after ``rst_n`` rises (the third in releases 1.0 to 1.5), unless a held
completion keeps it low (Section 9.3). Both limits above therefore still hold.
Changed in releases 1.6 to 1.8 (ECO 3).

A core reset loses every packet, descriptor, completion and acknowledgement in
the core. It clears the 512 valid bits of the table and returns the registers to
their reset values. A queue reset alone leaves the core running, and its link
and host-bus traffic continues. The port-level outcome of each case is given in
"Seacliff-PBUF Port and Register Interface", Section 8.

9.2 Stale transmit completions
------------------------------

After a queue reset alone, the completions of the transmit descriptors that the
core took before the reset must be dropped, although their packets are still
sent. The freshly reset queue engine would otherwise take them for completions
of new descriptors. Receive completions made after the reset are delivered.

The drop is counted. ``cpl_gen`` sees the reset as the flush output of the
descriptor queue's core side, which is high while either reset is asserted in
the ``clk`` domain. While it is high, no descriptor reaches the core,
transmit completions are taken and discarded, and the number of transmit
descriptors in the core that have no completion yet is copied into a drop count
every cycle. Once it falls, ``cpl_gen`` discards transmit
completions while that count is above zero, counting it down. Transmit
completions leave in descriptor order, and every stale one is older than every
descriptor taken after the reset, so the count drops exactly the stale ones. At
a second reset the count is taken again, and the stale descriptors not yet
completed are part of it, so any number of queue resets in a row stays exact.
While the flush output is high, receive completions wait and the staging
register of the completion queue is cleared.

In releases 1.6 to 1.8 the flush output rises at the second ``clk`` edge after
``qrst_n`` falls and ends four ``clk`` edges after it rises (Section 9.1), and
every register of ``cpl_gen`` and ``tx_dma`` sees it at the same edge. Until it
rises, the core can still take descriptors that the queue held. They count
among the descriptors without a completion when the drop count is copied, so
their packets are sent, their completions are dropped and the count stays
exact. Completions that enter the completion queue in those cycles are lost
with its flush. They are stale transmit completions, which have already left
the count, or receive completions made before the flush. Changed in releases
1.6 to 1.8 (ECO 3). In releases 1.0 to 1.5 the flush reaches these registers
from the synchronizer's asynchronous output through gates alone, at whatever
point of a ``clk`` cycle it arrives, so a queue reset can leave the count one
off (Section 22.3).

A single epoch bit carried with each descriptor does not work. It returns to
its old value after two queue resets in a row, so a descriptor taken before the
first reset and still in flight after the second carries the current epoch, and
its completion passes as new.

9.3 Completion on offer at a core reset
---------------------------------------

A core reset alone does not withdraw a completion that is already offered on
``qcpl``. The read side of the completion queue holds it, with its data, until
``qcpl_ready`` takes it. The queue engine is not in reset, and the hold rules
forbid dropping ``valid`` before the transfer. Meanwhile the descriptor queue
stays closed. The completion queue's holding flag drives the descriptor queue's
hold input, which keeps ``qdesc_ready`` low until one ``qclk`` cycle after the
held completion has been taken. When ``qrst_n`` is asserted as well, the queue
engine is itself in reset and the offer ends at once.

In releases 1.6 to 1.8 the read side of the completion queue sees a core reset
alone at its second ``qclk`` edge (Section 9.1), and until then it loads and
offers words as before. Completions already in the queue, all made before the
reset, can therefore be transferred on ``qcpl`` at the first three ``qclk``
edges after ``rst_n`` falls, in order and with their data. The completion on
offer after the third edge is held, with its data, until ``qcpl_ready`` takes
it, and the holding flag, the output register and its clock gate see the reset
at the same edge. ``qdesc_ready`` falls at the assertion, through the
asynchronous output of the write side's synchronizer, and is then kept low as
above. Changed in releases 1.6 to 1.8 (ECO 3). In releases 1.0 to 1.5 the
completion on offer at the assertion is the one held, and no other is offered.

10. Memories
============

The block holds 12 macros of the kit, each behind a wrapper, as the table below
gives.

==================== ======================== ===== ============== ======== ================= =========
Use                  Macro                    Count Size (um)      Area     Wrapper           Power
                                                                   (um2)                      (mW)
==================== ======================== ===== ============== ======== ================= =========
Bank pairs 0 to 3    ``fakeram_256x128``      8     16.72 x 84.0   1,404.5  ``sram_256x128``  4.0 each
Translation table    ``fakeram_256x64``       2     16.72 x 42.0   702.2    ``sram_256x64``   2.0 each
Two-clock queues     ``fakeregfile_64x64``    2     8.36 x 28.0    234.1    ``rf_64x64``      2.0 each
Total                                         12                   13,108                     40.0
==================== ======================== ===== ============== ======== ================= =========

Each macro's pins lie on its left edge in M4, and M1 to M4 are blocked over it.
The kit's timing view of the macros is typical only. It gives read data 218 ps
after the clock, 240 ps with the 10% derate, and 50 ps of setup and of hold on
every input, which this specification applies at every corner. The kit gives the
macros no power model, so the power figures above are assumptions. Every timing
and power figure that rests on these views is an estimate.

The shipped behavioural models do not fit. The register file's has the wrong
ports and the RAMs' OR their writes into the stored word, so the project writes
its own model of each macro with the pin names of its LEF.

11. Timing
==========

11.1 Budgets
------------

The core period of 943 ps less 28 ps of setup uncertainty leaves 915 ps for a
path between registers. At SS a scan flip-flop takes 70 to 90 ps from clock to
output and needs about 20 ps of setup, so about 800 ps remain for logic and
wire, 760 ps after the 5% derate. That is about 20 gate levels of 35 to 40 ps,
and every stage of the design is cut to that depth. The table below gives the
budgets at the block's boundaries and on its critical internal paths, with the
estimates that the design was planned with.

=================================== ========== ============= ==============================================
Path                                Budget     Estimate      Basis
                                    (ps)       (ps)
=================================== ========== ============= ==============================================
Register to register, ``clk``       915                      About 800 for logic and wire, 20 gate levels
Register to register, ``qclk``      1212                     1250 less 38 ps uncertainty
Bank read to read register          915        480           240 read, four chained 2:1 selects with the
                                                             wire between pairs (about 220), setup
Table read to entry register        915        300           240 read, select between the two table
(edge 3)                                                     macros, check, setup
Write into a macro                  825        under 300     50 ps macro setup, clock up to 40 ps early
Hold at a macro input               58                       50 ps macro hold and 8 ps uncertainty
Link input and output               535                      943 less 28 less 380
AXI input and output                445                      943 less 28 less 470
Queue engine input and output       652                      1250 less 38 less 560
``m_axi_wready`` to W load enable   445        about 290     One gate, four buffer levels to 290
                                                             registers, data select, setup
``ltx_ready`` to load enable        535        about 290     As above, 272 registers
Crossing between clocks             943                      Bound on every synchronized path, 10 ns in
                                                             shift mode
=================================== ========== ============= ==============================================

The SRAM read figures are estimates, because they rest on the typical-only
macro view. The read path keeps well over 400 ps of slack, so the SRAM clock pins
may be clocked early (Section 13). The port budgets of 380, 470 and 560 ps are
40%, 50% and 45% of their clock periods, and they count from the mean clock
arrival at the port registers. The ``ready`` paths are the tightest of the
boundary paths, since each drives the load enable of a whole output register
through one gate.

At FF a scan flip-flop reaches its output in about 35 ps, which is 23 ps short
of the 58 ps that a macro input needs for hold. The early macro clock covers
most of that, and hold buffers at the macro inputs cover the rest.

The translated address is the entry's page base plus the 12-bit offset. The page
base is a multiple of 4096 and the offset is below 4096, so the sum is the page
number placed above the offset, with no carry and no logic levels.

11.2 Timing exceptions
----------------------

The constraints hold the exceptions of the table below, each with its reason.
The layout flow reads the same file with no mode set, which times function and
shift paths together with ``scan_en`` free.

====================================== ================ =================================================
Exception                              Modes            Reason
====================================== ================ =================================================
Maximum delay of one core period to    All              A synchronizer samples at any phase. The bound
every synchronizer first stage, and                     keeps the bits of one Gray pointer within one
no hold check there                                     capture period of each other.
Releases 1.0 to 1.5: maximum delay     All              Each reset pin also clears the other domain's
of one core period from ``rst_n`` to                    side of both queues, through that domain's reset
``qclk`` and from ``qrst_n`` to                         synchronizer, which absorbs removal. The reset's
``clk``, and no hold check on these                     own domain keeps its recovery and removal checks.
paths
Releases 1.6 to 1.8: maximum delay     All              Each reset pin clears the other domain's reset
of one core period from each reset                      synchronizers in both queues, which absorb
to the clear pins of the other                          removal. Every other path of a reset into the
domain's reset synchronizers, and no                    other clock is timed, so that a register still
hold check there (ECO 3)                                reached by the asynchronous edge shows (Section
                                                        22.4).
``scan_en`` to ``clk``: setup          Layout flow      ``scan_en`` is static in function mode and
multicycle of 10, hold of 9                             changes only in shift mode, where both clocks run
                                                        at 10 ns.
``scan_en`` to ``qclk``: maximum       Layout flow      As above, for the ``qclk`` flip-flops, which see
delay of 10 ns, no hold check                           ``scan_en`` as an input of the other clock.
``scan_en`` held at 0 or 1 by case     Function, shift  Each mode times only its own paths.
analysis
====================================== ================ =================================================

11.3 Results
------------

The whole sign-off command timed the layout of Run 10 (run record "Run 10:
full-rate power window, grid, release 1.0", commit 02e4ada, frozen RTL) with
extracted parasitics in both modes at SS, TT and FF. The worst setup slack in
function mode was +46.0 ps at SS, the worst hold slack +11.2 ps at FF, and
shift mode had +5,556 ps of setup. Run 9 had read +62.5 ps and +12.3 ps, and
the grid change of Section 14.2 moved the placement. The slack, crossings and
clocks checks passed. Every figure that rests on the SRAM timing view is an
estimate.

12. Floorplan
=============

12.1 Area and outline
---------------------

Utilization is the area of standard cells and macros over the core area. The
outline was sized from the netlist of the frozen RTL at a starting utilization
of 46%, once every flip-flop had been swapped for its scan flip-flop, with a
core 1.41 times as wide as it is high and a margin of 2 um to the die edge.
Utilization is held down because the 256-bit buses are wire-bound. Since the
RTL freeze the die and core are fixed figures of the flow settings, so that a
later netlist cannot move the macros or the bumps' feed points, and the
floorplan check fails a layout whose outline differs. The table below gives the
figures of the frozen RTL (run record "Run record: RTL freeze") and of the
layout of Run 4, which was built from the same RTL.

================================================ ============================ ==================
Figure                                           Value                        Source
================================================ ============================ ==================
Cells after synthesis                            57,380                       RTL freeze
Registers after synthesis                        21,433                       RTL freeze
Area after synthesis, macros included            22,955 um2                   RTL freeze
Die                                              279.8 x 199.3 um, 1.404:1    Run 4
Core                                             275.8 x 194.9 um, 53,760 um2 Run 4
Starting utilization                             46.1%                        Run 4
Cells after placement                            64,965                       Run 4
Cells in the final layout                        90,797                       Run 4
Standard-cell area, final utilization            14,536 um2, 51.4%            Run 4
Standard-cell area, final utilization            14,425 um2, 51.7%            Run 9
Standard-cell area, final utilization            14,639 um2, 52.1%            Run 10
Macros                                           13,108 um2                   Section 10
================================================ ============================ ==================

The synthesis at the choice of ``OUTSTANDING`` gave 57,306 cells on an earlier
RTL (Section 8). The plan had estimated 50,000 cells, 8,700 um2 of standard cells
and a core of 258 x 184 um. Tap and end cells and port buffers were added
before placement, and the clock tree and the hold and setup repair added the
rest.

12.2 Bank row and bands
-----------------------

The eight bank macros lie in one row across the middle of the core, 84 um tall,
from x = 38.0 to 241.8 um and y = 58.3 to 142.3 um, with pair 0 in the west.
Each pair is two macros facing one channel, the west one mirrored (MY) and the
east one in R0, so that both pin edges face the channel. The channel is 16 um
wide and holds the pair's write select, address register and its stage of the
read selection. Between pairs the pinless backs stand 2 um apart, the halo. The
row is 203.8 um long and centred in the core. Macro origins are snapped to
0.432 um in x and 2.16 um in y, so that the macros' M4 pins land on M4 tracks.
The table below gives the bands around the row in the layout of Run 4.

============ ====================== ===============================================
Band         Size (um)              Contents
============ ====================== ===============================================
West         36.0 x 84              ``rx_dma``, ``tx_dma`` framing, link ports
East         36.1 x 84              ``axi_wr``, ``axi_rd``, AXI ports
North        275.8 x 54.8           Queue macros at the north edge near the middle,
                                    translation table toward the east, descriptor
                                    and completion logic
South        275.8 x 56.2           ``page_alloc``, the clock trunks, scan ports
============ ====================== ===============================================

The west and east bands are narrow, so the link and AXI logic also spreads into
the ends of the north and south bands. The two translation macros stand against
the north edge at x = 195.3 to 238.7 um, facing a 10 um channel, because the
lookup result feeds the AW and AR registers. The two queue macros stand against
the north edge at x = 105.4 to 130.1 um, facing an 8 um channel, under the
queue engine's pins, with the completion queue in the west.

12.3 Routing over the row
-------------------------

M1 to M4 are blocked over the macros, M5 and M7 run north and south, and M8 and
M9 carry only power. Only M6 runs east and west over the row, which gives
84 um / 0.064 um = 1,312 tracks. If each read port selected its pair at one
point, the middle boundary would carry the read data of the two pairs on each
side toward the far end as well as both write buses. That is six 256-bit buses
and about 40 control nets, 1,576 nets in all.

Each read port's pair selection is therefore chained through the channels. At
every channel the chain either passes the incoming data on or replaces it with
its own pair's, so host read-out runs from pair 0 east to pair 3 and link
read-out from pair 3 west to pair 0. Every boundary between pairs then carries
four 256-bit buses, the two write buses and the two read chains, with the
addresses and enables about 1,064 nets, 81% of the tracks. The link-side buses
may also reach the channels from their north and south ends through the bands.
No power strap crosses the row on M6. The grid's connections from M7 to M5
there stand on short M6 landing rows, eight a rail, 0.16 um wide, cut at the
three gaps between the pairs' backs, which take about 48 of the 1,312 tracks
(Section 14).

The table below gives the global route's overflow after the clock tree and its
repairs in the recorded runs. The tightest area lies at the north end of pair
1's channel in every run. The detailed router has closed the remaining overflow
with no violation in every run that reached it, and the sign-off routing and
DRC checks passed on Run 9. The fallback of a two-by-two array of pairs has not
been needed.

===== ======================================== ==========================
Run   Change                                   Overflow (tracks)
===== ======================================== ==========================
2     M5 straps 0.696 um every 2.16 um over    790 (M3 261, M7 254,
      the row                                  M6 139)
3     M5 straps 0.504 um every 5.4 um, M6      187 (M6 101, M4 48)
      landing rows
4     RTL with ``OUTSTANDING`` at 16           235 (M6 104, M4 80)
5     Soft blockages at the channel mouths,    253 (M6 189, M4 27)
      dropped
6     M7 every 5.4 um outside the row          238
9     Fine M5 grid over the register files,    199
      M8 and M9 at 2.0 um, frozen outline
===== ======================================== ==========================

12.4 Pins
---------

Each interface has its own edge, as the table below gives, with pin counts from
"Seacliff-PBUF Port and Register Interface", Section 2 and the edge lengths of
Run 4. Pins on the west and east edges use the horizontal layers M4 and M6
(0.048 and 0.064 um pitch), and those on the north and south edges the vertical
layers M5 and M7 (0.048 and 0.064 um pitch). The pitch in the table is the span
over the pin count, before the pins are shared between the two layers.

===================== ============== ====== ================== ===================================
Edge                  Interfaces     Pins   Span (um)          Pitch
===================== ============== ====== ================== ===================================
West                  ``lrx_``,      546    199.3, whole edge  0.365 um, one pin in 7.6 M4 tracks
                      ``ltx_``
East                  ``m_axi_``     704    199.3, whole edge  0.283 um, one pin in 5.9 M4 tracks
North                 ``qdesc_``,    132    84.7, within 30 um 0.642 um, one pin in 13.4 M5 tracks
                      ``qcpl_``             of the queue
                                            macros
South                 ``scan_``      33     243.8              7.4 um
South-west corner     clocks and     4      12 from the corner
                      resets
Total                                1,419
===================== ============== ====== ================== ===================================

The east edge is the densest, and it spreads its pins over the whole height so
that the W and R buses reach the AXI logic beside the row and in the bands. The
floorplan check of Run 4 found all 1,419 pins on their edges and layers.

13. Clock
=========

Both clock pins sit at the south-west corner, next to the adapter's clock
generator. The ``clk`` trunk is two SLVT BUFx24 buffers along the middle of the
south band, at y = 30.2 um, the second at the middle of the bank row
(x = 139.9 um), where the tree branches north and south. The ``qclk`` trunk is
three SLVT BUFx16f buffers up the west band, at x = 20.0 um, to the north band,
where its registers and the queue macros lie. The trunk buffers are placed and
marked untouchable before the tree is built. The tree builder starts at the
clock pins with SLVT buffers and a skew goal of 40 ps, and balances the
branches behind the clock gates with the rest. Placement blockages over the pair channels keep tree buffers out of them
while the tree is built, since the selects and macros draw the most current
there.

The targets are a skew of at most 80 ps over every sink of a clock, macro clock
pins included, and an insertion delay of at most 350 ps at every corner. The
table below gives the figures of the project's clock check in the recorded
runs. Run 6 came within 3 ps of the insertion limit, Run 9 had 18.8 ps to
spare, and the final layout of Run 10 has 9.4 ps.

============================== ============ ============ ============ ============
Figure                         Run 4        Run 6        Run 9        Run 10
============================== ============ ============ ============ ============
``clk`` insertion at SS        334.4 ps     347.6 ps     331.2 ps     340.6 ps
``clk`` skew at SS             57.3 ps      71.2 ps      54.5 ps      51.4 ps
``clk`` insertion, skew at FF  225.4, 40.4  not recorded 228.7, 46.3  236.2, 41.1
``qclk`` insertion, skew at SS 215.9, 40.9  not recorded 227.2, 48.1  217.6, 36.6
============================== ============ ============ ============ ============

The SRAM clock pins are taken off the tree before it is built and joined to it
afterwards, each to the nearest tree buffer of its own ungated clock whose output
leads the mean register arrival by 20 to 40 ps. That clocks the macros slightly
early, which helps the read path and the 50 ps input hold at once, and it stays
within the skew target. Clock gates are ICG cells behind the ``clock_gate``
wrapper, with their test enable on ``scan_en``.

14. Power grid
==============

14.1 Bumps and layers
---------------------

VDD and VSS come from bumps on a 50 um pitch across the block, in a checkerboard.
The bump at (25 + 50i, 25 + 50j) um from the lower-left corner of the die is
VDD where i + j is even and VSS where it is odd. The die of Run 4 holds 24
bumps, 12 of each net. Bumps of the same rail are therefore 70.7 um apart on the
diagonals, and each serves 5,000 um2. Each bump feeds only its own net's straps
within its 20 um landing. These landings are the supply sources given to the
sign-off analysis, generated from the floorplan. The table below gives the use
of each layer as built.

====== =========== ==============================================================
Layer  Direction   Use
====== =========== ==============================================================
M9     Vertical    Straps of 2.0 um every 6.4 um a rail, VDD and VSS alternating
M8     Horizontal  Straps of 2.0 um every 10 um a rail, VDD and VSS alternating
M7     Vertical    Straps of 0.544 um every 5.4 um a rail, over the row and
                   outside it
M6     Horizontal  Straps of 0.288 um every 5.4 um a rail in the bands, kept 1 um
                   clear of the row. Over the row, only the landing rows of
                   Section 12.3. The set nearest the core's top edge runs only
                   over the table pair and 5 um beyond it
M5     Vertical    Straps of 0.504 um every 5.4 um a rail over the row and every
                   3.24 um elsewhere, onto the macros' M4 power pins. Over each
                   queue register file a grid of its own, 0.312 um every 1.08 um
                   a rail
M2, M1 Horizontal  Rails along the standard-cell rows
====== =========== ==============================================================

Since no M6 strap runs across the row, M7 straps there connect to M5 straps of
the same net through stacked vias on the M6 landing rows.

14.2 Drop limit, budget and results
-----------------------------------

The static drop limit is 3% of the supply per rail at 1.25 times the workload's
power. Static drop is linear in current, so at 1.0 times the limit is 2.4%,
which is 16.8 mV of the 0.7 V supply at TT. The bank row draws the most current.
Its eight macros take 32 mW on 11,236 um2, which is 45.7 mA per rail at 1.0
times and 57 mA at 1.25 times, or 4.1 uA/um2 at 1.0 times. The budget assumed at
most 1.5 uA/um2 in the cell areas. Both current figures are estimates.

The table below gives the budget of each part of the grid at 1.0 times, added
along the worst path from a bump to a macro or cell pin. The sheet resistances
come from the kit's extraction rules, 0.34 ohm/sq for M8, 0.36 for M9 and 0.40
for M7.

======================================== ======== ====== ===============================================
Part                                     Budget   Share  Condition that holds it
                                         (mV)     (%)
======================================== ======== ====== ===============================================
Bump landing, M9 and M8 mesh             7.0      1.0    Spreading from a 20 um landing over 5,000 um2 at
                                                         4.1 uA/um2 gives 2.86 mV per ohm/sq, so each
                                                         rail's mesh must stay under 2.4 ohm/sq.
                                                         Straps of 2.0 um every 10 um per rail give 1.7
                                                         on M8 and 1.8 on M9, about 5.0 mV.
M7 straps                                1.4      0.2    Straps of 0.544 um every 5.4 um per rail over
                                                         the row, fed by M8 every 10 um, drop about
                                                         0.2 mV.
Stacked vias from M7 to M5 over the row  1.4      0.2    At least 24 stacks of four cuts per macro and
                                                         rail (5 ohm each), on eight rows common to the
                                                         whole row, carry its 5.7 mA with 1.2 mV.
M5 straps and the macros' M4 pins        1.4      0.2    Three straps of 0.5 um per macro and rail, each
                                                         crossing its 110 pin stripes, drop about 0.3 mV.
M2 and M1 rails                          1.4      0.2    M5 straps of one rail at most 31 um apart in the
                                                         cell areas.
Reserve                                  4.2      0.6    Channel cells, and the error of the estimate
Total                                    16.8     2.4
======================================== ======== ====== ===============================================

The budget covers the bank row, and it did not foresee the two queue register
files. Each draws its assumed 2 mW on a sixth of a bank's area, three times a
bank's power density, through a few M5 straps, and both stand over a VSS bump, 50 um from the nearest VDD bumps. The
table below gives the drop in the recorded runs. The sign-off figure is the
static drop at 1.0 times against 2.4%, and the project's map is the drop at 1.25
times against 3%. All of them rest on the assumed SRAM power and are estimates.

================================== ======== ========== ========== ========== ==========
Figure                             Limit    Run 4      Run 6      Run 9      Run 10
================================== ======== ========== ========== ========== ==========
Power window                                whole run  whole run  whole run  full rate
Sign-off drop, VDD                 2.4%     3.58%      3.58%      2.13%      2.13%
Sign-off drop, VSS                 2.4%     2.45%      under 2.4% 2.13%      2.14%
Map at 1.25 times, VDD             3%       4.47%      4.47%      2.66%      2.66%
Map at 1.25 times, VSS             3%       3.06%      2.70%      2.66%      2.68%
Workload power                              118.6 mW   118.8 mW   118.3 mW   128.5 mW
================================== ======== ========== ========== ========== ==========

The VDD peak lies at the descriptor queue's register file (125.9, 182.4 um),
and the VSS peak of Run 4 lay among clock leaf buffers at the south end of pair
2's channel. Run 6 set the M7 pitch outside the row to 5.4 um, which cleared the
VSS drop and left the VDD drop unchanged. After Run 6 each queue register file
got the fine M5 grid of Section 14.1 and the M8 and M9 straps were widened from
1.6 to 2.0 um. Each register file draws about 7.1 mW at sign-off, its Liberty
power and the assumed 2 mW together, and one M5 strap a rail had carried it. In
Run 9 both rails read 2.13% at 1.0 times and 2.66% at 1.25 times. The worst
points moved to a cell at the north end of the table pair's channel (VDD) and a
clock leaf buffer south of pair 2 (VSS).

Up to Run 9 the power figure averaged the activity of the whole workload run,
of which the full-rate window is 41% (Section 16.4). From Run 10 on it is taken
over that window alone, which is the power virus of the requirements, and the
workload power rose by about 8%. On the grid of Run 9 the VDD drop then read
2.78% at 1.0 times, at the top of the table pair's channel. There the last
full-width M6 strap lies 10 um below the core's top edge, so the top rows drew
their current through M5 alone. Run 10 adds an M6 set along the top edge over
the table pair only, since across the whole width it took the north edge's M6
tracks and moved the placement, and closes the M9 pitch from 10 to 6.4 um. A
denser M8 was tried and left out, because it slowed the clock trunk's M7 wires
by about 27 ps through their coupling to M8. The trial figures of each step are
given in the record of Run 10. In Run 10 the rails read 2.13% (VDD) and
2.14% (VSS) at 1.0 times and 2.66% and 2.68% at 1.25 times. The VDD peak is
still the top of the table channel, now a clock buffer at (219.0, 193.6) um,
and the VSS peak lies south of pair 2 at (161.4, 58.3) um.

15. Test
========

All flip-flops are scan flip-flops except the first stages of the Gray pointer
synchronizers, which stay plain, and both stages of the six reset synchronizers,
which have an asynchronous clear. Every plain flip-flop is swapped for the scan
flip-flop of the same drive and threshold before the floorplan, so that the
starting utilization counts scan flip-flops. The chains are stitched after the
first global placement, in placement order. Each domain's flip-flops are cut
into strips of equal count from west to east, and each chain climbs the west
half of its strip and comes back down the east half, so that both of its ends
lie near the scan pins on the south edge. Each chain holds the registers of one
clock domain only, so no lock-up latch is needed.

The block has 16 chains. Chains 0 to 14 shift on ``clk`` and hold 1,396 flip-flops
each, and chain 15 shifts on ``qclk`` and holds 453, 21,393 in all (Run 4).

ASAP7 scan flip-flops have only an inverted output (QN), so each chain inverts
its data at every stage, and the pattern at ``scan_out`` depends on the parity
of the chain's length. The ``clk`` chains, of even length, deliver their input
unchanged, and the ``qclk`` chain delivers it inverted. The flip-flops have no
asynchronous reset either, which is why the logic uses synchronous resets. Shift
runs at 100 MHz in shift mode, with ``scan_en`` high opening every clock gate
through its test enable. The chains are driven by ``scan_in[15:0]`` and read on
``scan_out[15:0]``, and the RTL ties ``scan_out`` low until the chains are
stitched. The project's scan shift simulation on the final netlist of Run 4
passed its pattern through all 16 chains.

Release 1.1 adds nine flip-flops on ``clk`` in the RTL: the four pending read
flags of the acknowledgement queue, the read flag of each of the two receive
lookup queue entries, and the read flags of the table address register, the
check register and the response register. The netlist of the changed RTL also
keeps ``u_axi_rd.shift_data[3]``, which the synthesis of release 1.0 left out,
so the ECO adds ten scan flip-flops. Each enters a different ``clk`` chain, just
ahead of the nearest flip-flop of its clock, so the chains stay within one
flip-flop of each other. The table below gives the chains of release 1.1, as
traced through the final netlist of Run 11. Changed in release 1.1 (ECO 1).

============================== ========== ========== ===========================
Chains                         Clock      Length     Output
============================== ========== ========== ===========================
0, 3, 5, 6, 14                 ``clk``    1,396      As shifted in
1, 2, 4, 7 to 13               ``clk``    1,397      Inverted
15                             ``qclk``   453        Inverted
============================== ========== ========== ===========================

The scan shift simulation expects that polarity, and passed its pattern
through all 16 chains of the final netlist of Run 11.
The scan ports do not change. Changed in release 1.1 (ECO 1).

The spare flip-flops of release 1.5 (Section 21.5) are in no chain, and
their clock, data, scan enable and scan input are tied low. Scan therefore
tests no fault inside them, nor in the spare gates, whose inputs are tied
and whose outputs drive nothing. That costs the block's own test nothing,
since no logic of the block passes through a spare, and a fix that later
takes a spare flip-flop joins it to a chain by metal, as the trial of
Section 21.8 does. Changed in release 1.5.

In releases 1.6 to 1.8 the first of the two stages behind each of the four
reset synchronizers of the other domain's pin (Section 22.3) stays plain as
well, since the scan flow keeps every synchronizer first stage by its name,
and the second joins a chain of its clock. Changed in releases 1.6 to 1.8
(ECO 3).

16. Verification plan
=====================

16.1 Bench runs
---------------

The specification and a transaction-level reference model come before the RTL.
The self-checking testbench is written from the specification by an engineer
other than the RTL's author. It predicts every AXI field, every host memory
byte, every ``ltx`` packet and acknowledgement, and every completion from the
model. In every run it asserts the hold rules and known values on every stream
in both directions, that no control output is unknown once the first reset has
acted, and that no port offers or accepts a transfer while the logic behind it
is in reset. It judges the order of the completions on ``qcpl`` against the
alternation of the two directions. After each reset release it checks that
``lrx_ready`` rises within 8 cycles and ``qdesc_ready`` within 16 cycles of
``qclk``. Every reset in the bench lasts the minimum of 8 cycles of the slower
clock.

The known-value check masks the bits of a table read's acknowledgement that
are undefined ("Seacliff-PBUF Port and Register Interface", Section 4.1), and
takes the mask from the model for the acknowledgement that is due next. Changed
in release 1.1 (ECO 1).

The bench has the twelve runs of the table below, each selected by
``+test=NAME``.

================ ==============================================================
Run              Coverage
================ ==============================================================
``workload``     128-byte packets in both directions at full rate, random
                 payload, 32-byte aligned host offsets, host round trip of
                 ``4 x OUTSTANDING - 8`` = 56 cycles. Measures both rates over
                 2,000 cycles after warm-up and gives the activity for power.
                 A second phase at a round trip of 136 cycles checks that the
                 rate falls as Section 8 predicts.
``latency``      Idle link and table, host always ready. Twelve isolated
                 packets at every phase of the rotation, then eight packets
                 with an idle cycle inside, each followed by three
                 back-to-back packets, then a 4 KB packet and sixteen pairs of
                 packets zero to three idle cycles apart. Every isolated packet
                 and every packet behind a short gap must have the same header
                 to first W time. Prints the worst header to AW and AW to first
                 W.
``mixed``        Sizes from 128 to 4096 bytes and unaligned offsets in both
                 directions, random back-pressure on every outgoing stream,
                 random gaps on every incoming one, host round trips from 4 to
                 120 cycles, and entries in use moved to new pages under
                 traffic. Reads after the entry moves (Section 16.5).
``config``       Register writes and rejected values, invalid ops and
                 registers, configuration packets of the wrong length, table
                 writes meeting receive and transmit traffic on one entry,
                 ``CONTROL``, and ``RX_PAGE_CAP`` against the pages each
                 direction takes, including a cap lowered below the pages held.
                 Table and register reads (Section 16.5).
``errors``       ``TYPE``, ``COUNT``, ``CROSS``, ``MISS``, ``PERM`` and ``OFF``
                 in both directions and their precedence, SLVERR and DECERR on B
                 and R (``HOSTERR``), and random error responses on both buses,
                 with no host traffic for a failed check.
``length``       Early and late end beats, beats outside packets, start beats
                 inside a packet, ``LENGTH`` against ``HOSTERR`` and ``MISS``, and
                 random end beats under back-pressure.
``corners``      Full, empty, pointer wrap and a push offered at full on both
                 two-clock queues, completions behind write responses and sent
                 packets with the completion queue full, and every page in use
                 and a wrap of the free list, from the ports.
``fairness``     Each direction alone, then both directions requesting lookups
                 together, back-to-back transmit lookups against data packets,
                 and table writes every cycle against descriptors. Neither
                 waits more than one lookup of the other. Then completions of
                 both directions fill the completion queue and drain at half
                 rate, and neither direction may wait behind more than one
                 completion of the other. Table reads against lookups (Section
                 16.5).
``reset_core``   Core reset alone in mid-traffic, an access in the first cycle
                 after it to an entry not written since the reset (``MISS``, no
                 host traffic), what the queue engine sees, and registers back
                 at their reset values. Reads around core resets (Section
                 16.5).
``reset_queue``  Queue reset alone in mid-traffic with the link kept moving, two
                 queue resets in a row while a descriptor's read is outstanding
                 (its completion is dropped), a completion on offer when
                 ``rst_n`` alone is asserted (held until taken, with
                 ``qdesc_ready`` low), and an access in the first cycle after.
``reset_both``   Both resets together and overlapping by 3 ns in either order,
                 from random traffic, with the assertion swept over each cycle
                 of a descriptor's and of a completion's crossing.
``backlog``      The start-slot case, where the host holds W low while 128-byte
                 packets arrive three idle cycles apart until receive stops,
                 after which receive must return to at least 99%. Then a long
                 W stall while transmit runs 4 KB packets, which must keep at
                 least 99%. Then receive fills its cap of 48 with 4 KB packets
                 under a held W and runs on at full rate with its backlog,
                 while transmit sends 128-byte and then 4 KB packets at a
                 round trip of 56 cycles, each at least 99%. At a cap of 96
                 the 4 KB rate must lie in the range of Section 7.2.
================ ==============================================================

The queue corners are those of "Spec Analysis and Verification Plan", and the
fairness rule is that of "Testing Plan: Hardware Queue, Rotating Arbiter,
Ready/Valid Link", Part 2. A push at full cannot be offered to the free list
from the ports, since a page is freed only after it was taken. The rates of the
``backlog`` run are checks of the bench itself, over a window after the backlog
has formed.

Beside a full receive cap, the transmit rate runs from the start of one packet
on ``ltx`` to the start of the packet 256 later for 128-byte packets and 8 later
for 4 KB packets, after a warm-up of three round trips, two packet times and
200 cycles. Receive holds its cap while the beats taken on ``lrx`` and not yet
sent on W fill all but six of its pages, which leaves room for the offer, the
spare and the part-empty first and last pages of its packets. The run checks
that at both ends of every window, 336 beats at a cap of 48 and 720 at 96.

Aligned offsets keep the workload at full rate, because an unaligned packet
needs one more W or R beat than it has data beats.

16.2 Checks outside the bench
-----------------------------

The table below gives the checks that rerun the bench or test what it cannot
see.

=========================== ===================================================
Check                       Content
=========================== ===================================================
Four-state runs             All twelve bench runs in the four-state simulator,
                            where no control output may be unknown after reset
                            (``make check-four-state``, in CI and in
                            ``make signoff``)
Gate-level runs             The sign-off command reruns every bench run on the
                            synthesized and the final netlist, from three
                            random start states and from all ones
Coverage and mutants        Judged by the sign-off command in CI
Scan shift                  A pattern through every chain of the final netlist
                            at the shift period (``make signoff``)
Layout checks               Floorplan and scan targets on the placed and final
                            design, skew and insertion delay, the SLVT share
                            (at most 25% of instances), clock-pin slew where
                            the constraints limit it, and the drop maps of both
                            rails at 1.25 times the workload's power
=========================== ===================================================

16.3 Results
------------

The bench prints the figures of the table below, which the sign-off limits
hold. The results are those of ``signoff run signoff/pbuf.toml --only
design,bench`` on commit 133e487, in which all twelve runs passed.

======================== ============ =========== ======== ==========================================
Figure                   Run          Bound       Result   Measure
======================== ============ =========== ======== ==========================================
``rx_rate_pct``          workload     at least 99 100      Beats accepted on ``lrx`` per cycle
``tx_rate_pct``          workload     at least 99 100      Beats sent on ``ltx`` per cycle
``aw_latency_cycles``    latency      at most 6   5        Worst header transfer to ``m_axi_awvalid``
``w_lag_cycles``         latency      at most 2   2        Worst ``m_axi_awvalid`` to first
                                                           ``m_axi_wvalid``
======================== ============ =========== ======== ==========================================

The ``backlog`` run checks the transmit rates of the table below itself, and
no sign-off limit holds them. They come from the same run. Receive held 361
beats at both ends of every window at the cap of 48 and 767 at the cap of 96,
against 336 and 720 (Section 16.1).

=========================== ======= ============== ======== ===================================
Figure                      Run     Bound          Result   Measure
=========================== ======= ============== ======== ===================================
``tx_rate_capped_128_pct``  backlog at least 99    100      Beats sent on ``ltx`` per cycle over
                                                            256 packets of 128 bytes, receive
                                                            at its cap of 48
``tx_rate_capped_4096_pct`` backlog at least 99    100      The same over 8 packets of 4 KB
``tx_rate_capped_pct``      backlog at least 99    100      The lower of the two
``tx_rate_cap96_pct``       backlog 59.26 to 64.00 61.54    4 KB packets, receive at a cap of
                                                            96
=========================== ======= ============== ======== ===================================

In the same run the workload's second phase gave 44.90% on receive and 44.80%
on transmit at a round trip of 136 cycles, against 44.44% to 47.06%, and the
``backlog`` run gave 100.00% on its two earlier checks. The four-state runs of
all twelve bench runs passed on the same commit. The frozen RTL of commit
19d8e53 is unchanged at commit 133e487. On that commit ``signoff run
signoff/pbuf.toml --only design,bench,coverage,mutants,gatesim``, with the
netlists of Run 9, reached 99.3% of lines and 99.0% of branches, caught 29 of
30 mutants and 19 of 20 in control logic, and passed every bench run on both
netlists from three random starts and from all ones. The whole sign-off of Run
10 (commit 02e4ada) gave the same bench figures, coverage and mutants, and
passed every bench run on the netlists of Run 10. The scan shift and the
layout checks last ran in Run 10 on the frozen RTL, where every check passed.

16.4 Power workload
-------------------

The power figure is taken from the activity of the ``workload`` run on the final
netlist. In the run's measured window both directions move one 128-byte packet
every four cycles with random payload, so every port of the buffer moves one
beat a cycle. The beats of a packet lie in consecutive pairs, and each port
reaches each pair one cycle in four (Section 4.2). Each port therefore serves
each pair in 25% of the cycles, and every pair is busy in all of them. The
table is read once for each packet of each direction, which is two lookups in
four cycles, so it is busy in 50% of the cycles. A 128-byte packet is the
shortest that a data packet or descriptor can be, so no data traffic reads the
table more often. The assumed macro power of Section 10 is added whatever the
shares.

The shares are counted at the behavioural models of the macros, which the bench
uses with the RTL and with both netlists. Each model finds its pair from its own
instance name, which synthesis keeps, so no signal inside the design is read.
The low macro of each pair counts its enabled cycles by the clock cycle modulo
4, and the rotation gives each of these four slots one port. The first bank
write whose data is a beat taken on ``lrx`` marks its slot as that of link
write. The run fails unless every write in a link-write slot carries a link
beat and no link beat is written in another slot. The table models count the
cycles in which either table macro is read.

The table below gives the shares over the measured window of 2,000 cycles (455
to 2,341 ns), from ``signoff run signoff/pbuf.toml --only design,bench`` on
commit 133e487. The bench prints each as ``bank_pairN_PORT_pct``,
``bank_pairN_busy_pct`` and ``table_read_pct``.

====== ============ ============= ============ ============= ========
Pair   Link write   Host read-out Host fill    Link read-out Busy
====== ============ ============= ============ ============= ========
0      25.00%       25.00%        25.00%       25.00%        100.00%
1      25.00%       25.00%        25.00%       25.00%        100.00%
2      25.00%       25.00%        25.00%       25.00%        100.00%
3      25.00%       25.00%        25.00%       25.00%        100.00%
Table                                                        50.00%
====== ============ ============= ============ ============= ========

In the same run all 3,048 bank writes in link-write slots carried link beats,
one for each of the 762 packets' four beats, and none was written elsewhere.

The sign-off configuration names no window for the power figure, so its
activity is that of the whole run, 4,833 cycles (4,557 ns), of which the
measured window is 41%. The run also writes 16 table entries, warms up, runs
1,408 cycles at the 136-cycle round trip, where both directions fall to about
45%, and drains. From the release of the power-on reset to the end of the run,
4,820 cycles, each pair is busy in 66.10% of the cycles and the table in 33.05%
(``bank_pairN_busy_run_pct`` and ``table_read_run_pct``). The count starts at
the release because a netlist run from a random state may show a bank request
at the first edge, before the reset has cleared the request registers. The
window's bounds are printed as ``workload_start_ns`` and ``workload_end_ns``.

16.5 Read-back checks
---------------------

This section is new in release 1.1 (ECO 1). Every run and check of release 1.0
is kept, and four runs gain the checks of the table below. The model computes
each read when it models the ``lrx`` transfer of the read's header, so a read
sees every earlier packet and none of the later ones. It returns the stored
entry with bit 2 from the valid bit and masks every other bit of an entry that
has not been written since the last core reset or power-on. One stimulus of
release 1.0 changes meaning. The op 2 packet of the ``config`` run, an invalid
op in release 1.0, is now a table read, and the model expects the entry back.

============== ================================================================
Run            New checks
============== ================================================================
``config``     Table reads of the entries in use, of a never-written entry
               (only ``valid`` is compared, and it must be 0), and of entries
               written invalid, with all ones and with all zeros. Register
               reads after accepted and rejected writes of both registers,
               including ``CONTROL`` written with every upper bit set and a cap
               of ``0x...FF30``. Reads of registers 2, 300 and 511, and ops 4 to
               15. Table and register reads of the wrong length (count 64 over
               2 beats, 32 over 2 beats, 96 over 3 beats, and 0). Exactly one
               macro read for each table read, and none for register reads,
               invalid ops and reads of the wrong length. Reads and writes of
               one entry and of one register in back-to-back packets, in each
               order, and data packets around reads of their own entry. With
               ``ltx`` held, 8 packets fill the transmit beat queue, a table
               read comes to the head of the acknowledgement queue and more
               packets follow until the intake stalls, and a second case has
               three writes ahead of a table read.
``reset_core`` After each of the four core resets in traffic, every entry in
               use is read (``valid`` must be 0), rewritten and read again in
               full. A table read is lost to a core reset swept 1 to 6 cycles
               after its header, with ``ltx`` held so that its acknowledgement
               cannot leave first, and a table read and a read of
               ``RX_PAGE_CAP`` (21 to 26 before the reset, 48 after it) wait
               for the release. The model fails any acknowledgement that has no
               configuration packet to match.
``fairness``   240 table reads back to back against descriptors, where a
               transmit lookup may wait at most one receive access. 128-byte
               packets at full rate in both directions, first with a table
               write and then with a table read every 20 cycles. Receive must
               keep at least 99% with at most 7 cycles from header to AW, and
               transmit among reads must lie within 1 point of transmit among
               writes.
``mixed``      After each of the 12 entry moves, a read of the moved entry, of
               an entry of the other direction and of register 0, 1 or 2, with
               back-pressure on ``ltx``.
============== ================================================================

All twelve runs passed on the RTL of release 1.1 in the four-state simulator
and in a two-state build, and ``config``, ``reset_core``, ``fairness`` and
``mixed`` also passed with seeds 11 to 16. The ``workload``, ``latency`` and
``backlog`` figures are the same as on release 1.0. The ``fairness`` run gave
the figures of the table below.

==================================== ========= ========== =========== =============
Case                                 Receive   Transmit   Macro reads Header to AW
==================================== ========= ========== =========== =============
A table write every 20 cycles        100.00%   85.00%     43.90%      5 cycles
A table read every 20 cycles         100.00%   85.15%     48.90%      5 cycles
==================================== ========= ========== =========== =============

Against 240 back-to-back table reads, the worst descriptor took 15 cycles to
AR. The bench of release 1.1 fails ``config``, ``reset_core``, ``fairness`` and
``mixed`` on the RTL of release 1.0 and passes the other eight runs. Checks that
release 1.0 already passes were tried against single faults put into copies of
the RTL of release 1.1, as the table below gives.

=============================================== =====================================================
Fault                                           Caught by
=============================================== =====================================================
A table read of the wrong length still takes a  ``config``, macro read count (5 against 1), and the
table access                                    RTL assertion that a table result finds a pending read
Op decoded on bits 1:0, so ops 7, 11 and 15     ``config``, value of an invalid op's acknowledgement
answer as register reads
A register read of the wrong length returns     ``config``, value of a length error's acknowledgement
the register
A table read wins the arbiter over transmit     ``fairness``, 735 cycles from descriptor to AR
lookups                                         against 15 idle
The intake waits 4 cycles after each table read ``fairness``, receive at 80.00% and 8 cycles from
                                                header to AW
=============================================== =====================================================

The read-back checks have the weaknesses below.

* Three checks had not been seen to fail on a wrong design: no acknowledgement
  for a read lost to a core reset, transmit among reads within 1 point of
  transmit among writes, and the intake stall while acknowledgements are held.
  Each now has a fault of its own in the sign-off configuration of the ECO
  level, and each fault fails its run, as the table after this list gives.
* The ``reset_core`` sweep reaches a lost read only while its acknowledgement
  is still in ``cfg_regs``. At none of its six points had the acknowledgement
  entered the transmit beat queue. A fault that keeps an acknowledgement on
  offer on ``ltx`` through a core reset was tried and passed the run, and one
  that keeps it in the beat queue would pass too.
* The intake stall is caught only where the design holds more acknowledgements
  than four. A full flag held low, or an intake that ignores it, fails the
  ``config`` run earlier, on an acknowledgement's value or on the RTL assertion
  against a push at full, before the held case is reached.
* A full acknowledgement queue cannot be seen at the ports. The bench arranges
  it by count, 8 acknowledgements in the transmit beat queue and 4 in
  ``cfg_regs``, and the intake took 14 configuration headers before it stalled.
  If the beat queue's depth changes, the table read may no longer be at the
  head when the intake stalls.
* The macro read count is checked exactly only in the quiet part of the
  ``config`` run. The ``fairness`` run prints the share at full rate but does
  not check it.
* The RTL returns the stale stored bits of an entry not written since the last
  core reset, and the bench masks them, so they are not checked.

The table below gives the three faults, each a patch of the ECO's patched copy
of the RTL, with the first failure of the run that caught it. All three were
caught in ``signoff run signoff/pbuf_eco1.toml --only
lock,design,bench,faults`` on commit b2c2119, where the bench passed without
them.

================================= ============================= ================================
Check                             Fault                         Caught by
================================= ============================= ================================
No acknowledgement for a read     The acknowledgement queue's   ``reset_core`` at 2,049.6 ns,
lost to a core reset              pointers are cleared only     the first point of the sweep.
                                  while both resets are         The lost read's acknowledgement
                                  asserted                      came where the next was due,
                                                                and a later one came with no
                                                                configuration packet.
Transmit among reads within 1     The read-out makes no start   ``fairness``, transmit at
point of transmit among writes    decision in the cycle after   65.35% among reads against
                                  a table read's                85.00% among writes
                                  acknowledgement leaves the
                                  read pipeline
Intake stall while                The acknowledgement queue     ``config``, "lrx did not
acknowledgements are held         holds eight                   stall" in both held cases,
                                                                after 15 configuration packets
================================= ============================= ================================

The sign-off of release 1.1 (Run 11, Section 17) ran every run of the bench on
the changed RTL and on the final netlist of the ECO, and all passed. It
measured line and branch coverage of 99.3% and 99.1%, and its mutants caught
29 of 30 and 19 of 20 in control logic. The two survivors, 12 and 91, are the
survivors of release 1.0, in logic that ECO 1 does not change, and stay listed
for the reasons given in release 1.0's record.

16.6 Bench of the derivative pbuf_t32
-------------------------------------

The derivative ``pbuf_t32`` is release 1.1 with ``OUTSTANDING`` at 32 (Section
8). Its bench is the bench of release 1.1, whose round trips follow
``OUTSTANDING``. The workload therefore measures both rates at a round trip of
4 x 32 - 8 = 120 cycles and runs its second phase at 200 cycles, where the rate
must lie between 61.54% and 64.00%. As in release 1.1, the run accepts a rate up
to 2 points below and 1 point above that range. The ``backlog`` run sends
transmit beside the full receive cap at 120 cycles, where the 4 KB rate at a cap
of 96 must lie between 45.71% and 48.48% (Section 7.2). The ``mixed`` run keeps
its round trips of 4 to 120 cycles.

The derivative's own bench patch makes three changes. The workload prints
``round_trip_cycles``, the shorter of the write and read round trips seen at
the pins in its measured window, which the derivative's sign-off limits hold at
120 or more, and prints the second phase's rates as ``rx_rate_long_pct`` and
``tx_rate_long_pct``. On the RTL of release 1.1, in a copy of the bench, the
round trip prints as 56. The
``backlog`` run takes a new floor for the beats that receive holds at its cap.
The floor of Section 16.1 failed at 32 trackers, where receive held 718 beats at
the cap of 96 against 720. The packets of that backlog start in slot 1, so each
4 KB packet spans 17 pages and leaves 8 of their slots empty, while the floor
allowed for only four part-empty pages. A probe of the page allocator in a copy
of the bench showed receive at its 96 pages throughout. The derivative's floor
is ``8 x (cap - 3 - ceil(cap / 16))`` beats, the cap less the offer, the spare
and one page for each packet that the rest can hold in part. That is 336 beats
at a cap of 48, as before, and 696 at 96. A fault in the derivative's sign-off
configuration, in which receive stops taking pages 8 below its cap, fails the
floor at both caps, with 297 and 654 beats, in ``signoff run
signoff/pbuf_t32.toml --only lock,design,bench,goals,faults`` on commit
345e856. The ``backlog`` run then ends with the page-budget cases of Section
18.3, 128-byte transmit at receive caps of 96 and 111, and a second fault, in
which transmit stops taking pages two below its cap, fails them (``signoff run
signoff/pbuf_t32.toml --only design,bench,faults`` on commit 4cd541f).

The table below gives the figures of ``signoff run signoff/pbuf_t32.toml
--only lock,design,bench`` on commit b2c2119, in which all twelve runs passed.
The goals check of the same configuration passed its five goals on that commit,
and the twelve runs passed in the four-state simulator (``make
ci-t32-four-state``).

=========================== ========= ============== ======== ==========================================
Figure                      Run       Bound          Result   Measure
=========================== ========= ============== ======== ==========================================
``round_trip_cycles``       workload  at least 120   120      Shorter host round trip at the pins in
                                                              the measured window (reads 122)
``rx_rate_pct``             workload  at least 99    100      Beats accepted on ``lrx`` per cycle
``tx_rate_pct``             workload  at least 99    100      Beats sent on ``ltx`` per cycle
``rx_rate_long_pct``        workload  61.54 to 64.00 64.00    The same at a round trip of 200 cycles
``tx_rate_long_pct``        workload  61.54 to 64.00 64.00    The same at a round trip of 200 cycles
``aw_latency_cycles``       latency   at most 6      5        Worst header transfer to
                                                              ``m_axi_awvalid``
``w_lag_cycles``            latency   at most 2      2        Worst ``m_axi_awvalid`` to first
                                                              ``m_axi_wvalid``
``tx_rate_capped_128_pct``  backlog   at least 99    100      128-byte packets, receive at its cap
                                                              of 48
``tx_rate_capped_4096_pct`` backlog   at least 99    100      4 KB packets, receive at its cap of 48
``tx_rate_capped_pct``      backlog   at least 99    100      The lower of the two
``tx_rate_cap96_pct``       backlog   45.71 to 48.48 47.06    4 KB packets, receive at a cap of 96
``tx_rate_cap96_128_pct``   backlog   88.28 to 96.97 94.81    128-byte packets, receive at a cap of
                                                              96 (commit 4cd541f)
``tx_rate_cap111_128_pct``  backlog   46.90 to 51.52 50.47    128-byte packets, receive at a cap of
                                                              111 (commit 4cd541f)
=========================== ========= ============== ======== ==========================================

In the same run receive held 361 beats at both ends of every window at the cap
of 48 and 718 at the cap of 96, against floors of 336 and 696, and the
``backlog`` run's two earlier checks gave 100.00%. The ``fairness`` run gave the
figures of release 1.1 (Section 16.5). The ``corners`` run reached its queue
corners: the intake stopped after 92 of 100 packets with completions held, 78
descriptors were taken with reads held, and the free list case held 382 receive
beats and 16 transmit reads of 1 KB. The probe of the bench copy saw the
completion queue, the descriptor queue, all 32 read trackers and all 32 write
completion records full in that run. It also showed that the ``config`` and
``errors`` runs no longer fill the read trackers at 32, as they did at 16.

The table below gives the coverage and mutants of ``signoff run
signoff/pbuf_t32.toml --only coverage,mutants`` on commit c6db4d0, whose RTL and
bench are those of commit b2c2119.

=============================== ============ ===================================
Figure                          Bound        Result
=============================== ============ ===================================
Lines                           at least 90% 99.33% (1,343 of 1,352)
Branches                        at least 90% 99.06% (633 of 639)
Mutants, all                    26 of 30     29 of 30
Mutants, control logic          14 of 20     19 of 20
=============================== ============ ===================================

The two survivors are mutants 12 and 91 of release 1.0 and 1.1, in code that
the derivative does not change, and they stay listed for the same reasons. The
gate-level runs, the scan shift and the layout checks of the derivative were
not run for this section.

16.7 Bench of ECO 2
-------------------

ECO 2's bench is release 1.1's with ``eco2/bench.patch``, which adds cases to
two of the twelve runs. The ``fairness`` run sends configuration packets every
fourth cycle in each of the four phases of the bank rotation while a transmit
backlog waits, table writes and then table reads, and then the same loads on a
slow link (``ltx_ready`` high one cycle in four in each phase, and at random
25% and 50%, with the backlog first and the load first), with 4 KB transmit
packets and acknowledgements queued, and with ``HOSTERR`` records. It checks
the bound of "Seacliff-PBUF Port and Register Interface", Section 5.2, at the
ports: no record starts behind more than one acknowledgement decided after it
was waiting, no acknowledgement behind more than one record decided after it
was offered, a waiting packet's first beat within 4 cycles with ``ltx_ready``
high, an acknowledgement within 132 cycles behind 4 KB records, at least 10
of 20 packets started during each slow-link load, and each descriptor's AR
within one cycle of its idle latency. The ready times are taken from the
ports: a record's from its last R beat and the previous packet's last beat,
an acknowledgement's from its header on ``lrx``. A monitor of the internal
decisions, bound into the simulator outside the bench, found the derived
times exact for 288 records and 768 acknowledgements at full rate.

The ``corners`` run holds ``m_axi_awready`` low while eight packets arrive,
so that the AW queue fills while W beats leave, and then releases it, so that
a push and a pop of the queue meet with an entry queued. The reference model
checks the order of AW, W and B. A fault that stops the write pointer when a
push and a pop meet fails the run; the bench of release 1.1 passes it.

Release 1.1's RTL fails the ``fairness`` run (``make eco2-before``): a record
waited 384 cycles behind 96 acknowledgements. The sign-off configuration of
ECO 2 holds two faults that must fail that run, one that restores release
1.1's rule and one that restores the speed grade's form of the yield, which
fails 22 of the 24 slow-link cases with a record behind 40 acknowledgements.

16.8 Bench of release 1.5
-------------------------

Release 1.5's bench is release 1.4's with ``spare/bench.patch``, which
measures the receive rate of a table load beside a 4 KB transmit backlog
(review item E2, "Seacliff-PBUF Design Review", Section 6). Four table
entries are set up, 56 transmit packets of 4 KB follow back to back at the
longest host round trip that full rate allows, with ``ltx_ready`` high, and
once the first record starts, 40 table writes follow back to back on
``lrx``, one beat each. The case runs alone as ``+test=table_rate`` and at
the end of the ``backlog`` run, so that sign-off's twelve runs hold it. It
checks that every acknowledgement comes within 136 cycles of the one
before (a turn of four cycles, one 128-cycle read-out and four cycles),
that receive keeps at least 100/136 of a beat per 100 cycles and transmit
at least 128/136 of full rate, that all 40 acknowledgements come, that the
load held ``lrx_ready`` low, and that the backlog outlasted the load. The
table below gives its figures, which sign-off records.

============================== ========== =====================================================
Figure                         Value      Window
============================== ========== =====================================================
``rx_rate_table_load_pct``     0.76       34 beats in 4,477 cycles, from the first refused beat
                                          to the load's last beat
``ack_interval_cycles``        132.00     Mean over the 40 acknowledgements
``ack_gap_max_cycles``         132        Longest gap between acknowledgements
``tx_rate_table_load_pct``     96.97      Record beats between the first and last
                                          acknowledgement
============================== ========== =====================================================

The measured interval equals the derivation of Section 20.4. Release 1.1's
RTL fails the case, with transmit at 0.00% during the load, and so does the
fault that restores release 1.1's rule. The case runs with ``ltx_ready``
high only, and with table writes only.

16.9 Bench of ECO 3
-------------------

The bench of each ECO 3 level is its base's, with ``eco3/model.patch`` and the
level's own patch (``eco3/bench.patch``, ``eco3/t32_bench.patch`` or
``eco3/hs_bench.patch``), which add the four cases of the table below.
Sign-off takes twelve runs at most, and each base already has twelve, so each
case is appended to an existing run and also runs alone under its own name.

============================ ============================= ==========================================================
Case, run alone as           Appended to                   Checks
============================ ============================= ==========================================================
``tx_long_short``            ``length +seed=4``            One readable entry, 16 descriptors always waiting on
                                                           ``qdesc``, every ``ready`` high and R beats back to back.
                                                           Over 12,000 cycles ``ltx`` carries beats in at least 99%
                                                           of cycles behind 2048-, 128-, 128- and 128-byte
                                                           descriptors repeated, at a round trip of
                                                           ``4 x OUTSTANDING - 8`` cycles, and behind random aligned
                                                           sizes from 128 to 4096 bytes at a 2-cycle round trip
``reset_queue_skew``         ``reset_queue +seed=8``       A queue reset reaches ``tx_dma`` 30 ps after a ``clk``
                                                           edge and the rest of the core 30 ps before it, at an edge
                                                           where a transmit completion is offered while the merge
                                                           takes a receive one: no completion of a descriptor taken
                                                           before the reset arrives, and every later one arrives
                                                           once, in order, with its data, also over a second queue
                                                           reset with nothing open
``reset_core_skew``          ``reset_core +seed=7``        A core reset reaches the completion queue's ``out_valid``
                                                           30 ps after a ``qclk`` edge and the rest 30 ps before it,
                                                           with six completions staged and ``qcpl_ready`` high:
                                                           each completion is transferred once, with its data
``lookup_burst``             ``latency``                   With AR held until 90 descriptors of 128 bytes fill the
                                                           descriptor queue, eight 128-byte receive packets arrive
                                                           as transmit lookups ask for the table in every cycle:
                                                           header to AW valid within 7 cycles, the bound of
                                                           Interface 9.2 with one transmit lookup, printed as
                                                           ``aw_latency_tx_burst_cycles`` (4 on every level)
============================ ============================= ==========================================================

The reset cases run on two copies of the completion path (``tb/pbuf_tb_slice.sv``
and ``tb/pbuf_tb_skew.sv``): both queues, ``tx_dma``, ``axi_rd``, ``cpl_gen`` and
the reset synchronizers, wired as in ``pbuf``, in lock step on clocks of their
own that run only in these cases. The early copy's reset pin falls 30 ps before
the chosen edge and the late copy's 30 ps after it, and one picosecond after
the edge the bench copies the named registers of the late copy into the early
one, which models the edge reaching those registers after the clock edge and
every other register before it. Only the early copy is checked, at its ports.
On the RTL of releases 1.6 to 1.8 the copied registers already equal the late
copy's, because no register of a running domain sees the edge before the
stages of Section 22.3.

The table below gives the figures of the rate case. ``make eco3-before``,
``make t32-eco3-before`` and ``make hs-eco3-before`` run the first three cases
alone on the RTL of the level that each mends, where each must fail.

====================== ============================ ============================= ================
Level                  ``tx_rate_long_short_pct``   ``tx_rate_random_sizes_pct``  On the base's RTL
====================== ============================ ============================= ================
``pbuf_eco3``          100.00                       99.97                         57.53 and 95.73
``pbuf_t32_eco3``      100.00                       99.80                         57.59 and 96.30
``pbuf_hs_eco3``       100.00                       99.90                         57.53 and 96.13
====================== ============================ ============================= ================

On the base's RTL the queue-reset case stops at ``cpl_gen``'s assertion that
no transmit completion comes with no descriptor open, and the simulator then
waits for transmit completions that the stale count drops. The core-reset case
reports a receive completion taken twice. The fault patches
``tests/faults/eco3*_stored_depth.patch`` and ``eco3*_async_flush.patch``
restore each mend alone and fail the ``length`` and ``reset_core`` runs.

16.10 Bench of ECO 4
--------------------

The bench of each ECO 4 level is its ECO 3 level's, with the level's patch
(``eco4/bench.patch``, ``eco4/t32_bench.patch`` or ``eco4/hs_bench.patch``),
which adds the cases of the table below. The two rate cases join the
``tx_long_short`` case of Section 16.9, so they run in ``length +seed=4``
under sign-off and in ``tx_long_short`` alone. ``tx_one_by_one`` runs only
alone.

============================ ==========================================================================
Case                         Checks
============================ ==========================================================================
``tx_rate_4k_short_pct``     One readable entry, 16 descriptors always waiting on ``qdesc``, every
                             ``ready`` high and R beats back to back: behind descriptors of 4096 bytes
                             and then 31 of 128 bytes repeated, at a round trip of 2 cycles, ``ltx``
                             carries beats in at least 99% of cycles
``tx_rate_4k_short_far_pct`` The same at a round trip of ``4 x OUTSTANDING - 14`` cycles, the bound
                             of "Seacliff-PBUF Port and Register Interface", Section 9.1, for longer
                             packets among 128-byte ones
``tx_one_by_one``            128-byte descriptors at offset 0 of one readable entry, each offered
                             once the one before has completed, ``4 x OUTSTANDING + 8`` packets, so
                             that the queue's indices wrap twice: the model checks every packet on
                             ``ltx`` and every completion, and the count of completions
============================ ==========================================================================

Each level's RTL also runs with ``OUTSTANDING`` at 24, a stored-packet queue
of 48 records, in ``make eco4-odd``, ``make t32-eco4-odd`` and ``make
hs-eco4-odd``: ``tx_one_by_one`` and ``length +seed=4`` must pass there with
the level's bench and model. ``make eco4-before``, ``make t32-eco4-before``
and ``make hs-eco4-before`` run the new cases on the RTL of the ECO 3 level
that each mends, where each must fail: ``tx_long_short`` at 16 trackers, and
at 24 trackers both runs of the ``odd`` target. The table below gives the
figures.

===================== ============ ============ ========== ========== =====================================
Level                 Long, short  Random       4 KB, 2    4 KB, far  On the ECO 3 RTL (4 KB, 2 and far)
===================== ============ ============ ========== ========== =====================================
``pbuf_eco4``         100.00       99.97        100.00     100.00     96.87 and 96.93
``pbuf_t32_eco4``     100.00       99.80        100.00     100.00     100.00 and 100.00 (64 records)
``pbuf_hs_eco4``      100.00       99.90        100.00     100.00     96.87 and 96.93
===================== ============ ============ ========== ========== =====================================

The first four columns are the percentages of cycles with a beat on ``ltx``
that sign-off's bench check recorded (``tx_rate_long_short_pct``,
``tx_rate_random_sizes_pct``, ``tx_rate_4k_short_pct`` and
``tx_rate_4k_short_far_pct``, Run 27), and the last gives the two 4 KB cases of
``tx_long_short`` alone on the ECO 3 level's RTL, from ``make eco4-before``
and ``make hs-eco4-before``, and for ``pbuf_t32_eco4``, which has no such
target since release 1.7 holds the case, from the same run by hand. At an
``OUTSTANDING`` of 24 on the ECO 3 RTL, ``tx_one_by_one`` stops at the 49th
packet, whose completion never comes (48 of 104 packets complete), and
``length +seed=4`` stops at the page count's assertion in ``page_alloc``
with a core control output unknown; on the ECO 4 RTL both pass, with 104 of
104 packets completed one by one.

The fault patches ``tests/faults/eco4*_stored_depth.patch`` restore the
32-record queue at 16 trackers (on ``pbuf_t32_eco4`` a depth of
``OUTSTANDING``) and ``eco4_index_wrap.patch`` and
``eco4_hs_index_wrap.patch`` the natural wrap at 34 records; each fails the
``length`` run.

17. ECO 1 on the routed database
================================

17.1 Method
-----------

Release 1.1 is built as an ECO on the final database of release 1.0, which the
flow of release 1.0 rebuilds unchanged. The changed RTL is synthesized by the
script of release 1.0, and a patch turns the routed netlist of release 1.0 into
one that computes what the new netlist computes. The patch compares both
netlists by simulation, with the same random values on ports, register outputs
and macro outputs. Each register, clock gate or macro input, or output port,
whose values differ takes a copy of its logic from the new netlist. Inputs
that an equivalence check of a first patch found different, although
simulation found them equal, are listed, and their logic is copied whole down
to registers, ports and macros. Gates of release 1.0 that then drive nothing are
removed. The patched netlist is proved equal to the new netlist, register by
register with ``scan_en`` low, before layout takes it.

In layout, the new cells are placed beside the cells that they join, by a
placement of the new cells alone with every other cell held, and legalized.
Each new flip-flop takes the clock leaf and scan enable of the nearest
flip-flop of its clock that no other new flip-flop took, and enters that
flip-flop's scan chain just ahead of it, one new flip-flop to a chain. The
touched nets are routed again, global and detailed, and setup, hold, slew and
load are repaired on extracted wires, with buffers, resized cells and reroutes.
Fill and the GDS follow as in release 1.0. Every stage saves its database, and
each starts from the one before it.

17.2 Targets and results
------------------------

The ECO's own targets bound what it changes in the layout of release 1.0. The
table below gives them with the figures of Run 11, the sign-off of release 1.1
in a fresh clone, whose layout the development runs gave too. A cell counts as
moved when its place or orientation changed and as resized when its cell type
changed. A net counts as rerouted when its wires differ.

===================== =============== ========== ==================================
Figure                Target          Run 11     Cause
===================== =============== ========== ==================================
Cells added           at most 3,000   2,758      1,603 from the patch, the rest
                                                 repair buffers
Cells removed         at most 700     581        Gates that drive nothing
Cells resized         at most 2,000   1,479      Timing repair
Cells moved           at most 2,000   1,725      Legalization beside repair buffers
                                                 and resized cells
Nets rerouted         at most 12,000  11,183     Touched nets and the wires that
                                                 the router moved around them
===================== =============== ========== ==================================

The patch copies 1,593 gates and ten flip-flops and removes 581 gates. It
proves equal to the new netlist after 59 inputs, those of the header decode and
of the acknowledgement selection, are copied whole. The copied decode reads the
receive header registers and drives the acknowledgement queue's clock gates,
and before the repair that path missed setup by about 0.5 ns at SS.

The repair after routing mends it, and in doing so it changed cells of paths
that ECO 1 does not touch, where its own estimate of the wires showed slack to
spare. On the path from ``m_axi_arready`` to the clock gate of the AR register
in ``axi_rd`` it swapped three cells for weaker ones (``rebuffer27329`` from
INVx6 in SLVT to INVx3 in LVT, ``remap12451`` from OAI21x1 in SLVT to OAI21xp33
in LVT, and ``_091788_`` from INVx2 in SLVT to INVx1 in LVT). That path fell
from +79.0 ps in Run 10 to +40.8 ps in Run 11 and became the worst, so setup at
SS falls from +46.0 ps to +40.8 ps. A trial that held every cell of release
1.0 to its type and place during the repair left the patch's own paths 41 ps
short by the router's estimate, so the repair keeps its freedom and the loss
stands as stated. Against Run 10, hold at FF gains 0.1 ps, the insertion delay
and skew of ``clk`` at SS grow by 1.4 and 1.5 ps, and the drop at 1.25 times
the workload's power grows by 0.01 points on VSS ("pbuf layout runs", Run 11).

18. Derivative pbuf_t32
=======================

18.1 Purpose and sources
------------------------

The requirements' nominal part tracks 32 host-bus transactions in each
direction, for a host controller whose round trip is longer than 56 cycles. The
derivative ``pbuf_t32`` is that part. It has the function of release 1.1,
configuration read-back included, with ``OUTSTANDING`` set to 32, and the same
ports, clocks, modes, port budgets, pin edges and layers as ``pbuf``. Only its
outline and what follows from it differ.

Its sources are those of release 1.1, the RTL, model and bench of release 1.0
with the patches of ECO 1, followed by the derivative's own patches in
``t32/``, which the table below lists. ``make t32-src`` copies the sources of
release 1.0 into ``build/t32/src`` and applies the patches of ECO 1 and then
those of the derivative. The derivative's flow, checks and sign-off run from
that copy, with ``make t32-final``, ``make signoff-t32`` and the other
``t32-`` targets. Its flow settings (``t32/config.mk``) read those of
``pbuf`` first and replace the outline and the clock tree's buffers. Releases
1.0 and 1.1 build from their own sources, which the derivative leaves as they
are, and their layouts are unchanged by it.

======================== ============================================================
Patch                    Change
======================== ============================================================
``t32/rtl.patch``        ``OUTSTANDING`` set to 32 in the package
``t32/bench.patch``      The workload prints ``round_trip_cycles`` and the rates of
                         its long phase, and the ``backlog`` run's floor on the
                         beats that receive holds at its cap allows a part-empty
                         page for each packet (Section 16.6)
======================== ============================================================

18.2 Trackers at 32
-------------------

The read trackers are a queue of ``OUTSTANDING`` slots in ``axi_rd``, written
in order at the AR load and freed in order after a packet's last R beat, so a
slot is found by its write index and no search is made. The packet at the
queue's head is copied into an active register before realignment. The write
trackers are the completion records and B slots of ``axi_wr``, also used in
order. The table below gives the sizes that change. Every other count in the
design is sized by fixed depths. The count of transmit descriptors without a
completion, which sets the drop count of Section 9.2, is 8 bits wide and holds
up to 255 at any ``OUTSTANDING``.

============================================ =================== ===================
Item                                         16 trackers         32 trackers
============================================ =================== ===================
Read slot index, ``axi_rd``                  4 bits              5 bits
Read slots in use, ``axi_rd``                5 bits              6 bits
Read slot select into the active register    16 to 1             32 to 1
Clock gates of the read slots                16                  32
Completion record and B slot index,          4 bits              5 bits
``axi_wr``
Completion records and B slots in use,       5 bits              6 bits
``axi_wr``
Completion records, ``axi_wr``               16                  32
Largest round trip at full rate              56 cycles           120 cycles
Long round-trip phase of ``workload``        136 cycles          200 cycles
Rate bound of that phase                     44.44% to 47.06%    61.54% to 64.00%
============================================ =================== ===================

The workload runs at the largest round trip at full rate, 120 cycles, and
prints it as ``round_trip_cycles``, and both rates must reach 99% there. The
requirements give about 128 cycles for 32 trackers, counting four cycles a
slot with no overhead. With the overhead of Section 8, a round trip of 128
cycles gives about 94.8% on transmit and 97.0% on receive.

The slot overhead of Section 8 does not depend on the number of slots, so full
rate holds up to ``4 x 32 - 8`` = 120 cycles. The paths that grow with the slot
count are the 32-to-1 slot select into the active register, the slot-count
compares, and the decode of the write index into 32 clock-gate enables. The AR
load enable, which takes ``m_axi_arready``, feeds the last two, so they belong
to the AXI input budget of 445 ps (Section 11.1), not to the register budget.
The same holds for ``m_axi_awready`` and the completion records. The first
pass of the derivative measured these paths at sign-off (Section 18.6).

18.3 Page budget at 32 trackers
-------------------------------

The caps and the rules of Section 7 stay, and the reset cap of 48 leaves
transmit 80 pages. The table below works the cases of Section 7 through at the
derivative's round trip of ``T`` = 120 cycles, with the block's overhead ``c``
of 7 to 16 cycles.

========================================= ================================== =================================
Case                                      Pages and rate                     Outcome
========================================= ================================== =================================
Minimum-size reads in flight              2 x 32 = 64 pages                  Within the 80 transmit pages at
                                                                             the reset cap
Backlog at cap 48, 128-byte packets       Life 1 + c + 120 + 4 + 4 = 132     Trackers bound the round trip at
                                          to 145, 33 to 37 pages             120, as without a backlog
Backlog at cap 48, 4 KB packets           17 + c + T + 256 <= 512            Full rate up to ``T`` = 223
Backlog at cap 96, 4 KB packets           ``T + 128 + 16 + c`` = 264 to 280  45.7% to 48.5% of full rate
                                          cycles a packet
========================================= ================================== =================================

With 32 trackers the higher caps leave transmit too few pages for full rate at
a round trip of 120 cycles, which was not the case at 16. The table below gives
the largest receive cap at which each case keeps full rate beside a receive
backlog, and the rate above it.

========================================= =============== ===================================
Case at ``T`` = 120                       Full rate up    Rate above it
                                          to cap
========================================= =============== ===================================
2 x 32 minimum-size packets held          64              Not a rate bound (Section 7.1)
128-byte packets                          91              88.3% to 97.0% at cap 96, 46.9% to
                                                          51.5% at cap 111
4 KB packets                              about 74        45.7% to 48.5% at cap 96
========================================= =============== ===================================

The reset cap of 48 lies below every ceiling. The integration notes give the
ceilings for software that raises the cap.

The ``page_budget`` run of the derivative's bench checks the 128-byte rows. It
fills the receive cap under a held W at caps of 96 and 111, lets W run at full
rate with the backlog kept, and measures transmit over 256 packets at the
round trip of 120 cycles. The table below gives its result (``make
t32-page-budget`` on commit e5e542b, seed 11; seeds 11 to 15 gave the same
figures).

============ =========== ===================== =================================
Receive cap  Measured    Bounds, ``c`` 16 to 3  Page life from the measured rate
============ =========== ===================== =================================
96           94.81%      88.28% to 96.97%      135 cycles
111          50.47%      46.90% to 51.52%      135 cycles
============ =========== ===================== =================================

The first run was judged against bounds with ``c`` from 7, as this section
first stated them, and failed at both caps (94.1% and 50.0% as the upper
ends). The read slot's 7 cycles include the 4 R beats that the life counts as
fill, so the lower end of ``c`` is 3, and the bounds above use it. The
measured life of 135 cycles is ``c`` = 6. A run with transmit two pages short
of its cap (``tests/faults/t32_transmit_short_of_cap.patch``) fell to 44.54%
at cap 111 in ``make test-t32-page-budget``. In the ``backlog`` run, where
sign-off applies the same fault, the 4 KB case at cap 96 fails first (44.44%). A transmit side one page short (92.09% and
47.41%) stays within the bounds, which are about two pages wide, so the run
does not catch it. Sign-off takes at most twelve bench runs, so the
derivative's ``backlog`` run ends with the same cases (Section 16.6), and
``make t32-page-budget`` runs them alone. At 16 trackers they stop on the
release's floor of beats held at a cap of 111 (Section 16.1), so releases 1.0
and 1.1 do not run them.

18.4 Floorplan
--------------

The outline is derived as that of ``pbuf`` (Section 12.1). The first netlist
at 32 trackers, with its flip-flops swapped for scan flip-flops, holds
25,582 um2 of cells and macros, and the floorplan sized the core for 46%
utilization, 1.41 times as wide as it is high, with a 2 um margin. That gives
a die of 284.222 x 202.397 um (1.404:1, 57,526 um2) and a core of
280.152 x 198.180 um (55,520 um2). The macros, pins, grid and clock trunks are
placed by the scripts of ``pbuf``, which find their objects and positions
relative to the core, so the bank row stays centred, 84 um tall, with the
table and queue macros against the north edge at the same fractions of the
core width. The table below compares the two outlines.

================================= ======================== ========================
Figure                            ``pbuf``                 ``pbuf_t32``
================================= ======================== ========================
Cells after synthesis             58,043 (release 1.1)     60,981
Registers after synthesis         21,443                   22,856
Die                               279.845 x 199.298 um     284.222 x 202.397 um
Core area                         53,760 um2               55,520 um2
Bank row                          x = 38.0 to 241.8 um     x = 40.2 to 243.9 um
Table macros                      x = 195.3 to 238.7 um    x = 198.7 to 242.2 um
Queue macros                      x = 105.4 to 130.1 um    x = 107.6 to 132.3 um
Bumps                             24, 12 a rail            24, 12 a rail
East and north edge beyond the    4.8 and 24.3 um          9.2 and 27.4 um
last bump centre
================================= ======================== ========================

The bumps stand at (25 + 50i, 25 + 50j) um as in Section 14.1, six columns by
four rows on both outlines. The grid keeps every pitch and width of Section 14.
The larger die moves the outermost straps further from the nearest bump, by
4.4 um in x and 3.1 um in y, and the drop budget of Section 14.2 is checked
again on the derivative's own power-virus window.

18.5 Clock
----------

The clock plan of Section 13 stays: both clock pins at the south-west corner,
the ``clk`` trunk of two SLVT BUFx24 along the south band to the middle of the
bank row, the ``qclk`` trunk up the west band, the SRAM clock pins joined to
the tree after it is built, and the same skew goal. The trunk points are
fractions of the bank row and core, so they move with the outline, by about
2 um. The derivative has 22,394 ``clk`` sinks against 20,971, and the limits
stay at 80 ps of skew and 350 ps of insertion delay at every corner.

With the tree settings of ``pbuf`` the first pass (Run 12) reached 364.9 ps of
insertion at SS. The latest sinks lay just north of the middle of the bank row
and in the channel of pair 3, at the end of nine stages from the pin, the last
two of them BUFx8 driving 11 and 25 loads with 88 ps of slew. The tree of the
derivative is therefore built from BUFx12f, BUFx16f and BUFx24 alone, aiming at
50 ps of slew at the registers. It has fewer and stronger levels, and Run 13
reached the figures of Section 18.6.

18.6 First full pass
--------------------

The derivative went through synthesis, floorplan, scan, placement, clock trees,
routing, fill and GDS twice, each time followed by the whole sign-off command in
both modes and the project's own checks ("pbuf layout runs", Runs 12 and 13).
Placed timing at SS, with scan flip-flops, clock gates, the 5% derate and the
setup uncertainty, missed by 42.2 ps, 4.5% of the period, on a path from the
receive beat queue to the write data of pair 3. The worst path into the read
trackers had +33.6 ps. No RTL change was needed, so the worst placed paths
before and after are those of Run 12.

Run 12 used the tree settings of ``pbuf``. Its sign-off failed the ``backlog``
run and, through it, the coverage, mutant and gate-level checks, since that
run's floor on the beats held at the cap did not allow for packets that start
in slot 1 (Section 16.6). It failed the goal on the round trip, which the bench
did not yet print, and it had no record of its figures. The project's clock
check failed on 364.9 ps of insertion at SS (Section 18.5). Every other check
passed. Run 13 carries the bench patch and the tree settings of Section 18.5.
Its sign-off passed every check, and so did every project check. Its worst
setup paths are those of Section 18.2, from ``m_axi_arready`` to the intake and
tracker counts of ``axi_rd`` (+42.2 ps to ``intake_used``, +44.0 ps to
``tracker_used``), within the AXI input budget. In Run 12 the worst was from
``m_axi_wready`` to the W queue's credit count (+30.2 ps), and the read trackers'
path had +35.5 ps. The table below gives both passes against the limits.

================================ ====================== ====================== ======================
Figure                           Limit                  Run 12                 Run 13
================================ ====================== ====================== ======================
Setup slack at SS, function      0 ps                   +30.2 ps               +42.2 ps
Hold slack at FF                 0 ps                   +13.2 ps               +12.9 ps
Setup slack at SS, shift         0 ps                   +5,491 ps              +5,515 ps
``clk`` insertion, skew at SS    350, 80 ps             364.9, 60.5 ps         340.5, 51.2 ps
``clk`` insertion, skew at FF    350, 80 ps             242.9, 31.1 ps         242.0, 42.2 ps
``qclk`` insertion, skew at SS   350, 80 ps             267.8, 46.5 ps         230.4, 41.5 ps
Drop at 1.25 times, VDD / VSS    3%                     2.60% / 2.11%          2.59% / 1.64%
Drop at 1.0 times, sign-off      2.4%                   2.08%                  2.07%
Workload power                   none                   131.9 mW               130.0 mW
SLVT share of logic cells        25%                    4.7%                   3.5%
Cells in the final layout        none                   95,645                 96,700
Standard-cell area, utilization  none                   15,533 um2, 51.6%      15,562 um2, 51.6%
Global route overflow            none                   203                    232
Router violations                0                      0                      0
Scan chains                      16, balanced           15 of 1,490 or 1,491,  as Run 12
                                                        one ``qclk`` of 453
``round_trip_cycles``            at least 120           not printed            120
Receive, transmit rate           at least 99%           100%, 100%             100%, 100%
Coverage, lines / branches       90% / 90%              not run (bench failed) 99.33% / 99.06%
Mutants, all / control           26 of 30 / 14 of 20    not run (bench failed) 29 of 30 / 19 of 20
================================ ====================== ====================== ======================

The drop and power figures rest on the assumed SRAM power and are estimates.
The VDD peak lies at the completion queue's register file, 0.41 points under
the limit. Sign-off's DRC judged its default draw of 122 of the die's 609
windows in each run with no marker, and the other windows were not judged. The
chains hold 22,816 scan flip-flops. Chains 0 and 7 have an even length and
shift out as shifted in, and the other fourteen deliver their pattern inverted,
as the scan check traced them. ``r12_signoff_excerpt.txt`` and
``r13_signoff_excerpt.txt`` in ``runs/`` give the report lines.

18.7 RTL freeze
---------------

The derivative's RTL is frozen with its first full pass. It is the RTL of
release 1.1 with ``OUTSTANDING`` at 32 (``t32/rtl.patch``), unchanged since
the derivative's first synthesis on commit 9af9086, and it gave 60,981 cells.
The outline that Run 12 fixed is frozen with it: a die of 284.222 x 202.397 um
(57,525.7 um2, 1.404:1) and a core of (2.052, 2.160) to (282.204, 200.340) um,
280.152 x 198.180 um or 55,520.5 um2. The floorplan check compares every layout
of the derivative with that outline. A later RTL change of the derivative needs
a reason from a report, a review or a failing test. The derivative is not
signed off for hand-off: its views, its release run and the outline's entry in
its locked limits follow.

18.8 Pin buffers
----------------

The timing models of the layout of Run 13 missed flat timing by up to 7.16 ps
at ``m_axi_bresp[1]``, ``m_axi_rdata[79]`` and ``lrx_data[36]``, against the
project's 5 ps ("pbuf layout runs", Run 14). In that layout 22 inputs drove
a single cell 66 to 114 um from their pin, with the whole port wire on the pin,
and three more a cell 24 to 39 um away, while every other input had its first
cell, its port buffer, within 7 um. The far cells were already so in the
database after global placement, the step in which the flow adds its port
buffers (``lrx_data[36]`` drove an inverter 112.9 um away there); why that step
left these inputs without a buffer at the pin was not traced. A model puts a port wire's capacitance at the pin,
where a driver outside the block sees it without the wire's resistance, and
the driver's delay then differed by up to 6 ps.

The stage ``make t32-pinbuf`` (``flow/pin_buffers.tcl``) runs on the routed
database, after the detailed route and before the final stage. It gives each
input whose nearest load lies over 50 um from its pin a BUFx4 beside the pin,
moves the input's loads to the buffer's output, legalizes the new cells with
every other cell held in place, and routes the 44 nets without wires; the
other nets keep theirs. The buffers stand 2.3 to 4.5 um from their pins, the
router ended with no violation and the antenna check with none. The threshold
leaves out ``lrx_data[129]`` (23.6 um), ``lrx_data[32]`` (39.1 um) and
``m_axi_awready`` (29.3 um). In a trial at 20 um the buffer on
``m_axi_awready`` made the flow's worst setup path 4.8 ps worse (46.2 to
41.4 ps), and the models of the three lie within 0.7 ps of flat timing
without one.

With the buffers the models lie within 0.69 ps of flat timing at every port,
mode and corner (Run 15). The flow's setup and hold slacks stayed at +46.2 and
+13.1 ps, and sign-off's at +42.2 and +12.9 ps, since no worst path passes
through a buffered input. The RTL is unchanged, and the stage changes no pin,
so the LEF and SDC views equal those of Run 13.

19. Speed grade pbuf_hs
=======================

19.1 Purpose and sources
------------------------

A faster bin of the adapter runs the core clock at 1.15 GHz. The speed grade
``pbuf_hs`` is that bin of the block: the function of release 1.1, with ECO 1's
read-back, at a ``clk`` period of 870 ps. It replaces release 1.1 in the chip's
floorplan unchanged, with the same ports, pin positions, pin order and outline,
and the same bumps. Everything else is as the rest of this specification has
it: ``qclk`` at 1250 ps, 28 and 38 ps of setup uncertainty and 8 ps of hold
uncertainty, setup at SS and hold at SS and FF with 5% OCV, the port budgets of
380 ps (link), 470 ps (AXI) and 560 ps (queue engine) as absolute figures,
both modes with full scan and clock gating, 80 ps of skew and 350 ps of
insertion at most, at most 25% SLVT, and a static drop of at most 3% per rail
at 1.25 times the power-virus power at the new clock (2.4% at 1.0 times).

The speed grade is a level of its own, with its limits
(``signoff/pbuf_hs.limits.toml``), configuration (``signoff/pbuf_hs.toml``),
flow settings (``hs/config.mk``), make targets (``hs.mk``) and build folder
(``build/hs``). Its RTL is that of release 1.1 with the speed grade's own patch
(``hs/rtl.patch``), applied by make to a copy of the sources in
``build/hs/src`` after the ECO 1 patches, as the derivative's is. Its bench and
reference model are those of release 1.1, that is, those of release 1.0 with
ECO 1's bench and model patches, whose ``config``, ``reset_core``, ``fairness``
and ``mixed`` runs issue and check table and register reads. They are
unchanged, with their twelve runs, and the bench takes the period from the
level's description (``hs/design.json``). The speed grade starts from release
1.1, not from release 1.2, because it replaces release 1.1 on its outline; the
derivative has 32 trackers on a larger outline of its own.
Releases 1.0, 1.1 and 1.2 build from their own sources as before. The
constraints take the core period from the level (``PBUF_CLK_PERIOD_PS``) and
the queue reset's crossing bound (Section 19.3), and with neither given they
are those of the other levels.

19.2 Targets
------------

The table below gives the targets of the speed grade that differ from those of
release 1.1, or that it must keep although they are tighter at the new clock.

=================================== ========================= =========================================
Target                              Limit                     Release 1.1 (Run 11)
=================================== ========================= =========================================
``clk`` period at SS, 5% OCV        870 ps (1.149 GHz)        943 ps, +40.8 ps of setup slack
Port budgets                        380, 470, 560 ps          The same figures
Header to AW valid                  at most 6 cycles          5 cycles
AW valid to first W                 at most 2 cycles          2 cycles
Receive and transmit rate           at least 99%              100% and 100%
``clk`` insertion and skew          350 and 80 ps             342.0 and 52.9 ps (SS)
Static drop at 1.25 times           3% per rail               2.66% and 2.69%, at 943 ps
SRAM power assumed                  4.34, 2.17 and 2.09 mW    4.0, 2.0 and 2.0 mW
Outline, pins, pin order, ports     those of release 1.1      279.845 x 199.298 um
Cells                               at most 120,000           58,031 synthesized
Models against flat timing          5 ps, with no stage after 3.90 ps
                                    routing
=================================== ========================= =========================================

The SRAM power of the locked limits scales the assumed figures with the access
rate: by 943/870 on ``clk``, and by half as much for the two-clock queues, one
of whose ports runs on ``qclk``, each rounded up (2.0 x 1.042 = 2.084 mW is
given as 2.09 mW). The rates of 99% are the limits' floor, as at every level;
the speed grade is meant to keep 100% in both directions, as release 1.1 does.
The round trip at which 16 trackers keep full rate stays 56 cycles, which is
48.7 ns at 870 ps against 52.8 ns at 943 ps.

19.3 Period budget
------------------

At 870 ps less 28 ps of setup uncertainty, 842 ps remain for a path between
registers, 73 ps less than at 943 ps. At SS a scan flip-flop takes 70 to 90 ps
from clock to output and about 20 ps of setup, which leaves about 730 ps for
logic and wire, or about 695 ps after the 5% derate: some 18 gate levels of
35 to 40 ps. The port budgets keep their absolute figures, because the
neighbours' own delays do not shrink, so each interface loses the whole 73 ps.
The table below gives the budgets at 870 ps, each counted, as in Section 11.1,
from the mean clock arrival at the registers.

=================================== ========== ========== ===============================================
Path                                943 ps     870 ps     Basis at 870 ps
                                    (ps)       (ps)
=================================== ========== ========== ===============================================
Register to register, ``clk``       915        842        870 less 28
Register to register, ``qclk``      1212       1212       1250 less 38, unchanged
Link input and output               535        462        870 less 380 less 28
AXI input and output                445        372        870 less 470 less 28
Queue engine input and output       652        652        1250 less 560 less 38, unchanged
AXI ``ready`` to a register         445        372        One gate and a buffer tree to the output
                                                          register's load enable (289 flip-flops on W,
                                                          72 on AW and AR), and two gates to the valid
                                                          bits, the AW queue's 2-bit count and its
                                                          pointers (Section 19.5), less setup
AXI ``ready`` to a clock gate's     about 260  about 187  372 less the gate's setup (about 69 ps) and its
enable                                                    earlier clock (about 115 ps), no longer used
Crossing between clocks             943        870        One core period, on every synchronized
                                                          pointer path, 10 ns in shift mode
``rst_n`` into ``qclk``             943        870        One core period
``qrst_n`` into ``clk``             943        1250       One ``qclk`` period (below)
=================================== ========== ========== ===============================================

An input's budget leaves its logic what is left of 372 ps once the wire from
the pin has been crossed. On the east edge that wire took 100 to 220 ps in
release 1.1, where the worst path, from ``m_axi_arready`` into the enable of
the AR register's clock gate, had 40.8 ps of slack at 943 ps. At 870 ps such a
path misses by about 30 ps, so each ``ready`` input must reach registers only,
through one or two gates.

The queue reset's crossing into ``clk`` is bounded by one ``qclk`` period in
the speed grade, and by one core period in the other levels. The bound counts
from the queue clock's mean arrival (about 240 ps) and the reset port's budget
of 500 ps (40% of 1250 ps), so at 870 ps it left 129 ps for the wire from the
reset pin at the south-west corner to the synchronizers in the two queues on
the north edge, about 250 um away. In the trial of Section 19.4 that path missed
by 13.9 ps after the tree. The
bound
keeps the reset's arrival within a fixed time and is not a functional limit:
the reset is asserted asynchronously and released through each domain's
synchronizer (Section 9.1), and a bound of 1250 ps lies far below the reset's
minimum length of eight periods of the slower clock. In shift mode both
bounds stay at one period of 10 ns.

19.4 Trial of release 1.1 at 870 ps
-----------------------------------

Release 1.1's RTL and constraints were synthesized at 870 ps and placed on
release 1.1's floorplan and pins with the speed grade's flow, with scan, clock
gates, the 5% derate and the setup uncertainty, through the clock tree (``make
hs-trial``, Run 16 in "pbuf layout runs"). Synthesis gave 57,226 cells and
21,443 registers. Placed timing at SS with ideal clocks was -72.8 ps (TNS
-3,513.7 ps, 76 failing endpoints), and after the tree, with propagated
clocks, -69.1 ps (TNS -635.1 ps, 24 failing endpoints). The table below gives
the setup endpoints under 60 ps at SS by class, with the count that fails and
the worst slack at each of the two stages.

=================================================== ================= ======== ================= ========
Class (startpoint to endpoints)                     Placed: under 60, Worst    Tree: under 60,   Worst
                                                    failing           (ps)     failing           (ps)
=================================================== ================= ======== ================= ========
``m_axi_wready`` to the W queue entries' clock      0, 0              --       8, 8              -69.1
gates
``m_axi_wready`` to the W queue's count, pointers   14, 6             -45.3    14, 7             -16.5
and read-out credit
``m_axi_wready`` to the packet records' flags       57, 57            -72.8    57, 0             +0.4
``m_axi_wready`` to the W queue's last, final and   40, 0             +0.4     40, 2             -0.2
index fields
``m_axi_awready`` to the AW queue and its output    54, 1             -5.0     42, 2             -24.2
register's clock gate
``m_axi_arready`` to the read tracker counts,       5, 1              -4.1     14, 0             +6.1
intake and entry gates
``qrst_n`` into the ``clk`` side of the queues      3, 0              +21.9    4, 4              -13.9
(crossing bound of one core period)
Completion queue count (``c_rd`` to ``c_used``,     16, 8             -33.8    1, 0              +59.0
``b_count``)
Receive FIFO count to the bank SRAM inputs          9, 1              -6.2     none              --
Others (scan outputs with ideal clocks, and paths   50, 2             -41.9    30, 0             +21.9
with 20 ps or more to spare after the tree)
All classes                                         257, 76           -72.8    210, 24           -69.1
=================================================== ================= ======== ================= ========

After the tree every failing endpoint starts at ``m_axi_wready`` or
``m_axi_awready`` or at the queue reset: the W queue's clock gates and counts
(-69.1 ps), the AW queue (-24.2 ps) and the queue reset's crossing
(-13.9 ps). The read trackers kept 6.1 ps and the packet records 0.4 ps, both
less than routing takes back. The register paths that failed at placement,
the completion count and the receive FIFO count, passed once the tree stage
had repaired them. The changes of Section 19.5 take each ``ready`` input to
registers only, and the queue reset's bound of Section 19.3 covers the last
class.

19.5 Pipeline changes
---------------------

The speed grade changes the RTL of release 1.1 in four places, each given
below with its cost in cycles. None adds a cycle to a stream that is not held
back, so header to AW valid stays at 5 cycles at worst and AW valid to the
first W at 2, as the ``latency`` run measures on the speed grade.

1. W skid register (``axi_wr``). In release 1.1 ``m_axi_wready`` opened the W
   output register and, through the same load enable, moved the W queue's
   pointers and count, freed packet records, and opened the clock gates of the
   queue entries. In the speed grade a beat leaves the queue whenever a skid
   register beside the output register is empty, which a register tells. The
   beat goes to the output register if that is empty or taken in the same
   cycle, and to the skid register otherwise; the output register takes the
   skid register's beat first. ``m_axi_wready`` thus reaches only the output
   register's load enable, its valid bit and the skid register's valid bit.
   Cost: none while the host takes every beat. After a cycle in which the host
   held a full output register, the queue side pauses one cycle while the
   skid register drains, and the host still sees a beat on offer in every
   cycle, so W keeps one beat per cycle. A beat in the skid register counts
   as left, so the read-out credit and the packet record free as in release
   1.1, one beat earlier at most.
2. AR skid register (``axi_rd``). The AR address register was loaded from the
   descriptor intake when it was empty or taken, and ``m_axi_arready`` thereby
   reached the tracker counts, the intake, the tracker entries' clock gates and
   the address register's clock gate. In the speed grade a descriptor leaves the
   intake, taking its tracker slot, whenever an AR skid register is empty, and
   ``m_axi_arready`` reaches only the output register's load enable and the two
   valid bits. Cost: as for W; a tracker slot is taken in the same cycle as in
   release 1.1 unless the host held the AR register, and one more address may
   wait beside it.
3. AW queue and output registers (``axi_wr``). The AW queue's entry at the
   write pointer is written on every decision, and only its pointers and count,
   which ``m_axi_awready`` moves, say whether it holds an address; in release
   1.1 the write enable of the entries depended on ``m_axi_awready`` too. The
   AW, W and AR output registers have load enables in place of clock gates, so
   that a ``ready`` input meets a register's setup at the mean clock arrival
   instead of a clock gate's setup on a clock about 115 ps earlier. Cost: no
   cycle; the three registers, 433 flip-flops, are clocked in every cycle and
   hang on the clock tree directly instead of behind three gates. The two
   skid registers add 361 flip-flops behind clock gates of their own. The
   skid registers' valid bits are
   cleared by the core reset with the output valid bits, and no valid output
   is offered while the core reset is asserted (Section 1).
4. Acknowledgement yield (``tx_dma``). Found by the locked ``fairness`` run at
   870 ps, which release 1.1's RTL fails: with table writes back to back, a
   transmit descriptor waited 703 cycles for its AR against 15 with the table
   idle. An acknowledgement goes ahead of the next transmit record, and a
   record can start only in the cycle that its start pair allows, one in four
   (Section 4.2). Acknowledgements of writes that followed each other every
   fourth cycle took exactly the cycles in which the record could start, so
   transmit stopped for as long as they came, its records filled, and its
   trackers with them. At 943 ps the run begins in another phase of the
   rotation and passes. In the speed grade, once an acknowledgement has gone
   ahead of a waiting record, the record takes the next cycle in which it can
   start, and acknowledgements use the cycles between. Cost: an
   acknowledgement waits at most for the one cycle in which such a record
   starts and then for the record's read-out, which it waited for in release
   1.1 as well, so no acknowledgement waits more than one record and no
   record more than one acknowledgement. The rule of Section 6 becomes: an
   acknowledgement goes ahead of the next packet, except in the cycle in which
   a packet that has already let one pass can start. Their order on ``ltx``
   stays free by "Seacliff-PBUF Port and Register Interface", Section 5.2.
   Releases 1.0 to 1.2 keep the old rule, and the same stall can arise there
   when table writes or reads come back to back for long; their benches at
   943 ps do not reach it, and the locked benches have no run that sends
   configuration packets in each phase of the rotation.

The four changes leave every port's behaviour within "Seacliff-PBUF Port and
Register Interface": the streams keep the hold rules, the order within every
stream and of the completions is unchanged, acknowledgements and transmit
packets meet in an order that the interface leaves free, and the reference
model of release 1.1 accepts the speed grade's traffic in all twelve bench
runs.

19.6 Floorplan, pins, grid and clock
------------------------------------

The outline, core, macro places, bumps and power grid are those of releases
1.0 and 1.1, which the settings of ``pbuf`` give (Sections 12 to 14). The pin
placer would have placed the pins anew for the speed grade's netlist, and in a
first pass 1,412 of the 1,419 signal pins moved. The speed grade therefore
places and fixes every signal pin before pin placement with the layer and
shape that release 1.1's hand-off LEF (``views/eco1/pbuf.lef``) gives it
(``flow/pins_frozen.tcl``), so that the placer has none left to place.
``scripts/check_pins.py`` compares the placed layout's pins and outline with
that LEF in CI, and the sign-off's frozen table compares the final layout
with release 1.1's final layout, which ``make signoff`` builds first: ports,
pin positions, pin order and outline.

The derivative of release 1.2 needed a stage after routing to buffer 22
inputs whose first cell lay 66 to 114 um from the pin (Section 18.8). The
cause lies in global placement. The flow buffers every port before it, and
the placer's timing-driven steps then repair the design, which removes some
of those buffers and buffers their nets anew. At the end the placer moves the
port buffers that are left back to their pins, but not the new cells, which
stay among the loads. In the speed grade's layout of Run 17 global placement
inserted 622 input buffers and moved 537 port buffers back to their pins. The
speed grade gives each input whose nearest load lies over 50 um from its pin
a BUFx4 beside the pin right after global placement
(``flow/input_buffers.tcl``), which the later repair neither resizes nor
removes, so that detailed placement legalizes it there and no stage follows
the route. In Run 17 that took 19 inputs, whose nearest load lay 58 to 130 um
away.

Power rises with the clock. Scaling release 1.1's drops at 1.25 times, 2.66%
on VDD and 2.69% on VSS, by the 8% more power of the faster clock gives about
2.9% on each rail, under the 3% limit with about 0.1 point to spare. Straps
below M8 take tracks from the read buses of the bank row (Section 12.3), and a
denser M8 slowed the clock trunk on M7 by about 27 ps in the trials of Run 10,
so the grid of release 1.1 was kept and the drop measured on the first full
pass. Release 1.1's peak lay at a clock buffer at the north-east corner of the
table channel, which the speed grade's tree, built anew, does not have. The
first full pass (Run 17) drew 140.9 mW over the workload's full-rate window
and read 2.55% on VDD, over the descriptor queue's register file at (125.9,
182.4) um, and 2.05% on VSS, in the cell row south of bank pair 2 at (160.5,
57.2) um, at 1.25 times. That leaves 0.45 and 0.95 points, and the grid stays
as it is.

The clock plan of Section 13 stays: the trunks, the tree from the clock pins,
the skew goal of 40 ps and the SRAM clock pins joined to the tree after it is
built. Two settings of the speed grade differ. With ``pbuf``'s settings the
first pass reached 369.4 ps of insertion at SS, because the descriptor queue's
read clock pin had been joined to a BUFx4 leaf, whose load then rose to 36 fF
and whose output slew to 108 ps, so that its other sinks came late. Each SRAM
clock pin now has a BUFx12f of its own beside the tree buffer that it joins,
so that the macro's pin and wire load that buffer alone (``PBUF_JOIN_BUFFER``).
That gave 349.8 ps, with the latest registers spread evenly under the limit.
The tree is then built from BUFx12f, BUFx16f and BUFx24 alone, aiming at
50 ps of slew at the registers, as for the derivative (Section 18.5), which
has fewer and stronger levels. The first full pass (Run 17) measured 323.3 ps
of insertion and 61.2 ps of skew for ``clk`` at SS (233.2 and 47.0 ps at
FF), and 222.6 and 23.3 ps for ``qclk``, in both modes. The 433 output
flip-flops that the speed grade takes off clock gates, and the 361 of its skid
registers, are among those sinks.

19.7 First full pass
--------------------

The speed grade went through synthesis, floorplan, scan, placement, clock
trees, routing, fill and GDS, followed by the whole sign-off command in both
modes and the project's own checks ("pbuf layout runs", Run 17). Synthesis
gave 58,511 cells, and the final layout 92,291 logic cells on 52.2% of the
core with the macros. Every check passed but two. The queue reset's bound of
1250 ps had reached shift mode too, where the reset's budget is 4000 ps, and
its recovery missed by 3.26 ns; the bound now holds in function mode only
(Section 19.3). The record check had no row of the speed grade yet. In function
mode sign-off read a setup slack of +82.1 ps at SS and a hold slack of +7.8 ps
at FF. The models lay within 0.73 ps of flat timing at every port, mode and
corner, with the input buffers of Section 19.6 and no stage after the route.
The scan chains hold 1,420 or 1,421 flip-flops on ``clk`` and 453 on
``qclk``, and every chain shifted its pattern through.

A fresh clone of commit 7ae0d79 rebuilt the same layout byte for byte beside
releases 1.0 to 1.2 and passed the whole sign-off in both modes, with +5,490 ps
of setup in shift mode, every project check and the release bars (Run 18).

19.8 RTL freeze
---------------

The speed grade's RTL is frozen with its first full pass: the RTL of release
1.1 with ``hs/rtl.patch`` as of commit 7ae0d79, which changed last on commit
b4c0c11 (the acknowledgement rule of review item H3), and gave 58,511 cells.
A later RTL change of the speed grade needs a reason from a report, a review
or a failing test. The outline, pins and pin order are those of release 1.1,
held by the sign-off's frozen table.

20. ECO 2 on the routed database of release 1.1
===============================================

20.1 Purpose and sources
------------------------

Release 1.4 (level ``pbuf_eco2``) is release 1.1 with an acknowledgement yield
in the transmit read-out at 943 ps. It is built as a functional ECO on the
final database of release 1.1, which the flows of releases 1.0 and 1.1 rebuild
unchanged. The chip keeps release 1.1's outline, pins, pin order, bumps and
LEF. It takes new timing models, and with them the netlist, GDS and SPEF of
the changed layout, and one scan chain of ``clk`` one flip-flop longer. Its
sources are those of release 1.1 with ``eco2/rtl.patch``, patched into a copy,
and its bench is release 1.1's with ``eco2/bench.patch``. The derivative
``pbuf_t32`` keeps release 1.1's rule. The speed grade ``pbuf_hs`` keeps the
first form of the yield (Section 19.5), which review item E1 below shows to
starve a record when the link is slow.

20.2 Rule
---------

Between packets, the link read-out of ``tx_dma`` chooses in each cycle between
the oldest queued acknowledgement and the oldest transmit record. A record
waits when it is a packet record (status ``OK``, or ``HOSTERR``, whose pages
are read out without a packet) or a record without a packet (any other status)
that has room in the pending completions. An acknowledgement goes first unless
one has already gone ahead of the waiting record, and then no acknowledgement
goes until that record has started. A flip-flop (``ack_yield``) holds that
state. It is set when an acknowledgement goes while a record is valid, and
cleared when a record starts, when a record without a packet completes, and
when no record is valid. A packet record can start only in the one cycle in
four in which link read-out reaches its start pair (Sections 4.2 and 4.3),
and only with room in the link beat queue, and a record without a packet in
any cycle with room in the pending completions.

20.3 Why release 1.1 stalls
---------------------------

In release 1.1 an acknowledgement always goes ahead of the next record. An
acknowledgement is one beat, and the read-out decides again exactly four
cycles after it while acknowledgements are queued (``ack_busy`` holds for
three). After a packet's last beat, the next decision falls in the start cycle
of the next record of a backlog, since the start-slot rule keeps a backlog's
records contiguous in the rotation (Section 4.3). The first acknowledgement
takes that cycle, the next comes four cycles later in the record's next start
cycle, and so on. With transmit backlogged, any table load of more than four
configuration packets back to back therefore stops transmit until the load
ends, its records fill, and its trackers with them. Loading the translation
table is exactly such a burst. The benches of releases 1.0 to 1.2 at 943 ps
send configuration packets too sparsely to reach it, and the speed grade's
fairness run found it (Section 19.5). Releases 1.0 to 1.2 and the derivative
``pbuf_t32`` keep the stall.

The speed grade's rule let an acknowledgement go in every cycle in which the
waiting record could not start. When the link takes beats slowly, room in the
link beat queue can come only in cycles in which the record cannot start, so
acknowledgements took all of them and the record starved again. Review item
E1 of "Seacliff-PBUF Design Review", Section 6, found this, and ECO 2
blocks every further acknowledgement instead.

20.4 Cost
---------

The oldest waiting record waits behind at most one acknowledgement, and the
oldest waiting acknowledgement behind at most one record's read-out: a
transmit packet, or the read-out of a ``HOSTERR`` record's pages without a
packet, up to 128 cycles for 4 KB. "Seacliff-PBUF Port and Register
Interface", Section 5.2, states the bound in cycles. The order of
acknowledgements and packets on ``ltx`` stays free.

When both wait, acknowledgements and records alternate every four cycles, so
acknowledgements go at one per transmit record. With 128-byte packets that is
one per eight cycles, more than one table write every 20 cycles needs. With
4 KB packets back to back it is one per 132 cycles, and configuration packets that
come faster fill the four acknowledgement entries and then hold the receive
intake, so ``lrx_ready`` falls until the transmit backlog ends. In release 1.1
the same load stopped transmit instead. Receive data, completions and the host
bus are otherwise not affected.

20.5 Cones
----------

The change reads signals that the read-out already has (the head record's
valid flag and packet flag, and the pending-completion room) and changes one
decision, ``ack_go``. Every register behind ``ack_go`` (the read-out state,
the beat pipeline, the pending-completion entries, the acknowledgement
queue's pop and the packet registers) keeps its own logic and sees only the
new value of that decision. The ECO's cones are therefore the new flip-flop,
the logic of its data input, the new ``ack_go``, the cells whose inputs the
patch rewires, and the wires of the nets that these join.

20.6 Method
-----------

The changed RTL is synthesized by the script of release 1.0. The patch
compares the netlist with the routed netlist of release 1.1 by simulation, as
for ECO 1 (Section 17.1), and then looks for internal nets of the routed
netlist where a new value, taken from the new netlist, makes every register,
clock gate, macro and port behind them equal to the new netlist. One net is
found, and it carries ``ack_go``. Each of its two loads then takes the
cheapest source that keeps every register behind it right: the load that
decides the start of a record takes ``ack_go`` of release 1.1 gated by
``ack_yield`` (two cells), since a record that can start needs nothing more
of the new decision, and the load that leads to the acknowledgement's own
registers takes a copy of the new decision. The new flip-flop's data input is
copied too. Both copies go down to nets that the routed netlist already
computes. Reused nets are matched by simulation, so a net that the patch's
equivalence check found different is listed in ``eco2/forced_inputs.txt`` and
never reused. The patched netlist is proved equal to the new netlist,
register by register with ``scan_en`` low, before layout takes it.

In layout, the new cells are placed in free sites beside the cells that they
join, with every other cell held in place, and the new flip-flop takes the
clock leaf and scan enable of the nearest flip-flop of ``clk`` and enters that
flip-flop's scan chain just ahead of it. Setup is then repaired on the global
route's wires in the patch's cone alone: the new cells and the cells whose
inputs the patch rewired may be resized or buffered, and every other cell and
net is marked dont_touch. Only new and resized cells are legalized. The nets
that gained or lost a pin, and the new ones, lose their wires, and the router
routes those alone. Fill and the GDS follow as in release 1.0.

20.7 Targets and results
------------------------

The ECO's own targets bound what it changes in the layout of release 1.1, and
follow from its size: one flip-flop, about ten gates for its data input and
as many for the new decision, each new cell with three or four nets, a few
cells of the cone resized, and the router's reroutes around the new wires.
They are far below those of ECO 1 (Section 17.2). The table below gives them
with the figures of the ECO's final layout, as "pbuf layout runs", Run 19,
records them. A cell counts as moved when its place or orientation changed
and as resized when its cell type changed, and a net as rerouted when its
wires differ. These are the definitions of the frozen table and of sign-off,
so the cell that was resized and then legalized counts as both. The final
stage's window report (``scripts/eco_windows.py``) counts each changed cell
once, by the first of added, resized and moved, and so gives 0 moved. It
lists 33 windows on a 10 um grid from the die's origin, and the same changes
fall in 34 windows of the grid that the DRC draws use, which divides the die
evenly into 28 by 20.

===================== =============== ========== ==========================================
Figure                Target          Result     Cause
===================== =============== ========== ==========================================
Cells added           at most 40      15         The flip-flop and 14 gates of the patch
Cells removed         at most 10      0          The patch keeps every gate of release 1.1
Cells resized         at most 10      1          ``rebuffer40079``, a load of ``ack_go``,
                                                 by the cone's setup repair
Cells moved           at most 10      1          The same cell, legalized at its new size
Nets rerouted         at most 150     56         29 touched nets and the wires that the
                                                 router moved around them
===================== =============== ========== ==========================================

The patch is proved equal to the new netlist, and sign-off's equivalence
checks prove the final netlist equal to the ECO's synthesized RTL. Setup at SS
is +40.8 ps and hold at FF +11.3 ps, release 1.1's figures, since the worst
paths lie outside the cone. The paths through the new cells have 146.2 ps of
setup slack at SS and 55.3 ps of hold slack at FF on the route stage's
extracted wires.

20.8 RTL freeze
---------------

The ECO's RTL is release 1.1's with ``eco2/rtl.patch`` as of commit 55d79f4,
which took the fix of review item E1 ("Seacliff-PBUF Design Review",
Section 6) before layout. A later change needs a reason from a report, a
review or a failing test.


21. Spare cells (release 1.5)
=============================

21.1 Purpose and sources
------------------------

Release 1.5 (level ``pbuf_spare``) is release 1.4 with spare cells spread
over its standard-cell area, so that a fix after tapeout can be made in the
metal and via layers alone. Its function, outline, pins, pin order, bumps and
LEF are those of release 1.4. Its sources are release 1.4's, and its bench is
release 1.4's with ``spare/bench.patch``, which adds the receive-rate case of
Section 16.8. The spares are added to release 1.4's final database by a
stage of their own, which moves, resizes and removes no cell of release 1.4
and takes out only the fill cells that the spares cover. The plan below was
revised once before release: its first form kept every grid point over a
macro out, which left logic cells in the channels between bank macros up to
65 um from a spare flip-flop, beyond the bound of Section 21.3, and grid
points over macros now move into those channels. The trial of Section 21.8
judged the revised plan.

21.2 Kinds and counts
---------------------

The mix follows what this block's fixes have needed. ECO 1 added 1,593 gates
and ten flip-flops, mostly inverters, AO32 and OA332 gates of the
acknowledgement queue and two- to four-input AND and OR gates. ECO 2 added
14 gates and one flip-flop. Both used LVT for 86% and 71% of their gates, so
every spare is LVT: a patch gate in SLVT takes the LVT spare of its function,
and the leakage of the idle spares stays low. Spares stand in clusters. A
basic cluster holds the kinds that nearly every fix needs, and a full
cluster adds the other kinds that the two ECOs used and inverters and
buffers of drive 3 and 4 for wire repair. The table below gives the mix,
which ``scripts/spare_plan.py`` holds.

=================== ======= ====== ======= ===============================================
Kind                Basic   Full   Total   Reason
=================== ======= ====== ======= ===============================================
SDFHx1              1       1      143     The scan flip-flop of the chains; ECO 1 added
                                           ten, ECO 2 one
INVx1               2       3      320     The kind both ECOs used most (ECO 2 five)
INVx2               1       1      143     ECO 2 one, ECO 1 45; wire repair
INVx3, INVx4        0       1      34 each Wire repair
BUFx2               1       1      143     Wire repair, and a stronger driver where a fix
                                           adds logic ahead of a weak buffer
BUFx3, BUFx4        0       1      34 each Wire repair
NAND2xp5            1       1      143     ECO 2 one
NOR2x1              1       0      109     ECO 1 27 two-input NOR gates
AOI21x1             1       1      143     ECO 2 one
AND3x1              1       1      143     ECO 2 one, ECO 1 eight
OR4x1               1       1      143     ECO 2 two, ECO 1 seven
AND2x2, OR2x2       0       1      34 each ECO 1 49 and 30
OR2x4, OR3x1        0       1      34 each ECO 2 one each
OAI22x1             0       1      34      ECO 1 63
AO32x1              0       1      34      ECO 1 427, the selects of its queue entries
AO332x1, OA332x1    0       1      34 each ECO 2 one AO332, ECO 1 26 and 93
XOR2xp5             0       1      34      ECO 1 12 XOR and XNOR gates
TIELOx1             1       3      211     Ties, at most 24 inputs each (Section 21.5)
=================== ======= ====== ======= ===============================================

A basic cluster holds ten spares and a full one 23. The 143 clusters hold
1,872 spares and 211 tie cells (Run 21).

21.3 Place
----------

Basic clusters stand on a 20 um grid over the die, at (10 + 20i, 10 + 20j)
um. A grid point within 4 um of a macro moves up to 8 um east or west into
the channel beside it, and otherwise stays out. A point in the 10 um band
along the die's edges, where the pins enter, or within 5 um of a clock
trunk's line (the ``clk`` trunk along the south band and up the middle of
the bank row, and the ``qclk`` trunk up the west band, Section 13) moves up
to 6 um to the nearest allowed place. Of the 140 grid points, 31 stay out
(29 over macros and 2 in the edge band) and 47 move. A full cluster stands at the middle of each 20 um grid square
whose 20 um window holds at least 24 registers of the control units
(``tx_dma``, ``cfg_regs``, ``axi_wr``, ``axi_rd``, ``page_alloc`` and the
arbiter and checks of ``xlate``, their data arrays aside) or at least four
cells of ECO 1 or ECO 2, as release 1.4's final layout places them. There
are 34: 14 in the south band between x = 60 and 200 um, where
``page_alloc``, ``tx_dma`` and both ECOs' cells lie, nine in the north band,
four in the east band beside the AXI logic, and seven in the channels of the
bank row beside bank pairs 0 and 3. Each cluster's cells are legalized into the free
sites of a 6 um square around its place, and a cluster that finds too few
spreads up to 17 um.

The reach bound is the longest net that ECO 2 created, by the half
perimeter of its pins in release 1.4's final layout: 58.3 um, the output of
``ack_yield``. ECO 2 met timing with that wire at 943 ps, so a spare within
the bound costs a fix no more wire than ECO 2's own cells had. The table
below gives, for all 94,036 logic cells of the final layout of Run 21, the
distance between cell centres to the nearest spare of each kind, as
``scripts/spare_reach.py`` measures it. Every kind of the basic cluster
lies within the bound of every logic cell, and the check fails otherwise.

======================================= ========== ========== ========== ==============
Kinds                                   Median     95%        Farthest   Beyond 58.3 um
                                        (um)       (um)       (um)       (cells)
======================================= ========== ========== ========== ==============
INVx1                                   7.2        14.8       28.8       0
Other kinds of the basic cluster        7.7-9.5    15.1-17.4  29.3-33.2  0
Kinds of the full cluster alone         14.9-15.1  51.8-52.9  112-116    2,595-2,942
======================================= ========== ========== ========== ==============

A kind of the full cluster alone lies beyond the bound of about 3% of the
logic cells, in the datapath of the north band and the ends of the bank row,
where a fix builds it from basic kinds or takes a farther spare at the cost
of more wire.

21.4 Size
---------

The spares are 1.99% of the standard cells of release 1.4 (1,872 of
94,261), 2.16% with the ties, and 1.36% of their area (204.8 um2 of
15,034.5 um2). The starting utilization of the floorplan was 46.1%
(Section 12.1). On the final layout, sign-off's utilization (standard cells
and macros over the core) rises from 52.41% to 52.79% (Run 21).

21.5 Ties and test
------------------

Every spare input is tied low through a TIELOx1 of its own cluster, at most
24 inputs to a tie, so that a tie net stays within its cluster and a fix
that takes a spare cuts only that spare's inputs off it. A cluster has one
tie, or three for a full cluster's 61 inputs. Outputs are left open. Spares
and ties are marked dont_touch, so that no later repair of the base uses
them. The spare flip-flops have their clock, data, scan enable and scan
input tied low. They are in no scan chain and off the clock tree, since a
tied clock draws no clock power and puts no load on a leaf, and a fix joins
a flip-flop to a ``clk`` leaf with the rest of its wiring. Section 15 gives
what this leaves untested.

21.6 Targets of the stage
-------------------------

The stage adds the spares and their ties and nothing else. It moves,
resizes and removes no cell of release 1.4, fill aside. It routes the 211
tie nets, and the router may move wires of other nets around them. The
table below gives the targets with the results of Run 21. A cell counts as
added, removed or moved as in Section 20.7, and a net as rerouted when its
wires differ.

===================== ================ =============== ==============================================
Figure                Target           Result          Cause
===================== ================ =============== ==============================================
Spares and ties added 2,083            2,083           The plan
Cells moved, resized  0                0               Every cell of release 1.4 is held
Fill removed          the fill that    2,029           The fill cells that spares and ties cover;
                      spares cover                     the frozen table lists them
Fill added            gaps beside      1,367           New fill in the gaps that those leave
                      spares
Nets rerouted         at most 422,     351             211 tie nets and 140 whose wires the router
                      twice the ties                   moved around them
===================== ================ =============== ==============================================

The stage's new cells and wires fall in 343 of the die's 560 DRC windows.
Sign-off's default draw judged 99 of them with no marker, and the other 244
have not been judged (Run 21).

21.7 Leakage and drop
---------------------

The spares' leakage is 1.09 uW at the typical corner by the mean of each
kind's Liberty states. Sign-off's power analysis of the workload puts the
block's leakage at 1.767 mW against release 1.4's 1.765 mW, 2.3 uW more,
and the workload's power at 129.24 mW against 129.24 mW. The drop at 1.25
times the workload's power stays at 2.66% on VDD and 2.69% on VSS, at the
same places as in release 1.4 (Run 21).

21.8 Metal-only trial of ECO 2
------------------------------

The level ``pbuf_spare_trial`` tests the plan on the last real fix. It runs
the spare stage on release 1.1's final database, on which ECO 2 was made,
and then builds ECO 2's patch from those spares with wires alone. The patch
is the one of Section 20.6, since the spare base holds release 1.1's netlist
unchanged beside the spares. Each patch gate takes the nearest free spare of
its function, placed at the middle of the cells that it joins, and prefers
at least the patch's drive within 10 um. ECO 2's repair had resized
``rebuffer40079``, an HB1xp67 that drives 14 loads of ``ack_go``. In metal
its load passes to the nearest spare BUFx2 or stronger, and its own input
goes to that spare's tie. The spare flip-flop takes the clock net and scan
enable of the nearest ``clk`` flip-flop and enters the nearest of the
shortest scan chains just ahead of one of its flip-flops. The table below
gives the mapping of Run 21 (``flow/spare_eco.tcl``).

================================ ======================== ======================= ===========
Patch cell                       Kind in ECO 2            Spare                   Distance
                                                                                  (um)
================================ ======================== ======================= ===========
``ack_yield`` flip-flop          SDFHx1                   ``spare_c032_00``       3.3
``eco2_cell_1``                  AOI21x1                  ``spare_c036_17``       6.4
``eco2_cell_4``                  INVx1                    ``spare_c036_01``       3.6
``eco2_cell_6``                  AO332x2 (SLVT)           ``spare_c037_20``       20.0
                                                          (AO332x1)
``eco2_inv_9``                   INVx1                    ``spare_c046_01``       6.7
``eco2_cell_10``                 AND3x1                   ``spare_c046_08``       3.5
``eco2_cell_12``                 OR4x1                    ``spare_c046_09``       24.5
``eco2_cell_14``                 INVx1                    ``spare_c046_02``       0.3
``eco2_cell_16``                 OR4x1                    ``spare_c047_09``       19.8
``eco2_cell_18``                 OR3x1 (SLVT)             ``spare_c037_15``       17.2
``eco2_cell_20``                 INVx2 (SLVT)             ``spare_c046_03``       0.5
``eco2_cell_22``                 OR2x4 (SLVT)             ``spare_c037_13``       8.2
``eco2_inv_25``                  INVx1                    ``spare_c032_02``       13.0
``eco2_inv_26``                  INVx1                    ``spare_c036_04``       11.7
                                                          (INVx2)
``eco2_gate_28``                 NAND2xp5                 ``spare_c032_05``       9.2
``rebuffer40079``'s load         HB1xp67 (SLVT)           ``spare_c036_08``       7.2
                                                          (BUFx3)
================================ ======================== ======================= ===========

The distance is from the spare's centre to the middle of the cells that the
patch cell joins. The flip-flop takes the clock leaf of a flip-flop 0.6 um
away and enters chain 6 (1,396 to 1,397 flip-flops) ahead of
``u_axi_wr.shift[0]``, 63.6 um away, since the chains of 1,396 have no
flip-flop nearer. No cell is added, moved, resized or removed, fill
included. The global route of the changed nets was held to M2 to M6, and
the router still changed 57 M7 pieces on 15 nets, moving neighbours.
``scripts/layer_changes.py`` counts the changed wire pieces and vias of
each layer against the spare base. M1, V7, M8, V8 and M9 are unchanged, and
the sign-off's frozen check holds them with the base layers. V1 to V6 and
M2 to M7 changed, as the table below gives.

======= ======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
Layer   V1      M2      V2      M3      V3      M4      V4      M5      V5      M6      V6      M7
======= ======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
Pieces  223     455     411     472     283     324     182     334     143     142     99      57
Nets    44      61      58      61      49      54      38      40      27      29      15      15
======= ======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

The table below compares the trial with release 1.4's ECO 2. Slack through
the patch is on the route stage's extracted wires, and the rest is
sign-off's.

========================================== ===================== =====================
Figure                                     ECO 2 (release 1.4)   Trial, metal only
========================================== ===================== =====================
Cells added, removed, resized, moved       15, 0, 1, 1           0, 0, 0, 0
Spares used                                none                  16
Nets rerouted                              56                    72
Setup slack through the patch, SS          +146.2 ps             +28.0 ps
Hold slack through the patch, FF           +55.3 ps              +44.8 ps
Setup, function mode, SS                   +40.8 ps              +40.0 ps
Hold, FF                                   +11.3 ps              +11.3 ps
Equivalence with ECO 2's RTL               proved                proved
Sign-off                                   SIGNOFF PASS          SIGNOFF PASS
========================================== ===================== =====================

The spares are farther from the cells that they join than ECO 2's new
cells, which were placed beside them, and they are LVT where four of ECO
2's were SLVT, so the trial keeps 28.0 ps of ECO 2's 146.2 ps through the
patch. The worst path runs from ``u_tx_dma.stored_read_index[1]`` through
the head record's compare and the spare gates to the spare flip-flop's data
input. The plan therefore took ECO 2 in metal alone, and it stands as
drawn. The trial's wires fall in 33 DRC windows, of which sign-off's default
draw judged 15 with no marker.

22. ECO 3 (releases 1.6 to 1.8)
===============================

22.1 Purpose and sources
------------------------

ECO 3 mends three faults of the RTL that releases 1.0 to 1.5 share, and the
constraints that keep two of them out of timing. The stored-packet queue of
``tx_dma`` holds four records, which can stop the fill when short packets
follow a long one (Section 22.2). On each side of the two two-clock queues, the
asynchronous output of the reset synchronizer of the other domain's pin reaches
registers of a domain that keeps running, which can then see that reset at
different edges. A queue reset alone can thereby leave the count of stale
transmit completions wrong, and a core reset alone can repeat or corrupt the
completion on offer (Section 22.3). The constraints of releases 1.0 to 1.5
bound every path of each reset into the other clock, so timing does not see
those registers (Section 22.4).

The mend is made once in the RTL and applied to the tapeout base, the
derivative and the speed grade, each as a level of its own, as the table below
gives. Releases 1.0 to 1.5 build from their own sources and stay as released.

======= ================= ============================ ================ ====================
Release Level             Base                         Target prefix    Build folder, views
======= ================= ============================ ================ ====================
1.6     ``pbuf_eco3``     Release 1.5 (``pbuf_spare``) ``eco3-``        ``build/eco3``,
                                                                        ``views/eco3``
1.7     ``pbuf_t32_eco3`` Release 1.2 (``pbuf_t32``)   ``t32-eco3-``    ``build/t32_eco3``,
                                                                        ``views/t32_eco3``
1.8     ``pbuf_hs_eco3``  Release 1.3 (``pbuf_hs``)    ``hs-eco3-``     ``build/hs_eco3``,
                                                                        ``views/hs_eco3``
======= ================= ============================ ================ ====================

Each level's sources are its base's, followed by the two patches of the table
below and the level's bench patch, copied and patched into its build folder by
``make eco3-src``, ``make t32-eco3-src`` or ``make hs-eco3-src``
(``eco3.mk``). Its flow settings (``eco3/config.mk``, ``eco3/t32_config.mk``,
``eco3/hs_config.mk``) read the base's, and its sign-off configuration is
``signoff/pbuf_eco3.toml``, ``signoff/pbuf_t32_eco3.toml`` or
``signoff/pbuf_hs_eco3.toml``.

======================= ==============================================================
Patch                   Change
======================= ==============================================================
``eco3/rtl.patch``      ``STORED_DEPTH`` of ``tx_dma`` at 2 x ``OUTSTANDING``
                        (Section 22.2). In ``cdc_queue``, two clocked stages behind
                        each side's reset synchronizer of the other domain's pin,
                        and the parameter ``PORT_READY``, set on the descriptor
                        queue, by which that synchronizer's output takes
                        ``write_ready`` low at once (Section 22.3)
``eco3/model.patch``    The reference model and the bench take the completions that
                        leave the completion queue at the first three ``qclk``
                        edges after a core reset alone, in order, and expect the one
                        on offer after the third edge to be held
======================= ==============================================================

Each level is laid out anew from synthesis with its base's flow, outline, macro
places, bumps and grid. Every signal pin is placed and fixed before pin
placement as the base's hand-off LEF gives it (``flow/pins_frozen.tcl``), and
an own check of sign-off requires the level's LEF to equal the base's byte for
byte, so that the level replaces its base in the chip's floorplan. The tapeout
base then takes the spare stage of Section 21 on its own final database, with a
plan drawn from that database, and the stage keeps its ports, pins, pin order,
outline, placement and clock tree. Its clock tree takes the speed grade's
settings (Section 19.6), a buffer of its own for each macro clock pin and
BUFx12f, BUFx16f and BUFx24 alone at 50 ps of slew, because the mend's
flip-flops deepen the tree.

22.2 Stored packets
-------------------

The stored-packet queue of ``tx_dma`` holds a record for each packet, and for
each record without a packet, from the edge after ``axi_rd`` writes its last
beat until link read-out has issued that beat. ``axi_rd`` writes a packet's
last beat only while ``stored_ready`` is high. The push is registered, so
``stored_ready`` keeps one entry in hand and is high while at most
``STORED_DEPTH - 2`` records are used. A record holds 50 bits: the tag, count,
status, start slot, first page and beat count. The table below gives the
queue's sizes.

=============================== ==================== ==================== ====================
Item                            Releases 1.0 to 1.5  16 trackers (1.6,    32 trackers (1.7)
                                                     1.8)
=============================== ==================== ==================== ====================
Records (``STORED_DEPTH``)      4                    32                   64
Used at most for a last beat    2                    30                   62
Index and count bits            2 and 3              5 and 6              6 and 7
Record bits in all              200                  1,600                3,200
Entry clock gates               4                    32                   64
=============================== ==================== ==================== ====================

Section 7.1 sizes the transmit pages for 2 x ``OUTSTANDING`` minimum-size
packets, as many as the read trackers can have on the host bus and as many
again filled and waiting for read-out, so that waiting packets never stop a
read. The queue takes the same count, so that each of those packets has a
record and the read-ahead is left to the pages and the trackers. It is the one
size outside those of Section 18.2 that follows ``OUTSTANDING``. While the
link holds ``ltx_ready`` low for long, more minimum-size packets than that can
fit in the transmit pages (80 at the reset cap), and the queue then stops the
fill once 2 x ``OUTSTANDING`` - 2 records wait, before the pages would. No
bench run measures that case.

A long packet followed by short ones shows the need. With descriptors of 2048,
128, 128 and 128 bytes repeated on one readable entry, every ``ready`` high
and the host at the longest round trip at which full rate holds, the 2048-byte
packet takes 64 cycles on ``ltx``. In that time the fill completes the short
packets behind it and goes on into the next 2048-byte packet. With four
records, and a last beat written only while two or fewer are used, the record
of the packet on ``ltx`` and those of two short packets stop the third short
packet's last beat. The fill waits behind it, and ``m_axi_rready`` falls inside
the next 2048-byte burst. Once the long packet has left, the three short ones
go in 12 cycles, and ``ltx`` idles until the held burst has been filled.
Transmit then carries beats in about 58% of cycles. With 2 x ``OUTSTANDING``
records, the 64 cycles of the long packet's read-out can fill at most 16 short
packets behind it, below the 30 or 62 records at which ``stored_ready``
falls, so the records do not stop the fill in this case.

A 4 KB packet's read-out takes 128 cycles, in which the fill can complete 32
minimum-size packets behind it. With 16 trackers the queue of releases 1.6
and 1.8 then stops the fill at the 31st, as the four records did behind a
2048-byte packet: with descriptors of 4096 bytes and then 31 of 128 bytes
repeated, at a round trip of 2 cycles, ``ltx`` carries beats in about 96.9%
of cycles (Section 16.10), and ``m_axi_rready`` falls inside read bursts. The 64 records of
release 1.7 hold the case. Releases 1.9 to 1.11 (ECO 4, Section 23) size
the queue for it.

22.3 Reset crossings
--------------------

Each side of a two-clock queue passes the other domain's reset pin through a
``reset_sync`` of its own clock, which the pin clears asynchronously. In
releases 1.6 to 1.8 the synchronizer's output feeds two more stages of the same
clock (``sync_cell``), and the side's registers see the other domain's reset
only through them. The table below gives the four sides.

================== ======== ========== ========================== ==========================================
Queue and side     Clock    Other pin  Synchronizer, stages       Registers behind the stages
================== ======== ========== ========================== ==========================================
Descriptor, write  ``qclk`` ``rst_n``  ``u_write_peer_reset``,    Input register's take, pointers and
                                       ``u_write_peer_seen``      ready register
Descriptor, read   ``clk``  ``qrst_n`` ``u_read_peer_reset``,     Pointers, stage buffer, offer to
                                       ``u_read_peer_seen``       ``tx_dma``, and the flush output that
                                                                  ``cpl_gen`` and ``tx_dma`` see
Completion, write  ``clk``  ``qrst_n`` ``u_write_peer_reset``,    Input register's take, pointers, and
                                       ``u_write_peer_seen``      the ready that ``cpl_gen`` sees
Completion, read   ``qclk`` ``rst_n``  ``u_read_peer_reset``,     Pointers, stage buffer, output register's
                                       ``u_read_peer_seen``       load and clock gate, holding flag
================== ======== ========== ========================== ==========================================

The first stage samples the synchronizer's output, which may change at any
point of a cycle, and the second gives it a cycle to settle, as in the pointer
synchronizers. The side's view of the reset is the second stage's output, so
every register of a running domain sees the other domain's reset at one edge,
the third of its clock after the assertion, however the wires delay the
asynchronous edge. That edge reaches nothing but the first stage and, where
``PORT_READY`` is set, the gate of ``write_ready``. Only ``qdesc_ready`` must
fall at once at the other domain's reset (Section 1). It is an output, so no
register inside the block samples it. A word that the descriptor queue's write
side takes in the two cycles before its view rises, with ``qdesc_ready``
already low, is transferred on no port and is cleared by the flush that
follows.

In releases 1.0 to 1.5 the synchronizer's output reaches the side's registers
through gates, and in a domain that keeps running each register samples it at
whatever point of the cycle it arrives. A queue reset alone can then let
``cpl_gen`` and the offer register of ``tx_dma`` disagree about a completion
and leave the count of stale completions one off. A core reset alone can let
the completion queue transfer the completion on offer twice, or hold an offer
that carries part of the next word. "Seacliff-PBUF Design Review", Section 8,
gives both cases (F2 and F3).

The table below sums up what the ports show after an assertion in releases
1.6 to 1.8, as Sections 9.1 to 9.3 give it. Edges are counted from the
assertion, in the clock of the side named.

================================== ===============================================================
Event                              Ports
================================== ===============================================================
Either reset asserted              ``qdesc_ready`` low at once
``qrst_n`` asserted                ``qcpl_valid`` low at once
``rst_n`` alone, ``qclk`` edges 1  Completions already in the completion queue can be transferred
to 3                               on ``qcpl``, in order and with their data
``rst_n`` alone, after ``qclk``    The completion on offer is held, with its data, until
edge 3                             ``qcpl_ready`` takes it, and no other is offered
``qrst_n`` alone, ``clk`` edges 1  The core can take descriptors that the queue held. Their
and 2                              packets are sent and their completions dropped
Release of the last reset          ``qdesc_ready`` rises at the later of the third ``qclk`` edge
                                   after ``qrst_n`` rises and the fifth after ``rst_n`` rises,
                                   unless a held completion keeps it low
================================== ===============================================================

22.4 Constraints and crossing lists
-----------------------------------

The constraints choose the reset exceptions by ``PBUF_RESET_EXCEPTIONS``, which
the flow settings and sign-off configurations of releases 1.6 to 1.8 set to
``synchronizers``. The exceptions then name only the clear pins of each side's
reset synchronizer of the other domain's pin, the receivers that their reason
gives (Section 11.2), as the table below lists. Each path to these pins has a
maximum delay of one core period, counted without clock latency, and no hold
check. In function mode ``pbuf_hs_eco3`` bounds the queue reset by one ``qclk``
period, as the speed grade does (Section 19.3).

========== ======================================================================
Reset      Clear pins of the flip-flops in
========== ======================================================================
``rst_n``  ``u_cpl_queue.u_read_peer_reset`` and ``u_desc_queue.u_write_peer_reset``
``qrst_n`` ``u_cpl_queue.u_write_peer_reset`` and ``u_desc_queue.u_read_peer_reset``
========== ======================================================================

Every other path of a reset into the other clock is timed, so that a register
still reached by the asynchronous edge would show in timing at sign-off. The
first of the two stages behind each synchronizer is named as a synchronizer
first stage, so it takes their bound of one core period and stays out of the
scan chains (Section 15). Releases 1.0 to 1.5 keep the bound on every path of
each reset into the other clock, with which they were signed off.

The sign-off configurations of the three levels list each reset crossing with
both flip-flops of the two synchronizers of the other domain's pin as its only
receivers, as those of releases 1.0 to 1.5 do. Their reasons state that the
other side's registers see the reset through the two stages behind those
synchronizers and that, of the ports, only ``qdesc_ready`` sees a core reset at
once. The crossings of the Gray pointers are unchanged.

22.5 Bench
----------

Section 16.9 gives the bench cases of ECO 3: the transmit rate behind a long
packet and behind random aligned sizes, and the reset edge reaching two
receiving registers on either side of a clock edge in each domain. Each fails
on the RTL of the level that it mends and passes on the mended one.

22.6 Layout and results
-----------------------

Each level was synthesized and laid out with its base's flow. The table below
gives the flow settings that differ from the base's, each taken for a cause
that the first passes showed ("pbuf layout runs", Run 23).

================= ================================================================
Level             Settings beyond the base's
================= ================================================================
``pbuf_eco3``     Frozen pins; a BUFx12f of its own for each macro clock pin, a tree
                  of BUFx12f, BUFx16f and BUFx24 at 50 ps of slew; a buffer beside
                  each input pin whose first cell lies over 50 um away, on the
                  routed database (Section 18.8); the spare stage of Section 21
``pbuf_t32_eco3`` Frozen pins; a buffer of its own for each macro clock pin; the
                  tree's buffers held in place while the repair's cells are
                  legalized; copies of clock gates for far groups of registers
``pbuf_hs_eco3``  The tree's buffers held in place; copies of clock gates; the
                  macro clock pins aimed 5 to 20 ps ahead of the registers' mean;
                  the pin buffers of ``pbuf_eco3`` (no input qualified); 326 M2 to
                  M5 via stacks added to the grid beside the banks' halos
================= ================================================================

The grid builder leaves out every M2 to M5 via stack of an M5 strap that
overlaps a bank's halo, since the stack's M4 landing spans the strap and so
reaches into the halo. In the channels of bank pairs 0 and 2 the first VSS
strap lies so, and the rails along the bank drew their current over 5.4 um of
M1 and M2 from the next VSS strap. On ``pbuf_hs_eco3`` clock buffers and gates
sat at the west end of those rails, and the first layout's VSS drop peaked
there at 2.70% of the supply at 1.0 times the workload, over the 2.4% limit
("pbuf layout runs", Run 24). That level's grid now takes the 326 missing
stacks after the row cuts (``flow/pdn_vias.tcl``), each as the strap has it
elsewhere, with its M2 to M4 vias moved into the rail where the rail starts
inside the strap; the straps, rails, bumps and LEF stay as they were. With
them the level's drop is 2.03% VDD and 1.95% VSS at 1.0 times the workload
("pbuf layout runs", Run 25). Of the 326 stacks, the 163 beside the first VSS
strap of the pair 2 channel are open at M4: there the rails begin 0.12 um
short of the strap's east edge, so their M2 to M4 vias stand 0.16 um east of
the strap's M4 to M5 vias, and the two M4 landings end 66 nm apart. The drop
analysis carries no current through them, and the figures above are those
of a grid with the other 163 stacks only. This was found on release 1.11's
first layout and counted on release 1.8's floorplan, where the script reports
163 stacks left open at M4 ("pbuf layout runs", Run 28). Release 1.8 stays as
signed off; release 1.11 joins the landings (Section 23.4). The
other levels keep their grids without these stacks. Read on their
floorplans, releases 1.3 and 1.6 lack the same 326, and releases 1.2 and 1.7
lack 111 along one channel of the derivative's outline; releases 1.0, 1.1,
1.4 and 1.5 were not read, and their grids come from the same scripts on the
same outline as release 1.6's. Their drops lie within the limits (Section 10
of the release note and the earlier sections for each release).

The mend's cells raise the starting utilization on the frozen outlines to
47.4% (``pbuf_eco3``), 48.6% (``pbuf_t32_eco3``) and 47.9% (``pbuf_hs_eco3``),
against the 46.1% of the freezes that fixed them. The floorplan check holds these levels to their
outlines and reports the start against the freeze's. Section 10 of the release
note gives the sign-off figures.

23. ECO 4 (releases 1.9 to 1.11)
================================

23.1 Purpose and sources
------------------------

ECO 4 mends two faults of ECO 3's stored-packet queue in ``tx_dma``. With 16
trackers its 32 records stop the fill when 31 or more minimum-size packets
follow a 4 KB one (Section 22.2), and at an ``OUTSTANDING`` that is not a
power of two its indices run past the last record: at 24 the queue holds 48
records, and the 49th is written to and read from index 48, which has no
record. The mend is made once in the RTL and applied to the three ECO 3
levels, each as a level of its own, as the table below gives. Releases 1.0 to
1.8 build from their own sources and stay as released.

======= ================= ================================ ================ ======================
Release Level             Base                             Target prefix    Build folder, views
======= ================= ================================ ================ ======================
1.9     ``pbuf_eco4``     Release 1.6 (``pbuf_eco3``)      ``eco4-``        ``build/eco4``,
                                                                            ``views/eco4``
1.10    ``pbuf_t32_eco4`` Release 1.7 (``pbuf_t32_eco3``)  ``t32-eco4-``    ``build/t32_eco4``,
                                                                            ``views/t32_eco4``
1.11    ``pbuf_hs_eco4``  Release 1.8 (``pbuf_hs_eco3``)   ``hs-eco4-``     ``build/hs_eco4``,
                                                                            ``views/hs_eco4``
======= ================= ================================ ================ ======================

Each level's sources are its ECO 3 level's, followed by ``eco4/rtl.patch`` and
the level's bench patch (``eco4/bench.patch``, ``eco4/t32_bench.patch`` or
``eco4/hs_bench.patch``), copied and patched into its build folder by ``make
eco4-src``, ``make t32-eco4-src`` or ``make hs-eco4-src`` (``eco4.mk``, which
runs the rules of ``eco3.mk``). The flow settings are the ECO 3 level's, with
``eco4/config.mk`` on the tapeout base and ``eco4/hs_config.mk`` on the speed
grade (Section 23.4), and the sign-off
configurations are ``signoff/pbuf_eco4.toml``, ``signoff/pbuf_t32_eco4.toml``
and ``signoff/pbuf_hs_eco4.toml``. Each keeps the limits of its ECO 3 level.

Each configuration runs the fault cases of its ECO 3 level and those of its
base release beside ECO 4's own, each patch restoring one fault in the level's
sources: the stored-queue depth and index wrap of ECO 4, the four-record queue
and the asynchronous reset flush of ECO 3, and on ``pbuf_eco4`` the two forms
of ECO 2's acknowledgement rule that release 1.5 runs, on ``pbuf_t32_eco4``
the two page-cap faults of release 1.2.

23.2 Stored packets
-------------------

``STORED_DEPTH`` is 2 x ``OUTSTANDING``, and at least 34. A 4 KB packet's
read-out takes 128 cycles, in which the fill completes at most 32
minimum-size packets behind it. Their 32 records, the record of the packet on
``ltx`` and the entry that ``stored_ready`` keeps in hand (Section 22.2) make
34, so a last beat never waits for a record while ``ltx_ready`` is high. From
17 trackers up, 2 x ``OUTSTANDING`` is at least 34, and the pages' count of
Section 7.1 sets the depth as in ECO 3.

The depth need not be a power of two, so the read and write indices each
return to 0 after ``STORED_DEPTH - 1``, as the trackers of ``axi_rd`` and the
completion slots of ``axi_wr`` do at ``OUTSTANDING - 1``. A search of the RTL
for ``OUTSTANDING`` finds no other storage sized by it. The table below gives
the queue's sizes.

=============================== ============ ============ ============ ============
Item                            16 trackers  24 trackers  32 trackers  64 trackers
                                (1.9, 1.11)               (1.10)
=============================== ============ ============ ============ ============
Records (``STORED_DEPTH``)      34           48           64           128
Used at most for a last beat    32           46           62           126
Index and count bits            6 and 7      6 and 7      6 and 7      7 and 8
Record bits in all              1,700        2,400        3,200        6,400
Entry clock gates               34           48           64           128
=============================== ============ ============ ============ ============

Release 1.10 keeps release 1.7's 64 records, and its RTL differs from release
1.7's only in the index wrap, which at 64 records returns to 0 as the natural
wrap did. Its netlist still differs, so it is laid out anew with the other
two.

23.3 Bench
----------

Section 16.10 gives the bench cases of ECO 4: the transmit rate behind a 4 KB
packet and 31 short ones at both round-trip bounds, and at an ``OUTSTANDING``
of 24 the ``length`` run and 128-byte descriptors taken one by one past two
wraps of the queue. Each fails on the ECO 3 RTL and passes on the mended one.

23.4 Layout and results
-----------------------

Each level was synthesized and laid out anew with its ECO 3 level's flow,
outline, macro places, bumps, grid and frozen pins, and its LEF equals its
base's byte for byte. The tapeout base then takes the spare stage of Section
21 on its own final database, as release 1.6 does. Two settings of
``pbuf_eco4`` differ from its ECO 3 level's ("pbuf layout runs", Run 27):

* The clock tree builder may copy a clock gate to a far group of its
  registers, as on ``pbuf_t32_eco3`` and ``pbuf_hs_eco3``. Without it the
  two added records' entry gates took the smallest size and their registers
  reached 364.8 ps of insertion at SS, over the 350 ps limit.
* Each buffer that drives an output port is set dont_touch before the clock
  tree (``flow/keep_output_buffers.tcl``). The repair after the tree had
  rebuilt the cone that held ``m_axi_wvalid``'s buffer, which the setting
  that keeps port buffers does not stop, and left an AND2 driving the port,
  which sign-off's check of port buffers failed.

Release 1.11's first layout failed the drop check under the release bars at
3.32% on VSS against the 2.4% limit, at a ``clk`` leaf buffer at the west end
of the pair 2 channel, (160.2, 58.3) um ("pbuf layout runs", Run 27). The grid
of ECO 3's speed grade (Section 22.6) adds via stacks beside the first VSS
strap of that channel, but there the rails begin 0.12 um short of the strap's
east edge, the stacks' M2 to M4 vias stand 0.16 um east of the strap's M4 to
M5 vias, and the two M4 landings end 66 nm apart. The drop analysis carried no
current through any of the 163 stacks, and the seven ``clk`` buffers and one
clock gate that the tree had put within 4 um of the channel's west end drew
their current over 5 um of rails from the next strap. Release 1.11's grid now
joins the two landings of each such stack with an M4 wire of their height
(``PBUF_PDN_VIAS_JOIN`` in ``eco4/hs_config.mk``, read by
``flow/pdn_vias.tcl``); its outline, straps, bumps and LEF are unchanged. Its
new layout's VSS drop is 1.84% and its VDD drop 2.36% at 1.0 times the
workload ("pbuf layout runs", Run 28). Release 1.8 keeps its grid as signed
off.

All three levels gave ``SIGNOFF PASS`` under the release bars in Run 28, and
every project check passed; the release note, Section 11, gives the figures.
