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

ECO 1, the configuration read-back of release 1.1, was reviewed in the same way
before the RTL was changed (Section 3), and so were the plan of the derivative
``pbuf_t32`` with 32 trackers (Section 4) and that of the speed grade
``pbuf_hs`` at 870 ps (Section 5).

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

3. Review of ECO 1
==================

The change for configuration read-back (ECO 1) was reviewed before the RTL was
changed, by a reviewer given only the requirements, the specification, the
interface, the unit boundaries and the change. Concrete cases were worked by
hand through those texts, and nothing was simulated or model-checked. The
review reported the faults F1 to F12. The cases that passed include writes and
reads of one entry and of one register back to back in either order, reads
against both directions at full rate, a core reset between a read's grant and
its acknowledgement, and a full acknowledgement queue with a read at its head.
The RTL of release 1.1 carries the fixes of F1, F4 and F5, and the others are
answered in the documents.

The table below gives each fault with its failing case, its severity, the fix
or the reason for none, and what covers it. Bench runs are named by their
``+test`` name, and their checks are given in "Seacliff-PBUF Specification",
Section 16.5. In the table, Interface, Specification, Unit Boundaries and
Integration Notes stand for "Seacliff-PBUF Port and Register Interface",
"Seacliff-PBUF Specification", "Seacliff-PBUF Unit Boundaries" and
"Seacliff-PBUF Integration Notes".

===== ============================================ ========= ============================================ ===============================================
ID    Failing case                                 Severity  Fix or reason for none                       Covered by
===== ============================================ ========= ============================================ ===============================================
F1    A table read of the wrong length (entry 7)   Medium    The pending read flag is set exactly for a   ``config`` (table reads of the wrong length
      is pushed with its pending read flag set but           table read of the correct length, and every  among good reads, with the macro read count),
      makes no table request. A good read of entry           other acknowledgement is pushed complete.    and the RTL assertion that a table result
      9 decoded next fills the first entry, so the           Status 2 returns the value as received       always finds a pending read
      bad read goes out with entry 9 and the good            (Specification, Section 5.3).
      read's acknowledgement never leaves. Four
      more configuration packets fill the queue,
      and ``lrx`` stops for good.
F2    Entry bits 11:3 are reserved, and reserved   Medium    A table read returns bits 11:3 as stored,    ``config`` (entries written with all ones and
      fields are driven as zero on outputs. Entry            the one exception to the reserved-field rule all zeros, compared in full)
      3 written with 0xFFF and read back returns             (Interface, Sections 1 and 4.1).
      0x1FF in ``ltx_data[75:67]``, which the
      convention forbids.
F3    (a) A read of a never-written entry puts the Medium    Every bit but ``valid`` is undefined after a ``config`` (never-written entry, only ``valid``
      macro's unknown bits on ``ltx``, which fails           core reset until the entry is written again. compared) and ``reset_core`` (entries read
      the known-value check. (b) A table write of            Software must not rely on it, and the bench  after each reset, rewritten and read in full).
      entry 5 is acknowledged with status 0 at               masks it. Status 0 means accepted, and a     Stale bits are not checked (Specification,
      edge 3 but granted only in cycle 3, and a              core reset can lose an acknowledged write    Section 16.5)
      core reset in cycle 3 loses it. A later read           that has not reached the table (Interface,
      returns the old entry although the write was           Sections 4.1, 5.2 and 8).
      acknowledged.
F4    Op 3 for register 9 with count 64 is either  Medium    Status 2 takes precedence over every cause   ``config`` (register reads of the wrong
      status 1 with value zero or status 2 with              of status 1, for every op (Interface,        length). A read of a missing register with the
      the value as received, since no precedence             Sections 3.3 and 5.2).                       wrong length is not among its cases
      is defined.
F5    A read of ``RX_PAGE_CAP`` with the value     Medium    ``cfg_regs`` gives ``reg_exists`` and        ``config`` (register reads after accepted and
      field at 0 fails the value check of                    ``reg_read_value``, and a register read's    rejected writes, reads of registers 2, 300 and
      ``reg_accept`` and is acknowledged with                status comes from ``reg_exists`` alone. The  511)
      status 1 and value zero instead of 48.                 value range applies to register writes only
                                                             (Unit Boundaries, Section 5).
