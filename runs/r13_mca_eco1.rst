======================================
Run r13: mca_eco1 on the frozen layout
======================================

.. note::

   Later finding (run r15): this layout carried a fault of the cone step.
   ``m_respond`` of bank 9 kept the frozen cone, so a RETRY on a tag's
   last set bit would have completed the tag there. The figures below
   are this run's; run r15 gives those of the mended layouts.

1 Change
========

Revision ``mca_eco1`` lets a RETRY ack leave its bit set (Korhogo-MCA
specification, section 11.1). Its patch adds one flip-flop per bank,
``b0_retry``, loaded at B0, which masks the clear vector and the
completion of a RETRY operation, and sets ``ID.revision`` to 0x02. Run r13
ran ``make mca_eco1-layout mca_eco1-changes mca_eco1-stream`` on the
frozen routed database of commit 66ec29a (run r12's, rebuilt bit for bit
in the build folder of run r11), at eight threads.

2 Changed cones
===============

The cone step compared the start's routed netlist (124,753 cells) with
the revision's synthesized one (101,561 cells) by signatures under random
patterns, with registers, clock gates, SRAM outputs and ports matched by
name. Matching gates by structure was tried first and failed, because
resynthesis had changed about 42,000 of 100,000 gates. The step found 25
changed endpoints: the ten new ``b0_retry`` registers, ``m_state`` and
``tag_freed`` of five banks and two bits of ``apb_rdata`` (``ID``). It
patched 672 endpoints (the ``m_mask`` bits and the state of the other
banks) with 666 gates that join ``b0_retry`` into one net of each start
cone, copied 128 gates and 14 inverters, reused 13 spare gates and 10
spare flip-flops of the tiles, and removed 67 gates left without a load.
Each patch was proved by an SMT solver. The solver refused 13 patches
that the signatures had passed, and those cones were copied instead.

3 Result
========

The instance changes against the start are those of
build/mca_eco1/final/changes.rpt. The base is the start's 124,037 placed
standard cells, without SRAMs, tap cells and fillers.

==============================  ========
Change                          Count
==============================  ========
Instances added                 836
Instances removed               67
Instances resized               0
Instances moved                 0
Sum                             913
2% of the base                  2,481
Share of the base               0.74%
Spare flip-flops renamed        10
Nets rerouted                   1,492
Fillers removed / added         2,534 / 332
Clock cells changed             0
Clock nets rerouted             6, no pin changed
==============================  ========

The timing below is the flow's at each step of the revision's layout
stage.

==============================  ==============  =========  =========
Step                            Setup WNS (SS)  Hold (SS)  Hold (FF)
==============================  ==============  =========  =========
frozen start                    +25.6 ps        +40.5 ps   +15.0 ps
cones edited, before repair     -45.5 ps        +38.1 ps   +13.2 ps
after repair and routing        +24.9 ps        +40.4 ps   +15.0 ps
==============================  ==============  =========  =========

The detailed route has no violation and no overflow. The clock check
reads 343.4 ps of insertion and 32.8 ps of skew (SLVT 7.7%), the layout
and routed-layout checks pass, all 16 chains flush in the scan shift
simulation, and the hand-off views build and pass the hand-off check.

4 Failed or open
================

Equivalence of the routed netlist with the patched RTL was not proved:
two runs, with the revision's own synthesis hints and with the frozen
design's, ended with no answer (exit 2) after 2,028 s and 3,600 s, with
no relation found between the ``m_mask`` registers. The cone step's own
proofs cover each patched endpoint, and an endpoint whose signature
matched and that reads no new register is not proved by it. The router
rerouted six clock nets that the stage did not touch, without changing
their pins. The whole sign-off run on this layout follows in its own
record.
