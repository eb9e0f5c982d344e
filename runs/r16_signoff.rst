======================================================================
Run r16: make signoff from a clean checkout, both revisions signed off
======================================================================

1 What ran
==========

Run r16 is ``make signoff`` on a clean clone of commit 76d3fb4 whose
build folder was empty, with the levels in the order ``mca_eco2``,
``mca_eco1``, ``mca`` and ``--record``::

   make signoff SIGNOFF_LEVELS="mca_eco2 mca_eco1 mca" SIGNOFF_FLAGS=--record

It rebuilt the frozen design from synthesis to the GDS and its hand-off
views, then both revisions as ECOs on it, with their instance reports and
hand-off views, all at eight threads, in 13 minutes. For each level in
turn it then ran the whole sign-off run at ``-j 4`` and the project's own
checks of that level. The revisions came first because neither had a
completed whole run (run r15, section 7).

Commit 76d3fb4 differs from the commit of run r15's layouts (7af0335)
only in run records, the README and signoff/pending. The rebuild repeated
run r15's flow figures at every stage, and its instance reports give the
same counts (section 3).

2 Verdicts
==========

============  ==============  ==================================  ===========
Level         Verdict         Checks                              Whole run
============  ==============  ==================================  ===========
mca_eco2      SIGNOFF PASS    29 passed, 5 not applicable         77 minutes
mca_eco1      SIGNOFF PASS    29 passed, 5 not applicable         73 minutes
mca           not run         stopped after 4 minutes (below)     n/a
============  ==============  ==================================  ===========

Not applicable on the revisions: antenna (the kit has no antenna rules),
rebuilt (no committed view is listed), levels (no hardened block), faults
(no project fault is listed) and record (this run wrote the figures).

``mca_eco2``:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  structure    7 of 7 items passed, 136 s
   PASS  placement    4 of 4 items passed, 197 s
   PASS  design       14 of 14 items passed, 214 s
   PASS  crossings    7 of 7 items passed, 398 s
   PASS  frozen       7 of 7 items passed, 643 s
           note: clock_tree: frozen.except allows 12 changes
           note: placement: frozen.except allows 38 changes
   PASS  bench        16 of 16 items passed, 759 s
   PASS  equiv        6 of 6 items passed, 765 s
   PASS  lvs          7 of 7 items passed, 854 s
   PASS  coverage     3 of 3 items passed, 1143 s
   PASS  grid         7 of 7 items passed, 1200 s
   PASS  rtl          7 of 7 items passed, 1696 s
   PASS  electrical   13 of 13 items passed, 1832 s
   PASS  parasitics   3 of 3 items passed, 1839 s
   PASS  slack        48 of 48 items passed, 1848 s
   PASS  corners      11 of 11 items passed, 1850 s
   PASS  macros       11 of 11 items passed, 2151 s
   PASS  power        4 of 4 items passed, 2889 s
   PASS  ir           2 of 2 items passed, 3544 s
   PASS  exceptions   3 of 3 items passed, 3691 s
   PASS  clocks       16 of 16 items passed, 3693 s
   PASS  constrained  19 of 19 items passed, 3693 s
   PASS  sdc          21 of 21 items passed, 3695 s
   PASS  routing      5 of 5 items passed, 3921 s
   PASS  gatesim      24 of 24 items passed, 4041 s
   PASS  drc          3 of 3 items passed, 4443 s
   PASS  mutants      2 of 2 items passed, 4639 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS mca_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``mca_eco1``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 618 s
           note: clock_tree: frozen.except allows 20 changes
           note: placement: frozen.except allows 98 changes
   PASS  slack        48 of 48 items passed, 1382 s
   PASS  ir           2 of 2 items passed, 3155 s
   PASS  drc          3 of 3 items passed, 4191 s
   PASS  mutants      2 of 2 items passed, 4375 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS mca_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The items behind the main figures:

.. code-block:: text

   mca_eco2  setup/func/SS 0.028527 ns, ack_data[49] to u_ack_xbar.gen_lane[2].u_lane.in_parity[0]$_DFF_P_/D
             hold/func/FF  0.009052 ns, gen_bank[0].u_bank.b0_ctx[10]$_DFF_P_/QN to u_regs.u_core.barrier_reserve[0]$_DFFE_PP_/SI
             ir            drop/VDD 2.6393 % (at most 3), 18.5 mV; drop/VSS 2.4227 % (at most 3), 17 mV
             coverage      99.794 % of lines, 971 of 973; 99.375 % of branches, 318 of 320
             mutants       93.333 %, 28 of 30 caught; control 100 %, 20 of 20
             goals         instance_changes 173 (at most 2496)
   mca_eco1  setup/func/SS 0.026655 ns, ack_data[49] to u_ack_xbar.gen_lane[2].u_lane.in_parity[0]$_DFF_P_/D
             hold/func/FF  0.014283 ns, ack_data[19] to u_ack_xbar.gen_lane[0].u_lane.in_match_key[0]$_DFF_P_/D
             ir            drop/VDD 2.6393 % (at most 3), 18.5 mV; drop/VSS 2.4229 % (at most 3), 17 mV
             coverage      99.792 % of lines, 961 of 963; 99.365 % of branches, 313 of 315
             mutants       93.333 %, 28 of 30 caught; control 100 %, 20 of 20
             goals         instance_changes 964 (at most 2480)
             clocks        port_skew/func/SS/clk 0.010868 ns (at most 0.04); 0 of 1069 port registers over

The two surviving mutants are the same on both revisions and on the
frozen design: the gather's lane 0 grant pointer without its reset, and a
crossbar column's ``above_any[8]`` stuck at 1. Each changes only an order
that the interface leaves free (signoff/pending).