F6    A read's acknowledgement is offered 3 cycles Medium    None in the RTL. The rate guarantee covers   ``fairness`` (reads and writes every 20 cycles
      later than a write's and can miss a gap                data packets, and the behaviour is stated    at full rate) and ``config`` (intake stall with
      between transmit packets. With 4 KB transmit           with its numbers, together with the cost of  a read at the head). Neither check was seen to
      packets back to back, a read decoded 2                 about 3 cycles of ``ltx`` for every          fail on a wrong design
      cycles before a gap and four more                      acknowledgement (Interface, Section 9.1).
      configuration packets stop ``lrx`` for about
      20 cycles, where writes would not.
F7    The documents give no ordering rows for      Medium    Ordering rows, unit signals and the lookup   The documents, and the reads added to
      reads, no unit signals for the read path and           queue added, and the wording corrected       ``config``, ``reset_core``, ``fairness`` and
      no receive lookup queue, and they still                (Interface, Sections 3.3, 5.2 and 7, Unit    ``mixed``
      describe configuration packets as writes, so           Boundaries, Sections 4, 5 and 10,
      the read path cannot be verified from them.            Specification, Sections 5.2, 5.3 and 16).
F8    The new flip-flops lengthen the ``clk``      Medium    Each new flip-flop enters a different        The scan shift simulation and the floorplan
      chains, and every chain that takes an odd              chain, so the chains stay within one         check on the final netlist of Run 11, both
      number of them delivers its pattern inverted           flip-flop, and the lengths and polarity are  passed
      at ``scan_out``.                                       stated (Specification, Section 15, and
                                                             Integration Notes, Section 11).
F9    ``RX_PAGE_CAP`` written with 0xB0 is         Medium    The range applies to bits 6:0, reserved bits ``config`` (``CONTROL`` with every upper bit
      accepted and reads 48 if the range applies             are ignored and read as zero, and            set, a cap of ``0x...FF30``)
      to bits 6:0, or is rejected if it applies to           ``CONTROL`` accepts every value, as in
      the whole value. Whether ``CONTROL`` can               release 1.0 (Interface, Section 4.2).
      reject a value is not stated.
F10   Queued acknowledgements are called waiting,  Low       The flag is called pending read in the       The documents
      and the new flag that holds an                         documents.
      acknowledgement back was called waiting too.
