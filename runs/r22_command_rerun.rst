========================================================================
Run r22: a command taken twice after an APB reset, mended and signed off
========================================================================

1 What ran
==========

Run r22 builds the three revisions again with a mend of the command
hand-off in ``eco/mca_eco1.patch`` (Korhogo-MCA specification, section
11.4) and signs them off::

   make signoff SIGNOFF_LEVELS="mca_eco1 mca_eco2 mca_eco3" SIGNOFF_FLAGS=--record

It ran on a clean clone of commit 3cec2d8, in an empty build folder, with
an empty HOME, from 05:48 UTC. It rebuilt the frozen design from synthesis
to the GDS and its hand-off views, then the three revisions, each an ECO
on the routed layout before it, at eight threads, in 15 minutes, and then
ran for each revision the whole sign-off run at ``-j 4`` and the
project's own checks. It ended at 09:16 UTC with exit status 0 and the
last line::

   signoff: every level signed off and every own check passed

The frozen design (level ``mca``) was rebuilt as the revisions' start and
not run again: its RTL, constraints, testbench and sign-off configuration
are unchanged, and the fault is not in it (section 2). Its sign-off
stands from run r19. Its flow figures equal those of run r21.

A first attempt on a clean clone of commit 4d60058, from 04:46 UTC, was
stopped during ``mca_eco1``'s sign-off run: its frozen check failed
(``spare_bank2_flop1`` and ``_134188_`` removed and not listed,
``_131582_`` listed and not changed), because the except lists in
signoff/mca_eco1.toml, mca_eco2.toml and mca_eco3.toml were those of the
layout before the mend. Commit 3cec2d8 writes them again with
flow/frozen_except.py from that attempt's layout, which run r22 rebuilt
the same, and sets the bars of ``mca_eco2`` and ``mca_eco3`` to 2% of
their new starts.

2 Fault and mend
================

In the revisions, a command still in the core when the core half saw the
APB reset was orphaned: it ran to its end and got no acknowledge. The APB
half clears ``command_request`` at the first ``pclk`` edge of its reset,
and the clear takes two more ``clk`` edges through the request
synchronizer. When the orphan ended first, the core half saw
``command_valid`` and ``done_count`` at 0, no acknowledge, the request
still high, and ``armed`` still 1, which only a core reset cleared. It
started the same command word a second time. A retire or release that had
run was run again, found its tag RETIRED, FREE or granted again, and was
counted in ``CMD_DROPPED``; a retire naming a bank that does not exist was
counted twice. No tag, mask or response changed. The frozen design gave
the acknowledge at the end of every command, which held the start off
until the request fell, so it does not have the fault.

The core half now clears ``armed`` while it sees the APB reset with the
request high, and takes a request again only once it has seen it low, as
after a core reset. A command written before ``presetn`` fell runs once
if it started before the core half saw the reset and is dropped
otherwise. The change is one term of ``armed``'s next state and no
flip-flop. The other crossings of the register file (configuration and
snapshot) are toggle handshakes that load a value and run no command, so
the cause does not occur there. ``eco/mca_eco2.patch`` and
``eco/mca_eco3.patch`` were written again against the new base; only
their line numbers and context changed, and the chain applies with no
fuzz.

3 Tests
=======

``+test=apb_reset`` ends with a sweep, which ``+test=command_reset`` runs
alone (specification, section 12.2). ``presetn`` falls between ``pclk``
edges, 0.2 ns after a ``CMD`` write's completion edge and then at each
twentieth of the ``pclk`` period, 40 steps over two ``pclk`` cycles, and
stays low for four to seven more cycles. At each step the write is a
retire of a tag granted to one destination, a release of the last set bit
of a RETIRED tag, and a retire naming bank ``NUM_BANKS``. ``CMD_DROPPED``
is read 25 ``pclk`` cycles after the release: it must keep its value after
a retire or release that ran or was lost, and may grow by one after the
missing bank's retire. The bench keeps twelve runs, as sign-off allows.

* On a copy of ``mca_eco1``'s patched sources with the hand-off of the
  revision before this mend, ``+test=command_reset`` run with
  ``+verilator+error+limit+10000`` failed in 12 of 120 cases, the first
  at step 20 (5.2 ns after the completion edge): 5 retires and 6 releases
  counted once, and one missing-bank retire counted twice, all between
  steps 20 and 29; its closing counter check read 52 where 39 was right.
* With the mend, all 120 cases pass, in 35,000 cycles. Every retire and
  release of the sweep ran (none was lost), and every missing-bank retire
  counted one.
* All twelve runs pass on ``mca_eco1``, ``mca_eco2`` and ``mca_eco3``
  (``make REV-bench`` on commit 4d60058's sources, which 3cec2d8 does
  not change). ``+test=apb_reset`` takes 44,405 cycles on ``mca_eco1``
  (9,817 before), 44,405 on ``mca_eco2`` and 51,136 on ``mca_eco3``; the
  twelve runs of ``mca_eco3`` take 208,000 cycles together.
