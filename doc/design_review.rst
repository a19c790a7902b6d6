===============================================
Seacliff-PBUF Design Review
===============================================

1. Review
=========

The architecture of Seacliff-PBUF was reviewed against the customer's
requirements ("Seacliff-PBUF partition hand-off") before design work began.
Concrete cases were worked through it step by step, its budgets were
recomputed, and only faults that could be shown with a failing case were
reported. These findings are R1 to R9, and one further finding was weighed and
declined (D1). The architecture was then fixed. A second set of cases, S1 to
S4, arrived later against the fixed architecture. S5 was found from a mutant
of the RTL that the bench did not kill. Every fix stands in "Seacliff-PBUF
Specification" or in "Seacliff-PBUF Port and Register Interface".

2. Findings
===========

The table below gives each finding with its failing case, its severity, the fix
or the reason for none, and what covers it now. Bench runs are named by their
``+test`` name. The bench figures are those of the bench sign-off run on commit
34bbd80, and the layout figures those of the run records in "pbuf layout runs"
("Seacliff-PBUF Specification", Sections 12 to 16).

===== ============================================ ========= ============================================ ===============================================
ID    Failing case                                 Severity  Fix or reason for none                       Covered by
===== ============================================ ========= ============================================ ===============================================
R1    A registered ``ready`` input is seen a cycle High      Each ``ready`` input drives its output       ``mixed`` (back-pressure on every outgoing
      late. With W beat 0 on the pins and                    register's load enable through one gate,     stream), the hold-rule assertions of every
      ``m_axi_wready`` low at one edge only, the             within the port budget. Outputs stay         bench run, and the ``workload`` rates (100%
      W register loses a beat or moves one beat              registered, and no path runs from an input   on receive and on transmit)
      in two cycles.                                         to an output.
R2    With 32 trackers and a 128-cycle round trip  High      The round trip is counted at the pins, the   ``workload`` at a 56-cycle round trip (100%
      at the pins, a slot is held about 133                  slot overhead is at most 8 cycles, and the   both ways), and its phase at 136 cycles
      cycles, so reads reach 96% and writes                  workload runs at the largest round trip that (44.90% and 44.80% against 44.44% to 47.06%)
      98.5% of full rate, under the 99% bound.               full rate allows, 56 cycles at the chosen
                                                             ``OUTSTANDING`` of 16.
R3    An idle cycle inside a packet delays its     High      The data path puts the first W at edge 4,    ``latency``, with ``aw_latency_cycles`` 5 and
      remaining link writes by up to three                   and the AW waits until host read-out has     ``w_lag_cycles`` 2 against 6 and 2, and its
      cycles. The next header is written at edge             started on the packet, so the worst case is  check that isolated packets and packets
      5 and its first W comes at edge 9 against              AW at 5 and the first W at 7.                behind a short gap see one header to W time
      AW at 5, a lag of 4 against 2.
R4    A core reset alone leaves ``qdesc_ready``    High      Both resets assert asynchronously, either    ``reset_core``, ``reset_queue`` and
      high, so descriptors are taken while the               one clears both queues through a reset       ``reset_both``, the reset assertions of every
      core is in reset and then lost. A queue                synchronizer of each domain, with            bench run, and the four-state run of all
      reset alone lets completions of earlier                ``qdesc_ready`` low until both are released, twelve runs
      descriptors reach the reset queue engine as            stale transmit completions are dropped
      new ones.                                              (S1), and the specification lists what each
                                                             reset loses.
R5    The table's valid bits lie in SRAM, which    High      The 512 valid bits are reset flip-flops      ``reset_core`` (first access to an unwritten
      no reset clears. A packet to an unwritten              beside the table, and a core reset           entry gives ``MISS`` with no host traffic),
      entry just after reset reads an unknown                invalidates every entry.                     and the four-state run of all twelve runs
      valid bit, and its write may go to a random
      host address.
R6    Synchronous resets sit behind clock gates    High      The clock gate opens while its domain's      The four-state run of all twelve runs (12 of
      whose only override is ``scan_en``. With               reset is asserted, and the minimum reset     12 passed on 34bbd80), and the sign-off
      the enable low or unknown in reset, no edge            length counts the gate's latch.              gate-level runs from random starts and from
      reaches the registers, and tracker valid                                                            all ones (passed in Run 4)
      bits keep their power-up values.
