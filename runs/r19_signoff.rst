===================================================================
Run r19: make signoff on four levels, mca_eco3 signed off
===================================================================

1 What ran
==========

Run r19 is ``make signoff`` on a clean clone of commit a59a493, in an
empty build folder, with all four levels in the order ``mca_eco3``,
``mca``, ``mca_eco1``, ``mca_eco2`` and ``--record``::

   make signoff SIGNOFF_LEVELS="mca_eco3 mca mca_eco1 mca_eco2" SIGNOFF_FLAGS=--record

``mca_eco3`` went first, since it had never had a whole sign-off run. The
first start, at 21:50 UTC from a clone in another folder, rebuilt the
frozen design from synthesis to the GDS and its hand-off views, then the
three revisions with their instance reports and hand-off views, at eight
threads in about 10 minutes. Its first level's lock check found nothing to
compare the locked limits with from that folder and was not applicable,
so that start was stopped at its first level, the clone moved, and
``make signoff`` started again at 22:00:55 UTC. The second start found
every stage built (the stages are keyed by content) and went straight to
the levels. For each level in turn it ran the whole sign-off run at
``-j 4`` and the project's own checks of that level. It ended at
01:30:50 UTC with exit status 0 and the last line::

   signoff: every level signed off and every own check passed

The rebuild repeats an earlier build of the same layout sources in
another build folder: the synthesized netlist and the final DEFs of the
frozen design, ``mca_eco1`` and ``mca_eco3`` have equal SHA-256 sums in
both. The four ``--record`` runs rewrote runs/signoff.csv: the figures of
the three earlier levels equal those that run r17 recorded, and 18 rows of
``mca_eco3`` are new.

For about 30 minutes of ``mca_eco3``'s run, the machine also ran a CI
rehearsal (section 5) in a memory group of 18 GB, and for part of it the
revision's spoiled-copy builds, so the times of that level are not
comparable with the others'.

2 Verdicts
==========

============  ==============  ==================================  ===========
Level         Verdict         Checks                              Whole run
============  ==============  ==================================  ===========
mca_eco3      SIGNOFF PASS    29 passed, 5 not applicable         50 minutes
mca           SIGNOFF PASS    28 passed, 6 not applicable         45 minutes
mca_eco1      SIGNOFF PASS    29 passed, 5 not applicable         53 minutes
mca_eco2      SIGNOFF PASS    29 passed, 5 not applicable         48 minutes
============  ==============  ==================================  ===========

Not applicable: antenna (the kit has no antenna rules), rebuilt (no
committed view is listed), levels (no hardened block), faults (no project
fault is listed), record (these runs wrote the figures) and, on ``mca``
alone, frozen (the frozen design freezes nothing). The times are those of
the last check to report in each run.

``mca_eco3``, the revision's first whole sign-off run:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 35 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 73 s
   PASS  placement    4 of 4 items passed, 196 s
   PASS  crossings    7 of 7 items passed, 205 s
   PASS  grid         7 of 7 items passed, 230 s
   PASS  design       14 of 14 items passed, 275 s
   PASS  frozen       6 of 6 items passed, 414 s
   PASS  lvs          7 of 7 items passed, 622 s
   PASS  electrical   13 of 13 items passed, 1010 s
   PASS  parasitics   3 of 3 items passed, 1013 s
   PASS  slack        48 of 48 items passed, 1016 s
   PASS  corners      11 of 11 items passed, 1016 s
   PASS  macros       11 of 11 items passed, 1040 s
   PASS  bench        16 of 16 items passed, 1210 s
   PASS  coverage     3 of 3 items passed, 1287 s
   PASS  equiv        6 of 6 items passed, 1549 s
   PASS  rtl          7 of 7 items passed, 1854 s
   PASS  power        4 of 4 items passed, 1858 s
   PASS  exceptions   3 of 3 items passed, 2255 s
   PASS  constrained  19 of 19 items passed, 2255 s
   PASS  clocks       16 of 16 items passed, 2255 s
   PASS  sdc          21 of 21 items passed, 2256 s
   PASS  ir           2 of 2 items passed, 2383 s
   PASS  gatesim      24 of 24 items passed, 2436 s
   PASS  routing      5 of 5 items passed, 2518 s
   PASS  drc          3 of 3 items passed, 2900 s
   PASS  mutants      2 of 2 items passed, 2977 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_acks_per_bank_cycle=1.599 bench_requests_per_cycle=1 bench_cycles=7692 bench_last_ack_latency_cycles=8 synth_cells=1.0156e+05 die_area_um2=48832 core_area_um2=46904 cell_area_um2=18942 wire_length_um=9.9997e+05 power_mw=285.56 period_ns=0.8 setup_slack_ns=0.028251 hold_slack_ns=0.008619 timed_endpoints=1.0407e+05 exceptions=9 excepted_endpoints=1044 max_delays_ns=5.8 instance_changes=0
   SIGNOFF PASS mca_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check held ports, clock tree, base layers, pins, pin order and
