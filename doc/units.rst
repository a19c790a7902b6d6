===============================================
Seacliff-PBUF Unit Boundaries
===============================================

The top level ``pbuf`` holds only instances and wires. This document gives the
signals between its units and the cycle on which each is valid, so that each
unit can be built and read alone. Sizes and codes are those of ``pbuf_pkg``. All
signals are on ``clk`` unless ``qclk`` is named. ``reset`` is the active-high
synchronous core reset from the core reset synchronizer.

This edition describes release 1.1. The signals and behaviour that ECO 1
(configuration read-back) added are marked "ECO 1" in the tables, and the
paragraphs that it changed end with the note "Changed in release 1.1 (ECO 1)".
The paragraphs that ECO 3 changed in releases 1.6 to 1.8 end with "Changed in
releases 1.6 to 1.8 (ECO 3)". Releases 1.9 to 1.11 (ECO 4) have the signals
and behaviour of releases 1.6 to 1.8, with the larger stored-packet queue
given in the table of ``tx_dma``'s signals, so what this document says of
releases 1.6 to 1.8 holds for them.

1. Conventions
==============

A cycle ``t`` runs from edge ``t`` to edge ``t+1``. A request "in cycle t" is
held on its wires during cycle ``t`` and acts at edge ``t+1``. A request that has
a grant is held, fields stable, until the cycle in which it is granted. Requests
and write data between units are driven from flip-flops through at most a few
gates, because every such wire may be long. The exceptions are named where they
occur: the grants and readies that the tables mark combinational, and the link
write request, which leaves the intake's decision logic in the cycle it is
decided.

2. Buffer ``buf_banks``
=======================

The buffer holds 1024 slots of 32 bytes in four bank pairs. Slot ``s`` of page
``g`` lies in pair ``s mod 4`` at row ``2g + (s div 4)``, so its row address is
``{g, s[2]}`` and its pair is ``s[1:0]``. ``phase`` counts cycles modulo 4 from
reset. Port ``k`` reaches pair ``(phase + k) mod 4``: a request made in a cycle
in which ``phase`` is ``p`` goes to that pair, whose macros act at the next edge.
Read data is valid on the port's data output in the second cycle after the
request cycle, from a register inside the buffer.

The table below gives the ports.

========== ==== =========================== ========================================
Port k     Who  Request                     Data
========== ==== =========================== ========================================
0 link     rx   ``lw_en``, ``lw_row[7:0]``  ``lw_data[255:0]`` with the request
write           
1 link     tx   ``lr_en``, ``lr_row[7:0]``  ``lr_data[255:0]`` two cycles later
read-out
2 host     tx   ``hf_en``, ``hf_row[7:0]``  ``hf_data[255:0]`` with the request
fill
3 host     rx   ``hr_en``, ``hr_row[7:0]``  ``hr_data[255:0]`` two cycles later
read-out
========== ==== =========================== ========================================

``phase[1:0]`` is an output, driven from a register. Each pair keeps its own
one-hot port select, registered from the next phase, so the decode sits in the
pair's channel. Link write drives its request in the cycle in which ``rx_dma``
decides it, for the pair ``phase`` that it reaches then. The other three clients
register their requests, so each decides one cycle ahead, for the pair that it
reaches with ``phase + 1``. Read data passes the pair-selection chain, pair 0 to
pair 3, into the port's data register, which loads only at the edge after a
read.

3. Page allocator ``page_alloc``
================================

The free list holds the page numbers not in use, 0 to 127 after reset. Each
direction ``d`` (``rx`` or ``tx``) has the signals of the table below.

======================== ===== ====================================================
Signal                   Dir   Meaning
======================== ===== ====================================================
``d_page_valid``         out   A page is offered to the direction (registered)
``d_page[6:0]``          out   The offered page (registered)
``d_page_take``          in    Take the offered page in this cycle. A new page
                               may be offered from the next cycle on
``d_link_en``            in    Write the chain: next of ``d_link_from`` is
``d_link_from[6:0]``     in    ``d_link_to``, at the next edge
``d_link_to[6:0]``       in
``d_next_query[6:0]``    in    Page whose next link is read
``d_next[6:0]``          out   Its next link, combinational from the table
``d_free_en``            in    Return ``d_free_page`` to the free list
``d_free_page[6:0]``     in
======================== ===== ====================================================

