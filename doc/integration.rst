=====================================
Korhogo-MCA chip integration notes
=====================================

1 Block
=======

Korhogo-MCA is delivered as one flat hardened block, ``mca``, with its own
abstract views. The die carries two instances, each serving 32 source
ports and all 64 egress ports. The two functional revisions ``mca_eco1``
and ``mca_eco2`` ship, each with its own views. Ports, protocols and
registers are specified in Korhogo-MCA interface, and the floorplan and
clocking in Korhogo-MCA specification.

Each instance has its own tag space, so a copy must carry which instance
stamped it, and each ack must return on the lanes of that instance.

2 Resets
========

Credits and tags cannot survive a reset on one side only. The ack senders,
the response receivers and the whole path from the ingress replicator to
the egress ports must therefore share ``rst_n`` with the block. Both
instances send copies to the same egress ports, so the two instances and
that path are reset together. A core reset discards every outstanding
completion, and ``rsp_valid`` may fall without a handshake (Korhogo-MCA
interface, section 10.1).

``presetn`` resets the register file alone and does not disturb traffic.
It may come from the chip's APB reset. Each reset must stay low for at
least four cycles of its own clock with that clock running, and both stay
high in shift mode.

3 Credits after reset
=====================

An ack sender holds zero credits after reset. It may send its first ack
only after the block's first credit pulse. Each lane gets eight pulses in
cycles r+4 to r+11, where r is the first cycle with ``rst_n`` high
(Korhogo-MCA interface, section 10.3), and then one pulse for each ack
taken out of the lane buffer, merged or dropped. ``req_ready`` is first
high in cycle r+4. A sender that keeps credits across a reset, or starts
with eight, overruns the lane buffer.

4 Clocks
========

The block has two asynchronous clocks and no clock mux of its own. The
sources are listed below.

=========  ===========  ===============================  ==========================================
Clock      Func period  Source                           Entry and tree
=========  ===========  ===============================  ==========================================
``clk``    800 ps       chip clock spine, the switch     west edge at the southwest corner on M6,
                        clock of the 320-bit flit bus    insertion within 380 ps, skew within 60 ps
                                                         (343.4 ps and 32.7 ps at the SS corner in
                                                         run r17, frozen design)
``pclk``   5 ns         chip APB clock, asynchronous     west edge on M4, own small tree
                        to ``clk``
=========  ===========  ===============================  ==========================================

In shift mode the chip drives both clock pins at 10 ns from its test clock.
The insertion delay of ``clk`` matches that of the ingress and egress
neighbors, whose port budgets count from the mean clock arrival. No timing
path joins ``clk`` and ``pclk``, because every crossing is synchronized
inside.

5 Scan
======

The block has full scan with 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``. Chains 0 to 14 are in the ``clk`` domain and chain 15 in
the ``pclk`` domain. ``scan_en`` is 1 in shift mode and 0 in func mode,
where it also keeps the clock gates' test enables low. The chain lengths
come from the stitched netlist of each revision. At 10 banks chains 0 to
14 hold 1,634 or 1,635 flip-flops each and chain 15 holds 244. The SRAM
macros and the 45 flip-flops with an asynchronous reset (the reset
synchronizers and the local copies of the core reset) are not on the
chains. In func mode the scan outputs carry no function.

6 Hand-off views
================

Each revision is handed off as the views below. ``make handoff`` builds
them into ``build/handoff`` from the last layout stage (``final``, or the
stage that ``HANDOFF_STAGE`` names), and ``make handoff-check`` holds them
to the netlist and the final layout. The views are listed below.

=========  ================================  ============================================================
View       Files                             Content
=========  ================================  ============================================================
GDS        ``mca.gds``                       layout with the kit's standard cells merged and the SRAM
                                             macros as black boxes, because the kit has no layout for them
netlist    ``mca.v``                         Verilog after routing, scan stitched, without taps and fillers
LEF        ``mca.lef``                       abstract of 269.136 by 181.44 um with 810 signal pins and
                                             the ``VDD`` and ``VSS`` pins on M9
Liberty    ``mca_SS.lib``, ``mca_TT.lib``,   timing model of the func mode at each corner
           ``mca_FF.lib``
SPEF       ``mca_SS.spef``,                  extracted parasitics of the routed block
           ``mca_TT.spef``, ``mca_FF.spef``
