==================================================================
Run r17: make signoff on the release commit, and its release runs
==================================================================

1 What ran
==========

Run r17 is ``make signoff`` on a clean clone of commit 0ac02fd, the
release commit, whose build folder was empty, with the levels in the
order ``mca``, ``mca_eco1``, ``mca_eco2`` and ``--record``::

   make signoff SIGNOFF_LEVELS="mca mca_eco1 mca_eco2" SIGNOFF_FLAGS=--record

Commit 0ac02fd differs from commit 76d3fb4 of run r16 only in run
records, the README and signoff/pending. The run rebuilt the frozen design
from synthesis to the GDS and its hand-off views, then both revisions as
ECOs on it, with their instance reports and hand-off views, all at eight
threads, in 10 minutes (19:04 to 19:14 UTC). For each level in turn it
then ran the whole sign-off run at ``-j 4`` and the project's own checks of
that level. It ended at 22:36 UTC, after 3 hours 32 minutes, with exit
status 0 and its last line::

   signoff: every level signed off and every own check passed

The rebuild repeated run r16's: the synthesized netlist and the final
DEF of the frozen design and the final DEFs of both revisions have the
same SHA-256 sums as in r16's build, kept on the machine. The frozen
design's GDS has the same size and differs in 1,632 bytes, every one of
them in the date words of the library and structure header records
(BGNLIB, BGNSTR), by a record-by-record comparison.

The three ``--record`` runs rewrote runs/signoff.csv, and the rewritten
file is byte for byte the committed one: every figure of the frozen design
equals run r12's, and every figure of the revisions run r16's.

2 Verdicts
==========

============  ==============  ==================================  ===========
Level         Verdict         Checks                              Whole run
============  ==============  ==================================  ===========
mca           SIGNOFF PASS    28 passed, 6 not applicable         75 minutes
mca_eco1      SIGNOFF PASS    29 passed, 5 not applicable         58 minutes
mca_eco2      SIGNOFF PASS    29 passed, 5 not applicable         51 minutes
============  ==============  ==================================  ===========

Not applicable: antenna (the kit has no antenna rules), rebuilt (no
committed view is listed), levels (no hardened block), faults (no project
fault is listed), record (these runs wrote the figures) and, on ``mca``
alone, frozen (the frozen design freezes nothing). ``mca`` passes 28
checks where run r12 passed 27: lock, not applicable in r12, now passes.
The ``mca`` and ``mca_eco1`` runs shared the machine for 37 minutes with
the first release attempt (section 5), which is why their times are not
comparable with ``mca_eco2``'s.