* A copy of ``mca_eco3``'s patched sources with ``NUM_BANKS`` set to 16
  in its copy of rtl/mca.sv: ``+test=command_reset`` passes its 80 cases
  (no bank is missing, so the third case is not run), and
  ``+test=apb_reset`` and ``+test=random`` pass. The unmended hand-off was
  not run at 16 banks.
* The spoiled copy tests/cases/mca_eco1/bench_command_rerun.sed removes
  the disarm. ``make mca_eco1-bench-fault`` on commit 3cec2d8 gave 9 of 9
  cases failing as they must, in 9.5 minutes, this one with
  ``command_reset fails with "CMD_DROPPED went from"`` (the release at
  step 20). Of the spoiled copies of ``mca_eco2`` and ``mca_eco3``, whose
  testbenches gain only the sweep, the two that run ``+test=apb_reset``
  (``bench_status_copy_apb_reset`` and ``bench_status_enable_apb_reset``
  of ``mca_eco3``) were built and run by hand as the target does, and
  both fail with their message, as they must. The others run other tests
  and were not run again.

Not covered, as found by the runs above and by reading the sweep:

* No command of the sweep was lost to the reset: with its bank idle,
  each one started before the core half saw the reset, so the sweep's
  branches for a lost retire or release did not run.
* The sweep's bank is idle. With a busy bank the command waits for room
  and the window of the fault moves later; no run places an APB reset
  there, since ``+test=random`` has no APB reset.
* The earlier weaknesses stand: the cases of run r20 run at 10 banks
  only, the stale-offer case is not run with the tag granted again before
  the clear, and this seed does not exercise the RETRY path that moves a
  visit off a tick edge.

4 Layout
========

The flow's figures at the end of each stage, against run r21:

==========  ===================  ===================  ==================  ===============
Revision    Setup, slow (flow)   Hold, fast (flow)    Instance changes    Router
==========  ===================  ===================  ==================  ===============
mca_eco1    +6.5 ps (+15.8)      +14.8 ps (+13.3)     2,093 of 2,481      0 violations
mca_eco2    +6.5 ps (+15.5)      +8.4 ps (+12.0)      174 of 2,505        0 violations
mca_eco3    +6.5 ps (+15.4)      +8.5 ps (+12.0)      116 of 2,507        0 violations
==========  ===================  ===================  ==================  ===============

``mca_eco1``'s cone step found 104 changed endpoints (103 in r21; the new
one is ``armed``), 21 registers added and 30 removed. Each global route
ended with 0 edges over capacity. The slowest path of all three is now
bank 9's ``m_state[0]``, from ``b0_operand[22]`` through the ECO's gates
of bank 9's merge; in run r21 that endpoint gave +22.9 ps in the flow.
The revision is synthesized whole again and the cone step takes its
cones from the new netlist: it copied 685 gates and 35 inverters, where
run r21's copied 694 and 36, so the gates of bank 9's cone differ too.
This was read from the flow's path report and the cone log and not taken
further.

5 Sign-off
==========

============  ==============  ==================================  ===========
Level         Verdict         Checks                              Whole run
============  ==============  ==================================  ===========
mca_eco1      SIGNOFF PASS    29 passed, 5 not applicable         61 minutes
mca_eco2      SIGNOFF PASS    29 passed, 5 not applicable         57 minutes
mca_eco3      SIGNOFF PASS    29 passed, 5 not applicable         63 minutes
============  ==============  ==================================  ===========

Not applicable on each: antenna (the kit has no antenna rules), rebuilt
(no committed view is listed), levels (no hardened block), faults (no
project fault is listed) and record (these runs wrote the figures). The
times are those of the last check to report in each run. The three
``--record`` runs rewrote the rows of their levels in runs/signoff.csv.

The items behind the main figures, as the sign-off command reported them:

