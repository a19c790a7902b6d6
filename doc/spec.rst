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
gives its main figures. Cell counts, areas and outline figures in this
specification are estimates until the first synthesis, whose figures will
replace them.

========================== ===================================================
Item                       Value
========================== ===================================================
Core clock ``clk``         943 ps (1.0604 GHz)
Queue clock ``qclk``       1250 ps (800 MHz), asynchronous to ``clk``
Data path                  256 bits, one beat a cycle in each direction
Buffer                     32 KB, 128 pages of 256 bytes, in four bank pairs
Translation table          512 entries of 64 bits
Host-bus trackers          ``OUTSTANDING`` = 32 in each direction (Section 8)
SRAM macros                12
Standard cells             about 50,000 (estimate)
Core outline               about 258 x 184 um at 46% utilization (estimate)
========================== ===================================================

Every output port is driven straight from a flip-flop, and every input other
than a ``ready`` goes straight to one. A ``ready`` input drives the load enable
of its stream's output register through one gate, so a stream moves one beat per
cycle and holds its beat while ``ready`` is low. No combinational path runs from
an input to an output. Every stream keeps the ready/valid hold rules of "Testing
Plan: Hardware Queue, Rotating Arbiter, Ready/Valid Link", Part 3.

What is seen at the ports and registers is specified in "Seacliff-PBUF Port and
Register Interface". The signals between units are given in "Seacliff-PBUF Unit
Boundaries".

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
Gray-coded pointers and the flush request and acknowledgement are the only
signals that cross, each through a two-stage synchronizer (``sync_cell``). Every
crossing path is bounded to one core period of 943 ps, so that the bits of one
pointer reach the first stage within one capture period of each other and only
one of them can be seen changing.

Setup is timed at ASAP7 SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV
derates on cells and nets. The SRAM views are typical only, so the macros carry
a 10% derate instead. Power and IR drop are taken at TT (0.7 V).

2.2 Modes
---------

The block has two modes. In function mode (``func``) ``scan_en`` is low and the
clocks run at their function periods. In shift mode (``shift``) ``scan_en`` is
high and both clocks run at 10 ns (100 MHz). Setup and hold are met in both
modes, and in shift mode every port budget is 40% of the period.

2.3 Resets
----------

``rst_n`` resets the core and ``qrst_n`` the queue engine's side of the two
queues. Each is asserted asynchronously and released through a two-stage reset
synchronizer of its own domain (``reset_sync``), built of non-scan flip-flops
with an asynchronous clear. All other logic uses the active-high synchronous
reset that the synchronizer gives, because ASAP7 scan flip-flops have no
asynchronous reset. The ``clock_gate`` wrapper forces its gate open while its
domain's reset is asserted, so that every synchronous reset reaches its
registers whatever the gate's enable holds. While the core is in reset, every
core port holds its ``ready`` and ``valid`` outputs low. Either reset flushes
both two-clock queues (Section 9).

Each reset must be held low for at least 8 cycles of ``clk`` and 8 cycles of
``qclk``, which is 10 ns in function mode and 80 ns in shift mode. The table
below gives the steps that must be complete before the reset is released, each
in cycles of the clock named.

===================================================================== =========================
Step                                                                  Cycles
===================================================================== =========================
Reset synchronizer output asserted                                    0 (asynchronous)
Clock gate latches take the forced enable                             1 of the reset's clock
First gated edge applies the synchronous reset                        1 of the reset's clock
Flush request through the other domain's synchronizer, at any phase   3 of the other clock
Other side registers the request and starts its flush                 1 of the other clock
===================================================================== =========================

The longest chain is therefore 2 cycles of the reset's own clock and 4 of the
other. For a core reset in function mode that is 2 x 943 + 4 x 1250 = 6.9 ns,
and for a queue reset 2 x 1250 + 4 x 943 = 6.3 ns, both within 10 ns. In shift
mode it is 6 cycles of 10 ns against 80 ns. No register needs more than one
clearing edge, because data registers without a reset are always qualified by a
valid bit that has one. ``qdesc_ready`` is low from the assertion itself, and
``qcpl_valid`` as soon as no completion is on offer (Section 9), so neither port
waits for this chain. The rest of the flush runs after the release, and
``qdesc_ready`` stays low until it has finished.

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
``rx_dma``       Receive stream intake, header snoop (type, window, page index,
                 offset), link write, configuration decode