``mca``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    7 of 7 items passed, 96 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  placement    4 of 4 items passed, 250 s
   PASS  crossings    7 of 7 items passed, 277 s
   PASS  equiv        6 of 6 items passed, 605 s
   PASS  grid         7 of 7 items passed, 736 s
   PASS  lvs          7 of 7 items passed, 737 s
   PASS  coverage     3 of 3 items passed, 1067 s
   PASS  bench        16 of 16 items passed, 1513 s
   PASS  electrical   13 of 13 items passed, 1773 s
   PASS  parasitics   3 of 3 items passed, 1776 s
   PASS  slack        48 of 48 items passed, 1783 s
   PASS  corners      11 of 11 items passed, 1784 s
   PASS  macros       11 of 11 items passed, 1829 s
   PASS  rtl          7 of 7 items passed, 1919 s
   PASS  power        4 of 4 items passed, 2768 s
   PASS  ir           2 of 2 items passed, 3397 s
   PASS  exceptions   3 of 3 items passed, 3399 s
   PASS  constrained  19 of 19 items passed, 3400 s
   PASS  clocks       16 of 16 items passed, 3400 s
   PASS  sdc          21 of 21 items passed, 3401 s
   PASS  gatesim      24 of 24 items passed, 3414 s
   PASS  routing      5 of 5 items passed, 3841 s
   PASS  drc          3 of 3 items passed, 4353 s
   PASS  mutants      2 of 2 items passed, 4504 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS mca: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``mca_eco1`` and ``mca_eco2`` (the lines that differ in kind from
``mca``'s):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 572 s
           note: clock_tree: frozen.except allows 20 changes
           note: placement: frozen.except allows 98 changes
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS mca_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  frozen       7 of 7 items passed, 520 s
           note: clock_tree: frozen.except allows 12 changes
           note: placement: frozen.except allows 38 changes
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS mca_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The items behind the main figures:

.. code-block:: text

   mca       setup/func/SS 0.02805 ns, ack_data[49] to u_ack_xbar.gen_lane[2].u_lane.in_parity[0]$_DFF_P_/D
             hold/func/FF  0.014345 ns, u_gather.gen_lane[1].skid_data[38]$_DFF_P_/QN to gen_bank[0].u_bank.u_rspbuf.valid[5]$_DFF_P_/SI
             ir            drop/VDD 2.6377 % (at most 3), 18.5 mV; drop/VSS 2.4226 % (at most 3), 17 mV
             coverage      99.792 % of lines, 959 of 961; 99.365 % of branches, 313 of 315
             mutants       93.333 %, 28 of 30 caught; control 100 %, 20 of 20
             clocks        port_skew/func/SS/clk 0.01088 ns (at most 0.04); 0 of 1069 port registers over
             goals         die_area_um2 48832 (at most 48833)
   mca_eco1  setup/func/SS 0.026655 ns, ack_data[49] to u_ack_xbar.gen_lane[2].u_lane.in_parity[0]$_DFF_P_/D
             hold/func/FF  0.014283 ns, ack_data[19] to u_ack_xbar.gen_lane[0].u_lane.in_match_key[0]$_DFF_P_/D
             ir            drop/VDD 2.6393 % (at most 3), 18.5 mV; drop/VSS 2.4229 % (at most 3), 17 mV
             coverage      99.792 % of lines, 961 of 963; 99.365 % of branches, 313 of 315
             goals         instance_changes 964 (at most 2480): 866 added, 98 removed, 0 resized, 0 moved
   mca_eco2  setup/func/SS 0.028527 ns, ack_data[49] to u_ack_xbar.gen_lane[2].u_lane.in_parity[0]$_DFF_P_/D
             hold/func/FF  0.009052 ns, gen_bank[0].u_bank.b0_ctx[10]$_DFF_P_/QN to u_regs.u_core.barrier_reserve[0]$_DFFE_PP_/SI
             ir            drop/VDD 2.6393 % (at most 3), 18.5 mV; drop/VSS 2.4227 % (at most 3), 17 mV
             coverage      99.794 % of lines, 971 of 973; 99.375 % of branches, 318 of 320
             goals         instance_changes 173 (at most 2496): 135 added, 38 removed, 0 resized, 0 moved

Both revisions catch 28 of 30 mutants, 20 of 20 in control logic, with
the same two survivors as the frozen design (signoff/pending).

3 Own checks
============

The own checks that ``make signoff`` runs after each level's run all
passed on all three levels:

==========================  ======================  ======================  ======================
Own check                   mca                     mca_eco1                mca_eco2
==========================  ======================  ======================  ======================
Layout check                7 of 7                  7 of 7                  7 of 7
Scan shift simulation       16 chains flushed       16 chains flushed       16 chains flushed
Four-state reset, RTL       0 unknown samples       0 unknown samples       0 unknown samples
Four-state reset, gates     0 unknown samples (*)   0 unknown samples       0 unknown samples
Clock ``clk`` insertion     343.4 ps                343.5 ps                343.5 ps
Clock ``clk`` skew          32.7 ps                 32.8 ps                 32.8 ps
SLVT share                  9,599 of 124,037        9,627 of 124,805        9,633 of 124,902
Routed layout               0 violations, all nets  0 violations, all nets  0 violations, all nets
Equivalence with the RTL    exit 0, 17 s            exit 0, 18 s            exit 0, 14 s
Hand-off check              pass                    pass                    pass
==========================  ======================  ======================  ======================

(*) ``mca``'s own checks in ``make signoff`` run the four-state reset
check on the RTL alone; its run on the synthesized netlist, ``make
xcheck-gates``, ran separately on the same build after ``make signoff``
ended (exit 0, 1,951 clock cycles, 0 unknown samples).

The equivalence runs prove the routed netlist of each level equal to its
RTL (the revisions' patched RTL) at every compare point. The sign-off
command's rtl check, which compares the synthesized netlist with the RTL,
notes that it is not a full proof there: 5 of 77,993 compare points of
``mca``, 5 of 78,015 of ``mca_eco1`` and 3 of 78,051 of ``mca_eco2``
rest on 20,000 random cycles, all bits of ``u_regs.u_core.increment``.

4 Notes of the sign-off runs
============================

Each run's notes were read. Beyond the rtl note above they are the same
on all three levels and the same as in runs r12 and r16: the reset input
``rst_n`` is taken as listed in its crossing entry and not verified; mode
shift was not searched by crossings; paths, power and IR drop through the
SRAMs are estimates from typical-only views; the power run has no cell
delays, so glitch power is left out; one set of RC rules serves the slow
and the fast corner; the DRC deck ran on the command's sample of 103 of
the die's 513 windows, and 116,551 (``mca``), 116,975 (``mca_eco1``) and
117,016 (``mca_eco2``) markers in 17 rules that stock blocks break too
were not judged; the flow's SDC names the flow's own constraints file,
which the main mode does not list; nets with a non-default rule were held
to the LEF's spacing; ``presetn`` and ``rst_n`` are timed by
``set_max_delay`` alone; and neither Liberty nor the SDC limits fanout.

5 Release runs
==============

A first release run of ``mca``, ``signoff run signoff/mca.toml --release
-j 3``, was started at 20:40 UTC beside the whole runs, in a memory group
of 20 GB so that only it could be stopped for memory. The machine has
47 GB; the two runs together reached 42 GB, and at 21:16 UTC the group's
limit killed one of its processes. The run was stopped at once and gave no
verdict, so it counts for nothing. The whole runs went on and passed
(above). Release runs are made one at a time from here on.

``signoff run signoff/mca.toml --release -j 4`` then ran alone on the
same build, from 22:36 to 23:25 UTC (48 minutes), after the whole runs
had rewritten runs/signoff.csv to the committed file. It ended in SIGNOFF
PASS with 29 checks passed: the 28 of the whole run and record, which
compared the run's 17 main figures with runs/signoff.csv and found every
one equal to the recorded value::

   PASS  drc          3 of 3 items passed, 2742 s
   PASS  mutants      2 of 2 items passed, 2905 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars failed nothing and left no check unrun. What the run
reported beyond its items are its notes, which are the whole run's notes
(section 4) line for line.

``signoff run signoff/mca_eco2.toml --release -j 4`` followed alone on
the same build, from 23:32 to 00:21 UTC (49 minutes). It ended in SIGNOFF
PASS with 30 checks passed: the 29 of the whole run and record, which
found all 18 recorded figures equal::

   PASS  drc          3 of 3 items passed, 2766 s
   PASS  mutants      2 of 2 items passed, 2930 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mca_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its release bars failed nothing and left no check unrun, and its notes
are the whole run's notes line for line.

``signoff run signoff/mca_eco1.toml --release -j 4`` ran last, alone on
the same build, from 00:51 to 01:38 UTC on the next day (47 minutes), with
the build and runs/signoff.csv as the runs above had left them. It ended in
SIGNOFF PASS with 30 checks passed: the 29 of the whole run and record,
which found all 18 recorded figures equal::

   PASS  drc          3 of 3 items passed, 2683 s
   PASS  mutants      2 of 2 items passed, 2832 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mca_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report states a release run with no check left unrun, its release
bars failed nothing, and its 29 notes equal the whole run's notes of
``mca_eco1`` line for line.

With this run, each of the three levels has passed ``signoff run
--release`` on the build of a clean checkout of the release commit, and
release 1.0 is made at commit 0ac02fd.

6 Not checked
=============

* The DRC deck ran on the command's own sample of 103 of the die's 513
  windows in every run.
* The spoiled-copy runs of the revisions and the protocol models are not
  part of ``make signoff`` and were not run again here; they last ran in
  runs r15 and r16 on sources that equal the release commit's.