Each direction has a page on offer and a spare page behind it, so that a take
only moves the spare forward and a page can be taken in every cycle. Both count
as held. A new page is fetched from the free list only while the direction
holds fewer pages than its cap, and receive is served first when one page is
left. ``rx_page_cap[6:0]`` comes from ``cfg_regs``, and transmit's cap is
``128 - rx_page_cap``. The caps are registered in ``page_alloc``, so a register
write takes effect one cycle later. A page freed in a cycle still counts against
its direction in that cycle. Both directions may take and free a page in the
same cycle.

A chain write is registered on its way into the table, which keeps the
writers' late enables off the table decode. A query sees a link still in that
register, so the table behaves as written at the next edge.

4. Translation ``xlate``
========================

The table has a receive port and a transmit port, served by a round-robin
arbiter. When both request in one cycle, the port not granted last time wins.

============================ ===== ==================================================
Signal                       Dir   Meaning
============================ ===== ==================================================
``rx_req``                   in    Receive lookup, table write or table read
``rx_write``                 in    A table write of ``rx_value`` to ``rx_index``
``rx_read``                  in    A table read of ``rx_index`` (ECO 1)
``rx_index[8:0]``            in
``rx_offset[11:0]``          in
``rx_value[63:0]``           in
``rx_grant``                 out   Combinational, in the request cycle
``rx_resp_valid``            out   Three cycles after the grant cycle (registered)
``rx_resp_read``             out   With ``rx_resp_valid``: the response is a
                                   table read's (registered, ECO 1)
``rx_addr[63:0]``            out   Page base plus offset. For a table read, the
                                   entry with bit 2 from the valid flip-flop
                                   (ECO 1)
``rx_status[1:0]``           out   ``LOOKUP_OK``, ``_MISS`` or ``_PERM`` (write bit)
``tx_req``                   in    Transmit lookup
``tx_index[8:0]``            in
``tx_offset[11:0]``          in
``tx_grant``                 out   Combinational, in the request cycle
``tx_resp_valid``            out   Three cycles after the grant cycle (registered)
``tx_addr[63:0]``            out
``tx_status[1:0]``           out   Read bit for ``PERM``
============================ ===== ==================================================

A table write is answered like a lookup, with status ``LOOKUP_OK``. A lookup
granted after a write sees it. Entry bit 2 goes to the valid flip-flops, which
``reset`` clears. The two directions share one response register, so
``rx_addr`` and ``tx_addr``, and ``rx_status`` and ``tx_status``, carry the same
value, and only the response valid tells whose it is. The address is the
entry's page number above the 12-bit offset.

A request granted in cycle ``g`` loads the table address register at edge
``g+1``. At edge ``g+2`` the macro is read or written, and a write sets or
clears the entry's valid flip-flop while a lookup or read samples it. The
response register loads at edge ``g+3``. A read or lookup granted after a write
therefore sees both the write's stored bits and its valid bit, and one granted
before it sees neither. For a table read, bits 11:0 of ``rx_addr`` carry the
stored bits 11:3, the valid flip-flop and the stored bits 1:0 in place of the
offset, and bits 63:12 carry the stored page as for a lookup. Changed in release
1.1 (ECO 1).

5. Registers and acknowledgements ``cfg_regs``
==============================================

``rx_dma`` decodes configuration packets. It sends a register write to
``cfg_regs`` and a table write or read to ``xlate``, takes a register read's
value from ``cfg_regs``, and pushes one acknowledgement for each packet at its
decode. ``cfg_regs`` holds a four-entry acknowledgement queue that ``tx_dma``
empties. Changed in release 1.1 (ECO 1).

============================ ===== ==================================================
Signal                       Dir   Meaning
============================ ===== ==================================================
``reg_write_en``             in    Write ``reg_value`` to ``reg_number``
``reg_number[8:0]``          in
``reg_value[63:0]``          in
``reg_accept``               out   Combinational: the number and value are legal
                                   for a write
``reg_exists``               out   Combinational: the number is 0 or 1, the
                                   status of a register read (ECO 1)
``reg_read_value[63:0]``     out   Combinational: the value of ``reg_number``,
                                   reserved bits zero, zero if it does not
                                   exist (ECO 1)