SDC        ``mca.sdc``                       func mode constraints in ps and fF, as written after the
                                             committed constraints are read
=========  ================================  ============================================================

The corners of the timing models are those of the kit's libraries, given
below.

======  =======  ===========  ============
Corner  Voltage  Temperature  Library name
======  =======  ===========  ============
SS      0.63 V   100 C        ``mca_SS``
TT      0.70 V   25 C         ``mca_TT``
FF      0.77 V   0 C          ``mca_FF``
======  =======  ===========  ============

Each model is written in a session with only its own corner's libraries
loaded, from constraints without driving cells on the inputs, so that the
chip's own drivers time the ports. The setup and hold tables carry the
block's derates (5%, and 10% on SRAM paths). The clock-to-output and clock
insertion arcs carry none, so the chip derates the ``mca`` cell as any
other. ``scan_en`` is held at 0, so the models hold no shift-mode timing,
and the shift mode's constraints stand in ``constraints/``. The SRAM
macros have typical views only, and every figure that rests on them is an
estimate. The chip's GDS must merge in the SRAM layouts in place of the
black boxes.

ASAP7 has one set of extraction rules, so the three SPEF files carry the
same RC. The SDC's port delays count from a register clock pin of the
final netlist near the mean clock arrival at the slow corner, so it serves
that netlist alone. The reasons for its exceptions stand in the committed
constraints.

The LEF blocks every layer in use over the whole die, so no chip wire
crosses the block and its parasitics stay valid. A chip grid of M8 and M9
stripes stops at the block's edge, so the M9 supply pins must be joined
from above through V9 and the Pad layer, at the feed points of section 8.
Its ``clk`` pin is written with USE SIGNAL.

7 Abstract pins
===============

The pins sit on the edges below. Their order along each edge is given in
Korhogo-MCA specification, section 6.4.

=====  =====  ===========================================================
Edge   Layer  Interfaces
=====  =====  ===========================================================
north  M5     ack lanes and credits, facing the egress side
south  M5     request, tag grant and response lanes
west   M4     APB, ``rst_n``, ``pclk``, ``presetn``
west   M6     ``clk``, at the southwest corner, facing the chip spine
west   M6     ``scan_en``, ``scan_in``, ``scan_out``
=====  =====  ===========================================================

Signals use M1 to M7 only. M8 and M9 over the block carry its power mesh,
so the chip routes no signal across it.

8 Power
=======

The supply pins ``VDD`` and ``VSS`` are the block's M9 stripes. The grid
is fed at 12 points per net, the crossings of a 6 by 4 grid over the core
with VDD and VSS alternating (Korhogo-MCA specification, section 7), and
the chip's bumps or upper grid connect at those points.

The block is to be signed off for a static IR drop of 3% on each rail from
those points inward, with 2 mW drawn by each of its 30 SRAM macros. The
sign-off analysis feeds each net at these points only and counts each
macro at its own power plus 2 mW (Korhogo-MCA specification, section 7).
The drops of the
levels add, so the chip's share from its bumps to the feed points comes on
top of the block's 3%. The chip's IR budget must be shared out between
the levels with the block's 3% as one part.

9 Neighbors
===========

An ack carries no generation, so the block cannot tell an ack of a tag's
earlier use from one of its current use. The protocol model assumes the
rules below, and each has a counterexample when it is broken (Korhogo-MCA
protocol models, sections 5 and 6). The chip must keep them:

* the egress side sends exactly one ack for each copy, because a repeated
  ack that arrives after the tag has been granted again clears a bit of
  the new use and can complete it early,
* software releases a destination only when its port is dead and the ack
  of that copy will never come, because a release can return the tag to
  the pool while a live ack is still on its way,
* the ack senders, the response receivers and the replicator share
  ``rst_n`` with the block (section 2), because an egress port that keeps
  a copy over a core reset acks it after the tag has been reused.

The neighbors must also keep these rules of Korhogo-MCA interface:

* an ack sender sends only while holding a credit (section 4.3),
* no ack names a tag that the block has freed and granted again, which
  counts from the handshake of the request that receives it (section 4.3),
* every txn_id in flight is unique (section 4.4),
* ``rsp_ready`` never depends on ``req_ready`` or ``grant_valid``
  (section 4.4),
