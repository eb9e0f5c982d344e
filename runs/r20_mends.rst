===================================================================
Run r20: command and log mends in every revision, sign-off again
===================================================================

1 What ran
==========

Run r20 builds the three revisions again with two mends of the frozen
RTL in ``eco/mca_eco1.patch`` (Korhogo-MCA specification, section 11.4)
and signs them off. The layout figures of section 3 come from ``make
mca_eco1-changes mca_eco2-changes mca_eco3-changes`` at eight threads on
the sources of commit 8401733, on the frozen layout of run r19, which the
same build folder rebuilt first. The sign-off figures of section 5 come
from ``make signoff`` on a clean clone of that commit. The frozen design
(level ``mca``) does not change and is not run again; its sign-off stands
from run r19.

2 Faults and mends
==================

Command hand-off. After an APB reset alone, a retire U that was still in
the core, waiting for room in its bank, raised the core's acknowledge when
it ended. The register file's APB half took it for the acknowledge of the
command V written after the reset, cleared ``cmd_busy`` and dropped its
request, so V never ran. The core half now marks a command that is in
progress when it sees the APB reset as orphaned, in one flip-flop, and
gives it no acknowledge; V starts when U has ended. A log clear in V's
place was lost the same way and is mended with it.

Timeout log. A scrubber offer stood until the bank's next visit, in a busy
bank the forced slot up to 64 cycles later, and ``log_take`` took any
standing offer once the log was empty, so a clear could log a tag that had
been completed, retired or released meanwhile, with its old txn_id. An
offer now stands only in the cycle after its visit. The visit also missed
the state writes of the two operations ahead of it and now reads the
state through the same bypass as an operation. The first form of the
bypass compared ``scrub_index`` with both the B0 and M indices. It added
four gate pins on the ``scrub_index`` flip-flops, which start the
tag-state row read, and bank 7's path from ``scrub_index[5]`` to
``b0_state_row[16]`` missed setup by 5.4 ps in the flow. The B0 compare
moved to B1 (``m_index`` against ``b0_index``), which halves that load.

3 Layout
========

Each revision is an ECO on the routed layout before it. ``mca_eco3`` is
now one too: its metal-only edit named gates and nets of ``mca_eco2``'s
ECO cones, and with the mends the cones of ``mca_eco2`` differ. The
metal-only stage stopped with::

   Error: eco_metal.tcl, 388 edit: mca_eco2_g74 has no pin E

and before that, while the mended ``mca_eco1`` still took spares freely,
with ``spare spare_bank1_gate0 is in use in the start``. A run that kept
the 29 spares of the edit from the earlier revisions got past the spares
but not the names; the reserve-enable term that the edit tapped
(``mca_eco2_n8``) is no longer a net of the new cones. That change to the
flow was taken out again. The edit stays in ``eco/metal`` for the layout
of commit f4f0e90 (signoff/pending, ``mca_eco3_metal_only``).

The mends remove flip-flops for the first time, and the equivalence runs
of all three revisions first ended with ``net18214 has no source``. The
cone step had removed the hold buffer that fed a removed flip-flop's scan
input, while the chain was bridged onto that buffer's net. After that was
mended, a hold buffer after bank 7's old ``expired_valid`` was left
without a driver (``_023846_``). The cone step now keeps the scan input
and clock of a removed register loaded, and the removal moves every load
left on the flip-flop's output to its scan input.

The flow's figures at the end of each stage (commit 8401733), against run
r19, are below.

==========  ===================  ===================  ==================  ===============
Revision    Setup, slow (flow)   Hold, fast (flow)    Instance changes    Router
==========  ===================  ===================  ==================  ===============
mca_eco1    +15.8 ps (+25.5)     +13.3 ps (+14.9)     2,032 of 2,481      0 violations
mca_eco2    +15.5 ps (+25.5)     +12.1 ps (+9.7)      175 of 2,503        0 violations
mca_eco3    +15.4 ps (+17.1)     +12.1 ps (+9.2)      105 of 2,505        0 violations
==========  ===================  ===================  ==================  ===============

