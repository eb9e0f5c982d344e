================================================
Run r12: clean rebuild, sign-off, netlist freeze
================================================

1 Purpose
=========

Run r12 rebuilds the base design from a clean checkout of commit 66ec29a,
with an empty build folder, and signs it off: ``make signoff
SIGNOFF_FLAGS=--record`` ran synthesis, every layout stage to the GDS, the
hand-off views, the whole sign-off run with ``--record``, and the
project's own checks. Commit 66ec29a carries the changes of run r11 (the
repair aim at global route and the encoder without its take-hit path).
The run took 103 minutes, of which the sign-off run at ``-j 4`` took 90.

2 Result
========

The flow repeated run r11 exactly. The final DEF and the synthesized
netlist of r11 and r12 have the same SHA-256 sums, because both ran at
eight threads. The sign-off run ended in SIGNOFF PASS.

.. code-block:: text

   PASS  size         2 of 2 items passed, 77 s
   PASS  design       14 of 14 items passed, 117 s
   PASS  structure    7 of 7 items passed, 141 s
   PASS  placement    4 of 4 items passed, 150 s
   PASS  crossings    7 of 7 items passed, 528 s
   PASS  equiv        6 of 6 items passed, 680 s
   PASS  lvs          7 of 7 items passed, 1073 s
   PASS  bench        16 of 16 items passed, 1598 s
   PASS  grid         7 of 7 items passed, 1857 s
   PASS  rtl          7 of 7 items passed, 1858 s
   PASS  parasitics   3 of 3 items passed, 2358 s
   PASS  electrical   13 of 13 items passed, 2359 s
   PASS  slack        48 of 48 items passed, 2368 s
   PASS  corners      11 of 11 items passed, 2368 s
   PASS  coverage     3 of 3 items passed, 2482 s
   PASS  power        4 of 4 items passed, 2829 s
   PASS  macros       11 of 11 items passed, 3211 s
   PASS  gatesim      24 of 24 items passed, 3821 s
   PASS  ir           2 of 2 items passed, 3923 s
   PASS  exceptions   3 of 3 items passed, 4766 s
   PASS  constrained  19 of 19 items passed, 4767 s
   PASS  clocks       16 of 16 items passed, 4767 s
   PASS  sdc          21 of 21 items passed, 4768 s
   PASS  routing      5 of 5 items passed, 4837 s
   PASS  drc          3 of 3 items passed, 5249 s
   PASS  mutants      2 of 2 items passed, 5418 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS mca: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The items behind the main figures read as follows.

.. code-block:: text

   slack     setup/func/SS 0.02805 ns, ack_data[49] to u_ack_xbar.gen_lane[2].u_lane.in_parity[0]$_DFF_P_/D
             hold/func/FF  0.014345 ns, u_gather.gen_lane[1].skid_data[38]$_DFF_P_/QN to gen_bank[0].u_bank.u_rspbuf.valid[5]$_DFF_P_/SI
   clocks    port_skew/func/SS/clk 0.01088 ns (at most 0.04); 0 of 1069 port registers over
   ir        drop/VDD 2.6377 % (at most 3), 18.5 mV; drop/VSS 2.4226 % (at most 3), 17 mV
   coverage  99.792 % of lines, 959 of 961; 99.365 % of branches, 313 of 315
   mutants   93.333 %, 28 of 30 caught; control 100 %, 20 of 20
   power     285.5 mW on the run test=workload, mode func, corner TT
   size      1.0272e+05 cells, buffers and ties aside
   goals     die_area_um2 48832 (at most 48833)

The own checks that ``make signoff`` runs after it all passed: the layout
check, the scan shift simulation of all 16 chains, the clock check
(insertion 343.4 ps, skew 32.7 ps, SLVT 7.7%), the routed-layout check,
the four-state reset check, the equivalence of the final netlist with the
RTL and the hand-off check. The figures are recorded in runs/signoff.csv.

==============================  ===============  ===============
Figure                          r10              r12
==============================  ===============  ===============
Synthesized cells (sign-off)    104,626          102,835
Sign-off setup (SS)             +2.7 ps          +28.1 ps
Sign-off hold (FF)              +11.9 ps         +14.3 ps
clk insertion / skew (SS)       351.5 / 45.1 ps  343.4 / 32.7 ps
Static IR drop, VDD / VSS       2.56% / 2.38%    2.64% / 2.42%
Power (TT, workload)            284.0 mW         285.5 mW
Mutants caught                  27 of 30         28 of 30
Wire length                     1,034,670 um     985,424 um
==============================  ===============  ===============

3 Netlist freeze
================

The netlist is frozen at commit 66ec29a. ``make synth`` gives the frozen
netlist (build/synth/mca.v) and ``make final`` the frozen routed database
(build/final/mca.odb, with mca.def, mca.v and mca.gds beside it), at eight
threads. Later commits leave the RTL, the constraints and every script of
these stages unchanged, so both rebuild to the same files, and the two
revisions start from that database.

4 Not checked
=============

The lock check was not applicable: the clean checkout stood outside the
project's folder, where the locked limits are not reachable, so it
compared nothing. In the project's folder the same locked files passed the
lock check of ``make test`` (run r11) and of the revisions' tests. No project fault is listed, so faults was not
applicable either, and the kit has no antenna rules. The DRC deck ran on
the command's own sample of windows.