``axi_wr``       AW issue, host read-out, W realignment to the byte offset, B
                 tracking with ``OUTSTANDING`` slots
``tx_dma``       Descriptor intake, read request, link read-out, ``ltx_``
                 framing, acknowledgement merge
``axi_rd``       AR issue, R realignment, host fill, ``OUTSTANDING`` read slots
``xlate``        Translation table on two ``sram_256x64``, 512 valid bits in
                 flip-flops, round-robin arbiter, check and 64-bit address add
``page_alloc``   Free list of 128 pages, page chains and the caps of both
                 directions
``cfg_regs``     Registers written by configuration packets, acknowledgement
                 queue
``cpl_gen``      Completion records of both directions, drop of stale transmit
                 completions
``cdc_queue``    Two-clock queue on ``rf_64x64``, Gray pointers, synchronizers
                 and the flush handshake, used twice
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
least four beats of elasticity beyond its pipeline, so realigning to the
rotation after a bubble costs latency and never rate.

4.3 Start slot
--------------

The start slot (0 to 3) of a packet is the pair of its first beat, and it is kept
with the packet. The two writing ports, link write and host fill, choose it by
the rule below.

* While no earlier packet of the same direction is waiting in the buffer, a
  packet starts in the pair that the port reaches in the cycle its first beat is
  ready, so the first beat never waits.
* While an earlier packet is still waiting, a packet starts in the pair after the
  previous packet's last beat, and its first beat waits up to three cycles for
  that pair.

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
the pipeline from the transfer of the header beat on ``lrx`` at edge 0.

====== =============================================== ===========================================
Edge   Header and address                              Data
====== =============================================== ===========================================
1      Input register, decode                          Input register
2      Arbiter grant, table address register           Link write to the start slot
3      Table read                                      Host read-out request for the start slot
4      Entry, check, 64-bit add, register              Read data register after the pair selection
5      AW register (AW valid)                          Byte shift, W register (first W valid)
====== =============================================== ===========================================

Host read-out starts on a packet before its translation is known. Its W beats
wait in a W queue until the packet's AW has issued, and a packet that fails a
check is read out and dropped with no host-bus traffic. Its completion keeps its
place in packet order behind earlier B responses.

