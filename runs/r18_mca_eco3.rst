===============================================================
Run r18: revision mca_eco3, metal only on mca_eco2's layout
===============================================================

1 What ran
==========

Run r18 is the runs that built, proved and tested revision ``mca_eco3``
(Korhogo-MCA specification, section 11.3) and the mutant run of the
latency run's new bound. The layout figures below come from ``make
mca_eco3-layout mca_eco3-changes`` in an empty build folder at eight
threads, on the sources of commit dcfb76a, whose layout inputs are those
of commit c34a7ca: the frozen design, ``mca_eco1`` and ``mca_eco2`` were
rebuilt first, with the flow figures of run r17, and the metal-only stage
then ran on ``mca_eco2``'s routed database. A build of the same stage in
an earlier build folder gave the same figures. The equivalence and bench
figures come from the commits named in their sections.

2 Spare budget
==============

The frozen layout holds one spare group in each bank tile, one in the
west band beside the register file and one beside the allocator
(specification, section 9). ``mca_eco1`` took ten spare flip-flops of the
bank tiles and 14 spare gates, and ``mca_eco2`` two spare gates. The
cones of ``mca_eco3`` fit the spares that were left, so the revision is
metal only and no shortfall is listed. The cones, the spare cells that
each takes and the routed length of each of its new nets are given below;
lengths are those of build/mca_eco3/route/net_lengths.rpt, written by
flow/net_lengths.py from the routed DEF.

===================  ============================================  ==========================================
Cone                 Spares taken (group: cells)                   New nets, routed length
===================  ============================================  ==========================================
core sample          bank 1: NAND2, AOI22, NOR2, NAND2 as          ``snapshot_n`` 131.9 um (3 pins),
(``clk``)            inverter, OAI22, BUFx2; bank 2: SDFHx1,       ``snapshot_far`` 56.1, ``armed_n`` 0.2,
                     BUFx2 on its output                           ``launch_n`` 1.3, ``sample`` 2.0,
                                                                   ``sample_n`` 0.7, ``snapshot_d`` 1.4
APB copy (``pclk``)  bank 6: NAND2, OAI22; bank 5: BUFx2; west     ``copy_west_n`` 115.8, ``copy_far`` 61.7,
                     band: SDFHx1, BUFx2 on its output             ``copy_d`` 58.8, ``copy_n`` 1.6
reserve enable       west band: NAND2, OAI22, SDFHx1, INVx2 on     ``enable_west`` 116.6, ``wdata1_n`` 69.3,
(``pclk``)           its output; bank 0: NOR2 as inverter          ``enable_d`` 2.3, ``enable_hold_n`` 1.8,
                                                                   ``enable_n`` 0.2
``apb_irq`` input    west band: NOR2, AOI22, NAND2 as inverter     ``irq_d`` 81.6, ``irq_n`` 0.8, ``both``
                                                                   0.6
``STATUS[3]`` read   bank 6: NOR2, BUFx2; bank 5: NOR2             ``status_hit_west`` 55.7, ``bit3_term``
                                                                   69.3, ``status_hit`` 0.3
``IRQ_ENABLE[1]``    bank 6: NAND2 as inverter, NOR2, AOI22 as     ``bit1_term`` 36.1, ``enable_hit`` 1.6
read                 NOR2
``ID`` bits 8 to 10  bank 5: NOR2 as inverter, NAND2               ``bit10_d`` 72.9, ``bit10_n`` 0.7
===================  ============================================  ==========================================

The new nets are named ``mca_eco3_`` and the name above. In all, 29 spare
cells are taken: 3 SDFHx1 and 26 gates. Nets of ``mca_eco2`` that gain a
pin were rerouted as well; the longest of them are ``net12442`` (the
``ID`` read term, 130.9 um), ``net11604`` (``apb_wdata[1]`` after its input
buffer, 121.6 um), ``net6749`` (the register file's core reset copy,
87.5 um), ``net8`` (the APB reset, 86.6 um) and ``_056572_`` (the old input
of ``apb_irq``, 80.6 um). Tie nets of the groups lose the pins that the
edit takes.

3 Layout
========

The stage (flow/eco_metal.tcl with eco/mca_eco3.spares.tcl) reads
``mca_eco2``'s routed database, moves only pins of spare cells and of
the cells named in the edit from the groups' tie nets to the nets of the
cones, destroys the wires of the touched nets and routes them again. The
instance report (build/mca_eco3/final/changes.rpt, flow/eco_report.py in
metal-only mode) compares every one of the start's 636,522 components,
fillers, tap cells and SRAM macros included:

==============================  =====
Change                          Count
==============================  =====
instances added                 0
instances removed               0
instances resized               0
instances moved                 0
nets rerouted                   57
clock nets rerouted             0
clock cells changed             0
==============================  =====

The router left 0 violations and 0 edges over capacity; 4 neighbouring
nets whose wires the router had moved were put back. The layers that
changed are M2 to M7 and V1 to V6; shapes added and removed by layer:

