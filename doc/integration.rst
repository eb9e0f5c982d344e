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
the eight cycles from cycle r+3, where r is the first cycle with ``rst_n``
high (Korhogo-MCA interface, section 10.3), and then one pulse for each
ack taken out of the lane buffer or merged. A sender that keeps credits
across a reset, or starts with eight, overruns the lane buffer.

4 Clocks
========

The block has two asynchronous clocks and no clock mux of its own. The
sources are listed below.

=========  ===========  ===============================  ==========================================
Clock      Func period  Source                           Entry and tree
=========  ===========  ===============================  ==========================================
``clk``    800 ps       chip clock spine, the switch     west edge at the southwest corner on M6,
                        clock of the 320-bit flit bus    insertion within 380 ps, skew within 60 ps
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
come from the stitched netlist of each revision. The SRAM macros and the
four reset synchronizer flip-flops are not on the chains. In func mode the
scan outputs carry no function.

6 Hand-off views
================

Each revision is handed off with the views below, built by the project's
Makefile from its own checkout.

==================  =================================================================
View                Content
==================  =================================================================
GDS                 full layout with the standard cells and macros merged
LEF                 abstract with pins, M1 to M9 obstructions, supply pins on M9
Liberty             timing model for each corner: slow (SS, 0.63 V, 100 C), fast
                    (FF, 0.77 V, 25 C) and typical (TT, 0.70 V)
netlist             Verilog after routing, scan stitched
SPEF                extracted parasitics of the routed block
SDC                 one for each mode, func and shift
==================  =================================================================

The Liberty models are written from an SDC without driving cells on the
inputs, so the chip's own drivers time the ports. The SRAM macros have
typical timing views only, so every figure that rests on them is an
estimate.

7 Abstract pins
===============

The pins sit on the edges below. Their order along each edge is given in
Korhogo-MCA specification, section 6.4.

=====  =====  ===========================================================
Edge   Layer  Interfaces
=====  =====  ===========================================================
north  M5     ack lanes and credits, facing the egress side
south  M5     request, tag grant and response lanes
west   M4     APB, scan, ``rst_n``, ``pclk``, ``presetn``
west   M6     ``clk``, at the southwest corner, facing the chip spine
=====  =====  ===========================================================

Signals use M1 to M7 only. M8 and M9 over the block carry its power mesh,
so the chip routes no signal across it.

8 Power
=======

The supply pins ``VDD`` and ``VSS`` are the block's M9 stripes. The grid
is fed at 12 points per net, the crossings of a 6 by 4 grid over the core
with VDD and VSS alternating (Korhogo-MCA specification, section 7), and
the chip's bumps or upper grid connect at those points.

The block is signed off for a static IR drop of 3% on each rail from those
points inward, with 2 mW drawn by each of its 48 SRAM macros. The drops of
the levels add, so the chip's share from its bumps to the feed points comes
on top of the block's 3%. The chip's IR budget must be shared out between
the levels with the block's 3% as one part.

9 Neighbors
===========

The neighbors must keep these rules of Korhogo-MCA interface:

* an ack sender sends only while holding a credit (section 4.3),
* no ack names a tag that the block has freed and granted again
  (section 4.3),
* every txn_id in flight is unique (section 4.4),
* ``rsp_ready`` never depends on ``req_ready`` or ``grant_valid``
  (section 4.4),
* the replicator replaces a waiting request only under the rule of
  section 4.2, and never drops ``req_valid`` before the handshake.
