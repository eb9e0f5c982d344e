===================================
Run r03: first clock tree and route
===================================

1 Setup
=======

The netlist of the first timing fixes (98,495 cells, local reset copies,
parallel zero detect in the bank) went from placement through the clock
tree, global and detailed routing to a GDS. The clock tree is the tree
builder's, with SLVT buffers, the clock wires estimated on M5 and the SRAM
clock pins hung on the register tree through their own buffers.

2 Result
========

The flow's timing at each stage is given below, in ps.

==================================  ================  ==========  ==========  ==========
Stage                               SS setup WNS/TNS  SS hold     FF setup    FF hold
==================================  ================  ==========  ==========  ==========
after the tree, before repair       -136.6 / -24,937  -39.9       +56.9       -29.7
after repair at the tree            -89.1 / -14,488   +22.2       +77.9       +6.3
global route, after repair          -70.7 / -14,808   +20.3       +91.2       +7.3
detailed route, extracted           -39.8 / -7,707    +14.6       +112.6      +6.5
==================================  ================  ==========  ==========  ==========

The router ended with 0 violations and one global-route edge one track
over capacity, below the middle SRAM column. The project's clock check read
302.1 ps of insertion and 34.5 ps of skew on clk, and an SLVT share of
10.0%.

The sign-off command's slack, electrical, clocks and routing groups passed
on this database (``--only slack,electrical,clocks,routing``, 43.6 min):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 972 s
   PASS  slack        48 of 48 items passed, 976 s
   PASS  routing      5 of 5 items passed, 1151 s
   PASS  clocks       16 of 16 items passed, 2613 s
   figures: wire_length_um=9.5452e+05 period_ns=0.8 setup_slack_ns=0.024543 hold_slack_ns=0.00474

3 Diagnosis
===========

Sign-off met setup at +24.5 ps while the flow read -39.8 ps. Every failing
path of the flow ran from scan_en into the pclk registers: the flow's
constraints bound all clk-to-pclk paths by 800 ps, scan_en is an input on
clk, and after the tree its input delay takes about 300 ps of clock latency
from its reference pin. Sign-off's func mode holds scan_en at 0, so it never
sees the path.

4 Fix
=====

The flow's constraints bound scan_en to the pclk registers by one shift
period, since the enable only changes in shift mode. Run r04 shows the
flow's slack then agrees with sign-off's in sign.