=====  =====  =======    =====  =====  =======
Layer  Added  Removed    Layer  Added  Removed
=====  =====  =======    =====  =====  =======
M2     238    173        V1     114    90
M3     269    108        V2     247    110
M4     257    69         V3     238    64
M5     332    70         V4     209    52
M6     106    24         V5     148    27
M7     26     8          V6     52     16
=====  =====  =======    =====  =====  =======

Timing by the flow's own report, before (``mca_eco2``'s routed database)
and after:

======================  ========  ========
Figure (ps)             Start     mca_eco3
======================  ========  ========
setup WNS, slow         +25.5     +17.1
hold WNS, slow          +40.4     +41.3
setup WNS, fast         +186.7    +186.7
hold WNS, fast          +9.7      +9.2
TNS, both corners       0         0
======================  ========  ========

The setup figure falls by 8.4 ps on the core sample's path: the compare
of the reserve reaches the spare OAI22 of the bank 1 group at about
860 ps, and the sample crosses 50 um to the bank 2 group's spare
flip-flop through a spare buffer. ``make mca_eco3-frozen-check`` passes
(the configuration has no except list and the layout lists no change).

4 What failed on the way
========================

* Dry runs of the edit. Sampling the compare that the handshake selects
  missed setup at the slow corner by 196.6 ps, since that compare
  arrives about 950 ps into the cycle; the idle compare is sampled
  instead (specification, section 11.3). Sampling into the allocator
  group's spare flip-flops, 90 um away on an earlier clock leaf, missed
  by 31 ps; the bank 2 group's flip-flop is used. Two further dry runs of
  the core sample's gates missed by 92 ps and 1.2 ps; their scripts were
  not kept, so no cause is given here beyond the committed edit, in which
  the snapshot load meets only the last gate of the sample.
* Slew. The new nets of over 100 um run through spare buffers and
  inverters of the groups on their way, as the table gives. After the
  stage, the flow's report of slew, capacitance and fanout violators
  (build/mca_eco3/route/electrical.rpt) lists none.
* Equivalence. ``make mca_eco3-equiv`` first ended with no answer (exit 2
  after 1,707 s): the checker found no relation between the registers,
  since the three new registers sit in spare flip-flops under the spares'
  names. The equivalence copy now names each listed spare flip-flop
  (eco/mca_eco3.registers) as the revision's synthesized netlist names its
  register; only instance names change. The routed netlist is then proven
  equal to the patched RTL in 18 s (exit 0, commit 84b18cf), and ``make
  mca_eco3-equiv-fault``, with one spare gate of the edit changed from
  NOR2 to NAND2, is found different (exit 1, 383 s).
* Bench time. The reserve-status recorder of the testbench first ran in
  a timed step after each rising clock edge, which made the simulator
  evaluate one more time step in every cycle. An earlier measurement,
  whose build options were not recorded, gave 46.6 s for the 12 runs
  together, where the specification's section 12.2 asks for under 40 s. The recorder now runs at the falling edge (commit
  a59a493). In the sign-off command's bench build (``make mca_eco3-test``,
  16 of 16 items passed) the 12 runs take 14.1 s of wall time together.
* Spoiled-copy builds. At -O1 one build of mca_eco3's bench took over 20
  minutes, in one 25 MB source file, so the spoiled copies are now built
  at -O0.

5 Mutants
=========

``signoff run signoff/mca.toml --only mutants`` on the sources of commit
fd574c8, with the round-robin bound of the latency run asserted on every
wait, caught 29 of 30 mutants and 20 of 20 in control logic. The mutant
"crossbar column pointer bit stuck at 1" is now caught. The survivor is
the gather's lane 0 grant pointer without reset, listed in signoff/pending
with the case that shows why no port can see it.

6 Tests
=======

On the sources of commit a59a493:

* ``make mca_eco3-test`` (``signoff run signoff/mca_eco3.toml --only
  lock,design,bench``): lock, design and bench pass, bench 16 of 16
  items, the 12 runs 14.1 s of wall time together, figures
  ``acks_per_bank_cycle`` 1.599, ``requests_per_cycle`` 1.0 and
  ``last_ack_latency_cycles`` 8.
* ``make mca_eco3-bench``: all 12 runs pass, 14.1 s of wall time together
  (build at -O1: 27 minutes). ``make mca_eco2-bench`` with the testbench of
  this commit: all 12 runs pass, 12.7 s together.
* ``make mca_eco3-bench-fault`` (commit f5a2d0d, spoiled copies at -O0):
  17 of 18 cases fail with the message that each names, as they must. The
  case ``bench_status_short_hidden`` is caught first by the APB agent's
  check of ``apb_irq`` against the sources that each ``STATUS`` read
  returns, not by the short-reserve check that it was made for; that
  check is implied by the other while reads stream back to back, and
  stays listed in signoff/pending. The whole target took 19 minutes for
  the first 16 cases and 3 minutes for the two added ones.