``mca_eco1``'s cone step found 103 changed endpoints, 21 registers added
(ten ``b0_retry``, ten ``expired_valid`` under their new synthesized
name, and ``orphaned``) and 30 removed (ten each of ``expired_taken``,
``visit_q`` and the old ``expired_valid``). The setup figures are the
flow's estimates; the sign-off figures are in section 5.

4 Tests
=======

The cases are in the testbench of the revisions; the frozen bench is
unchanged. They are timed from the pins, with the reference model's count
of each bank's scrubber position.

* ``+test=apb_reset``: a retire, then a log clear, written 40 ``pclk``
  cycles after an APB reset, while an older retire waits in a bank whose
  response lane is held. Unmended: ``the retire was lost`` and, run
  alone, ``the clear was lost``. Mended: both pass, and the older retire
  ran once.
* ``+test=timeout``, stale offer: a tag offered while the log is full,
  then freed by its last ack while its bank stays busy, then a log clear.
  Unmended: ``LOG_TAG reads 0x80000010 ... but tag 0x010 is FREE``.
* ``+test=timeout``, visit window: the last ack of an expired tag reaches
  the slot 3, 2 or 1 cycles before the visit, or 1 cycle after it.
  Unmended: the tag is logged FREE for 2 and 1 before. Mended: log empty,
  and logged for 1 after.

The testbench's cycle count now counts the clock's own falling edges. The
count taken in an always block lost a cycle now and then when an APB
drive step fell on a falling edge, which moved the planned acks. With
each mend reverted alone on a copy, its case fails: ``make
mca_eco1-bench-fault`` gave 8 of 8 cases failing as they must, the five
earlier ones among them. All 12 runs pass on the mended sources:
``timeout`` 9,505 cycles (6,140 before), ``apb_reset`` 9,892 (4,036).

Not covered: the cases run at 10 banks only; the stale offer is not run
with the tag granted again before the clear, which only the ``LOG_TXN``
comparison would see; the path that moves a visit off a tick edge with
RETRY acks did not run in this seed.

5 Sign-off
==========

``make signoff SIGNOFF_LEVELS="mca_eco1 mca_eco2 mca_eco3"
SIGNOFF_FLAGS=--record`` started at 19:11 UTC on a clean clone of commit
6d6717d (whose sources equal those of 8401733 but for the tests of
``mca_eco3``'s patch). It rebuilt the frozen design and the three
revisions in about 12 minutes. ``mca_eco1``'s whole sign-off run ended in
``SIGNOFF PASS mca_eco1: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record``, about 50 minutes, with setup +27.4 ps, hold
+13.3 ps, 2,045 instance changes (bar 2,480), power 285.7 mW and frozen 7
of 7; its 18 figures replace the earlier ones in runs/signoff.csv. The
session stopped while ``mca_eco1``'s own checks ran, so those checks,
and the whole runs of ``mca_eco2`` and ``mca_eco3``, have not reported;
their rows in runs/signoff.csv are still those of run r19, before the
mends.
Run r21 (runs/r21_signoff.rst) ran all three revisions again from a
clean checkout.

A CI rehearsal on a clean clone of 6d6717d with an empty HOME, in a
memory group of 18 GB beside the sign-off run, gave 39 passed, 0 failed,
in 40 minutes.

6 Documents
===========

Eight statements of Korhogo-MCA interface and specification were made
true of the design and checkable (commit 9fe294e): the gather's spacing
of one bank's responses holds while ``rsp_ready`` stays high, and two
responses of the lane's output stage can leave back to back after a stall
(lane 3 held while three of bank 0's responses complete in consecutive
cycles: first valid in cycles 434, 435 and 438); two acks of one lane in
consecutive cycles give the response 9 cycles after the later; merging is
free for verification; ``FREE_TAGS`` under traffic lies between F'(c) and
F(c) + 1; ``cmd_busy`` stays 1 for at least three ``pclk`` cycles; a
release after the last ack of a RETIRED tag is dropped and counted; a log
clear takes no allocation step; a tag counts as granted again from its
handshake. No test or layout changed with them.