``rx_enable``                out   ``CONTROL`` bit 0
``tx_enable``                out   ``CONTROL`` bit 1
``rx_page_cap[6:0]``         out
``ack_push``                 in    From ``rx_dma``, only while ``ack_full`` is low
``ack_full``                 out
``ack_in_*``                 in    ``op[3:0]``, ``address[8:0]``, ``tag[15:0]``,
                                   ``status[3:0]``, ``value[63:0]``
``ack_in_wait``              in    With ``ack_push``: set the entry's pending read
                                   flag (ECO 1)
``fill_valid``               in    ``rx_resp_read`` of ``xlate``: fill the oldest
                                   pending entry (ECO 1)
``fill_value[63:0]``         in    ``rx_addr`` of ``xlate`` (ECO 1)
``ack_valid``                out   Head of the queue, to ``tx_dma``, only while
                                   its pending read flag is clear (ECO 1)
``ack_out_*``                out   Same fields
``ack_take``                 in    From ``tx_dma``
============================ ===== ==================================================

A register write takes effect at the edge that ends its decode cycle, and a
register read takes ``reg_read_value`` in its decode cycle, so a read sees every
earlier write. ``rx_dma`` sets ``ack_in_wait`` exactly for a table read of the
correct length, which is the one acknowledgement pushed without its value. Each
queue entry has a pending read flag (register ``waiting``), which the push
loads from ``ack_in_wait``. ``fill_valid`` writes ``fill_value`` into the oldest
entry whose flag is set and clears the flag, at the edge after the response
register loads (edge ``g+4`` of Section 4). Table results come back in push
order, since every table read passes the one lookup queue and the fixed
pipeline, and a fill never meets a push on one entry. ``reset`` clears every
flag. Changed in release 1.1 (ECO 1).

6. Completions ``cpl_gen``
==========================

``axi_wr`` offers receive completions in packet order, and ``tx_dma`` offers
transmit completions in descriptor order. ``cpl_gen`` formats them into a
staging register that writes the completion queue.

============================ ===== ==================================================
Signal                       Dir   Meaning
============================ ===== ==================================================
``rx_cpl_valid``             in    Receive completion offered (ready/valid)
``rx_cpl_ready``             out   Combinational
``rx_cpl_tag[15:0]``         in
``rx_cpl_count[12:0]``       in
``rx_cpl_status[3:0]``       in
``tx_cpl_valid``             in    Transmit completion offered (ready/valid)
``tx_cpl_ready``             out   Combinational
``tx_cpl_tag[15:0]``         in
``tx_cpl_count[12:0]``       in
``tx_cpl_status[3:0]``       in
``tx_desc_taken``            in    One cycle after ``tx_dma`` takes a descriptor
``queue_flush``              in    ``read_flush`` of the descriptor queue
``cpl_valid``                out   Staging register full, to the completion queue
``cpl_ready``                in    From the completion queue's write side
``cpl_data[63:0]``           out   The completion record (registered)
============================ ===== ==================================================

When both directions offer a completion, ``cpl_gen`` takes them alternately,
the one that did not go last first, so that neither waits behind more than one
completion of the other.

While ``queue_flush`` is high, ``cpl_gen`` holds receive completions back, takes
and drops transmit completions, and clears its staging register. The number of
descriptors taken and not yet completed is copied into a drop count in every
cycle of the flush, and once the flush ends, that many transmit completions are
taken and dropped. Transmit completions come in descriptor order, so every
dropped one belongs to a descriptor taken before the flush, however many
flushes follow.

7. Wrappers
===========

The wrappers below hide every kit cell and macro. Register names inside them are
fixed, because the scan flow finds the synchronizers' first stages by name.

==================== ===============================================================================
Wrapper              Ports
==================== ===============================================================================
``sram_256x128``     ``clk``, ``enable``, ``write``, ``address[7:0]``, ``write_data[127:0]``,
                     ``read_data[127:0]``. Instance ``u_sram`` of ``fakeram_256x128``
``sram_256x64``      As above with 64-bit data. Instance ``u_sram`` of ``fakeram_256x64``
``rf_64x64``         ``write_clk``, ``write_enable``, ``write_address[5:0]``, ``write_data[63:0]``,
                     ``read_clk``, ``read_enable``, ``read_address[5:0]``, ``read_data[63:0]``.
                     Instance ``u_regfile`` of ``fakeregfile_64x64``
