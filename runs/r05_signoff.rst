=================================
Run r05: first whole sign-off run
=================================

1 Setup
=======

``signoff run signoff/mca.toml -j 4 --record`` ran on the routed database
and GDS of run r04 (104,656 synthesized cells, 30 SRAMs), in both modes and
at the SS, TT and FF corners. The testbench files changed while the run was
reading them, because the fill run was being added.

2 Result
========

The check lines below are copied from the run's output as far as it had
come when this record was written; the checks still running then (drc,
coverage, mutants, goals, faults, record and levels) are not reported here,
and runs/signoff.csv was therefore not written by this run.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 69 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 116 s
   PASS  design       14 of 14 items passed, 132 s
   PASS  placement    4 of 4 items passed, 231 s
   FAIL  crossings    5 of 7 items passed, 390 s
   PASS  grid         7 of 7 items passed, 532 s
   PASS  lvs          7 of 7 items passed, 909 s
   PASS  equiv        6 of 6 items passed, 1432 s
   FAIL  electrical   12 of 13 items passed, 1548 s
   PASS  parasitics   3 of 3 items passed, 1555 s
   FAIL  slack        46 of 48 items passed, 1562 s
   PASS  corners      11 of 11 items passed, 1562 s
   PASS  rtl          7 of 7 items passed, 1628 s
   FAIL  bench        15 of 16 items passed, 1820 s
   PASS  macros       11 of 11 items passed, 2830 s
   PASS  power        4 of 4 items passed, 3266 s
   PASS  exceptions   3 of 3 items passed, 3756 s
   PASS  constrained  19 of 19 items passed, 3756 s
   PASS  clocks       16 of 16 items passed, 3757 s
   PASS  sdc          21 of 21 items passed, 3758 s
   PASS  ir           2 of 2 items passed, 4038 s
   PASS  routing      5 of 5 items passed, 4131 s
   PASS  gatesim      24 of 24 items passed, 4198 s

The failing items were:

.. code-block:: text

   fail unlisted/func: 2 crossings with no [[crossing]] entry: u_regs.regs_core_reset (clk) to u_regs.u_apb.u_core_reset_sync.stage[1] (pclk)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   fail hold/func/FF: -0.002484 ns (at least 0), ack_data[307] to u_ack_xbar.gen_lane[13].u_lane.in_parity[2]$_DFF_P_/D
   fail hold/shift/FF: -0.002484 ns (at least 0), the same path
   fail run/test=fill: core reset: tag was never logged

Static IR drop was 2.76% on VDD (19.3 mV worst) and 2.42% on VSS, with the
supplies fed over their 25 pin shapes on M9 and 2 mW for each SRAM.

3 Diagnosis and fixes
=====================

* Crossings: the local copy of the core reset now drives the register
  file's synchronizer, and the configuration still named the synchronizer
  itself. The entry names ``u_regs.regs_core_reset`` now, and the crossings
  group passed 7 of 7 on the database of run r06.
* rst_n and the FF hold miss: fixed in the flow (run r06).
* The fill run: the version that this run read checked the timeout log
  after about 30,000 cycles of traffic, with limit 1 and tick_shift 0, and
  the tag was not logged within 4,000 cycles. The committed fill run checks
  the log before the traffic (logged after 346 cycles) and passes with the
  other eleven runs. Why the tag was not logged after the traffic was not
  found, so the case stays open in signoff/pending as
  timeout_log_after_traffic. The cause was found after run r09: the probe
  left the ack agent's automatic acks on, so the tag completed and was
  freed. The fill run now checks the log after the traffic with them off.

4 Re-run on r06
===============

On the database of run r06 the sign-off command ran the groups that had
failed, ``--only slack,electrical,crossings -D layout=...``:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 222 s
   FAIL  electrical   12 of 13 items passed, 1205 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   PASS  slack        48 of 48 items passed, 1210 s
   figures: period_ns=0.8 setup_slack_ns=0.016473 hold_slack_ns=0.008913

The rst_n buffer of run r06 had been removed again by timing repair. Run
r07 holds it; see r07_reset_buffer.rst.
