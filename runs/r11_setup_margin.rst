====================================================
Run r11: setup margin at its cause, encoder path out
====================================================

1 Cause
=======

Run r10 signed off with +2.7 ps of setup slack, on ``ack_data[97]`` into
``u_ack_xbar.gen_lane[4].u_lane.in_parity[1]``. Run r09 had read +14.7 ps
in the flow on the same paths, and the denser power grid of run r10 lay
between them. Commits ad57b79 (r09) and 9f4d129 (r10) were rebuilt at
eight threads on the same eight cores. Each rebuild gave its run's figures
again to the tenth of a picosecond, so the flow has no run-to-run spread
at a fixed thread count and the whole change comes from the grid commit.

The path was then read on both layouts with each run's own extraction, at
SS. Placement, wires and the clock trunk hardly moved: lane 4's input
stage lies within 0.4 um of its r09 position, 3 to 20 um west of its
pins, the pin wire is 2.6 um (M3, M4, M5), the port buffer's net grew
from 18.9 to 20.4 um without a detour, and the trunk and H-tree kept
their length. The gates on the path took the margin.

==================================  ========  ========  ========
Part of the path (ps)               r09       r10       Change
==================================  ========  ========  ========
Reference late - capture early      49.8      54.9      +5.1
Hold buffers ahead of the port      94.5      99.3      +4.8
Parity gates (XOR, FA, XNOR)        113.8     157.5     +43.7
Setup time                          27.1      31.0      +3.9
==================================  ========  ========  ========

The input budget counts from the late arrival of the reference register
(320.8 ps), and lane 4's capture register arrives at 267.5 ps early, 10 ps
ahead of the mean arrival, with OCV on both branches. The repair at global
route aimed at 5 ps. It sizes paths that meet down to that aim for area,
so on r10 the parity gates were RVT and LVT where r09 had kept LVT and
SLVT from a repair that overshot its aim. The full adders of the parity
sums also have fast arcs through the same pins, whose hold padding at FF
(three buffers, about 99 ps) lies on the slow paths too.

.. code-block:: text

   r10, sign-off parasitics, SS
      720.8  v input external delay
      852.6  v input11527/Y (BUFx2_ASAP7_75t_L)      after hold17315, hold17316, hold22208
      914.4  ^ _109930_/Y (XOR2x2_ASAP7_75t_R)
      970.6  v _109931_/SN (FAx1_ASAP7_75t_L)
     1008.6  ^ _130902_/Y (XNOR2x2_ASAP7_75t_L)
     1011.4    data required time
        2.7    slack (MET)

2 Fix
=====

The repair at global route now aims at 20 ps, the 15 ps wanted at sign-off
and 5 ps for the step from global routes to extraction, and runs once
more after the hold repair, with the hold buffers kept (flow/route.tcl).
A variant that also kept the ack pin nets out of the repair moved the hold
buffers behind the port buffer but left them on the parity paths. It
gained 1.3 ps alone and lost 5.6 ps with the new aim, so it was dropped.
Neither the lane placement nor the capture clock was changed.

The same run carries the RTL change of the review at netlist freeze: the
next-free encoder's take-hit path is removed and the allocator asserts the
bank skip that made it dead (Korhogo-MCA specification, section 3.4). The
netlist has 102,865 cells, 1,791 fewer than before.

3 Result
========

The flow figures come from ``make final`` at eight threads with the build
folder on run r11, the clock figures from ``make clock-check``, and the
sign-off figures from ``signoff run signoff/mca.toml --only
slack,electrical``.

==============================  ===============  ===============
Figure                          r10              r11
==============================  ===============  ===============
Synthesized cells               104,656          102,865
Flow, SS setup                  +1.1 ps          +25.6 ps
Flow, FF hold                   +12.5 ps         +15.0 ps
Hold ECO buffers                1                0
clk insertion (SS)              351.5 ps         343.4 ps
clk skew (SS)                   45.1 ps          32.7 ps
SLVT share                      5.8%             7.7%
Cell area (with macros)         28,358 um2       28,241 um2
Router violations               0                0
Global-route overflow           0                0
Sign-off setup                  +2.7 ps          +28.1 ps
Sign-off hold                   +11.9 ps         +14.3 ps
Electrical                      13 of 13         13 of 13
==============================  ===============  ===============

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  electrical   13 of 13 items passed
   slack setup/func/SS 0.02805 ns (at least 0), ack_data[49] to u_ack_xbar.gen_lane[2].u_lane.in_parity[0]$_DFF_P_/D
   slack hold/func/FF  0.014345 ns

The merge loop and the ``req_ready`` path, which keep 80 ps for the later
revisions, read as below at SS after routing, in the flow's analysis.

==========================================  ========  ========
Path                                        r10       r11
==========================================  ========  ========
Worst input of the merge register M         115.3 ps  136.9 ps
Mask SRAM read data to M (estimate)         300.8 ps  281.9 ps
M through the loop to M                     224.6 ps  248.3 ps
``req_ready``                               126.8 ps  149.0 ps
==========================================  ========  ========

On the RTL, the 12 bench runs pass with the same figures, coverage is
99.8% of lines and 99.4% of branches, and 28 of 30 mutants are caught
(control 20 of 20), from ``make test``. Equivalence of the synthesized
and the final netlist with the RTL passes.

4 Open
======

Every ack input still carries 70 to 150 ps of hold buffers for the parity
adders' fast arcs, the largest term on these paths after the budget.
Lane 4's input stage still lies west of its pins. The whole sign-off run
was not made on this layout: it is made on the release rebuild that
follows.