R7    The count and the end beat disagree after    High      The count rules the AW length, WLAST and     ``length``, and ``errors`` for counts out of
      the AW has issued. A late end beat pushes              the 4 KB check. An early end beat is padded  range
      extra W beats into the next burst, and an              with zero-strobe beats, beats past the count
      early one leaves the burst short, which                are dropped, both give ``LENGTH``, and
      hangs the host bus.                                    counts outside 128 to 4096 are dropped.
R8    Only M6 runs east and west over the bank     High      Each read port's pair selection is chained   The global route of every layout run. Run 9
      row, 1,312 tracks before margins. About                through the channels, so four 256-bit buses  overflowed by 199 tracks after its repairs,
      1,576 nets cross the middle pair boundary,             cross each boundary. The link-side buses     and the detailed router closed it with no
      and global routing overflows.                          reach the channels from the bands, and no    violation. Sign-off routing and DRC passed on
                                                             M6 strap crosses the row. The fallback is a  Runs 9 and 10.
                                                             two-by-two array.
R9    The bank row draws 57 mA per rail at 1.25    High      VDD and VSS straps alternate on M9 and M8,   Closed in Run 10 at the full-rate power. The
      times power on 11,236 um2, and same-rail               each bump feeds only its own net's straps,   sign-off drop is 2.13% (VDD) and 2.14% (VSS)
      bumps are 70.7 um apart. An estimate puts              M5 and M7 straps are densest over the row,   against 2.4%, and the map at 1.25 times 2.66%
      a plain grid at about twice the 3% limit,              and a first IR estimate on the placed design and 2.68% against 3%, after a fine M5 grid
      and a strap under a column of bumps shorts             is held to a budget for each layer.          over the queue register files, M9 every 6.4
      VDD to VSS.                                                                                         um and an M6 set at the top of the table
                                                                                                          pair. All are estimates, on the assumed SRAM
                                                                                                          power.
D1    ``OUTSTANDING`` should not be set by the     Declined  The requirements accept any value from 16    ``workload`` at the 56-cycle round trip of the
      cell count, because the rate on                        to 64 with the round trip that it supports.  chosen value of 16
      minimum-size packets depends on it.                    The first synthesis still sets it nearest
                                                             the planned size, and the workload's round
                                                             trip follows it (R2).
S1    One epoch bit marks descriptors taken        High      Stale completions are dropped by count. At   ``reset_queue`` (two queue resets in a row
      before a queue reset. After two queue                  each reset the number of transmit            while a read is outstanding)
      resets in a row the bit is back at its old             descriptors without a completion becomes
      value, and a stale transmit completion                 the number of coming transmit completions
      passes as new.                                         to drop.
S2    In a full buffer each packet starts in the   High      Start-slot rule. While an earlier packet of  ``backlog`` (receive back to 100% after its
      pair that link write reaches when a page is            its direction waits in the buffer, a packet  backlog), and the ``latency`` check on
      freed. The gap to the previous packet                  starts in the pair after the previous        packets behind a short gap
      recurs at every read-out and holds receive             packet's last beat, waiting up to three
      at 4/7 of full rate.                                   cycles.
S3    A receive cap of 96 pages leaves transmit    High      ``RX_PAGE_CAP`` resets to 48, which leaves   ``backlog`` on commit 133e487 (transmit at
      32 during a receive backlog. A 4 KB packet             transmit 80 pages, room for four 4 KB        100% on 128-byte and on 4 KB packets while
      reserves 17, so reads go one at a time and             reservations.                                receive holds its whole cap of 48, and 61.54%
      transmit falls to about 48% of full rate                                                            on 4 KB packets at a cap of 96 against 59.3%
      on 4 KB packets.                                                                                    to 64.0%, "Seacliff-PBUF Specification",
                                                                                                          Section 7.2) and ``config`` (4 KB packets
                                                                                                          fill the cap of 48)
S4    A core reset alone withdraws a completion    High      The offered completion is held, with its     ``reset_queue`` (completion on offer at a
      already offered on ``qcpl``, which breaks              data, until ``qcpl_ready`` takes it, and the core reset, held until taken with
      the hold rule at a queue engine that is not            descriptor queue stays closed until then.    ``qdesc_ready`` low)
      in reset.
S5    A transmit completion given fixed priority   High      The interface states that completions of the ``fairness`` (completions of both directions
      over receive could hold back receive                   two directions alternate while both wait,    backed up in a full completion queue, with
      completions and receive intake without                 and ``cpl_gen`` takes them alternately.      neither waiting behind more than one of the
      bound.                                                                                              other), which kills the mutant
===== ============================================ ========= ============================================ ===============================================