outline to ``mca_eco2``'s routed DEF with no except list, and found 0
changes in each. The goal of 0 instance changes was met (0, at most 0).

The items behind the main figures:

.. code-block:: text

   mca_eco3  setup/func/SS 0.028251 ns, ack_data[49] to u_ack_xbar.gen_lane[2].u_lane.in_parity[0]$_DFF_P_/D
             hold/func/FF  0.008619 ns, gen_bank[0].u_bank.b0_ctx[10]$_DFF_P_/QN to u_regs.u_core.barrier_reserve[0]$_DFFE_PP_/SI
             ir            drop/VDD 2.6393 % (at most 3), 18.5 mV; drop/VSS 2.4229 % (at most 3), 17 mV
             coverage      99.796 % of lines, 979 of 981; 99.383 % of branches, 322 of 324
             mutants       96.667 %, 29 of 30 caught; control 100 %, 20 of 20
             port skew     clk SS 0.011038 ns (at most 0.04)
             goals         instance_changes 0 (at most 0)
             verdict       PASS, 29 passed
   mca       setup/func/SS 0.02805 ns, ack_data[49] to u_ack_xbar.gen_lane[2].u_lane.in_parity[0]$_DFF_P_/D
             hold/func/FF  0.014345 ns, u_gather.gen_lane[1].skid_data[38]$_DFF_P_/QN to gen_bank[0].u_bank.u_rspbuf.valid[5]$_DFF_P_/SI
             ir            drop/VDD 2.6377 % (at most 3), 18.5 mV; drop/VSS 2.4226 % (at most 3), 17 mV
             coverage      99.792 % of lines, 959 of 961; 99.365 % of branches, 313 of 315
             mutants       96.667 %, 29 of 30 caught; control 100 %, 20 of 20
             port skew     clk SS 0.01088 ns (at most 0.04)
             verdict       PASS, 28 passed
   mca_eco1  setup/func/SS 0.026655 ns, ack_data[49] to u_ack_xbar.gen_lane[2].u_lane.in_parity[0]$_DFF_P_/D
             hold/func/FF  0.014283 ns, ack_data[19] to u_ack_xbar.gen_lane[0].u_lane.in_match_key[0]$_DFF_P_/D
             ir            drop/VDD 2.6393 % (at most 3), 18.5 mV; drop/VSS 2.4229 % (at most 3), 17 mV
             coverage      99.792 % of lines, 961 of 963; 99.365 % of branches, 313 of 315
             mutants       96.667 %, 29 of 30 caught; control 100 %, 20 of 20
             port skew     clk SS 0.010868 ns (at most 0.04)
             goals         instance_changes 964 (at most 2480)
             verdict       PASS, 29 passed
   mca_eco2  setup/func/SS 0.028527 ns, ack_data[49] to u_ack_xbar.gen_lane[2].u_lane.in_parity[0]$_DFF_P_/D
             hold/func/FF  0.009052 ns, gen_bank[0].u_bank.b0_ctx[10]$_DFF_P_/QN to u_regs.u_core.barrier_reserve[0]$_DFFE_PP_/SI
             ir            drop/VDD 2.6393 % (at most 3), 18.5 mV; drop/VSS 2.4227 % (at most 3), 17 mV
             coverage      99.794 % of lines, 971 of 973; 99.375 % of branches, 318 of 320
             mutants       96.667 %, 29 of 30 caught; control 100 %, 20 of 20
             port skew     clk SS 0.01085 ns (at most 0.04)
             goals         instance_changes 173 (at most 2496)
             verdict       PASS, 29 passed

Every level catches 29 of 30 mutants, 20 of 20 in control logic. The
survivor is the same on all four: the gather's lane 0 grant pointer
without reset (signoff/pending). ``mca_eco3``'s sign-off rtl check matched
all three spare flip-flops to their RTL registers: 24,817 of 24,822
registers' next states are proven, and the 5 left are bits of
``u_regs.u_core.increment`` that rest on 20,000 random cycles, as on the
other levels.

