===================================================================
Run r21: make signoff on the three revisions with the mends
===================================================================

1 What ran
==========

Run r21 is ``make signoff`` on a clean clone of commit ce26a6d, in an
empty build folder, with the three revisions and ``--record``::

   make signoff SIGNOFF_LEVELS="mca_eco1 mca_eco2 mca_eco3" SIGNOFF_FLAGS=--record

Its sources are those of run r20 (commit 6d6717d); ce26a6d adds only run
records, the README and project rows of signoff/pending. It started at
21:29 UTC with an empty HOME and rebuilt the frozen design from synthesis
to the GDS and its hand-off views, then the three revisions, each an ECO
on the routed layout before it, with their instance reports and hand-off
views, at eight threads in about 15 minutes. For each revision in turn it
then ran the whole sign-off run at ``-j 4`` and the project's own checks
of that revision. It ended at 01:05 UTC with exit status 0 and the last line::

   signoff: every level signed off and every own check passed

The frozen design (level ``mca``) was rebuilt as the revisions' start but
not run again: its RTL, constraints, testbench and sign-off configuration
are unchanged since run r19, whose sign-off of it stands.

The flow's figures of the rebuild (runs/runs.rst, rows r21) are those
that run r20 gives in its section 3, with two exceptions: hold at the
fast corner reads +12.0 ps on ``mca_eco2`` and ``mca_eco3`` (r20: +12.1),
and each revision's global route ends with 0 edges over capacity, where
r20's rows give 2 for ``mca_eco1`` and ``mca_eco2``. The cause of the
difference was not looked into. The cone step of ``mca_eco1`` found 103
changed endpoints, 21 registers added and 30 removed, and the instance
reports give 2,032, 175 and 105 changes over bases of 124,037, 125,178
and 125,273 placed standard cells, as in r20. The three ``--record``
runs rewrote the rows of their levels in runs/signoff.csv.

2 Verdicts
==========

============  ==============  ==================================  ===========
Level         Verdict         Checks                              Whole run
============  ==============  ==================================  ===========
mca_eco1      SIGNOFF PASS    29 passed, 5 not applicable         60 minutes
mca_eco2      SIGNOFF PASS    29 passed, 5 not applicable         60 minutes
mca_eco3      SIGNOFF PASS    29 passed, 5 not applicable         67 minutes
============  ==============  ==================================  ===========

Not applicable on each: antenna (the kit has no antenna rules), rebuilt
(no committed view is listed), levels (no hardened block), faults (no
project fault is listed) and record (these runs wrote the figures). The
times are those of the last check to report in each run.

``mca_eco3``, the last revision, as the sign-off command reported it:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 64 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 127 s
   PASS  placement    4 of 4 items passed, 216 s
   PASS  design       14 of 14 items passed, 302 s
   PASS  crossings    7 of 7 items passed, 386 s
   PASS  frozen       7 of 7 items passed, 566 s
   PASS  equiv        6 of 6 items passed, 732 s
   PASS  lvs          7 of 7 items passed, 994 s
   PASS  grid         7 of 7 items passed, 1025 s
   PASS  coverage     3 of 3 items passed, 1427 s
   PASS  bench        16 of 16 items passed, 1550 s
   PASS  electrical   13 of 13 items passed, 1663 s
   PASS  parasitics   3 of 3 items passed, 1663 s
   PASS  slack        48 of 48 items passed, 1669 s
   PASS  corners      11 of 11 items passed, 1669 s
   PASS  power        4 of 4 items passed, 1857 s
   PASS  rtl          7 of 7 items passed, 1866 s
   PASS  macros       11 of 11 items passed, 2166 s
   PASS  ir           2 of 2 items passed, 2478 s
   PASS  gatesim      24 of 24 items passed, 2630 s
   PASS  exceptions   3 of 3 items passed, 3193 s
   PASS  constrained  19 of 19 items passed, 3194 s
   PASS  clocks       16 of 16 items passed, 3194 s
   PASS  sdc          21 of 21 items passed, 3195 s
   PASS  routing      5 of 5 items passed, 3541 s
   PASS  drc          3 of 3 items passed, 3868 s
   PASS  mutants      2 of 2 items passed, 4037 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_acks_per_bank_cycle=1.599 bench_requests_per_cycle=1 bench_cycles=7692 bench_last_ack_latency_cycles=8 synth_cells=1.0171e+05 die_area_um2=48832 core_area_um2=46904 cell_area_um2=18980 wire_length_um=1.0149e+06 power_mw=285.76 period_ns=0.8 setup_slack_ns=0.028401 hold_slack_ns=0.011958 timed_endpoints=1.0399e+05 exceptions=9 excepted_endpoints=1008 max_delays_ns=5.8 instance_changes=105
   SIGNOFF PASS mca_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check held ports, clock tree, placement, pins, pin order and