``clock_gate``       ``clk``, ``enable``, ``force_on`` (the domain's reset), ``test_enable``
                     (``scan_en``), ``gated_clk``. Instance ``u_icg`` of ``ICGx1_ASAP7_75t_L``
``sync_cell``        Parameter ``WIDTH``. ``clk``, ``d``, ``q``. Registers ``first_stage`` and
                     ``second_stage``, no reset
``reset_sync``       ``clk``, ``reset_n_async``, ``reset`` (active high). Registers
                     ``first_stage`` and ``second_stage``, asynchronously cleared, not scanned
==================== ===============================================================================

Read data of a macro is valid in the cycle after its read, and holds until the
next read. A write leaves the read data unchanged.

8. Transmit read path ``tx_dma`` and ``axi_rd``
===============================================

``tx_dma`` checks a descriptor, takes its pages and hands its read request to
``axi_rd``. A descriptor that failed a check is handed over as well, with its
status and no pages, so that its record keeps its place. ``axi_rd`` returns one
record for each descriptor, in order, once a packet's last beat has been
written to the buffer. The pushes of the table below act at the edge that ends
the cycle in which they are high, and each is made only while the receiver's
registered ready is high.

============================ ===== ==================================================
Signal                       Dir   Meaning (seen from ``axi_rd``)
============================ ===== ==================================================
``fetch_push``               in    A read request
``fetch_ready``              out   Room for a request (registered)
``fetch_addr[63:0]``         in    Host address, from the table
``fetch_len[7:0]``           in    AR length
``fetch_count[12:0]``        in
``fetch_tag[15:0]``          in
``fetch_status[3:0]``        in    Check result, anything but ``OK`` means no read
``fill_page_push``           in    One reserved page, in the order taken
``fill_page_ready``          out   Room for a page (registered)
``fill_page[6:0]``           in
``stored_push``              out   A record (registered)
``stored_ready``             in    Room for two records (registered). The
                                   queue holds four records, 2 x ``OUTSTANDING``
                                   in releases 1.6 to 1.8 (ECO 3), and
                                   2 x ``OUTSTANDING`` but at least 34 in
                                   releases 1.9 to 1.11 (ECO 4)
``stored_tag[15:0]``         out
``stored_count[12:0]``       out
``stored_status[3:0]``       out   ``OK``, ``HOSTERR`` or the check result
``stored_start[1:0]``        out   Start slot of the packet
``stored_page[6:0]``         out   First page of the packet
``readout_done``             in    Link read-out issued a packet's last beat
============================ ===== ==================================================

``tx_dma`` takes ``ceil((3 + beats) / 8)`` pages for a packet of ``beats`` link
beats, chains them and pushes them to ``axi_rd`` before its request. ``axi_rd``
uses them in that order and skips the last one when the start slot leaves it
unused, and link read-out frees that page through the chain.

9. Two-clock queues ``cdc_queue``
=================================

Each queue has a write side and a read side, each on its own clock, with the
ports of the table below. ``scan_en`` goes to the clock gates of both sides.

============================ ===== ==================================================
Port                         Dir   Meaning
============================ ===== ==================================================
``write_clk``                in    Clock of the write side
``write_reset``              in    Reset of the write side's domain (synchronized)
``read_reset_n``             in    Reset pin of the read side's domain
``write_hold``               in    Keeps the write side's ready low
``write_valid``              in    Word offered (ready/valid)
``write_ready``              out   Registered, gated by either reset
``write_data[63:0]``         in
``read_clk``                 in    Clock of the read side
``read_reset``               in    Reset of the read side's domain (synchronized)
``write_reset_n``            in    Reset pin of the write side's domain
``read_valid``               out   Head word offered (ready/valid)
``read_ready``               in
``read_data[63:0]``          out
``read_flush``               out   Either reset, as seen in the read side's domain
``read_holding``             out   A word offered at the other side's reset is held
============================ ===== ==================================================

Each side passes the other domain's reset pin through a ``reset_sync`` of its
own clock, so either reset stops both ports and clears both pointers from its
assertion until both resets have been released in that domain. A write pushes
the word into an input register and then the macro. The read side fetches up to
four words ahead into a stage buffer and offers the head from its output
register. A read side with ``HOLD_OFFER`` set keeps a word already offered until
it is taken when only the other side is reset, and then loads its next word one
cycle later than the other queue's ready rises. The top connects
``read_holding`` of the completion queue to ``write_hold`` of the descriptor
queue, and ties the completion queue's ``write_hold`` low. The descriptor
queue's ``read_flush`` drives ``queue_flush`` of ``cpl_gen``.

In releases 1.6 to 1.8 each side's ``reset_sync`` of the other domain's pin
feeds two more stages of its own clock (``sync_cell`` instances
``u_write_peer_seen`` and ``u_read_peer_seen``). The side's flush, and with it
the pointers, the input register's take, ``write_ready``, the stage buffer, the
output register and the holding flag, sees the other domain's reset only
through them, from the second edge after the assertion. The synchronizer's
asynchronous output reaches only the first stage and, with the parameter
``PORT_READY`` set, ``write_ready``, which then falls at once. The top sets
``PORT_READY`` on the descriptor queue, so that ``qdesc_ready`` falls at either
reset, and clears it on the completion queue. Changed in releases 1.6 to 1.8
(ECO 3).


10. Receive path ``rx_dma`` and ``axi_wr``
==========================================

``rx_dma`` decodes each header in the cycle after its transfer and sends one
record for every packet that is not a configuration packet, in packet order.
The record is registered and arrives the cycle after the decode. Up to eight
records are open at once; ``axi_wr`` frees one when the last beat of its packet
leaves the W stage, and the intake counts the frees. A record is indexed by the
low three bits of a six-bit packet sequence number that both units count
alike. The table below gives the signals.

============================ ===== ==================================================
Signal                       Dir   Meaning (seen from ``axi_wr``)
============================ ===== ==================================================
``pkt_push``                 in    A record (registered)
``pkt_tag[15:0]``            in
``pkt_count[12:0]``          in    Count as received
``pkt_status[3:0]``          in    ``OK`` or the first header check that failed
``pkt_lookup``               in    A lookup was asked for (type 1)
``pkt_shift[4:0]``           in    Offset mod 32
``pkt_last_beat[7:0]``       in    Burst beats minus one, the AW length
``pkt_end_lane[4:0]``        in    Last byte lane of the last burst beat
``pkt_release``              out   A record was freed (registered)
``resp_lookup``              in    The lookup result now on ``rx_resp_valid`` is
                                   a packet's, not a table write's or read's
``resp_seq[2:0]``            in    Its record
``lw_en``                    in    The link-write request, read as written
``wr_first``, ``wr_last``    in    With ``lw_en``: the packet's first beat, its
                                   last stored beat
``wr_seq[2:0]``              in    With ``lw_en``: the record
``wr_page[6:0]``             in    With ``lw_en``: the page written
``wr_slot[1:0]``             in    With ``wr_first``: the start slot
``end_valid``                in    The end beat of a data packet was taken
``end_seq[5:0]``             in    Its sequence number (registered)
``end_length_error``         in    Its byte count disagreed with its end beat
``open_valid``, ``open_seq`` in    A data packet whose end beat is still to come
``rd_issue``                 out   Read-out issued a burst beat, with or without
                                   a buffer read (registered)
============================ ===== ==================================================

Read-out reads a beat at the earliest one cycle after it was written, when port
3 reaches the same pair. A packet's first beat therefore goes to the pair that
port 0 reaches in that cycle only while read-out has no work left on earlier
packets. Otherwise it goes to the pair that read-out reaches once it has read
the previous packet's last stored beat and issued the burst beats that follow
it without a read, which ``rx_dma`` counts from ``rd_issue``. A packet whose
header check failed stores its first beat only, and read-out issues that beat
alone.

Between the decode and ``xlate``, ``rx_dma`` keeps a receive lookup queue of two
entries, in packet order. A header needs a slot if it is a data packet, or a
table write or table read of the correct length, and its decode waits while
the queue is full. The head of the queue requests the table, and a header
that needs a slot requests it directly while the queue is empty. Each entry
holds the write and read flags (``rx_write``, ``rx_read``), the index, the
offset, the write value and the record's sequence number, and leaves at its
grant. A grant with either flag set is not a packet's lookup, so
``resp_lookup`` stays low for its response and no record takes it. A core reset
empties the queue. Changed in release 1.1 (ECO 1), which adds the read flag and
describes the queue of release 1.0.
