==========================
Korhogo-MCA design review
==========================

1 First review
==============

The architecture was reviewed before any design work, against the
requirements alone, by working concrete cases through it. Each finding
below gives its failing case, its severity, the fix now in Korhogo-MCA
specification or the reason for none, and the test or run that covers it.

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - A broadcast puts four acks of one tag back to back in each lane, both
       dispatch entries wait on one lane-bank slot, and a cycle model gives
       0.21 acks per bank per cycle (0.66 for 8 or 16 port groups) against
       0.75.
     - high
     - A lane-buffer entry holds a 4-bit destination group, and an arriving
       ack with the same tag and status class merges into the newest
       waiting entry. Credits of merged acks return through a
       pending-credit count.
     - ``+test=workload`` and its ``acks_per_bank_cycle`` figure
   * - 2
     - A duplicate ack one or two cycles behind the last ack passes its
       tag-state check before the free, merges with a zero mask, fires zero
       detect again and sends a second response and a second free.
     - high
     - An operation completes only when it clears a set bit and leaves the
       mask zero, or is an empty-mask allocation or an accepted retire.
     - ``make model`` (pipeline model), ``+test=errors``,
       ``+test=models``
   * - 3
     - A retire that races a completion frees a reused tag and answers with
       another request's context. Logs survive a core reset and name reused
       tags. A late ack clears a bit of the tag's next use.
     - high
     - A retire names tag and txn_id and is accepted only for an allocated
       tag whose context matches. A retired tag keeps its mask until late
       acks clear it or software releases it. A core reset clears the
       register file's copies of core state.
     - ``make model`` (message model), ``+test=timeout``,
       ``+test=core_reset``, ``+test=models``
   * - 4
     - With a response lane held not-ready a bank's response buffer fills,
       and an empty-mask allocation or a retire reserved for that bank loses
       its response. The empty-mask request also needed a context write and
       read in one cycle.
     - high
     - Reserved operations count as in flight in the room rule, the
       allocator chooses only banks with room, and an empty-mask allocation
       carries its context straight to the response.
     - ``+test=rsp_stall``
   * - 5
     - In the second revision, with the last tags reserved, a bulk request
       waits on the port under the hold rule and the barrier behind it never
       reaches the reserved tags.
     - high
     - From the first revision on, the replicator may replace a waiting
       request whose flush_ordered bit is 0. The second revision forms
       req_ready from a registered copy of that bit.
     - ``+test=random`` (replacement). The reserve itself is built and
       tested with the second revision.
   * - 6
     - With one response FIFO per bank, a head entry for a not-ready lane
       blocks the ready lanes, then the bank, then the lanes that feed it,
       until every bank stops.
     - medium
     - The gather takes the oldest entry for each lane from an eight-entry
       bank buffer, and responses are matched by txn_id in a free order.
     - ``+test=rsp_stall``
   * - 7
     - With free tags in one bank only, the three-cycle skip delays a
       request accepted on the free count alone, breaking the fixed grant
       latency, and a held-back request counts as a lost cycle.
     - medium
     - req_ready is high only when a bank will be able to grant, and
       requests_per_cycle is measured while four or more banks hold free
       tags.
     - ``+test=one_bank``, ``+test=workload`` and its
       ``requests_per_cycle`` figure
   * - 8
     - A core reset drops rsp_valid without a handshake and frees every tag
       while sources wait for responses and copies already sent are acked
       after the release.
     - medium
     - The ack senders, the response receivers and the path from the
       replicator share rst_n, a core reset discards every outstanding
       completion, and the integration notes state the rule.
     - ``+test=core_reset``, ``+test=reset_first_cycle``
   * - 9
     - From the southwest corner to the northeast tile, a trunk, an H-tree,
       the buffers below the tap and an ICGx1 come to 495 to 537 ps in RVT
       and 394 to 429 ps in LVT, against 380 ps.
     - high
     - The clock tree and the clock gates are SLVT. A placed SLVT trunk
       runs from the southwest clock pin to the middle of the bank array,
       an SLVT H-tree feeds 16 register taps and four clock-gate taps, the
       tree builder works below them, every clock gate is an SLVT ICGx3,
       and the SRAM clock pins hang on the register tree through buffers
       of their own. The routed tree of run r09 measures 337.9 ps of
       insertion and 39.4 ps of skew at the slow corner.
     - ``make clock-check`` on the routed layout
   * - 10
     - A response written at edge 7 in the northeast bank must reach the
       south gather, win a 16-input arbiter and pass a 16:1 mux by edge 8,
       about 980 ps at RVT with uncertainty and OCV.
     - high
     - Every ack and retire reads the context SRAM at edge 4, the
       response word enters the bank buffer with its parity at edge 6, the
       gather registers one-hot grants at edge 7 and moves the data at
       edge 8, so the latency stays 8 cycles. The gather passes over a
       bank for two edges after each grant on a lane.
     - placed and routed timing at the slow corner, in the run records,
       ``+test=latency`` and its ``last_ack_latency_cycles`` figure
   * - 11
     - Lane 0 writing bank 7's slot 250 um away through a five-level
       parity tree, the checks and the window select comes to about 814 ps
       with uncertainty and OCV.
     - medium
     - The destination and bank checks and three partial parity sums are
       made in the lane input register at A0. A flagged ack never enters a
       slot and never merges. It is dropped in its lane at A1, where its
       drop is counted and its credit returns. The slot write waits only
       on a three-input XOR of the partial sums, not on the parity tree.
     - placed and routed timing at the slow corner, in the run records,
       ``+test=errors``