outline of each revision to the routed DEF of the layout before it, with
the except list that the layout stage gives (``mca_eco1`` 455 entries,
``mca_eco2`` 43, ``mca_eco3`` 41), and found 0 changes outside it in each,
and no listed name that matches no change.

The items behind the main figures:

.. code-block:: text

   mca_eco1  setup/func/SS 0.027355 ns, ack_data[49] to u_ack_xbar.gen_lane[2].u_lane.in_parity[0]$_DFF_P_/D
             hold/func/FF  0.013273 ns, gen_bank[1].u_bank.b0_ctx[4]$_DFF_P_/QN to gen_bank[2].u_bank.b0_retry$_DFF_P_/SI
             ir            drop/VDD 2.65 % (at most 3), 18.5 mV; drop/VSS 2.4293 % (at most 3), 17 mV
             coverage      100 % of lines, 968 of 968; 99.686 % of branches, 317 of 318
             mutants       96.667 %, 29 of 30 caught; control 100 %, 20 of 20
             port skew     clk SS 0.010893 ns (at most 0.04)
             goals         instance_changes 2045 (at most 2480)
             verdict       PASS, 29 passed
   mca_eco2  setup/func/SS 0.028218 ns, ack_data[49] to u_ack_xbar.gen_lane[2].u_lane.in_parity[0]$_DFF_P_/D
             hold/func/FF  0.011929 ns, gen_bank[1].u_bank.b0_ctx[4]$_DFF_P_/QN to gen_bank[2].u_bank.b0_retry$_DFF_P_/SI
             ir            drop/VDD 2.6499 % (at most 3), 18.5 mV; drop/VSS 2.4291 % (at most 3), 17 mV
             coverage      100 % of lines, 978 of 978; 99.69 % of branches, 322 of 323
             mutants       96.667 %, 29 of 30 caught; control 100 %, 20 of 20
             port skew     clk SS 0.010877 ns (at most 0.04)
             goals         instance_changes 175 (at most 2503)
             verdict       PASS, 29 passed
   mca_eco3  setup/func/SS 0.028401 ns, ack_data[49] to u_ack_xbar.gen_lane[2].u_lane.in_parity[0]$_DFF_P_/D
             hold/func/FF  0.011958 ns, gen_bank[1].u_bank.b0_ctx[4]$_DFF_P_/QN to gen_bank[2].u_bank.b0_retry$_DFF_P_/SI
             ir            drop/VDD 2.6499 % (at most 3), 18.5 mV; drop/VSS 2.4291 % (at most 3), 17 mV
             coverage      100 % of lines, 986 of 986; 99.694 % of branches, 326 of 327
             mutants       96.667 %, 29 of 30 caught; control 100 %, 20 of 20
             port skew     clk SS 0.010875 ns (at most 0.04)
             goals         instance_changes 105 (at most 2505)
             verdict       PASS, 29 passed

The worst hold end of all three revisions is a scan input: the chain
from bank 1's ``b0_ctx[4]`` into bank 2's new ``b0_retry`` flip-flop,
which ``mca_eco1``'s ECO put on the chain. Every level catches 29 of 30
mutants, 20 of 20 in control logic; the survivor is the gather's lane 0
grant pointer without reset, as in run r19 (signoff/pending). The one
branch left uncovered on each is the saturated arm of the event
counters in ``mca_regs_core``, which no bench run reaches. The rtl check
rests 5 (``mca_eco1``, ``mca_eco2``) and 4 (``mca_eco3``) of about
78,000 compare points, all bits of ``u_regs.u_core.increment``, on
20,000 random cycles; the project's equivalence runs of section 3 prove
every point.

