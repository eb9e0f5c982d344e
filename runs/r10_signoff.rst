==========================================
Run r10: power grid and whole sign-off run
==========================================

1 Cause
=======

Fed at the specification's 12 feed points per net, the grid of run r08
dropped 9.79% on VDD and 7.67% on VSS. A solver of the same network,
written for the investigation and not kept, reproduced the 68.5 mV of
VDD and split it as below.

=============================================  ===============
Variant of the r08 grid, VDD                   Worst drop (mV)
=============================================  ===============
as signed off                                  68.5
M8, M9 and V8 nearly ideal                     21.1
fed along all M9 pins                          19.3
fed along all M9 pins, M5, M6, V4, V5 ideal    9.8
=============================================  ===============

About 47 mV lay in M8 and M9, which spread 34 mA from each feed point
over stripes that gave each net 15% of the layer. The rest lay at the mask
SRAMs, which draw 12.7 mA each (their Liberty power and the 2 mW of the
locked limits). Their current went from 44 M4 bars into two M5 straps and
then up to 10 um along the core M6 straps to the next M7 strap.

2 Fix
=====

M9 has 2 um stripes at 6 um, the widest that the kit's rules allow, and M8
narrow stripes at 0.04 um spacing, which give each net 46% of the layer.
The core M5 straps are 2.7 um apart, and every SRAM has its own M5, M6
and M7 straps up to M8. The feed points move onto the new M9 stripes.
On a layout with the old clock tree the sign-off IR check then read 2.53%
on VDD and 2.56% on VSS.

Run r10 is the first full rebuild from a clean build folder with the
clock trunk of run r09, the new grid and the hold ECO, and the whole
sign-off run was made on it with ``--record``.

3 Result
========

The flow's figures come from ``make final``, the clock figures from
``make clock-check`` and the rest from the whole sign-off run.

==============================  ===============  ===============
Figure                          r09              r10
==============================  ===============  ===============
Flow, SS setup                  +14.7 ps         +1.1 ps
Flow, FF hold                   +10.2 ps         +12.5 ps
Hold ECO buffers                0                1
clk insertion (SS)              337.9 ps         351.5 ps
clk skew (SS)                   39.4 ps          45.1 ps
Cell area                       28,121 um2       28,358 um2
Router violations               0                0
Global-route overflow           0                0
Sign-off setup                  n/a              +2.7 ps
Sign-off hold                   n/a              +11.9 ps
Static IR drop, VDD             9.79% (r08)      2.56%
Static IR drop, VSS             7.67% (r08)      2.38%
==============================  ===============  ===============

The whole run, ``signoff run signoff/mca.toml -j 4 --record`` from the
project's root with ``build`` on the r10 folder, took about 85 minutes and
ended as below. Its figures are in runs/signoff.csv.

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 444 s
   PASS  bench        16 of 16 items passed, 870 s
   PASS  lvs          7 of 7 items passed, 934 s
   PASS  equiv        6 of 6 items passed, 1064 s
   PASS  grid         7 of 7 items passed, 1078 s
   PASS  rtl          7 of 7 items passed, 1382 s
   PASS  electrical   13 of 13 items passed, 1637 s
   PASS  slack        48 of 48 items passed, 1642 s
   PASS  coverage     3 of 3 items passed, 1643 s
   PASS  ir           2 of 2 items passed, 2032 s
   PASS  clocks       16 of 16 items passed, 3624 s
   PASS  routing      5 of 5 items passed, 3759 s
   PASS  gatesim      24 of 24 items passed, 3924 s
   PASS  drc          3 of 3 items passed, 4404 s
   PASS  mutants      2 of 2 items passed, 4605 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mca: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The items behind the main figures read as follows.

.. code-block:: text

   slack     0.002661 ns (at least 0), ack_data[97] to u_ack_xbar.gen_lane[4].u_lane.in_parity[1]$_DFF_P_/D
   ir        drop/VDD 2.5637 % (at most 3), 17.9 mV at sram_clkbuf_28 (228.852, 121.23)
             drop/VSS 2.3769 % (at most 3), 16.6 mV at clk_tap_north_tiles_2 (178.848, 122.58)
   coverage  99.793 % of lines (at least 90), 963 of 965; 99.369 % of branches, 315 of 317
   mutants   90 % (at least 85), 27 of 30 caught; control 100 %, 20 of 20
   power     284 mW on the run test=workload, mode func, corner TT

The other lock, size, structure, design, placement, power, parasitics,
corners, macros, exceptions, constrained and sdc checks passed as well.
Not applicable were frozen and rebuilt (nothing listed), antenna (the kit
has no antenna rules), levels (no hardened block), faults (no project
fault listed) and record (the figures were written, not compared). The
DRC deck ran on 103 of the die's 513 windows, which is the command's own
sampling, and its notes count 59,519 markers in 16 rules that stock
blocks break too, which it does not judge.

4 Open
======

The flow's setup slack fell from +14.7 ps to +1.1 ps, on ack inputs into
the lane parity registers of the north strip, and the clock insertion rose
by 14 ps. The denser M5 straps and the SRAMs' own M6 and M7 straps take
routing tracks, but no run separated their effect from the run-to-run
spread of the clock tree and hold repair. Sign-off reads the same paths
with more slack than the flow.

The setup slack of 2.7 ps is thin, and a later change to the grid or the
tree can take it away. The project's own items stay in signoff/pending:
the cell count above the planned 80,000, two locked limits that misstate
the specification, three surviving mutants and an encoder path that no
port sees. No project fault is listed for the faults check.