2 Second review
===============

The changes made after the first review were reviewed in the same way,
and its five cases are listed below.

.. list-table:: Cases of the second review
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - An ERROR ack one or two cycles ahead of the completing ack writes
       its tag state after the completing operation has read it, so the
       response says OK. A duplicate behind the last ack reads the state
       from before the free.
     - high
     - The tag state is bypassed through M and W with the mask, and the
       next state is decided in B1 from the state that the operations
       ahead have left.
     - ``make model`` (pipeline model), ``+test=errors``,
       ``+test=models``
   * - 2
     - A release frees a retired tag and its whole mask while a late ack
       from a live port is still in flight, which then clears a bit of the
       tag's next use.
     - high
     - The release names the dead destination and clears only its bit. The
       tag returns to FREE when its mask reaches zero.
     - ``make model`` (message model), ``+test=timeout``
   * - 3
     - In the second revision, req_ready is formed from the copy of the
       flush_ordered bit registered one cycle earlier. After a barrier's
       handshake the next request, a bulk one, sees req_ready still high
       from the barrier's copy and takes a reserved tag.
     - high
     - Built in the second revision, with the rule as restated after the
       review of section 3 (finding 3): within the reserve, req_ready is
       high only after a cycle in which a barrier was presented and no
       handshake took place.
     - none in the frozen revision. The second revision checks the case in
       every run and in the reserve cases of its ``+test=one_bank`` run.
   * - 4
     - The crossbar and the allocator test the same room count in the same
       cycle, so an ack and an empty-mask allocation both take the last
       free entry of a bank and one response is lost.
     - high
     - One response entry per bank is kept for allocations. Acks, retires
       and releases need two free entries beyond those in flight, and
       allocations need one.
     - ``make model`` (message model), ``+test=rsp_stall``
   * - 5
     - A retire tests the tag's age, which wraps modulo 256, so a retire
       issued late finds the age below the limit and is dropped, and a bank
       busy with acks never scrubs, so a tag expires and wraps unseen.
     - medium
     - The retire has no age test. The limit is at most 127 ticks and the
       forced scrub slot sweeps a bank within 16,384 cycles, so every tag is
       visited before its age wraps.
     - ``+test=timeout``

3 Review at netlist freeze
==========================

The routed base design of run r10 was reviewed before netlist freeze, from
the README, the run records, the sign-off configuration, the specification
and the layout pictures. Its findings are listed below.