3 Own checks
============

The own checks that ``make signoff`` runs after each level's run all
passed on all three revisions:

==========================  ====================  ====================  ====================
Own check                   mca_eco1              mca_eco2              mca_eco3
==========================  ====================  ====================  ====================
Frozen list                 455 entries, pass     43 entries, pass      41 entries, pass
Scan shift simulation       16 chains flushed     16 chains flushed     16 chains flushed
Four-state reset, RTL       0 unknown samples     0 unknown samples     0 unknown samples
Four-state reset, gates     0 unknown samples     0 unknown samples     0 unknown samples
Clock ``clk`` insertion     344.0 ps              344.1 ps              344.1 ps
Clock ``clk`` skew          33.0 ps               33.0 ps               33.0 ps
SLVT share                  9,861 of 125,178      9,866 of 125,273      9,871 of 125,302
Layout check                7 of 7                7 of 7                7 of 7
Routed layout               0 violations          0 violations          0 violations
Equivalence with the RTL    exit 0, 20 s          exit 0, 23 s          exit 0, 23 s
Instance report             2,032 changes         175 changes           105 changes
Hand-off check              pass                  pass                  pass
==========================  ====================  ====================  ====================

The four-state reset check ran 1,951 clock cycles with 12 requests on
each. The scan chains hold 1,619 to 1,639 flip-flops in the core chains.
The equivalence runs prove each routed netlist equal to its patched RTL,
with registers free. The instance report is the project's own count of
``mca_eco1``'s changes (2,032); the sign-off command counts 2,045 against
the same start, as in run r20. The hand-off check read the netlist,
LEF, Liberty and SPEF at SS, TT and FF, SDC and GDS of each revision.

4 Notes of the sign-off runs
============================

Each run's notes were read. They are those of run r19, on all three
revisions: the reset input ``rst_n`` is taken as listed in its crossing
entry and not verified; mode shift was not searched by crossings; paths,
power and IR drop through the SRAMs are estimates from typical-only
views; the power run has no cell delays; one set of RC rules serves the
slow and the fast corner; the DRC deck ran on the command's sample of
103 of the die's 513 windows, and 117,567, 117,614 and 117,640 markers
in 17 rules that stock blocks break too were not judged; the flow's SDC
names the flow's own constraints file, which the main mode does not
list; nets with a non-default rule were held to the LEF's spacing;
``presetn`` and ``rst_n`` are timed by ``set_max_delay`` alone; and
neither Liberty nor the SDC limits fanout.

5 What was not run
==================

The frozen design's level was not run (section 1). A CI rehearsal,
``.ci/run`` on a clean clone of commit 0530410 (which commits this record
and the picture target) with an empty HOME, ran from 01:23 to 01:55 UTC
beside the release run below: 39 passed, 0 failed, in 32 minutes.

Release 1.1 needs a release run of each level on its recorded figures.
``signoff run signoff/mca_eco3.toml --release -j 4`` started at 01:25 UTC
on this run's build, in a checkout of commit 0530410, with its own output
folder, and ended at 02:16 UTC in SIGNOFF PASS with 30 checks passed: the
29 of the whole run and record, which found all 20 record items passing,
every recorded figure of ``mca_eco3`` equal to the run's::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mca_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release runs of ``mca``, ``mca_eco1`` and ``mca_eco2`` have
not been run, so release 1.1 is not made (signoff/pending,
``mca_eco3_release``).

6 Picture
=========

doc/images/mca_eco3_units.png, the README's picture, is drawn by ``make
mca_eco3-units PICTURE_RUN=r21`` from ``mca_eco3``'s routed DEF of this
run's build folder, after the run ended. The script colours cells by the
unit in their names and drew 1,525 cells of no unit, the ECO's own cells
among them, in gray.