The limits are AW valid at most 6 cycles after the header transfer and the first
W valid at most 2 cycles after AW valid ("Seacliff-PBUF Port and Register
Interface", Section 9.2). With the table free, the pipeline gives both at
edge 5. An idle cycle inside the previous
packet makes the link write port wait up to three cycles for its next pair, and
so does the start-slot rule while an earlier packet is waiting. Either way the
header of the next packet is written at edge 5 at the latest, and its first W is
valid at edge 8. The AW therefore issues at the later of edge 5 and two cycles
before its first W. In that worst case the AW comes at edge 6 and the first W at
edge 8, which keeps both limits. A transmit lookup in the same cycle can delay
the grant by one cycle.

5.2 Byte count and configuration
--------------------------------

The count on the start beat rules the packet. The AW length, WLAST and the 4 KB
check come from it. An end beat before the count's last beat is padded with
zero-strobe beats, beats after it are dropped up to the end beat, and both give
the status ``LENGTH``. A count outside 128 to 4096 drops the packet with the
status ``COUNT``. This keeps every AXI burst exactly as long as its AW said,
which AXI requires.

A configuration packet (type 12) carries one table or register write. It passes
through the receive lookup slot in packet order, so every later data packet sees
the write. Each configuration packet is acknowledged by a one-beat packet on
``ltx`` (type 10), sent between transmit packets.

A receive completion is written after the packet's B response, or after its
header check if it was dropped. Completions of one direction keep packet order,
and the order between the two directions is free.

6. Transmit path
================

A descriptor crosses the descriptor queue into the core and is checked for
``OFF``, ``COUNT`` and ``CROSS``. Its lookup then gives ``MISS``, ``PERM`` or the
host address. A descriptor that passes reserves its pages (Section 7) before its
AR issues, so a read never waits for buffer space once its data returns. The R
beats are realigned from ``araddr mod 32`` to packet order and written through
the host fill port, with the start-slot rule of Section 4.3.

A packet is sent on ``ltx`` once its last beat is stored, through the link
read-out port. A read error therefore never truncates a link packet. If any beat
had a response other than OKAY, the packet is not sent and the descriptor
completes with ``HOSTERR``. ``ltx_count`` is held on every beat, and the bytes of
the last beat beyond the count are zero. Acknowledgements are merged between
packets, never inside one. The transmit completion follows the transfer of the
packet's last beat on ``ltx``, in descriptor order.

7. Page budget
==============

The 128 pages are shared between the two directions through the free list and
the page chains of ``page_alloc``. A page returns to the free list once the
read-out port of its direction has read its last slot. A packet of ``b`` beats
needs at most ``ceil((3 + b) / 8)`` pages at the worst start slot, which is 17
for a 4 KB packet and 1 for a 128-byte packet.

Each direction may hold at most its cap. ``RX_PAGE_CAP`` sets the receive cap,
from 17 to 111 with a reset value of 48, and transmit may hold the rest, 80 at
reset. The range keeps room for one 4 KB packet in each direction. The table
below gives the cases that set the reset value.

=============================== ================= =============================================
Case                            Pages             Outcome
=============================== ================= =============================================
Receive backlog at a cap of 96  transmit 32       One 4 KB read at a time, about 48% of
                                                  transmit full rate
Receive backlog at a cap of 48  transmit 80       Four 4 KB reservations (68 pages), full rate
Minimum-size reads in flight    2 x OUTSTANDING   64 pages at the default, within 80
Receive at full rate            a few             Pages are held only from link write to
                                                  host read-out
=============================== ================= =============================================

With a cap of 96, a receive backlog under a host that holds W low would leave
transmit 32 pages. A 4 KB packet reserves 17 of them, so the next read can
reserve its pages only when the first packet has sent two pages on ``ltx``. Each
packet then costs about 120 cycles of round trip, 128 cycles of fill and 16
cycles of read-out, 264 cycles for 128 beats, which is 48% of full rate.

A 4 KB packet holds its pages for about 376 cycles (round trip, fill and
read-out), which is three packet times at full rate. The 80 pages left by a cap
of 48 hold four such reservations, one more than full rate needs. They also
hold the pages of 2 x ``OUTSTANDING`` minimum-size packets, twice what the read
trackers can have on the host bus, so packets waiting between fill and read-out
never stop a read. Above an ``OUTSTANDING`` of 40 that second margin no longer
holds in full, and the choice of ``OUTSTANDING`` in Section 8 is checked against
it. Receive pages are never held over the host round trip, because a receive
page is freed when host read-out leaves it. The receive cap only bounds a
backlog, and 48 pages still hold two 4 KB packets.

8. Host-bus trackers
====================

``OUTSTANDING`` sets the number of host-bus transactions tracked in each
direction. It may take any value from 16 to 64, and it is set at the first
synthesis to the value whose cell count comes nearest 50,000. This
specification will then state the chosen value. Until then it is 32.

A tracker slot is held for the host round trip at the pins plus the block's own
overhead. The round trip runs from the AW handshake to the B handshake for a
write, and from the AR handshake to the first R handshake for a read. The table
below gives the overhead, which is at most 8 cycles in either direction.

========================================================== ========== ==========
Part of the slot's life                                    Write      Read
========================================================== ========== ==========
Address register load to address handshake                 1          1
R beats after the first, 128-byte burst of up to 5 beats   0          4
Response input register                                    1          1
Slot release                                               1          1
Total beyond the round trip                                3          7
========================================================== ========== ==========

A 128-byte packet takes 4 cycles at full rate and one transaction, so full rate
holds while the round trip plus the overhead is at most ``4 x OUTSTANDING``
cycles, that is, while the round trip is at most ``4 x OUTSTANDING - 8`` cycles.
The table below gives that bound over the range.

============== ============================
OUTSTANDING    Largest round trip at full
               rate (cycles)
============== ============================
16             56
32             120
64             248
============== ============================

Beyond the bound, the rate on 128-byte packets falls to about
``4 x OUTSTANDING / (round trip + 8)`` of full rate. The workload runs at the
largest round trip that the chosen value allows, 120 cycles at 32.

9. Resets of one domain and the queue flush
===========================================

9.1 Flush
---------

Either reset flushes both two-clock queues through a request and acknowledge
handshake inside ``cdc_queue``. From the assertion of either reset until both
sides have finished the flush, ``qdesc_ready`` is low and ``qcpl_valid`` is low
once no completion is on offer. Descriptors and completions held in the queues
are lost. After the last reset is released, ``lrx_ready`` rises within 8 cycles
and ``qdesc_ready`` within 16 cycles of ``qclk``.

A core reset loses every packet, descriptor, completion and acknowledgement in
the core. It clears the 512 valid bits of the table and returns the registers to
their reset values. A queue reset alone leaves the core running, and its link
and host-bus traffic continues. The port-level outcome of each case is given in
"Seacliff-PBUF Port and Register Interface", Section 8.

9.2 Stale transmit completions
------------------------------

After a queue reset alone, the completions of the transmit descriptors that the
core took before the flush began must be dropped, although their packets are
still sent. The freshly reset queue engine would otherwise take them for
completions of new descriptors. Receive completions made after the flush are
delivered.

The drop is counted. When a flush begins, the number of transmit descriptors in
the core that have no completion yet becomes the number of coming transmit
completions to drop, and ``cpl_gen`` discards transmit completions while that
number is above zero, counting it down. Transmit completions leave in descriptor
order, and every stale one is older than every descriptor taken after the
flush, so the count drops exactly the stale ones. At a second flush the count is
taken again, and the stale descriptors not yet completed are part of it, so any
number of queue resets in a row stays exact.

A single epoch bit carried with each descriptor does not work. It returns to
its old value after two queue resets in a row, so a descriptor taken before the
first reset and still in flight after the second carries the current epoch, and
its completion passes as new.

9.3 Completion on offer at a core reset
---------------------------------------

A core reset alone does not withdraw a completion that is already offered on
``qcpl``. The completion is held, with its data, until ``qcpl_ready`` takes it,
and only then does the queue side complete its flush and hold ``qcpl_valid``
low. The queue engine is not in reset, and the hold rules forbid dropping
``valid`` before the transfer. When ``qrst_n`` is asserted as well, the queue
engine is itself in reset and the offer ends with the flush.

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

11. Timing budgets
==================

The core period of 943 ps less 28 ps of setup uncertainty leaves 915 ps for a
path between registers. At SS a scan flip-flop takes 70 to 90 ps from clock to
output and needs about 20 ps of setup, so about 800 ps remain for logic and
wire, 760 ps after the 5% derate. That is about 20 gate levels of 35 to 40 ps,
and every stage of the design is cut to that depth. The table below gives the
budgets at the block's boundaries and on its critical internal paths.

=================================== ========== ============= ==============================================
Path                                Budget     Estimate      Basis
                                    (ps)       (ps)
=================================== ========== ============= ==============================================
Register to register, ``clk``       915                      About 800 for logic and wire, 20 gate levels
Register to register, ``qclk``      1212                     1250 less 38 ps uncertainty
Bank read to read register          915        480           240 read, four chained 2:1 selects with the
                                                             wire between pairs (about 220), setup
Lookup at edge 4                    915        300           240 read, select between the two table
                                                             macros, check, setup
Write into a macro                  825        under 300     50 ps macro setup, clock up to 40 ps early
Hold at a macro input               58                       50 ps macro hold and 8 ps uncertainty
Link input and output               535                      943 less 28 less 380
AXI input and output                445                      943 less 28 less 470
Queue engine input and output       652                      1250 less 38 less 560
``m_axi_wready`` to W load enable   445        about 290     One gate, four buffer levels to 290
                                                             registers, data select, setup
``ltx_ready`` to load enable        535        about 290     As above, 272 registers
Crossing between clocks             943                      Bound on every synchronized path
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
base is a multiple of 4096 and the offset is below 4096, so the 64-bit sum
carries nothing into bits 63:12 and costs no logic levels. A full 64-bit
parallel-prefix adder of about 8 levels would still fit edge 4, at about 620 ps.

12. Floorplan
=============

12.1 Area and outline
---------------------

Utilization is the area of standard cells and macros over the core area. The
table below gives the estimate, which the first synthesis replaces.

================================================ ==============
Part                                             Area (um2)
================================================ ==============
Flip-flops, about 14,000 scan flip-flops         5,100
Other cells, about 36,000                        3,600
Macros                                           13,108
Total                                            21,808
================================================ ==============

At the starting utilization of 46% the core is about 47,400 um2, which is about
258 x 184 um at 1.4:1 (width over height). Utilization is held down because the
256-bit buses are wire-bound. The first synthesis fixes these figures, and the
outline is frozen with the RTL.

12.2 Bank row and bands
-----------------------

The eight bank macros lie in one row across the middle of the core, 84 um tall,
with pair 0 in the west. Each pair is two macros facing one channel, the west
one mirrored (MY) and the east one in R0, so that both pin edges face the
channel. The channel holds the pair's write select, address register and its
stage of the read selection. Between pairs the pinless backs abut with only the
halo. A channel is 16 um wide, which gives it about 1,300 um2 for the pin
access of two facing macros and its few hundred select cells and repeaters. The
row is then about 204 um long, which leaves about 27 um at each end. The table
below gives the bands around the row.

============ ====================== ===============================================
Band         Size (um, estimate)    Contents
============ ====================== ===============================================
West         27 x 84                ``rx_dma``, ``tx_dma`` framing, link ports
East         27 x 84                ``axi_wr``, ``axi_rd``, AXI ports
North        258 x 50               Queue macros at the north edge, descriptor and
                                    completion logic, translation table toward
                                    the east
South        258 x 50               ``page_alloc``, the clock trunk, scan ports
============ ====================== ===============================================

The west and east bands are narrow, so the link and AXI logic also spreads into
the ends of the north and south bands. The translation macros are 42 um tall in
a 50 um band, which leaves little room above them. They stand toward the east
because the lookup result feeds the AW and AR registers.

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
No power strap runs on M6 over the row. The power grid's connections from M7 to
M5 there stand on short M6 landing pads, kept to eight rows common to the whole
row, so that they take about 16 of the 1,312 tracks (Section 14). If global
routing still overflows at the row, the fallback is a two-by-two array of pairs
with a horizontal channel between its rows.

12.4 Pins
---------

Each interface has its own edge, as the table below gives, with pin counts from
"Seacliff-PBUF Port and Register Interface", Section 2. Pins on the west and east
edges use the horizontal layers M4 and M6, and those on the north and south
edges the vertical layers M5 and M7.

===================== ============== ====== ======== ===================================
Edge                  Interfaces     Pins   Length   Pitch needed
                                            (um)
===================== ============== ====== ======== ===================================
West                  ``lrx_``,      546    184      0.34 um, one in seven M4 tracks,
                      ``ltx_``                       or one in fourteen M4 and one in
                                                     ten M6 tracks when split
East                  ``m_axi_``     704    184      0.26 um, one in five M4 tracks,
                                                     or about one in ten M4 and one
                                                     in eight M6 tracks when split
North                 ``qdesc_``,    132    258      1.95 um over the whole edge, or
                      ``qcpl_``                      0.23 um (one in five M5 tracks)
                                                     when kept within 30 um of the
                                                     queue macros
South                 ``scan_``      33     258      Free
South-west corner     clocks and     4
                      resets
Total                                1,419
===================== ============== ====== ======== ===================================

The east edge is the densest, and it spreads its pins over the whole height so
that the W and R buses reach the AXI logic beside the row and in the bands.

13. Clock
=========

Both clock pins sit at the south-west corner, next to the adapter's clock
generator. The ``clk`` trunk runs on M6 and M7 along the south band, about 130 um
to the middle of the bank row, and branches north and south there. Its buffers
are kept out of the pair channels, where the selects and macros draw the most
current. The ``qclk`` tree runs from the corner through the west band to the
north band, where all its registers and the queue macros lie.

The targets are a skew of at most 80 ps over every sink of a clock, macro clock
pins included, and an insertion delay of at most 350 ps at every corner. The
farthest ``clk`` sink, in the north-east corner, lies about 400 um of wire from
the pin, which gives about 300 ps of insertion at SS through about ten buffer
levels (estimate).

The SRAM clock pins are taken off the tree before it is built and joined to it
afterwards at a level that clocks them 20 to 40 ps early. That helps the read
path and the 50 ps input hold at once, and it stays within the skew target.
Clock gates are ICG cells behind the ``clock_gate`` wrapper, with their test
enable on ``scan_en``.

14. Power grid
==============

14.1 Bumps and layers
---------------------

VDD and VSS come from bumps on a 50 um pitch across the block, in a checkerboard.
The bump at (25 + 50i, 25 + 50j) um from the lower-left corner of the block is
VDD where i + j is even and VSS where it is odd. Bumps of the same rail are
therefore 70.7 um apart on the diagonals, and each serves 5,000 um2. Each bump
feeds only its own net's straps within its 20 um landing. These landings are the
supply sources given to the sign-off analysis. The table below gives the use of
each layer.

====== =========== ==========================================================
Layer  Direction   Use
====== =========== ==========================================================
M9     Vertical    Straps only, VDD and VSS alternating at a fine pitch
M8     Horizontal  Straps only, VDD and VSS alternating at a fine pitch
M7     Vertical    Straps, densest over the bank row
M6     Horizontal  Straps in the bands only, none over the bank row
M5     Vertical    Straps, densest over the bank row, onto the macros' M4
                   power pins
M2, M1 Horizontal  Rails along the standard-cell rows
====== =========== ==========================================================

Since no M6 strap runs over the row, M7 straps there lie over M5 straps of the
same net and connect to them through stacked vias on M6 landing pads.

14.2 Drop limit and budget
--------------------------

The static drop limit is 3% of the supply per rail at 1.25 times the workload's
power. Static drop is linear in current, so at 1.0 times the limit is 2.4%,
which is 16.8 mV of the 0.7 V supply at TT. The bank row draws the most current.
Its eight macros take 32 mW on 11,236 um2, which is 45.7 mA per rail at 1.0
times and 57 mA at 1.25 times, or 4.1 uA/um2 at 1.0 times. The standard cells'
power is not known before the first power run, and the budget assumes at most
1.5 uA/um2 in the cell areas. Both current figures are estimates.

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
                                                         Straps of 1.6 um every 10 um per rail give 2.1
                                                         on M8 and 2.2 on M9, 6.2 mV.
M7 straps                                1.4      0.2    Straps of 0.544 um every 4 um per rail over the
                                                         row, fed by M8 every 10 um, drop 0.15 mV.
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

The strap sizes in the table are the sizes that the budget was checked with,
not fixed values. A first static IR estimate on the placed design, with the
macros' assumed power, is held to each part of the budget before routing, and
the grid is resized where a part is over. Sign-off judges the drop at 1.0 times
against 2.4%. The project's own run gives the drop maps of both rails at 1.25
times against 3%.

15. Test
========

All flip-flops are scan flip-flops except the first stages of the
synchronizers and both stages of the reset synchronizers. They are stitched into
16 chains after the first global placement, in placement order. Each chain
holds the registers of one clock domain only, so no lock-up latch is needed.
Chains 0 to 7 shift on ``clk`` and chains 8 to 15 on ``qclk``. With about 14,000
scan flip-flops in the core, a ``clk`` chain is about 1,750 long (estimate).

ASAP7 scan flip-flops have only an inverted output (QN), so each chain inverts
its data at every stage, and the pattern at ``scan_out`` depends on the
parity of the chain's length. They have no asynchronous reset either, which is
why the logic uses synchronous resets. Shift runs at 100 MHz in shift mode, with
``scan_en`` high opening every clock gate through its test enable. The chains
are driven by ``scan_in[15:0]`` and read on ``scan_out[15:0]``, and the RTL ties
``scan_out`` low until the chains are stitched.

16. Verification plan
=====================

The specification and a transaction-level reference model come before the RTL.
The self-checking testbench is written from the specification by an engineer
other than the RTL's author. It predicts every AXI field, every host memory
byte, every ``ltx`` packet and acknowledgement, and every completion from the
model. It asserts the hold rules on every stream in both directions, and that no
port accepts a transfer while the logic behind it is in reset.

The bench has the twelve runs of the table below, each selected by
``+test=NAME``. Their results are recorded with the runs of the project, not in
this specification.

================ ==============================================================
Run              Coverage
================ ==============================================================
``workload``     128-byte packets in both directions at full rate, random
                 payload, 32-byte aligned host offsets, host round trip of
                 ``4 x OUTSTANDING - 8`` cycles. Measures both rates over a
                 window after warm-up and gives the activity for power. A second
                 phase at a longer round trip checks that the rate falls as
                 Section 8 predicts.
``latency``      Idle link and table, host always ready. Header to AW valid and
                 AW valid to first W valid, then a packet with an idle cycle
                 inside it followed by back-to-back packets.
``mixed``        Sizes from 128 to 4096 bytes and unaligned offsets in both
                 directions, with random back-pressure on every outgoing stream
                 and random gaps on every incoming one.
``config``       Table and register writes and their acknowledgements, writes
                 meeting traffic on the same entry in both directions, invalid
                 op, register, value and length, ``CONTROL`` and
                 ``RX_PAGE_CAP``.
``errors``       ``TYPE``, ``COUNT``, ``CROSS``, ``MISS``, ``PERM`` and ``OFF``
                 in both directions, error responses on B and R (``HOSTERR``),
                 with no host traffic for a failed check.
``length``       Early and late end beats, beats outside packets, start beats
                 inside a packet.
``corners``      Full, empty, pointer wrap and a push offered at full on the free
                 list and both two-clock queues, from the ports.
``fairness``     Both directions requesting lookups together for a long stretch.
                 Neither waits more than one lookup of the other.
``reset_core``   Core reset alone in mid-traffic at the minimum length, an access
                 in the first cycle after it, a packet to an entry not written
                 since the reset (``MISS``, no host traffic), and what the queue
                 engine sees.
``reset_queue``  Queue reset alone in mid-traffic, two queue resets in a row
                 while a descriptor's read is outstanding (its completion is
                 dropped), a completion on offer when ``rst_n`` alone is asserted
                 (held until taken), an access in the first cycle after.
