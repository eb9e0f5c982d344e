======================================
Run r14: mca_eco2 on mca_eco1's layout
======================================

.. note::

   Later finding (run r15): this layout carried a fault of the cone step.
   ``m_respond`` of bank 9 kept the frozen cone, so a RETRY on a tag's
   last set bit would have completed the tag there. The figures below
   are this run's; run r15 gives those of the mended layouts.

1 Change
========

Revision ``mca_eco2`` withholds the last ``RESERVE`` free tags from bulk
requests (Korhogo-MCA specification, section 11.2). Its patch, on top of
``mca_eco1``'s, adds the ``RESERVE`` register at 0x038 with its copy for
the configuration transfer (8 ``pclk`` flip-flops), the core's copy (4
``clk`` flip-flops), the reserve test that gates ``req_ready``, and
``ID.revision`` 0x03. Run r14 ran ``make mca_eco2-layout mca_eco2-changes
mca_eco2-stream`` on the routed database of run r13, at eight threads.

2 Changed cones
===============

The cone step found 17 changed endpoints: ``u_alloc.req_ready``, the 12
new registers, four bits of ``apb_rdata`` and ``apb_slverr``. It copied
103 gates and 10 inverters, needed no patch gate, reused the two spare
flip-flops of the register file's group and two spare gates, and removed
26 gates left without a load, ten of them gates that ``mca_eco1`` had
added.

3 Result
========

==============================  ========
Change                          Count
==============================  ========
Instances added                 121
Instances removed               26
Instances resized               0
Instances moved                 0
Sum                             149
2% of the base                  2,496
Share of the base               0.12%
Spare flip-flops renamed        2
Nets rerouted                   307
Fillers removed / added         519 / 149
Clock cells changed             0
Clock nets rerouted             6, each a leaf that took a new flip-flop
==============================  ========

==============================  ==============  =========  =========
Step                            Setup WNS (SS)  Hold (SS)  Hold (FF)
==============================  ==============  =========  =========
start (mca_eco1)                +24.9 ps        +40.4 ps   +15.0 ps
cones edited, before repair     -183.5 ps       +34.4 ps   +9.5 ps
after repair and routing        +25.0 ps        +40.4 ps   +9.3 ps
==============================  ==============  =========  =========

The new flip-flops sit on six existing leaves of their clocks. Chain 15
grew from 244 to 250 flip-flops and the core chains hold 1,634 to 1,637.
The clock check reads 343.4 ps of insertion and 32.8 ps of skew, the
layout and routed-layout checks pass, all 16 chains flush, and the
hand-off views build and pass the hand-off check.

4 Failed or open
================

The FF hold slack fell to +9.3 ps on the new logic, below the 10 ps that
the frozen design's hold ECO keeps, and the revision's repair does not
add that margin. Equivalence of the routed netlist with the patched RTL
was not run to an answer. No whole sign-off run was made on this layout.