.. list-table:: Findings of the review at netlist freeze
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Sign-off setup slack was +2.7 ps on ack inputs into the lane parity
       registers (run r10), against +14.7 ps in the flow before the denser
       power grid, and the cause was not separated from run-to-run spread.
       The later revisions re-place and reroute cells.
     - high
     - Rebuilds at a fixed thread count repeat exactly. The grid change
       moved the repair's sizing: the repair at global route stopped at its
       5 ps aim and sized the parity gates down, with the adders' hold
       buffers on the same paths. It now aims at 20 ps and repairs setup
       again after the hold repair (run r11).
     - ``signoff run --only slack`` on run r11 (+28.1 ps), the whole
       sign-off run of the release rebuild
   * - 2
     - The next-free encoder masked the just-taken tag in the advertisement
       loaded in the take cycle (``row_left``, ``row_left_first``,
       ``row_left_live``). The allocator never chooses that advertisement,
       so the path served no function seen at a port, and a mutant
       inverting it in every bank gave identical port traces in all 12
       runs.
     - medium
     - The path is removed, and the taken group comes last in the group
       pick without its late flag. The allocator asserts that no bank is
       chosen two edges after its take, which is the rule that made the
       path dead (Korhogo-MCA specification, section 3.4). The netlist
       lost 1,791 cells.
     - the assertion in every bench run; ``make -f tb/bench.mk
       bench-fault``, in which ``+test=fill`` reports it on an allocator
       without the bank skip; equivalence and the whole sign-off run of
       run r11
   * - 3
     - The specification planned about 80,000 cells from the requirement's
       estimate, and the design has about 103,000 at the smallest accepted
       bank count, because a bank is twice its first estimate.
     - low
     - The planned size is the measured one, with the split by unit and its
       reason (Korhogo-MCA specification, sections 3.1 and 5). The locked
       cell bound is the size check's ceiling, not the planned size.
     - the size check of the whole sign-off run
   * - 4
     - The routed picture showed no unit, channel or tile. Drawn by unit, it
       shows that the placer spreads bank logic beyond its tile's channel
       and the register file out of the west band.
     - low
     - The unit picture is drawn by ``make unit-picture`` and shown in the
       README. A bank's logic needs about 1,400 um2 of cells against about
       2,000 um2 of rows in its tile, 71% against the core's 60%, so the
       placer spreads it. No fence is set, and the specification, section
       6.3, says so.
     - the picture of each run

4 Review of the later revisions
===============================

Section 11 of Korhogo-MCA specification was reviewed against the rest of
that document and Korhogo-MCA interface, again by working cases through
the documents cycle by cycle. The findings that concern ``mca_eco1`` are
listed below, most severe first.

.. list-table:: Findings on mca_eco1
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Tag T has mask {d0} and d0 returns RETRY. The interface still said
       that RETRY clears the bit like OK, so a reference model written from
       it predicts an OK response 8 cycles later, which a correct
       ``mca_eco1`` never sends. ``ID`` was given as 0x4D43_01nn only.
     - high
     - The interface now marks each rule of a later revision with its name:
       the RETRY rows of sections 3.1, 4.3, 5.2, 5.3 and 7, the value of
       ``ID.revision``, and the RETRY cases of section 11. The testbench's
       reference model follows these rules.
     - ``+test=errors`` (RETRY on the last set bit, ``ID``), every run's
       ``ID`` check
   * - 2
     - Tag T has mask {d0, d4}. An OK of d0 clears bit 0, and a RETRY of d0
       arrives 20 cycles later, alone at the bank. With the clear vector
       qualified at B0 the duplicate test sees an empty group, and
       ``DUPLICATE`` stays at 0 where the specification requires one.
     - medium
     - The clear vector stays unqualified at B0, and a RETRY flag
       registered beside it masks the clear and the hit test in B1. The
       duplicate test reads the unqualified group. This keeps the counters
       as specified for one flip-flop and about five gates per bank, in
       place of a second 64-bit register.
     - ``+test=errors`` (RETRY on a cleared bit, alone and merged),
       ``make mca_eco1-model`` (pipeline model)
   * - 3
     - Lane 0 carries a RETRY of d0 and, one cycle later, the resent OK of
       d0. If the OK passed the RETRY, the OK would complete the tag and
       the RETRY would count one in ``DROP_STALE``, where in arrival order
       nothing is counted. No document stated the order that a lane keeps.
     - medium
     - The specification (section 3.2) and the interface (section 4.3) now
       state that the dispatch window passes an entry only ahead of one for
       another bank, so one destination's acks reach the bank in the order
       sent. The interface gives the outcome of a RETRY followed by another
       ack of the same destination.
     - ``+test=errors`` (RETRY, an ack for another bank and the resent OK
       on one lane with the bank held busy)
   * - 4
     - The protocol models knew OK and ERROR acks only, so a RETRY that
       completes a tag, or one that passes its resent ack, could not be
       found by them.
     - low
     - The message model's ports may send RETRY and then ack the copy
       again, and the pipeline model adds RETRY operations and checks the
       two counters. The message model found that a RETRY sent before its
       port died can reach the tag's next use after a release. It changes
       nothing there, and the interface states the outcome.
     - ``make mca_eco1-model``, ``+test=errors``