.. code-block:: text

   mca_eco1  setup/func/SS 0.015252 ns, gen_bank[9].u_bank.b0_operand[22]$_DFF_P_/QN to gen_bank[9].u_bank.m_state[0]$_DFF_P_/D
             hold/func/FF  0.013568 ns, ack_data[19] to u_ack_xbar.gen_lane[0].u_lane.in_match_key[0]$_DFF_P_/D
             ir            drop/VDD 2.6467 % (at most 3), 18.5 mV; drop/VSS 2.4327 % (at most 3), 17 mV
             coverage      100 % of lines, 970 of 970; 99.687 % of branches, 318 of 319
             mutants       96.667 %, 29 of 30 caught; control 100 %, 20 of 20
             goals         instance_changes 2107 (at most 2480)
             verdict       PASS, 29 passed
   mca_eco2  setup/func/SS 0.015241 ns, gen_bank[9].u_bank.b0_operand[22]$_DFF_P_/QN to gen_bank[9].u_bank.m_state[0]$_DFF_P_/D
             hold/func/FF  0.007968 ns, gen_bank[0].u_bank.b0_ctx[10]$_DFF_P_/QN to u_regs.u_core.barrier_reserve[0]$_DFFE_PP_/SI
             ir            drop/VDD 2.6466 % (at most 3), 18.5 mV; drop/VSS 2.4326 % (at most 3), 17 mV
             coverage      100 % of lines, 980 of 980; 99.691 % of branches, 323 of 324
             mutants       96.667 %, 29 of 30 caught; control 100 %, 20 of 20
             goals         instance_changes 174 (at most 2504)
             verdict       PASS, 29 passed
   mca_eco3  setup/func/SS 0.015247 ns, gen_bank[9].u_bank.b0_operand[22]$_DFF_P_/QN to gen_bank[9].u_bank.m_state[0]$_DFF_P_/D
             hold/func/FF  0.008034 ns, gen_bank[0].u_bank.b0_ctx[10]$_DFF_P_/QN to u_regs.u_core.barrier_reserve[0]$_DFFE_PP_/SI
             ir            drop/VDD 2.6466 % (at most 3), 18.5 mV; drop/VSS 2.4326 % (at most 3), 17 mV
             coverage      100 % of lines, 988 of 988; 99.695 % of branches, 327 of 328
             mutants       96.667 %, 29 of 30 caught; control 100 %, 20 of 20
             goals         instance_changes 116 (at most 2506)
             verdict       PASS, 29 passed

Against run r21, setup at the slow corner falls from +27.4, +28.2 and
+28.4 ps to +15.3, +15.2 and +15.2 ps, on bank 9's ``m_state[0]`` (section
4), and hold at the fast corner moves from +13.3, +11.9 and +12.0 ps to
+13.6, +8.0 and +8.0 ps. On ``mca_eco2`` and ``mca_eco3`` the worst hold end
is the scan input of ``barrier_reserve[0]``, a flip-flop of
``mca_eco2``'s ECO, from bank 0's ``b0_ctx[10]``. The survivor on every
level is the gather's lane 0 grant pointer without reset, as in runs r19
and r21 (signoff/pending). The one branch left uncovered on each is the
saturated arm of the event counters in ``mca_regs_core``, which no bench
run reaches. The sign-off command counts 2,107, 174 and 116 instance
changes; the project's own report counts 2,093, 174 and 116 (section 4).

6 Own checks
============

The own checks that ``make signoff`` runs after each level's run all
passed on all three revisions:

==========================  ====================  ====================  ====================
Own check                   mca_eco1              mca_eco2              mca_eco3
==========================  ====================  ====================  ====================
Frozen list                 456 entries, pass     43 entries, pass      41 entries, pass
Scan shift simulation       16 chains flushed     16 chains flushed     16 chains flushed
Four-state reset, RTL       0 unknown samples     0 unknown samples     0 unknown samples
Four-state reset, gates     0 unknown samples     0 unknown samples     0 unknown samples
Clock ``clk`` insertion     345.2 ps              345.0 ps              345.1 ps
Clock ``clk`` skew          34.1 ps               34.1 ps               34.1 ps
SLVT share                  9,783 of 125,238      9,787 of 125,332      9,797 of 125,372
Layout check                pass                  pass                  pass
Routed layout               0 violations          0 violations          0 violations
Equivalence with the RTL    exit 0, 18 s          exit 0, 21 s          exit 0, 18 s
Instance report             2,093 changes         174 changes           116 changes
Hand-off check              pass                  pass                  pass
==========================  ====================  ====================  ====================

The four-state reset check ran 1,951 clock cycles with 12 requests on
each. The equivalence runs prove each routed netlist equal to its patched
RTL, with registers free. The hand-off check read the netlist, LEF,
Liberty and SPEF at SS, TT and FF, SDC and GDS of each revision.

7 CI rehearsal and what was not run
===================================

``.ci/run`` on a clean clone of commit 3cec2d8 with an empty HOME ran
from 06:03 to 06:46 UTC beside this run: 39 passed, 0 failed, in 43
minutes. The commits after 3cec2d8 change only this record, the run
table, the README, signoff/pending, runs/signoff.csv and the picture.

The frozen design's level was not run (section 1). No release run was
made: ``mca_eco3``'s release run of run r21 was on the figures that this
run replaced, and no level has a release run on its current record, so
release 1.1 is not made (signoff/pending, ``mca_eco3_release``). The
notes of the three sign-off runs were read; they are those of run r21,
with 117,396, 117,439 and 117,484 DRC markers in the 17 rules that stock
blocks break too.

8 Picture
=========

doc/images/mca_eco3_units.png, the README's picture, is drawn by ``make
mca_eco3-units PICTURE_RUN=r22`` from ``mca_eco3``'s routed DEF of the
first attempt's build folder (section 1), which is byte for byte the DEF
of this run. It drew 1,538 cells of no unit, the ECO's own cells among
them, in gray.
