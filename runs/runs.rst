=====================
Korhogo-MCA run table
=====================

1 Runs
======

Each row below is one run of the flow that decided something, and n/a marks a figure that the run did not reach. Slack is
setup WNS and TNS at the slow corner (SS, 5% OCV, 25 ps uncertainty) and
hold WNS at the fast corner, in ps, as the flow's own report gives it at the
last stage reached. Overflow counts global-route edges over capacity.
Area is the standard-cell area that the flow reports, with the utilization
of the core beside it.

===  =======================  =========  =====  ======  =====  ========  ===  ============
Run  Netlist                  Stage      WNS    TNS     Hold   Overflow  DRC  Area (um2)
===  =======================  =========  =====  ======  =====  ========  ===  ============
r01  16 banks, 133,680 cells  synthesis  n/a    n/a     n/a    n/a       n/a  n/a
r02  10 banks, 88,781 cells   placement  -78.3  -7,614  -10.1  0 (est.)  n/a  25,262 (60%)
r03  10 banks, 98,495 cells   route      -39.8  -7,707  +6.5   1         0    26,541 (60%)
r04  10 banks, 104,656 cells  route      +17.6  0       +0.2   1         0    27,872 (59%)
r06  10 banks, 104,656 cells  route      +6.3   0       +11.6  0         0    28,096 (60%)
r07  10 banks, 104,656 cells  route      +12.6  0       +0.4   0         0    28,120 (60%)
r08  10 banks, 104,656 cells  eco        +12.6  0       +10.5  0         0    28,120 (60%)
r09  10 banks, 104,656 cells  eco        +14.7  0       +10.2  0         0    28,121 (60%)
r10  10 banks, 104,656 cells  eco        +1.1   0       +12.5  0         0    28,358 (60%)
r11  10 banks, 102,865 cells  eco        +25.6  0       +15.0  0         0    28,241 (60%)
r12  10 banks, 102,865 cells  eco        +25.6  0       +15.0  0         0    28,241 (60%)
r13  mca_eco1 on r12          eco route  +24.9  0       +15.0  0         0    n/a
r14  mca_eco2 on r13          eco route  +25.0  0       +9.3   0         0    n/a
r15  mca_eco1 on r12          eco route  +25.5  0       +14.9  0         0    n/a
r15  mca_eco2 on r15 eco1     eco route  +25.5  0       +9.7   0         0    n/a
r16  10 banks, 102,865 cells  eco        +25.6  0       +15.0  0         0    28,241 (60%)
r16  mca_eco1 on r16 (clean)  eco route  +25.5  0       +14.9  0         0    n/a
r16  mca_eco2 on r16 eco1     eco route  +25.5  0       +9.7   0         0    n/a
r17  10 banks, 102,865 cells  eco        +25.6  0       +15.0  0         0    28,241 (60%)
r17  mca_eco1 on r17 (clean)  eco route  +25.5  0       +14.9  0         0    n/a
r17  mca_eco2 on r17 eco1     eco route  +25.5  0       +9.7   0         0    n/a
r18  mca_eco3 on r18 eco2     metal      +17.1  0       +9.2   0         0    n/a
r19  10 banks, 102,865 cells  eco        +25.6  0       +15.0  0         0    28,241 (60%)
r19  mca_eco1 on r19 (clean)  eco route  +25.5  0       +14.9  0         0    n/a
r19  mca_eco2 on r19 eco1     eco route  +25.5  0       +9.7   0         0    n/a
r19  mca_eco3 on r19 eco2     metal      +17.1  0       +9.2   0         0    n/a
r20  mca_eco1 on r19 (mends)  eco route  +15.8  0       +13.3  2         0    n/a
r20  mca_eco2 on r20 eco1     eco route  +15.5  0       +12.1  2         0    n/a
r20  mca_eco3 on r20 eco2     eco route  +15.4  0       +12.1  0         0    n/a
r21  10 banks, 102,865 cells  eco        +25.6  0       +15.0  0         0    28,241 (60%)
r21  mca_eco1 on r21 (clean)  eco route  +15.8  0       +13.3  0         0    n/a
r21  mca_eco2 on r21 eco1     eco route  +15.5  0       +12.0  0         0    n/a
r21  mca_eco3 on r21 eco2     eco route  +15.4  0       +12.0  0         0    n/a
r22  10 banks, 102,865 cells  eco        +25.6  0       +15.0  0         0    28,241 (60%)
r22  mca_eco1 on r22 (clean)  eco route  +6.5   0       +14.8  0         0    n/a
r22  mca_eco2 on r22 eco1     eco route  +6.5   0       +8.4   0         0    n/a
r22  mca_eco3 on r22 eco2     eco route  +6.5   0       +8.5   0         0    n/a
===  =======================  =========  =====  ======  =====  ========  ===  ============

The hold figure of r02 is at the slow corner with ideal clocks, before any
hold repair. The negative setup of r03 lies entirely on scan_en into the
pclk registers in the flow's own constraints (run r03). Run r05 is the
first whole sign-off run, on the database of r04; runs r06 and r07 are the
flow runs that mended what it found.

2 Records
=========

* r01_trial_synthesis.rst: the cell count at 16 banks and the choice of
  ``NUM_BANKS``.
* r02_first_placement.rst: the first placement and the paths that the RTL
  then retimed.
* r03_first_route.rst: the first clock tree and route.
* r04_retimed_route.rst: the retimed RTL through the GDS.
* r05_signoff.rst: the first whole sign-off run.
* r06_signoff_fixes.rst: the reset buffer and hold margin after r05.
* r07_reset_buffer.rst: the reset buffer held against timing repair.
* r08_hold_eco.rst: the hold ECO on the routed database and the stated
  feed points of the power grid.
* r09_clock_trunk.rst: the placed clock trunk and H-tree.
* r10_signoff.rst: the power grid for the stated feed points and the
  whole sign-off run, recorded in signoff.csv.
* r11_setup_margin.rst: the cause of the thin setup margin, the repair
  aim that restores it, and the encoder without its take-hit path.
* r12_release.rst: the clean rebuild of commit 66ec29a, its whole sign-off
  run (SIGNOFF PASS, recorded in signoff.csv) and the netlist freeze.
* r13_mca_eco1.rst: revision mca_eco1 as an ECO on the frozen layout.
* r14_mca_eco2.rst: revision mca_eco2 as an ECO on mca_eco1's layout.
* r15_revisions.rst: the fault of the cone step that r13 and r14 carried,
  both revisions rebuilt and proven equal to their RTL.
* r16_signoff.rst: make signoff on a clean checkout, both revisions
  signed off, and the release run of mca_eco2.
* r17_release.rst: make signoff on a clean checkout of the release
  commit, all three levels signed off and recorded, and the release runs.
* r18_mca_eco3.rst: revision mca_eco3, metal only on mca_eco2's layout:
  spare budget, rerouted nets and layers, timing, equivalence, tests, and
  the mutant run of the latency run's round-robin bound.
* r19_signoff.rst: make signoff on a clean checkout, all four levels
  signed off and recorded, mca_eco3 for the first time.
* r20_mends.rst: the command and log mends in every revision, mca_eco3
  as a base-layer ECO, the ECO stage's scan-chain fix, and the sign-off
  runs of the revisions.
* r21_signoff.rst: make signoff on a clean checkout, the three revisions
  with the mends signed off and recorded.
* r22_command_rerun.rst: the command taken twice after an APB reset, the
  mend of the hand-off in every revision, its testbench sweep, and make
  signoff on a clean checkout with the three revisions signed off and
  recorded.