``mca_eco2``'s hold figure at FF, +9.1 ps, is on the scan input of one of
the new ``barrier_reserve`` flip-flops, which the ECO spliced into a
chain behind bank 0's context register. Its setup figure, +28.5 ps, is
on the same ack input as the frozen design's (+28.1 ps in run r12).

3 Figures against the frozen design
===================================

==============================  ===============  ===============  ===============
Figure                          mca (r12)        mca_eco1 (r16)   mca_eco2 (r16)
==============================  ===============  ===============  ===============
Sign-off setup (SS)             +28.1 ps         +26.7 ps         +28.5 ps
Sign-off hold (FF)              +14.3 ps         +14.3 ps         +9.1 ps
Static IR drop, VDD / VSS       2.64% / 2.42%    2.64% / 2.42%    2.64% / 2.42%
Power (TT, workload)            285.5 mW         285.5 mW         285.6 mW
Synthesized cells (sign-off)    102,835          101,531          101,386
Wire length                     985,424 um       994,863 um       998,250 um
Coverage, lines / branches      99.79 / 99.37%   99.79 / 99.37%   99.79 / 99.38%
Mutants caught                  28 of 30         28 of 30         28 of 30
Instance changes (sign-off)     n/a              964 of 2,480     173 of 2,496
==============================  ===============  ===============  ===============

The sign-off command counts instance changes against its own base and
counts each of ``mca_eco1``'s ten renamed spare flip-flops as one removed
and one added cell; the layout stage's report (build/REV/final/changes.rpt)
counts them once, as renamed, and gives 954 and 173. The stage's report
also lists rerouted nets (1,528 and 373), which are not instances. The
synthesized cell counts are those of each level's own synthesis, which
the sign-off command reads; the revisions' layouts keep the frozen cells
outside their changed cones.

The own checks that ``make signoff`` runs after each revision's run all
passed: the scan shift simulation (every chain flushed exactly, chain 15
of 244 flip-flops in ``mca_eco1`` and 252 in ``mca_eco2``), the four-state
reset check on RTL and gates, the clock check (``clk`` insertion 343.5 ps,
skew 32.8 ps, SLVT 7.7%; ``pclk`` 151.7 ps in ``mca_eco2``), the layout
check, the routed-layout check, the equivalence of the routed netlist with
the patched RTL (exit 0, 26 s, for ``mca_eco2``), the instance report
within 2%, and the hand-off check of each revision's views.

The frozen design's level, ``mca``, came last. Its whole run was stopped
4 minutes in, so that the session's remaining time went to release runs
(section 4), and its figures above are run r12's, whose whole run ended
in SIGNOFF PASS on commit 66ec29a. Between that commit and 76d3fb4 the
RTL, constraints, testbench and ``mca``'s sign-off configuration are
unchanged; the changes are the revisions' scripts, the Makefile's
revision and sign-off targets and the tools notes. A
second call, ``make signoff SIGNOFF_LEVELS=mca SIGNOFF_FLAGS="--record
--release"``, rebuilt nothing, and the sign-off command refused the pair
of flags at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so a release run reads runs/signoff.csv and cannot write it. That call's
own checks of ``mca`` then all passed: the layout check, the scan shift
simulation (all 16 chains flushed exactly), the clock check (``clk``
insertion 343.4 ps, skew 32.7 ps, SLVT 7.7%, 9,599 of 124,037 cells), the
routed-layout check, the four-state reset check, the equivalence of the
final netlist with the RTL (exit 0, 24 s) and the hand-off check.

4 Not checked
=============

* Release runs: ``mca_eco2`` and ``mca_eco1`` have one each (section 5);
  ``mca`` has none, so release 1.0 is not made (signoff/pending).
* The rtl check of each revision notes that it is not a full proof: 3 of
  78,051 compare points of ``mca_eco2`` and 5 of 78,015 of ``mca_eco1``
  rest on 20,000 random cycles, all of them bits of the register file's
  ``u_regs.u_core.increment``. The project's equivalence runs of the
  routed netlists against the RTL (``make REV-equiv``) prove every point.
* The DRC deck ran on the command's own sample of 103 of the die's 513
  windows.
* The revisions' spoiled-copy runs are not part of ``make signoff``: ``make
  mca_eco2-bench-fault`` ran beside this run on the same sources and all
  15 cases failed as they must; ``mca_eco1``'s 5 cases had failed as they
  must in run r15.

5 Release run of mca_eco2
=========================

``signoff run signoff/mca_eco2.toml --release -j 4`` ran on the same
build, after the whole runs above, in 76 minutes. It ended in SIGNOFF
PASS with 30 checks passed: the 29 of the whole run and record, which
compared the run's 18 main figures with the ones that run r16 wrote to
runs/signoff.csv and found every one equal::

   PASS  drc          3 of 3 items passed, 4390 s
   PASS  mutants      2 of 2 items passed, 4582 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mca_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars failed nothing. What the run reported beyond its items
are its notes, the same as the whole run's: the rtl check rests 3
compare points on random cycles (above); the reset input ``rst_n`` is
taken as listed in its crossing entry and not verified; paths, power and
IR drop through the SRAMs are estimates from typical-only views; the
power run has no cell delays, so glitch power is left out; one set of RC
rules serves both corners; the DRC deck ran on 103 of 513 windows, and
117,016 markers in 17 rules that stock blocks break too were not judged;
the flow's SDC names the flow's own constraints file, which the main mode
does not list; and nets with a non-default rule were held to the LEF's
spacing. Mode shift was not searched by crossings.

``signoff run signoff/mca_eco1.toml --release -j 4`` followed on the same
build, in 78 minutes, and ended in SIGNOFF PASS with 30 checks passed,
record among them, with the same notes (5 of its rtl compare points rest
on random cycles)::

   SIGNOFF PASS mca_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