* the replicator replaces a waiting request only under the rule of
  section 4.2, and never drops ``req_valid`` before the handshake.

10 Revisions
============

Four netlists of the block exist: the frozen design and the three later
revisions of Korhogo-MCA specification, section 11. Software tells them
apart by ``ID.revision`` at address 0x000, as listed below.

==============  ===============  ========================================================
Revision        ``ID.revision``  Change at the ports
==============  ===============  ========================================================
frozen design   0x01             none
``mca_eco1``    0x02             an ack with status RETRY leaves its bit set, and the
                                 egress port sends another ack later
``mca_eco2``    0x03             ``mca_eco1``, and the allocator withholds the last
                                 ``RESERVE`` free tags from requests with
                                 ``flush_ordered`` 0
``mca_eco3``    0x04             ``mca_eco2``, and ``apb_irq`` may also rise while the
                                 reserve is in force, once software sets
                                 ``IRQ_ENABLE[1]``
==============  ===============  ========================================================

``RESERVE`` is a read-write register at 0x038 in ``mca_eco2`` only. Its
bits 3:0 hold the count, which resets to 8 with ``presetn`` and reaches the
core through the configuration transfer, and the core's copy resets to 8
with ``rst_n``. A value of 0 turns the reserve off, and the block then
behaves as ``mca_eco1``. The earlier revisions leave 0x038 unmapped. The
rules of the request port within the reserve are those of Korhogo-MCA
interface, section 14. A replicator must therefore be able to replace a
waiting bulk request by a barrier (section 4.2 of that document).

``mca_eco3`` adds two register bits and no port (Korhogo-MCA interface,
section 15). ``STATUS[3]``, ``reserve``, reads 1 while the reserve of
``mca_eco2`` is in force, through the same snapshot as ``FREE_TAGS``.
``IRQ_ENABLE[1]`` is the reserve interrupt enable; it resets to 0 with
``presetn`` and keeps its value over a core reset. ``apb_irq`` is then high
while ``LOG_TAG.valid`` and ``IRQ_ENABLE[0]`` are 1, or while
``STATUS.reserve`` and ``IRQ_ENABLE[1]`` are 1. The reserve term is a
level, not a latched event: it falls by itself once a snapshot shows the
reserve ended, so the chip's interrupt controller must take ``apb_irq`` as
a level, and a handler tells the two sources apart by ``STATUS`` bits 2
and 3 (section 15.3 of that document). With ``IRQ_ENABLE[1]`` at 0, its
reset value, every port and register behaves as in ``mca_eco2`` apart from
``ID`` and ``STATUS[3]``, so software written for ``mca_eco2`` runs
unchanged. In the earlier revisions both bits read 0 and ``IRQ_ENABLE[1]``
ignores writes.

``mca_eco3`` is a base-layer change on ``mca_eco2``'s routed layout, like
the other revisions (specification, section 11.3). Its three new
flip-flops sit on existing clock leaves and scan chains.

The revisions change no pin, clock, reset, port budget or power feed
point. Each is an ECO on the routed layout before it, with the clock tree
unchanged, so the abstract pins, the outline, the clock insertion and the
power figures of sections 4, 6 to 8 hold for all three within the
figures of their run records. New flip-flops sit on existing clock leaves
and scan chains, so the chain lengths of section 5 change by at most the
new flip-flops of each revision, as its run record gives.

Each revision's views are built into a folder of its own by ``make
REV-handoff``, in ``build/REV/handoff`` for REV ``mca_eco1``, ``mca_eco2``
and ``mca_eco3``, with the same files as section 6, and ``make
REV-handoff-check`` holds them to the revision's netlist and layout.
``build/mca_eco3/handoff`` holds the views of ``mca_eco3``: its netlist,
Liberty, SPEF and SDC are its own, and the sign-off command's frozen check
holds its clock tree, ports, pins, pin order, outline and the placement of
``mca_eco2``'s cells against ``mca_eco2``'s routed layout. A chip takes the views of one
revision only: the netlist, GDS, LEF, Liberty, SPEF and SDC of different
folders do not mix. The Liberty models, SPEF and every figure on a path
through an SRAM rest on the macros' typical-only views and are estimates,
as for the frozen design.
