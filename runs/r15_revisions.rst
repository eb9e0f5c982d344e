===============================================================
Run r15: both revisions rebuilt, proven and given sign-off runs
===============================================================

1 What ran
==========

Run r15 rebuilt all three levels in an empty build folder at eight
threads: the frozen design (``make final handoff``, whose flow figures
equal run r12's at every stage: setup +25.6 ps, hold +40.5 ps at SS and
+15.0 ps at FF) and then ``mca_eco1`` and ``mca_eco2`` as ECOs on it
(``make mca_eco1-changes mca_eco1-handoff mca_eco2-changes
mca_eco2-handoff``). The layouts of runs r13 and r14 were made again this
way, and an equivalence run on them found the fault of section 2. The
revisions were then rebuilt with the cone step mended (commit bcf1716),
proven equal to their RTL, checked, and given their whole sign-off runs
with ``--record``.

2 Fault found in the cone step
==============================

The revisions' equivalence job against their RTL had ended with no
answer on r13 and r14 (runs r13 and r14, section 4). To split the
question, the routed ``mca_eco1`` netlist was compared with the
revision's own synthesized netlist, registers paired by name. That run
ended in a difference (exit 1) at the data input of
``gen_bank[9].u_bank.m_respond``, the flag that a completion is sent, and
named gates of bank 9's completion cone as the place to mend.

The cone of that register in the routed revision was the frozen design's,
gate for gate. In the revision it reads the new ``b0_retry`` register: a
RETRY on the last set bit must not complete the tag. The cone step had
tried a patch for it, the solver had refused the patch, and the endpoint
was then dropped from the copy list because its signature equalled the
start's. The random patterns never make a 64-bit mask line up with the
operand's group, so no pattern showed the difference. On the routed r13
netlist a RETRY on the last set bit of a tag in bank 9 would have
completed the tag.

The cone step now keeps the copy of every endpoint that reads a new
register unless the solver proved that endpoint under the patches that
are kept (flow/eco_cones.py). ``mca_eco1`` then copies 30 endpoints in
place of 25: ``m_respond`` of banks 3, 5, 6, 8 and 9 join the list.

3 Changed cones
===============

``mca_eco1``: the cone step compared the start's routed netlist (124,753
cells) with the revision's synthesized one (101,561 cells). It patched
672 endpoints (the ``m_mask`` bits and the state of the banks whose cones
take ``b0_retry`` at one net) with 666 gates and 10 inverters, each
patch proven by the solver, and copied 30 endpoints: the ten new
``b0_retry`` registers, ``m_state`` (two bits) and ``m_respond`` of banks
3, 5, 6, 8 and 9, ``tag_freed`` of banks 3, 8 and 9 and two bits of
``apb_rdata`` (``ID``). That took 142 copied gates and 15 inverters. The
layout stage put ten new flip-flops on spare flip-flops of the tiles and
14 new gates on spare gates, and removed 88 gates left without a load.