The findings that concern ``mca_eco2`` are listed below, most severe first.

.. list-table:: Findings on mca_eco2
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - With RESERVE at 8, 11 tags FREE and bulk requests held valid, a
       reserve decided from the free count alone lets five bulk requests
       through, because the count holds a request only from its grant, two
       cycles after the handshake. Six tags stay FREE, not eight, and two of
       the grants fall inside the reserve.
     - high
     - The reserve is decided at the handshake from the count less the
       requests of the two cycles before, the last of them from the pins.
       A bulk request is accepted only when its grant leaves RESERVE tags
       FREE. RESERVE = 0 turns the reserve off. The interface bounds the
       edge at the pins both ways, the later one as two cycles after the
       response of the completion that lifts the count.
     - the reserve cases of ``+test=one_bank`` (edges at 15, 8, 6, 1 and
       0, lift after a completion), the reserve check of every run
   * - 2
     - A testbench written from the interface expects 0x038 to fail with
       apb_slverr, ID to read revision 0x01 and one handshake every fourth
       cycle for bulk requests in one bank, all of which the revision
       changes.
     - high
     - The interface has a section of its own for the revision: ID and
       RESERVE rows, transfer and resets, the port rules with the one-bank
       rate restated for barriers, the races and the latencies.
     - ``+test=one_bank`` with its reserve cases, the ID check of every
       run
   * - 3
     - The two statements of the ready rule disagree. After a barrier and a
       quiet cycle at the edge of the reserve, req_ready may stay high under
       one of them and a bulk request takes the eighth tag. Neither fixes
       the barrier rate, and a ready formed from gates after the copy would
       no longer come from a flip-flop.
     - medium
     - One level rule: within the reserve, req_ready is high exactly when a
       bank can take the request, a barrier was presented in the cycle
       before and no handshake took place in it. The ready register takes
       flush_ordered from the pins, and a held barrier is accepted every
       second cycle.
     - the reserve cases of ``+test=one_bank`` (barrier stream, bulk after
       a barrier), the ready check of every run
   * - 4
     - Nothing stated that a RESERVE write starts a transfer, whether a
       write just after an APB reset or during a transfer wins, or what the
       core's copy holds after a core reset.
     - medium
     - RESERVE travels with TIMEOUT in every configuration transfer, held
       stable from request to acknowledge, and is used within 16 pclk
       cycles of the write, also after an APB reset. The core's copy resets
       to 8 with rst_n.
     - the reserve cases of ``+test=one_bank`` (lowered value while a bulk
       request waits, a write as the first access after presetn, each reset
       alone with the reserve in force)
   * - 5
     - A workload that reaches the last tags would count the cycles in
       which bulk requests wait at the reserve, and requests_per_cycle
       would fall below 1.0.
     - medium
     - In this revision the figure counts only cycles in which the free
       count exceeds RESERVE and four or more banks hold free tags. The
       workload run keeps at most 640 tags in use and does not reach the
       reserve.
     - ``+test=workload`` and its ``requests_per_cycle`` figure
   * - 6
     - The change needs more flip-flops than the spare groups hold, and the
       new ones would change the chain lengths that the scan simulation
       checks.
     - low
     - Section 11.2 of the specification lists each new cell with its
       leaf and chain: eight pclk flip-flops and four clk flip-flops on
       existing leaves, with chain 15 growing from 244 to 252 (run r15).
     - the revision's instance report, ``make scan-sim`` and ``make
       layout-check`` on its netlist

The layout of the revisions was checked after runs r13 and r14, and one
finding concerns the ECO flow itself.

