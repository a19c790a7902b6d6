===============================================
Seacliff-PBUF Design Review
===============================================

1. Review
=========

The architecture of Seacliff-PBUF was reviewed before design work began, by
reviewers who had no part in it and were given only the customer's
requirements ("Seacliff-PBUF partition hand-off") and the architecture
("Seacliff-PBUF Architecture"). They worked concrete cases through it step by
step, recomputed its budgets, and reported only faults that they could show
with a failing case. Their findings are R1 to R9, and one further finding was
weighed and declined (D1). The architecture was then fixed, and a second review
of the fixed architecture found S1 to S4. Every fix stands in "Seacliff-PBUF
Specification".

2. Findings
===========

The table below gives each finding with its failing case, its severity, the fix
or the reason for none, and the bench run or flow run that covers it. Bench
runs are named by their ``+test`` name.

===== ============================================ ========= ============================================ ===============================================
ID    Failing case                                 Severity  Fix or reason for none                       Covered by
===== ============================================ ========= ============================================ ===============================================
R1    A registered ``ready`` input is seen a cycle High      Each ``ready`` input drives its output       ``mixed`` (back-pressure on every outgoing
      late. With W beat 0 on the pins and                    register's load enable through one gate,     stream, with the hold-rule assertions), and
      ``m_axi_wready`` low at one edge only, the             within the port budget. Outputs stay         the rates of ``workload``
      W register loses a beat or moves one beat              registered, and no path runs from an input
      in two cycles.                                         to an output.
R2    With 32 trackers and a 128-cycle round trip  High      The round trip is counted at the pins, the   ``workload`` rates, and its phase at a longer
      at the pins, a slot is held about 133                  slot overhead is at most 8 cycles, and the   round trip
      cycles, so reads reach 96% and writes                  workload runs at the largest round trip that
      98.5% of full rate, under the 99% bound.               full rate allows, 120 cycles at an
                                                             ``OUTSTANDING`` of 32.
R3    An idle cycle inside a packet delays its     High      One stage less in the data path puts the     ``latency``, with ``aw_latency_cycles`` and
      remaining link writes by up to three                   first W at edge 5, and the AW issues at the  ``w_lag_cycles``
      cycles. The next header is written at edge             later of edge 5 and two cycles before its
      5 and its first W comes at edge 9 against              first W, so the worst case is AW at 6 and W
      AW at 5, a lag of 4 against 2.                         at 8.
R4    A core reset alone leaves ``qdesc_ready``    High      Both resets assert asynchronously, either    ``reset_core``, ``reset_queue``,
      high, so descriptors are taken while the               one flushes both queues with                 ``reset_both``
      core is in reset and then lost. A queue                ``qdesc_ready`` and ``qcpl_valid`` low
      reset alone lets completions of earlier                until the flush ends, stale transmit
      descriptors reach the reset queue engine as            completions are dropped (S1), and the
      new ones.                                              specification lists what each reset loses.
R5    The table's valid bits lie in SRAM, which    High      The 512 valid bits are reset flip-flops      ``reset_core`` (first access to an unwritten
      no reset clears. A packet to an unwritten              beside the table, and a core reset           entry), and the four-state run
      entry just after reset reads an unknown                invalidates every entry.
      valid bit, and its write may go to a random
      host address.
R6    Synchronous resets sit behind clock gates    High      The clock gate opens while its domain's      The four-state run, and gate-level
      whose only override is ``scan_en``. With               reset is asserted, and the minimum reset     simulation from random starts
      the enable low or unknown in reset, no edge            length counts the gate's latch.
      reaches the registers, and tracker valid
      bits keep their power-up values.
R7    The count and the end beat disagree after    High      The count rules the AW length, WLAST and     ``length``, and ``errors`` for counts out of
      the AW has issued. A late end beat pushes              the 4 KB check. An early end beat is padded  range
      extra W beats into the next burst, and an              with zero-strobe beats, beats past the count
      early one leaves the burst short, which                are dropped, both give ``LENGTH``, and
      hangs the host bus.                                    counts outside 128 to 4096 are dropped.
R8    Only M6 runs east and west over the bank     High      Each read port's pair selection is chained   Global-route congestion and overflow over the
      row, 1,312 tracks before margins. About                through the channels, so four 256-bit buses  bank row on the first placed design,
      1,576 nets cross the middle pair boundary,             cross each boundary. The link-side buses     recorded in ``runs/``
      and global routing overflows.                          reach the channels from the bands, and no
                                                             M6 strap crosses the row. The fallback is a
                                                             two-by-two array.
R9    The bank row draws 57 mA per rail at 1.25    High      VDD and VSS straps alternate on M9 and M8,   The early IR estimate at placement, the
      times power on 11,236 um2, and same-rail               each bump feeds only its own net's straps,   sign-off ``ir`` check at 2.4%, and the drop
      bumps are 70.7 um apart. An estimate puts              M5 and M7 straps are densest over the row,   maps of both rails at 1.25 times
      a plain grid at about twice the 3% limit,              and a first IR estimate on the placed design
      and a strap under a column of bumps shorts             is held to a budget for each layer.
      VDD to VSS.
D1    ``OUTSTANDING`` should not be set by the     Declined  The requirements accept any value from 16    ``workload`` at the round trip of the chosen
      cell count, because the rate on                        to 64 with the round trip that it supports.  value
      minimum-size packets depends on it.                    The first synthesis still sets it nearest
                                                             the planned size, and the workload's round
                                                             trip follows it (R2).
S1    One epoch bit marks descriptors taken        High      Stale completions are dropped by count. At   ``reset_queue`` (two queue resets in a row)
      before a queue reset. After two queue                  each flush the number of transmit
      resets in a row the bit is back at its old             descriptors without a completion becomes
      value, and a stale transmit completion                 the number of coming transmit completions
      passes as new.                                         to drop.
S2    In a full buffer each packet starts in the   High      Start-slot rule. While an earlier packet of  ``backlog`` (start-slot case)
      pair that link write reaches when a page is            its direction waits in the buffer, a packet
      freed. The gap to the previous packet                  starts in the pair after the previous
      recurs at every read-out and holds receive             packet's last beat, waiting up to three
      at 4/7 of full rate.                                   cycles.
S3    A receive cap of 96 pages leaves transmit    High      ``RX_PAGE_CAP`` resets to 48, which leaves   ``backlog`` (receive backlog case)
      32 during a receive backlog. A 4 KB packet             transmit 80 pages, room for four 4 KB
      reserves 17, so reads go one at a time and             reservations.
      transmit falls to about 48% of full rate
      on 4 KB packets.
S4    A core reset alone withdraws a completion    High      The offered completion is held, with its     ``reset_queue`` (completion on offer at a
      already offered on ``qcpl``, which breaks              data, until ``qcpl_ready`` takes it, and the core reset)
      the hold rule at a queue engine that is not            flush completes after that.
      in reset.
===== ============================================ ========= ============================================ ===============================================