``mca_eco2``: against ``mca_eco1``'s routed netlist (124,835 cells) it
copied 19 endpoints: the twelve new registers (``config_reserve``,
``reserve_reg`` and the core's ``barrier_reserve``, four bits each),
``u_alloc.req_ready``, five bits of ``apb_rdata`` and ``apb_slverr``.
That took 115 copied gates and 10 inverters, and no patch. Two new gates
went on spare gates and 38 gates were removed. The two spare flip-flops of
the register file's group lie about 44 um from where the new ``RESERVE``
flip-flops aim, beyond the stage's 40 um reach, so all twelve are new
cells on existing leaves of their clocks; run r14 had used the two
spares.

4 Instance changes
==================

The counts are those of build/REV/final/changes.rpt. The base is the
start's placed standard cells without SRAMs, tap cells and fillers.

==============================  ==============  ==============
Change                          mca_eco1        mca_eco2
==============================  ==============  ==============
Start                           frozen design   mca_eco1
Base (placed standard cells)    124,037         124,805
Instances added                 856             135
Instances removed               88              38
Instances resized               0               0
Instances moved                 0               0
Spare cells reused, renamed     10              0
Sum                             954             173
2% of the base                  2,481           2,496
Share of the base               0.77%           0.14%
Nets rerouted                   1,528           373
Fillers removed / added         2,586 / 405     603 / 208
Clock cells changed             0               0
Clock nets rerouted             6               6
Clock nets with new pins        0               6
==============================  ==============  ==============

A spare flip-flop that takes a new register's name counts once, as
renamed. The clock nets with new pins in ``mca_eco2`` are the leaves that take the
twelve new flip-flops. The six clock nets rerouted in each revision had
no pin changed.

5 Timing
========

The flow's figures at each step of the layout stage:

==============================  ==============  =========  =========
Step                            Setup WNS (SS)  Hold (SS)  Hold (FF)
==============================  ==============  =========  =========
mca_eco1, start                 +25.6 ps        +40.5 ps   +15.0 ps
mca_eco1, cones edited          -48.1 ps        +38.1 ps   +13.2 ps
mca_eco1, repaired and routed   +25.5 ps        +40.4 ps   +14.9 ps
mca_eco2, start                 +25.5 ps        +40.4 ps   +14.9 ps
mca_eco2, cones edited          -182.2 ps       +34.3 ps   +9.5 ps
mca_eco2, repaired and routed   +25.5 ps        +40.4 ps   +9.7 ps
==============================  ==============  =========  =========

Both detailed routes have no violation and no overflow.

6 Checks
========

All on the layouts of this run:

* Equivalence of each routed netlist with its patched RTL (``make
  mca_eco1-equiv``, ``make mca_eco2-equiv``, the frozen design's job with
  the revision's sources and synthesis hints): exit 0 for both, 36 s and
  35 s, the proof certificate accepted by the tool's checker.
* The frozen list of each sign-off configuration against the layout
  stage's lists (``make mca_eco1-frozen-check``, ``mca_eco2-frozen-check``):
  pass, after flow/frozen_except.py rewrote both lists for the new
  layouts.
* Scan shift simulation, four-state reset check, clock check, layout
  check and routed-layout check of each revision (``make REV-checks``):
  all pass. Every chain flushes exactly (chain 15 holds 244 flip-flops in
  ``mca_eco1`` and 252 in ``mca_eco2``), the reset check sees no unknown
  sample on RTL or gates, and the clock check reads for both revisions
  343.5 ps of ``clk`` insertion, 32.8 ps of skew and 7.7% SLVT cells
  (9,627 of 124,805 and 9,633 of 124,902). ``pclk`` insertion is 152.2 ps
  and 151.7 ps. No signal net is unrouted.
* Hand-off views of each revision (``make REV-handoff``): built.

7 Whole sign-off runs
=====================

Each revision's run was ``signoff run signoff/REV.toml -j 4 --record``
on the layouts above, one at a time, in the build folder of the rebuild.

``mca_eco1`` (commit bcf1716, 106 minutes beside CI and other checks)
ended in SIGNOFF FAIL with 28 checks passed and one failed::

   FAIL  frozen       6 of 7 items passed, 930 s
           fail listed: 1 frozen.except names that match no change: FILLER*
   PASS  slack        48 of 48 items passed, 1980 s
   PASS  ir           2 of 2 items passed, 5031 s
   PASS  drc          3 of 3 items passed, 6164 s
   PASS  mutants      2 of 2 items passed, 6337 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL mca_eco1 (not signed off): 28 passed; failed: frozen;
   not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change to the ports, the clock tree, the
placement, the pins, their order or the outline beyond the except list.
It counts no filler as a change, so the list's ``FILLER*`` entry matched
nothing, and an entry that matches nothing fails. flow/frozen_except.py no
longer writes it (commit 7af0335), and ``signoff run signoff/mca_eco1.toml
--only frozen`` then passed 7 of 7. The whole run was not repeated, so
``mca_eco1`` is not signed off; signoff/pending lists it. Its figures:
setup +26.7 ps, hold +14.3 ps, IR drop 2.64% (VDD) and 2.42% (VSS),
power 285.5 mW, coverage 99.79% of lines and 99.37% of branches, mutants
28 of 30 (control 20 of 20), the same two survivors as the frozen design,
and 964 instance changes (866 cells added, 98 removed, each of the ten
renamed spare flip-flops counted as one of each) against the goal of
2,480. Its 18 figures were written to runs/signoff.csv by this run.

``mca_eco2`` (commit 7af0335): its whole run had passed lock, size,
placement, crossings, grid, frozen (7 of 7) and equiv when the machine
stopped, about 20 minutes in, and left no report. ``signoff run
signoff/mca_eco2.toml --only frozen,goals`` passed frozen and the goal of
at most 2,496 instance changes, with 173 counted. ``mca_eco2`` is not
signed off; signoff/pending listed it.

Run r16 made both whole runs again on a clean checkout of commit 76d3fb4,
whose layouts repeat this run's, and both ended in SIGNOFF PASS
(runs/r16_signoff.rst).

8 What was not run
==================

The protocol models were run again on the patched copies (``make
model``, ``make mca_eco1-model``, ``make mca_eco2-model``): every model
passes and every broken variant gives a counterexample. The spoiled-copy
runs of ``mca_eco1`` (``make mca_eco1-bench-fault``) failed in all five
cases as they must; those of ``mca_eco2`` were stopped with the machine
after the first cases had failed as they must, and were finished beside
run r16 (all 15 fail as they must).
No ``--release`` run was made on any level.