.. list-table:: Findings on the revisions' layout
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - In the routed ``mca_eco1`` of run r13, bank 9's ``m_respond`` kept
       the frozen cone, so a RETRY on a tag's last set bit would complete
       the tag. The cone step had dropped that endpoint from its copies
       when the solver refused its patch, because random patterns showed
       no difference there. The equivalence job against the RTL gave no
       answer and hid it; an equivalence run with registers paired by name
       against the revision's synthesized netlist found it.
     - high
     - An endpoint that reads a new register keeps its copy unless the
       solver proved it under the kept patches (run r15). Both routed
       revisions are now proven equal to their RTL.
     - ``make mca_eco1-equiv`` and ``make mca_eco2-equiv`` in CI

5 Review of mca_eco3
====================

The specification of revision ``mca_eco3`` (Korhogo-MCA specification,
section 11.3, and Korhogo-MCA interface, section 15) was reviewed before
its layout, against the requirement, the interface and the specification
alone, by working concrete cases through them. Its findings are listed
below, most severe first. The fixes of findings 3 and 4 follow what the
revision's layout work settled afterwards.

.. list-table:: Findings on mca_eco3
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - RESERVE = 8 with 2,551 tags in use, and an empty-mask bulk request
       has its handshake in cycle h. The interface kept its tag in use for
       good, so from about h+9 the pin count F(c) stays at 8 while the
       design's count is 9, and the status rule required bit 3 to read 1
       where the design correctly reads 0.
     - high
     - The interface, section 14.2, counts the tag of an empty-mask request
       FREE again from the cycle after its handshake, and states that the
       design takes it back no later than the cycle after its response is
       first valid (h+9 without contention). The specification, section
       11.2, gives the same cycle.
     - ``+test=reserve_status`` (empty-mask request at the edge of the
       reserve)
   * - 2
     - RESERVE = 8 with the count at 8, and the last late ack of a RETIRED
       tag frees it in cycle 0 without a response. The lag was bounded only
       for frees with a response, so no read could be required to show 0,
       and a design that never counted such frees would pass.
     - medium
     - A late count F'(c) frees a tag from the cycle after its response is
       first valid, from cycle 9 after the last ack to a RETIRED tag
       without contention, and after a release from the first read that
       returns STATUS.cmd_busy at 0. Bit 3 must read 0 when F'(c) stays
       above RESERVE throughout the read's span (interface, section 15.2).
     - ``+test=reserve_status`` (last ack of a RETIRED tag and a release
       at the edge of the reserve)
   * - 3
     - RESERVE = 0 with 2,559 tags in use and a bulk handshake in cycle
       c-1. The compare that the handshake selects is true, and if it were
       the sampled net, STATUS.reserve would read 1 with the reserve off.
     - medium
     - The sample is the allocator's compare for a cycle without a
       handshake, already gated by RESERVE not 0 (``within_idle``), which
       the layout also needs for setup. The specification, section 11.3,
       derives what it means at the pins and lists its gates. RESERVE = 0
       never sets it.
     - ``+test=reserve_status`` (RESERVE = 0 with all but one tag in use
       and bulk handshakes running), the equivalence check of the
       revision's routed netlist
   * - 4
     - The revision took the west band group's spare flip-flops, which
       section 11.2 placed beyond the 40 um reach, and its cones need more
       gates than one group holds. No table of cones, wire length or slack
       backed the claim of zero instance changes.
     - medium
     - The specification, section 11.3, lists every cone with its function
       and its spare cells, 29 from six groups. The 40 um reach is the
       base-layer ECO stage's rule for taking a spare in place of a new
       cell, and a metal-only change joins spares by wires of up to about
       130 um. The crossing falls under the maximum delay of section 8.1,
       and the sign-off configuration names the two spare flip-flops among
       the qualified crossings. The setup reasons for the idle compare and
       the bank 2 flip-flop are given with the slacks of the dry runs.
     - the revision's layout stage and its run record, the equivalence
       check of its routed netlist
   * - 5
     - IRQ_ENABLE = 0x2 and a reserve of about 2 pclk cycles is sampled
       once. apb_irq is high for 3 cycles, and the handler's STATUS read 40
       cycles later shows bits 2 and 3 at 0. A lasting reserve holds the
       level, and nothing said how software acknowledges it.
     - low
     - The interface, section 15.3, states that both bits at 0 after an
       interrupt mean a reserve that has ended, and that software
       acknowledges a lasting reserve by clearing IRQ_ENABLE[1] and polls
       bit 3 before it sets the bit again.
     - none (text only)
   * - 6
     - RESERVE = 15 with the count at 12, then presetn alone. The core
       switches to 8 at an unstated cycle, reads between about p+16 and
       p+34 may follow either value, and the text still said that reads
       from p+16 follow the status rules and that the reserve is not
       disturbed.
     - low
     - The core uses 8 no later than cycle p+16, reads set up from cycle
       p+32 follow RESERVE = 8, and a STATUS read set up in cycle p
       returns 0 in bit 3 (interface, section 15.4).
     - ``+test=apb_reset``
   * - 7
     - presetn falls just after pclk edge q. apb_irq is cleared through
       its input at edge q+1, so it can still be 1 in cycle q, where the
       text said 0 while presetn is low.
     - low
     - The interface, sections 10.2 and 15.3, gives 0 from the first pclk
       edge after presetn falls until the synchronizer releases, for
       apb_ready, apb_slverr and apb_rdata as well.
     - ``+test=apb_reset``
   * - 8
     - presetn is held low for 1,000 pclk cycles. The first load after the
       release carries a sample launched before the reset, about 1,000
       cycles older than the read, so the age bound of interface section 6
       fails. The exception was stated for the reserve bit only.
     - low
     - The interface, section 10.2, states the exception for every
       snapshot field. A read set up before cycle p+16 returns 0, the older
       state or state within the bound, and reads set up from cycle p+16 on
       obey the bound.
     - ``+test=apb_reset``
   * - 9
     - 15 ns is 18.75 clk cycles, so launches three pclk cycles apart fall
       18 or 19 clk cycles apart, not 19 to 25. A round can also lose an
       edge to the clocks' phase and the crossing delays, not only to a
       metastable capture.
     - low
     - A round takes three to five pclk cycles (15 to 25 ns), because the
       core's part can cost one edge through phase and crossing delays and
       a metastable capture in the APB half one more, so launches fall 18
       to 32 clk cycles apart (specification, section 11.3).
     - none (text only)
   * - 10
     - With IRQ_ENABLE[1] at 0, the exact timing of apb_irq against a read
       also binds the timeout term, for which section 8 gave only the
       snapshot delay. The write rule assumed that a write lands in its
       completing cycle, and a check against STATUS needed LOG_TAG.valid
       and STATUS.log_valid to be one copy.
     - low
     - The interface states in section 4.5 that a write takes effect in its
       completing cycle, in section 6 that the two valid bits are one copy,
       and in section 15.3 that the timeout term has this timing in every
       revision.
     - none (text only)
   * - 11
     - The interface jumped from section 12 to section 14, the port table
       called apb_irq a timeout interrupt, a RESERVE write was said not to
       clear the bit and then to end the reserve, and "either value"
       ignored several writes within 32 pclk cycles.
     - low
     - Section 13 of the interface gives the revision ``mca_eco1``, whose
       rules stand in the earlier sections. The port table cites sections
       8 and 15.3, the write does not clear the bit at once, and sections
       14.4 and 15.5 allow the old value or any value written since.
     - none (text only)
   * - 12
     - The specification, section 12.2, named no case and no run for
       ``mca_eco3``.
     - low
     - Section 12.2 lists the revision's cases and the run that each
       joins, within the twelve runs.
     - none (text only)
   * - 13
     - With the block idle, FREE_TAGS is exact and equals the design's
       count, so bit 3 must equal FREE_TAGS <= RESERVE with RESERVE not 0,
       and no rule said so. While traffic runs, FREE_TAGS 9 beside bit 3
       at 1 with RESERVE 8 is correct and was not explained.
     - low
     - The interface, section 15.2, states the idle rule and that the two
       reads may disagree by the tags of a few cycles while traffic runs.
     - ``+test=reserve_status`` (FREE_TAGS beside the bit in an idle time)
