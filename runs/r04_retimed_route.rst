====================================
Run r04: retimed RTL through the GDS
====================================

1 Setup
=======

The RTL was retimed against the placed paths of run r02: the allocator
registers the banks' advertisements, a bank indexes mask-bus operations
from a local register and reads the tag-state row one stage ahead, the
response words carry their parity from the bank, the gather selects them
with one-hot grants, and the crossbar decodes banks one-hot. The netlist
has 104,656 cells and 24,786 flip-flops. The flow's constraints bound scan_en
to pclk by one shift period (run r03).

2 Result
========

The figures below are from ``make final`` and ``make clock-check`` on this
netlist.

==============================  ===============  ===============
Figure                          r03              r04
==============================  ===============  ===============
Placement setup WNS / TNS       not recorded     -38.9 / -252.5
Tree, after repair, SS setup    -89.1            +1.5
Global route, after repair      -70.7            +10.3
Detailed route, SS setup        -39.8            +17.6
Detailed route, SS hold         +14.6            +15.7
Detailed route, FF hold         +6.5             +0.2
Router violations               0                0
Global-route edges over         1                1
clk insertion / skew            302.1 / 34.5 ps  299.8 / 35.1 ps
SLVT share                      10.0%            5.7%
Cell area                       26,541 um2       27,872 um2
==============================  ===============  ===============

The core is 264.816 x 177.120 um (die 269.136 x 181.440 um) at 55.8%
utilization of synthesized area with scan flops and macros, and 59% after
the tree and repair. The stages took 2, 1, 3, 29, 52, 68 and 4 s from the
floorplan to the final database.

3 Not checked
=============

The one global-route edge over capacity stays: the router's per-layer
overflow is zero and the detailed route is clean, so the flow records the
edge and goes on. Hold at the fast corner has only 0.2 ps in the flow's own
report; the sign-off run r05 reads it on extracted parasitics.
