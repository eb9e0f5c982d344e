======================================
Run r09: placed clock trunk and H-tree
======================================

1 Cause
=======

Up to run r08 the tree builder made the whole ``clk`` tree from the clock
pin. It met the insertion and skew limits, but it was not the structure of
the Korhogo-MCA specification, section 8.2: a placed SLVT trunk to the
middle of the bank array, an H-tree to the tile and strip bands, and the
tree builder only below the taps.

2 Fix
=====

The clock-tree stage now places the trunk and the H-tree itself before the
tree builder runs. The bands and the middle of the array are found from
the SRAM positions, and each buffer goes to the row site nearest its aim.

.. code-block:: text

   clock trunk: 224.0 um, root buffer and 2 stages
   clock balance round 0: target 315.6 ps, 162 buffers
   clock balance round 1: target 315.6 ps, 43 buffers
   clock balance round 2: target 315.6 ps, 1 buffers

Three ways of building below the taps were tried at placement. Giving the
tree builder only the tap nets left the gated branches behind the
registers, with 132 ps of skew, and 79 ps when the gated nets were built
first. Letting it start from the clock ports and follow the held trunk
gave 52 to 54 ps. The builder does not balance one tap against another,
so a balancing step pads every branch that arrives a stage early. Counted
at 15 ps a buffer in four rounds, it added 744 buffers, took skew to
31.3 ps and setup to +5.5 ps. Counted at 24 ps in three rounds, it added
206 buffers and kept setup, which is the version kept.

3 Result
========

The figures below are from ``make final`` at 8 threads and ``make
clock-check`` on the final layout, against r08. The same scripts at 4
threads gave the same figures.

==============================  ===============  ===============
Figure                          r08              r09
==============================  ===============  ===============
clk insertion (SS)              300.5 ps         337.9 ps
clk skew (SS)                   36.8 ps          39.4 ps
SLVT share                      5.5%             5.6%
Flow, SS setup                  +12.6 ps         +14.7 ps
Flow, FF hold                   +10.5 ps         +10.2 ps
Hold ECO buffers                1                0
Router violations               0                0
Global-route overflow           0                0
Cell area                       28,120 um2       28,121 um2
==============================  ===============  ===============

4 Open
======

The router keeps 99% of the trunk and H-tree wire on M6 and M7, but no
setting binds those nets to the two layers. A branch can still arrive up
to one padding buffer early, which is most of the 39.4 ps of skew. The
limiting setup paths are ack inputs to the lane parity registers, whose
slack moved by 9 ps between two tries that differed only in padding.