``reset_both``   Both resets together and overlapping, from a random start
                 state, with the assertion swept over each cycle of a transfer
                 between the clocks, at the minimum length.
``backlog``      The start-slot case, where the host holds W low while 128-byte
                 packets arrive three idle cycles apart until receive reaches
                 its cap, after which receive must return to at least 99%. The
                 receive backlog case, where a long W stall holds receive at its
                 cap while transmit runs 4 KB packets at full rate.
================ ==============================================================

The queue corners are those of "Spec Analysis and Verification Plan", and the
fairness rule is that of "Testing Plan: Hardware Queue, Rotating Arbiter,
Ready/Valid Link", Part 2. The bench prints the figures of the table below,
which the sign-off limits hold. The rates of the ``backlog`` run are checks of
the bench itself, over a window after the backlog has formed.

======================== ============ =========== ==========================================
Figure                   Run          Bound       Measure
======================== ============ =========== ==========================================
``rx_rate_pct``          workload     at least 99 Beats accepted on ``lrx`` per cycle
``tx_rate_pct``          workload     at least 99 Beats sent on ``ltx`` per cycle
``aw_latency_cycles``    latency      at most 6   Worst header transfer to ``m_axi_awvalid``
``w_lag_cycles``         latency      at most 2   Worst ``m_axi_awvalid`` to first
                                                  ``m_axi_wvalid``
======================== ============ =========== ==========================================

Aligned offsets keep the workload at full rate, because an unaligned packet
needs one more W or R beat than it has data beats. Two 128-byte packets in four
cycles need two lookups, so the table is busy half the cycles in the workload,
and its macro power is the fixed assumption of Section 10.

Sign-off reruns every bench run on the synthesized and the final netlist, from
random start states and from all ones. The project's own scripts cover what
sign-off does not measure: a scan shift simulation through every chain, a short
four-state run in which no control output is unknown after reset, the
floorplan and scan targets on the placed design, skew and insertion delay, the
SLVT share (at most 25% of instances), clock-pin slew where the constraints
limit it, and the drop maps of both rails at 1.25 times the workload's power.
