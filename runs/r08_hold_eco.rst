========================================
Run r08: hold ECO and stated feed points
========================================

1 Cause
=======

On the database of run r07 the sign-off command found one ack input
missing hold at FF, while the flow's own extraction read +0.4 ps on the
same path:

.. code-block:: text

   fail hold/func/FF: -0.003786 ns (at least 0), ack_data[307] to u_ack_xbar.gen_lane[13].u_lane.in_parity[2]$_DFF_P_/D

The capture clock reaches this flop 3.2 ps later in sign-off than in the
flow, and the data arrives 0.9 ps earlier. The flow's hold repair works on
global routes and cannot see a gap of that size after detailed routing.

2 Fix
=====

A new stage, eco, runs on the routed database. It extracts the design,
finds every end within 10 ps of missing hold at either corner, and puts a
``BUFx2`` on the input along the hold path that has the most setup slack.
The flop above also ends a setup path from ``ack_data[304]`` with 42.5 ps
of slack, so a buffer at its D pin took setup to +5.4 ps in a first try.
The buffer therefore went on the full adder input that only
``ack_data[307]`` drives, which had 153.9 ps of setup slack.

.. code-block:: text

   ECO round 1: u_ack_xbar.gen_lane[13].u_lane.in_parity[2]$_DFF_P_/D hold slack 0.4 ps, buffer at _135930_/A (setup slack 153.9 ps)

Only the new cell is placed, with every routed cell locked, and only its
two nets lose their wires before the incremental global route and the
detailed route. The resizer's own hold repair was tried first with the
same margin. It added 855 buffers elsewhere and left this end at +0.4 ps.

The run also gave the sign-off configuration the stated feed points of the
power grid (Korhogo-MCA specification, section 7) in place of feeding each
net along all its M9 pins.

3 Result
========

The flow's figures come from ``make final``, and the sign-off figures from
``signoff run signoff/mca.toml --only slack,electrical,ir`` on the final
database. The stages before eco give the same figures as in r07.

==============================  ===============  ===============
Figure                          r07              r08
==============================  ===============  ===============
Flow, SS setup                  +12.6 ps         +12.6 ps
Flow, SS hold                   +15.8 ps         +35.1 ps
Flow, FF hold                   +0.4 ps          +10.5 ps
Router violations               0                0
Sign-off setup                  +20.3 ps         +20.3 ps
Sign-off hold                   -3.8 ps          +7.2 ps
Sign-off electrical             13 of 13         13 of 13
Static IR drop, VDD             2.76% (r05)      9.79%
Static IR drop, VSS             2.42% (r05)      7.67%
==============================  ===============  ===============

The IR figures are not comparable. Those of r05 feed each net along its 25
M9 pin shapes, and those of r08 feed it at the 12 stated points.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1154 s
   FAIL  slack        48 of 50 items passed, 1158 s
           fail pending/hold/func/FF: nothing fails under the pending row mca:slack:hold/func/FF: remove the row
           fail pending/hold/shift/FF: nothing fails under the pending row mca:slack:hold/shift/FF: remove the row
   FAIL  ir           0 of 2 items passed, 2064 s
           fail drop/VDD: 9.7927 % (at most 3), 68.5 mV at gen_bank[0].u_bank.u_mask_ram1.u_macro (19.732, 70.464)
           fail drop/VSS: 7.6657 % (at most 3), 53.7 mV at gen_bank[5].u_bank.u_mask_ram1.u_macro (19.732, 139.92)
   figures: period_ns=0.8 setup_slack_ns=0.020315 hold_slack_ns=0.007228

4 Open
======

Both hold rows left the pending list. The IR drop at the stated feed
points is three times the limit. The grid below M9 already took about
19 mV of the 21 mV with the old feeding, so the stack and the mesh around
the feed points both need more metal. It stays open in signoff/pending.
The difference between the two extractions was not explained, only
covered by the 10 ps margin.
