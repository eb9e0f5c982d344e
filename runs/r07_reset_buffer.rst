=========================
Run r07: held reset buffer
=========================

1 Cause
=======

On the database of run r06 the sign-off command still refused rst_n:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1205 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The buffer that the clock-tree stage inserted on rst_n was gone from the
database after the stage: timing repair removes buffers that no timing
check needs, and rst_n reaches only the synchronizer's asynchronous pins.

2 Fix
=====

The inserted buffer is marked dont_touch. After the clock-tree stage the
DEF shows ``rst_n`` driving only ``rst_n_buffer11983``, which drives the
synchronizer.

3 Result
========

The figures below are from ``make final`` with the fix, against r06.

==============================  ===============  ===============
Figure                          r06              r07
==============================  ===============  ===============
Detailed route, SS setup        +6.3 ps          +12.6 ps
Detailed route, SS hold         +35.4 ps         +15.8 ps
Detailed route, FF hold         +11.6 ps         +0.4 ps
Router violations               0                0
Cell area                       28,096 um2       28,120 um2
==============================  ===============  ===============

The FF hold figure moves by about 10 ps between these two runs, which differ
only by one buffer, so the router's own report is a weak guide to hold at
that corner. The sign-off command's slack and electrical groups on this
database are given below.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1239 s
   FAIL  slack        46 of 48 items passed, 1242 s
           fail hold/func/FF: -0.003786 ns (at least 0), ack_data[307] to u_ack_xbar.gen_lane[13].u_lane.in_parity[2]$_DFF_P_/D; 1 of 51633 endpoints miss
           fail hold/shift/FF: the same path
   figures: period_ns=0.8 setup_slack_ns=0.020315 hold_slack_ns=-0.003786

4 Open
======

The rst_n port now passes. One input path misses hold at FF by 3.8 ps in
sign-off, the same path as in r05, while the flow read +0.4 ps on it. It
stays open in signoff/pending; a hold buffer placed by a scripted ECO on
the routed database is the next step, and the cause of the difference
between the two readings of this path was not found.