F11   An entry written with bit 2 clear still      Low       ``valid`` reads 0 until a table write sets   The documents, and ``config`` (entries written
      reads ``valid`` 0, so "reads 0 until the               it (Interface, Section 4.1).                 invalid)
      entry is written" is wrong.
F12   "Takes 4 beats" and "needs one access every  Low       At least 4 beats and at most one access      The documents
      4 cycles" are a lower and an upper bound.              every 4 cycles (Specification, Section 5.3).
===== ============================================ ========= ============================================ ===============================================

4. Review of the derivative pbuf_t32
====================================

The plan of the derivative ``pbuf_t32`` ("Seacliff-PBUF Specification",
Section 18, as drafted before its first layout pass) was reviewed by a reviewer
given only the requirements and the specification. The cases worked by hand
were 2 x 32 minimum-size reads against the transmit pages across the cap range,
4 KB packets at a round trip of 120 cycles beside receive backlogs at caps 48
and 96, the tracker index and count widths, the tracker allocation, select and
release paths at 943 ps with scan, clock gates, the 5% derate and the setup
uncertainty, the larger outline against the 50 um bump pitch and the drop
limit, the clock tree's insertion delay against 350 ps, and the receive
latency bound of 6 and 2 cycles. Nothing was simulated or laid out for the
review. The cases that passed include the page budget at cap 48 for both packet
sizes, the slot widths, the in-order slots (no search, no AXI ID), the
register-to-register release and decode paths (about 350 ps to spare by
estimate), the outline's utilization and aspect, 24 bumps on the new die, the
pin pitch, the skew estimate and the receive latency. The review reported the
faults T1 to T11.

The table below gives each fault with its failing case, its severity, the fix
or the reason for none, and what covers it. Specification stands for
"Seacliff-PBUF Specification" and Integration Notes for "Seacliff-PBUF
Integration Notes". Runs 12 and 13 are the derivative's first and second
layout passes ("pbuf layout runs").

===== ============================================ ========= ============================================ ===============================================
ID    Failing case                                 Severity  Fix or reason for none                       Covered by
===== ============================================ ========= ============================================ ===============================================
T1    Release 1.1's tree reached 342.0 ps of       High      Confirmed: Run 12 reached 364.9 ps at SS.    The project's clock check in both modes and
      insertion at SS against 350 ps. The die is             The derivative's tree is built without the   corners, 340.5 ps and 51.2 ps of skew at SS
      1.6% longer and has 6.6% more sinks, so the            BUFx4 and BUFx8 leaves, with a slew aim of   on Run 13 (``make signoff-t32``)
      same plan is expected to reach the limit.              50 ps at the registers (Specification,
                                                             Section 18.5). The latest sinks lay north
                                                             of the row's middle and in a pair channel,
                                                             not in the east band, so no trunk branch
                                                             was added.
T2    The drop count of Section 9.2 grows with the High      No fault in the RTL. The count of open       ``reset_queue`` on the derivative, and the
      tracker count (about 43 at 32 trackers) and            transmit descriptors and the drop count are  RTL assertion that the drop count never
      wraps if it is 5 bits wide, so stale                   8 bits at any ``OUTSTANDING``. The plan now  exceeds the open count
      completions would pass as new.                         states the width (Specification, Section
                                                             18.2).
T3    The AR load enable, driven by                Medium    No RTL change. At sign-off the paths from    The sign-off slack check of the derivative
      ``m_axi_arready``, now feeds 32 slot clock-            ``m_axi_arready`` had +35.5 ps in Run 12 and (Runs 12 and 13)
      gate enables. Those paths belong to the                +42.2 ps in Run 13, where they are the
      445 ps AXI input budget, which already gave            worst of the design. The plan names their
      the worst path of release 1.1 (+40.8 ps).              budget (Specification, Sections 18.2 and
                                                             18.6).
T4    At ``T`` = 120 the higher receive caps       Medium    The ceilings and the rates above them are    ``backlog`` on the derivative (cap 48 with
      leave transmit too few pages: 2 x 32                   stated (Specification, Section 18.3, and     both sizes, cap 96 with 4 KB packets). The
      minimum-size packets fit up to cap 64,                 Integration Notes, Section 12). The reset    128-byte case at cap 96 and the cases at cap
      128-byte transmit keeps full rate up to cap            cap of 48 lies below each of them.           111 are not run
      91 and 4 KB transmit up to about cap 74.
T5    The ``backlog`` run at 16 trackers checks    Medium    No fault in the check. The run takes its     ``backlog`` on the derivative, 47.06% at cap 96
      cap 96 against 59.3% to 64.0%, which cannot            round trip from ``OUTSTANDING`` (120 cycles) (Specification, Section 16.6)
      hold at 120 cycles (45.7% to 48.5%).                   and computes the cap-96 bounds from it. Its
                                                             held-beat floor at cap 96 failed at 32
                                                             trackers and now allows a part-empty page
                                                             for each packet, since the backlog starts
                                                             in slot 1 there.
T6    The requirements ask for one design with 32  Medium    Declined. The derivative is a second part    The derivative's own locked limits and
      trackers, and the plan keeps two hardened              for hosts with a longer round trip.          sign-off configuration, and the floorplan
      levels, names no hand-off level and no                 Releases 1.0 and 1.1 remain the parts for    check against its frozen outline
      outline freeze for the derivative.                     56-cycle hosts. The derivative is not
                                                             handed off before its own release, has its
                                                             own limits, and its outline is frozen at
                                                             its RTL freeze and checked as its own
                                                             (Specification, Sections 18.1 and 18.7).
T7    Figures measured at 16 trackers (stalled     Low       The derivative's figures are those of its    The derivative's bench and layout runs
      transmit, scan chain lengths and polarity,             own runs (Specification, Section 18), and
      the workload window) cannot hold at 32.                the scan check traces its own chains.
T8    No run of the bench other than the long      Low       No fault in the bench. The ``workload``      ``workload`` and ``corners`` on the derivative.
      round-trip phase fills all 32 read slots.              phase at 200 cycles fills every slot and     Full slots under errors and entry moves are
                                                             checks the rate bound there, and a probe of  not run
                                                             a bench copy saw ``corners`` fill all 32
                                                             read slots and all 32 completion records
                                                             (Specification, Section 16.6).
T9    At a round trip of 128 cycles, the           Low       None. The overhead is that of release 1.1,   ``workload`` on the derivative at 120 cycles
      requirements' "about 128", transmit runs at            and the limit of the derivative is 120
      about 94.8%.                                           cycles (Specification, Section 18.2).
T10   The plan gives no drop figure for the        Low       The drop was measured on the derivative's    The sign-off drop check and the project's drop
      larger die.                                            own power-virus window (Specification,       maps on Runs 12 and 13
                                                             Section 18.6).
T11   Section 18.2 cited a head copy in Section 8, Low       Corrected.                                   The documents
      left out the write-side slots and named
      only the first of the derivative's patches.
===== ============================================ ========= ============================================ ===============================================

5. Review of the speed grade pbuf_hs
====================================

The plan of the speed grade ``pbuf_hs`` ("Seacliff-PBUF Specification",
Section 19, with its period budget and its four pipeline changes, as drafted
after the trial of release 1.1's RTL at 870 ps) was reviewed by a reviewer who
had no part in the changes and was given only the requirements and that
section. The cases worked by hand were the port budgets at SS and FF in both
modes, the latency bounds of 6 and 2 cycles, full rate in both directions under
host back-pressure on AW, W and AR, the core and queue resets alone and
together, scan with the new registers, and the section's own figures. Nothing
was simulated or laid out for the review. The cases that passed include the
budget table, the gate budget of about 18 levels, the scaled SRAM power, the
queue reset's bound, the W and AR skid registers under every pattern of
``ready`` tried (no beat lost, repeated or held back a cycle), the unchanged
latency, shift mode and the clock gates' test enable. The review reported the
faults H1 to H10 and ten questions.

The table below gives each fault with its failing case, its severity, the fix
or the reason for none, and what covers it. Specification stands for
"Seacliff-PBUF Specification" and Interface for "Seacliff-PBUF Port and
Register Interface". The layout runs are those of "pbuf layout runs".

===== ============================================ ========= ============================================ ===============================================
ID    Failing case                                 Severity  Fix or reason for none                       Covered by
===== ============================================ ========= ============================================ ===============================================
H1    ``m_axi_wready`` reaches 289 output          High      No RTL change. The estimate took the wire    The flow's and sign-off's setup checks of the
      flip-flops through a buffer tree and a mux             from release 1.1, where the ready paths      speed grade, and its worst paths in the run
      each. With 220 ps of wire from the pin, the            ended at clock gates in the middle of the    records
      budget of 372 ps less setup and derate                 die. The output registers now sit at the
      leaves 99 to 115 ps against 140 to 160 ps              pins, and the placed and routed layouts
      for gate, buffers and mux.                             time these paths with margin (Specification,
                                                             Section 19.6).
H2    The acknowledgement stall of Section 19.5,   High      Fixed in the speed grade (change 4). Not     ``fairness`` on the speed grade (15 cycles to
      item 4, stays in releases 1.0 to 1.2 and               fixed in releases 1.0 to 1.2, which stay as  AR against table writes and reads, where
      stops transmit for as long as table writes             released; it is listed among their open      release 1.1's RTL at 870 ps took 703 and 723).
      come every fourth cycle in the phase of a              items. A run that sends configuration        Not covered on releases 1.0 to 1.2, and no
      waiting record's start slot.                           packets in each phase of the rotation would  run sends configuration packets in each phase
                                                             need a change of the locked bench.
H3    With the first form of change 4, records     Medium    Fixed. A record that has let one             ``fairness`` and ``workload`` on the speed
      of 4 beats and acknowledgements every 4                acknowledgement pass takes the next cycle    grade. The case of a record and
      cycles leave ``ltx`` idle for 3 cycles of              in which it can start, and                   acknowledgements every fourth cycle is not run
      8, and the n-th acknowledgement waits about            acknowledgements use the cycles between      on its own
      4(n - 1) cycles.                                       (Specification, Section 19.5).
H4    The new rule sends A1, R1, A2 where release  Medium    No fault at the ports. The order of          The reference model, which accepts either
      1.1 sends A1, A2, R1, so the claim that the            acknowledgements against transmit packets is order, in every bench run
      order of every stream is unchanged is false.           free (Interface, Section 5.2). The claim now
                                                             says so.
H5    The bench of release 1.1 has no read-back    Medium    Declined: release 1.1 is ECO 1, and its      ``config``, ``reset_core``, ``fairness`` and
      run, so ECO 1 is not verified on the speed             bench is release 1.0's with ECO 1's bench    ``mixed`` on the speed grade
      grade.                                                 patch. The section now names it so.
H6    The rate limit is 99%, where the             Medium    No change. The 99% is the locked limits'     ``workload`` on the speed grade: receive and
      requirements ask for one beat per cycle.               floor at every level; the speed grade keeps  transmit at 100%
                                                             100%, which the section now states.
H7    ``m_axi_awready`` reaches the AW queue's     Low       Stated. The path is 2 gates to a 2-bit count The flow's and sign-off's setup checks
      count and pointers, which the budget table             and two pointer bits, in the budget table.
      denies.
H8    The three output registers hold 433          Low       Corrected to 433, and the 361 skid           The documents
      flip-flops, not 362.                                   flip-flops are counted apart.
H9    2.0 x 1.042 = 2.084 mW, not 2.09 mW.         Low       No fault: the locked limits round each       The documents
                                                             figure up, which the section now says.
H10   The section skips 19.4 and counts three      Low       19.4 holds the trial of release 1.1's RTL;   The documents
      changes where it lists four.                           the count is corrected.
===== ============================================ ========= ============================================ ===============================================

The questions were answered in the section or in the table below.

===== ============================================ ================================================================================
ID    Question                                     Answer
===== ============================================ ================================================================================
Q1    Which register paths had 40.8 to 73 ps of    The trial of release 1.1's RTL at 870 ps lists them by class (Specification,
      slack at 943 ps?                             Section 19.4). After the tree only the ready classes and the queue reset failed.
Q2    Do the port budgets allow for the derate     Sign-off times the ports so, from the mean arrival with the derates on both
      and skew of the capturing register?          clocks; the slack figures include them.
Q3    What slack has ``rst_n`` into ``qclk``?      Its budget is 40% of the core period. The trial had over 60 ps after the tree.
Q4    Is the queue reset's bound a number that     A number, set in function mode and in the layout flow only; shift mode keeps
      shift mode would also take?                  10 ns (Section 19.3).
Q5    Does a queue reset alone still behave, and   The reset's arrival is bounded at 1250 ps against a minimum length of eight
      what of a descriptor in the AR skid          periods. The skid register lies in the core domain and behaves as the AR
      register?                                    register of release 1.1 does under a queue reset (Specification, Section 9).
Q6    Are the skid valid bits reset?               Yes, by the core reset with the output valid bits (Section 19.5).
Q7    At a full AW queue, does a decision wait?    Yes: a decision needs a free entry by the registered count.
Q8    Which estimate supports the drop and         Measured on the speed grade's layouts (Section 19.6).
      insertion margins?
Q9    Is the round trip for this bin in cycles?    Yes. Full rate holds up to 56 cycles, 48.7 ns at 870 ps (Section 19.2).
Q10   Why release 1.1 and not 1.2?                 The speed grade replaces release 1.1 on its outline (Section 19.1).
===== ============================================ ================================================================================

6. Review of ECO 2
==================

ECO 2 ("Seacliff-PBUF Specification", Section 20, as first drafted with the
speed grade's form of the acknowledgement yield) was reviewed by a reviewer
who had no part in the change and was given the requirements and that
section, with the design's sources and documents to read for facts. The
reviewer read the RTL of both rules and simulated directed cases in a copy of
the sources: ``tx_dma`` alone with a patterned ``ltx_ready``, and the whole
block with table loads back to back, reads and writes mixed, 128-byte and
4 KB transmit packets, ``HOSTERR`` records, and core and queue resets alone
and together in mid-burst. The cases that passed include every reset case
(``ack_yield`` clears with the read-out state, and no record or
acknowledgement was lost or repeated), the new flip-flop's scan type, reset
and clock leaf, and the twelve locked bench runs on the first form. The
review reported the faults E1 to E9 and four questions. Nothing of the
reviewer's own was synthesized, laid out or signed off.

The table below gives each fault with its failing case, its severity, the fix
or the reason for none, and what covers it. Specification stands for
"Seacliff-PBUF Specification" and Interface for "Seacliff-PBUF Port and
Register Interface".

===== ============================================ ========= ============================================ ===============================================
ID    Failing case                                 Severity  Fix or reason for none                       Covered by
===== ============================================ ========= ============================================ ===============================================
E1    With ``ltx_ready`` high one cycle in four,   High      Fixed in the RTL before layout: once an      ``fairness`` on ECO 2: 24 slow-link cases (one
      room in the link beat queue comes only in              acknowledgement has gone ahead of a waiting  cycle in four in each phase, 25% and 50% at
      cycles in which the waiting record cannot              record, no acknowledgement goes until it has random, backlog first and load first), at most
      start. Acknowledgements took all of them,              started (Specification, Section 20.2). The   one acknowledgement ahead of a record. The
      and 3 packets were sent during a 300-write             speed grade keeps the first form and is      fault ``eco2_speed_grade_rule`` fails 22 of
      table load.                                            listed open.                                 them
E2    Queued acknowledgements go one per           Medium    No RTL change: one per record is what the    ``fairness`` on ECO 2, 4 KB case: 1.00
      transmit record while transmit is                      bound of one acknowledgement ahead of a      acknowledgement per record, worst wait 132
      backlogged, so with 4 KB packets a table               record allows. The cost is stated            cycles. The receive figure under a table load
      load holds ``lrx_ready`` low, and the k-th             (Specification, Section 20.4, Interface,     beside 4 KB transmit is not measured by the
      queued acknowledgement waits k packets.                Section 9.1), and the bound counts from when bench
                                                             an acknowledgement is the oldest waiting.
E3    A ``HOSTERR`` record is read out without a   Low       Stated: the bound counts that read-out as a  ``fairness`` on ECO 2, HOSTERR case: worst wait
      packet, and acknowledgements wait behind               record (Interface, Section 5.2). The pages   132 cycles
      it with ``ltx`` idle.                                  must be freed, so the record keeps its turn.
E4    The first routed patch missed setup by       Medium    Setup repair confined to the patch's cone    The ECO's route stage report and sign-off's
      53.5 ps at SS from ``stored_read_index``               (Specification, Section 20.6), and the new   setup check of ``pbuf_eco2``
      through the new cells to ``ack_busy``,                 rule drops the start-pair compare from
      and Section 20.6 still said that no timing             ``ack_go``. The record gives the figures.
      repair runs.
E5    The new flip-flop joined a chain of 1,397    Medium    The new flip-flop joins only the shortest    The chain table of the final layout (1,396 or
      flip-flops, leaving chains of 1,396 to                 chains of its clock (``ECO_CHAIN_CHOICE``);  1,397) and sign-off's scan check; Integration
      1,398, and Section 20.1 claimed that only              Section 20.1 lists every view that changes   Section 14.5
      the timing models change.                              and the longer chain.
E6    Release 1.1's stall is certain with a        Medium    Stated in Specification, Section 20.3, and   ``make eco2-before``: release 1.1's RTL fails
      transmit backlog and any load of more than             in the integration notes for releases 1.0    the ECO's fairness run (384 cycles behind 96
      four configuration packets, not a matter               to 1.2 and the derivative.                   acknowledgements)
      of phase.
E7    Interface Section 5.2 gave no bound, and     Medium    Interface Sections 5.2, 7 and 9.1 give the   The documents
      Sections 7 and 9.1 described release 1.1.              bound in cycles, the turn taking and the
                                                             acknowledgement rate, marked ECO 2.
E8    Section 20.2 said every record starts one    Low       Reworded: the start cycle holds for packet   The documents
      cycle in four; a record without a packet               records, and a record without a packet is
      completes in any cycle with room.                      defined by its status.
E9    The bench's bound case ran only with the     Medium    Added: the slow-link, 4 KB and HOSTERR cases ``fairness`` on ECO 2, and both faults of its
      link always ready and 128-byte packets.                above.                                       sign-off configuration
===== ============================================ ========= ============================================ ===============================================

The questions and their answers follow.

* Q1. Is one acknowledgement per transmit record acceptable? It is what the
  bound of one acknowledgement ahead of a record gives, and its cost is
  stated (E2).
* Q2. ``head_can_go`` repeated the start condition of ``first_go``. The final
  rule no longer needs it.
* Q3. Why does the bench patch add an AW queue case? It closes the bench gap
  of release 1.1 in which a push and a pop of the AW queue never met under
  ``m_axi_awready`` back-pressure, which the same ECO's bench patch carries.
* Q4. The speed grade has the first form of the rule, so E1 holds there. It
  stays as released and is listed among its open items.

7. Findings on release 1.4
==========================

Six findings were raised on release 1.4 and its records after its release.
The table below gives each with its cause and what was done in release 1.5.
Release note stands for "Seacliff-PBUF Releases 1.0 to 1.11" and Runs for
"pbuf layout runs".

===== ============================================ ============================================ ===============================================
ID    Finding                                      Cause                                        Done in release 1.5
===== ============================================ ============================================ ===============================================
R1    Run 20 was not one clean ``make signoff``:   Two sign-offs of 8 checks at once peak near  ``make signoff`` builds every layout first and
      the memory limit killed two sign-offs        60 GB together on a 48 GB machine, and the   then signs off in two chains, each sign-off with
      beside others, and ECO 2's chain was held    schedule let them meet                       4 checks at once. Run 21 measured the peak of two
      back by hand                                                                              such sign-offs side by side (43 of 47 GB, 3 GB free at the worst), and Run 22
                                                                                                is one ``make signoff`` with no rerun
R2    The ECO stage's window report gives 33       Two definitions: the report counts each      Specification, Section 20.7, and the release
      windows and 0 cells moved, the documents     changed cell once, by the first of added,    note now name the definition of each figure
      34 and 1                                     resized and moved, on a 10 um grid from the
                                                   die's origin; the frozen table and sign-off
                                                   count the resized cell as moved too, and the
                                                   DRC draws divide the die evenly (28 by 20)
R3    The picture of ECO 2's change shows no new   Cells of 0.1 to 0.4 um2 are under a pixel    ``doc/layout_eco2_changed.png`` rings every
      cell at the page's scale                     at 0.35 um a pixel                           added and resized cell and adds an inset of the
                                                                                                cone drawn six times larger
R4    The workload power has no breakdown          Only the total was quoted                    Integration notes, Section 8: SRAMs, clock
                                                                                                network, registers, other logic and leakage
                                                                                                for releases 1.4 and 1.5
R5    Review item E2's receive rate under a table  No bench case measured it                    The bench of release 1.5 measures it: one
      load beside a 4 KB transmit backlog is                                                    acknowledgement per 132 cycles, receive at
      derived                                                                                   0.76% (Interface, Section 9.1; Specification,
                                                                                                Section 16.8)
R6    The README is 204 lines again                Each release added a column and narrative    The README keeps to a hand-off page under 200
                                                                                                lines, and the narratives stand in the release
                                                                                                note
===== ============================================ ============================================ ===============================================

8. Findings mended by ECO 3
===========================

Three faults of the RTL that releases 1.0 to 1.5 share are mended in releases
1.6 to 1.8 ("Seacliff-PBUF Specification", Section 22), and releases 1.0 to
1.5 stay as released. The table below gives each fault with its failing case,
the fix and what covers it. Specification stands for "Seacliff-PBUF
Specification" and Interface for "Seacliff-PBUF Port and Register Interface".

===== ============================================ ============================================ ===============================================
ID    Failing case                                 Fix                                          Covered by
===== ============================================ ============================================ ===============================================
F1    With transmit descriptors of 2048, 128, 128  The queue holds 2 x ``OUTSTANDING`` records, ``tx_long_short``, in the ``length`` run
      and 128 bytes repeated, every ``ready`` high 32 or 64, the minimum-size packets that the  (Specification, Section 16.9), with the
      and the host at the longest round trip of    transmit pages are sized for (Specification, repeated case held to a transmit rate of at least
      full rate, ``ltx`` carries beats in about    Sections 7.1 and 22.2).                      99%
      58% of cycles, and ``m_axi_rready`` falls
      inside read bursts. The stored-packet queue
      of ``tx_dma`` holds four records and takes a
      last beat only while two or fewer are used,
      so about three packets can wait between fill
      and read-out.
F2    A queue reset alone while a transmit         Each side's registers see the other domain's ``reset_queue_skew``, in the ``reset_queue``
      completion waits in the offer register of    reset only through two clocked stages behind run (Specification, Section 16.9), with the
      ``tx_dma`` and three descriptors are open.   its synchronizer, at one edge, and the core  reset edge reaching two receiving registers at
      The core side's flush comes from the         can take descriptors for two more cycles,    different times across a ``clk`` edge and the
      synchronizer's asynchronous output through   whose completions the count drops            drop count held exact. Sign-off's timing and
      gates, so it can reach ``cpl_gen`` before a  (Specification, Sections 9.2 and 22.3). The  crossing checks with the narrowed exceptions
      ``clk`` edge and the offer register after    reset exceptions name only the
      it. ``cpl_gen`` then counts the completion   synchronizers' clear pins, so timing sees
      and ``tx_dma`` hands it over again, the      any other register that the asynchronous
      count of open descriptors is one low, and a  edge reaches (Specification, Section 22.4).
      stale completion reaches the freshly reset
      queue engine as that of a new descriptor.
      The opposite order leaves the count one
      high, so a later queue reset drops a fresh
      completion.
F3    A core reset alone while the queue engine    As F2, on the ``qclk`` side. Completions     ``reset_core_skew``, in the ``reset_core`` run
      takes a completion in every ``qclk`` cycle.  already in the queue can be transferred at   (Specification, Section 16.9), with the reset
      The completion queue's read-side flush       the first three ``qclk`` edges after         edge reaching two receiving registers at
      reaches the output register's load, its      ``rst_n`` falls, and the one on offer after  different times across a ``qclk`` edge and each
      clock gate and the holding flag through      the third is held. ``qdesc_ready`` still     completion transferred once with its data. The
      gates, so where the edge reaches them at     falls at once (Specification, Section 9.3,   model and bench of ``eco3/model.patch`` in every
      different points of a cycle the completion   Interface, Section 8).                       reset run
      just taken is offered and transferred again,
      or the held offer carries part of the next
      word. The queue engine, which is not in
      reset, retires a descriptor or reports a
      packet twice.
===== ============================================ ============================================ ===============================================

9. Findings mended by ECO 4
===========================

Two faults of ECO 3's stored-packet queue, one gap in the ECO 3 levels'
sign-off and one fault in the speed grade's grid are mended in releases 1.9
to 1.11 ("Seacliff-PBUF Specification",
Section 23), and releases 1.6 to 1.8 stay as released. The table below gives
each with its failing case, the fix and what covers it. Specification stands
for "Seacliff-PBUF Specification".

===== ============================================ ============================================ ===============================================
ID    Failing case                                 Fix                                          Covered by
===== ============================================ ============================================ ===============================================
G1    On 16 trackers, with transmit descriptors of The queue holds 2 x ``OUTSTANDING`` records  ``tx_rate_4k_short_pct`` and
      4096 bytes and then 31 of 128 bytes          and at least 34: the 32 short packets that   ``tx_rate_4k_short_far_pct`` in the ``length``
      repeated and every ``ready`` high, ``ltx``   the fill can complete during a 4 KB          run, held to at least 99% at round trips of 2
      carries beats in about 96.9% of cycles and   read-out, the packet on ``ltx`` and the      cycles and ``4 x OUTSTANDING - 14`` cycles
      ``m_axi_rready`` falls inside read bursts:   entry kept in hand (Specification, Sections  (Specification, Section 16.10)
      the fill completes 32 short packets while    7.1 and 23.2)
      the 4 KB one is read out, and the 32
      records stop the 31st.
G2    With ``OUTSTANDING`` at 24 the queue holds   Both indices return to 0 after               ``tx_one_by_one`` and ``length +seed=4`` at an
      48 records, and its 6-bit indices wrap at    ``STORED_DEPTH - 1`` (Specification,         ``OUTSTANDING`` of 24 in CI (``make
      64, so the 49th record is written to and     Section 23.2)                                LEVEL-odd``); the unit proof of mutant 91 on
      read from an index that has no record, and                                                the 34-record queue, whose harness holds each
      its completion carries another packet's                                                   index below the depth
      tag and count.
G3    The sign-off configurations of the ECO 3     Each ECO 4 configuration runs its base       The ``faults`` check of each ECO 4 level
      levels ran only ECO 3's fault patches, not   release's fault patches beside those of
      those of release 1.5 (ECO 2's rule) and      ECO 3 and ECO 4 (Specification, Section
      release 1.2 (the page caps).                 23.1)
G4    The 163 via stacks that release 1.8's grid   On release 1.11 an M4 wire joins the two     Sign-off's ``ir`` check on release 1.11's new
      adds beside the pair 2 channel's first VSS   landings of each such stack                  layout (1.84% VSS); ``flow/pdn_vias.tcl``
      strap are open at M4 (landings 66 nm         (``PBUF_PDN_VIAS_JOIN``, Specification,      reports the stacks joined and those left open
      apart): on release 1.11's first layout the   Section 23.4); release 1.8 keeps its grid    (163 open on release 1.8's floorplan)
      channel's clock buffers drew over 5 um of    as signed off
      rails, and VSS dropped 3.32% against 2.4%.
===== ============================================ ============================================ ===============================================
