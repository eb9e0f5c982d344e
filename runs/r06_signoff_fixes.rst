============================================
Run r06: reset buffer and hold margin
============================================

1 Cause
=======

The first whole sign-off run (r05, on the database of r04) failed two
layout items that the flow's own reports had passed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1548 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   FAIL  slack        46 of 48 items passed, 1562 s
           fail hold/func/FF: -0.002484 ns (at least 0), ack_data[307] to u_ack_xbar.gen_lane[13].u_lane.in_parity[2]$_DFF_P_/D

rst_n reaches only the asynchronous pins of its synchronizer, which the
flow's port buffering leaves alone. The hold miss is on an ack input with
0 ps of minimum input delay, which the flow read at +0.2 ps with a margin of
10 ps after global routing.

2 Fix
=====

The clock-tree stage inserts a buffer on rst_n after the port buffers, and
the routing stage repairs hold with 20 ps of margin. The routing stage also
accepts a global route that leaves no edge full, in which case the router
writes no congestion report.

3 Result
========

The figures below are from ``make final`` with the build folder outside the
checkout (r06) and from the same targets on r04.

==============================  ===============  ===============
Figure                          r04              r06
==============================  ===============  ===============
Detailed route, SS setup        +17.6 ps         +6.3 ps
Detailed route, SS hold         +15.7 ps         +35.4 ps
Detailed route, FF hold         +0.2 ps          +11.6 ps
Global-route edges over         1                0
Router violations               0                0
clk insertion / skew            299.8 / 35.1 ps  299.2 / 35.4 ps
SLVT share                      5.7%             4.2%
Cell area                       27,872 um2       28,096 um2
==============================  ===============  ===============

The route check, clock check (with its failing case) and the equivalence of
the final netlist with the RTL passed on r06. The sign-off command's slack,
electrical and crossings groups were run on r06 afterwards; their lines are
in r05_signoff.rst.