3 Own checks
============

The own checks that ``make signoff`` runs after each level's run all
passed on all four levels:

==========================  ==================  ==================  ==================  ==================
Own check                   mca                 mca_eco1            mca_eco2            mca_eco3
==========================  ==================  ==================  ==================  ==================
Layout check                7 of 7              7 of 7              7 of 7              7 of 7
Scan shift simulation       16 chains flushed   16 chains flushed   16 chains flushed   16 chains flushed
Four-state reset, RTL       0 unknown samples   0 unknown samples   0 unknown samples   0 unknown samples
Four-state reset, gates     not run (*)         0 unknown samples   0 unknown samples   0 unknown samples
Clock ``clk`` insertion     343.4 ps            343.5 ps            343.5 ps            343.9 ps
Clock ``clk`` skew          32.7 ps             32.8 ps             32.8 ps             33.1 ps
SLVT share                  9,599 of 124,037    9,627 of 124,805    9,633 of 124,902    9,633 of 124,902
Routed layout               0 violations        0 violations        0 violations        0 violations
Equivalence with the RTL    exit 0, 13 s        exit 0, 17 s        exit 0, 13 s        exit 0, 15 s
Instance report             n/a                 964 changes         173 changes         0 changes
Frozen list                 n/a                 pass                pass                pass, no except
Hand-off check              pass                pass                pass                pass
==========================  ==================  ==================  ==================  ==================

(*) ``mca``'s own checks in ``make signoff`` run the four-state reset
check on the RTL alone, as in run r17.

``mca_eco3``'s equivalence run reads a copy of the routed netlist in
which the three spare flip-flops of eco/mca_eco3.registers carry the
names that the revision's synthesized netlist gives their registers. Its
scan chains are those of ``mca_eco2`` (core chains of 1,634 to 1,637
flip-flops), since its flip-flops are spares that were on the chains from
the first floorplan; the four-state reset check of its synthesized
netlist has 0 unknown samples in 1,951 clock cycles.

4 Notes of the sign-off runs
============================

Each run's notes were read. They are those of run r17 on the three
earlier levels, and the same kinds on ``mca_eco3``: the reset input
``rst_n`` is taken as listed in its crossing entry and not verified; mode
shift was not searched by crossings; paths, power and IR drop through the
SRAMs are estimates from typical-only views; the power run has no cell
delays; one set of RC rules serves the slow and the fast corner; the DRC
deck ran on the command's sample of 103 of the die's 513 windows, and
117,045 markers of ``mca_eco3`` in 17 rules that stock blocks break too
were not judged; the flow's SDC names the flow's own constraints file,
which the main mode does not list; nets with a non-default rule were held
to the LEF's spacing; ``presetn`` and ``rst_n`` are timed by
``set_max_delay`` alone; neither Liberty nor the SDC limits fanout; and
the rtl check is not a full proof at 5 compare points of
``u_regs.u_core.increment`` on ``mca``, ``mca_eco1`` and ``mca_eco3``, and at 3 such points on ``mca_eco2``.

5 CI rehearsal
==============

``.ci/run`` on a clean clone of commit a9e7abb, with an empty HOME and
nothing but PATH and the kit's variables in the environment, from 22:24
to 22:53 UTC beside ``mca_eco3``'s run, in a memory group of 18 GB: 40
passed, 0 failed, in 29 minutes. The longest steps were the sign-off
lock, design, bench, coverage and mutant checks (241 s), the early run on
the placed design (206 s), ``mca_eco3-frozen`` (176 s), the clock check
(136 s), the layout through GDS (125 s) and ``mca_eco1-layout`` (96 s).
A second rehearsal on a clean clone of commit 6eca364, which adds only
this record, the README and the record file, ran from 01:42 to 02:10 UTC
beside the release run of section 6: 40 passed, 0 failed, in 28
minutes.

6 Release runs
==============

``signoff run signoff/mca_eco3.toml --release -j 4`` ran alone on run
r19's build, in a checkout of commit c6f0cad, which commits the record
above, from 01:38 to 02:25 UTC (47 minutes), beside the second CI
rehearsal. It ended in SIGNOFF PASS with 30 checks passed: the 29 of the
whole run and record, which found every one of the 20 record items
passing, every recorded figure of ``mca_eco3`` equal to the run's. Its
report gives release true and no check left unrun::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mca_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release runs of ``mca``, ``mca_eco1`` and ``mca_eco2``, whose
testbench changed since release 1.0, have not been run, so release 1.1 is
not made.
