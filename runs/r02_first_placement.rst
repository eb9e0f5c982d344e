========================
Run r02: first placement
========================

1 Setup
=======

The 10-bank netlist of run r01 was placed on the floorplan derived from
56% utilization (core 251.856 x 168.480 um, die 256.176 x 172.800 um),
with scan flops swapped in and 16 chains stitched by location. Timing is
at the slow corner with 5% OCV and 25 ps of uncertainty, on ideal clocks.

2 Result
========

The figures below are from ``make place`` on that netlist.

=====================  ==============
Figure                 Value
=====================  ==============
Setup WNS              -78.3 ps
Setup TNS              -7,614 ps
Hold WNS (ideal)       -10.1 ps
Utilization            0.595
Worst global cell      102% of capacity, none of the die over 100%
Run time               27 s
=====================  ==============

3 Paths and causes
==================

The worst endpoints group by cause:

* Bank advertisement to the allocator's bank choice
  (``free_valid`` to ``u_alloc.r1_index``, -78 ps): 11 gates after about
  160 um of wire.
* Response buffer heads and the gather's grant to the gather's output
  registers (-70 ps): a 10-way select decoded from a binary index, then
  the parity trees.
* Allocator's mask bus index to the bank's tag-state read
  (``u_alloc.mask_index`` to ``b0_state``, -51 ps): a 256-way read after
  the wire across the die.
* Synchronized core reset to the bank registers (-55 ps): the reset
  fanout tree ahead of the synchronous reset logic.
* Next-free encoder inside a bank (-36 ps) and the scrubber's age compare
  on the context SRAM's read data (-22 ps).
* scan_en to the scan enables (-23 ps): the flow timed the enable at
  800 ps. An earlier run at 16 banks showed this to be most of the TNS,
  with a 14,000-cell buffer tree.

4 Fixes that followed
=====================

The flow now times scan_en over one shift period. The RTL gives every unit
a local copy of the core reset, registers the banks' advertisements in the
allocator, sends mask-bus operations' indices ahead of the bus, precomputes
the response parity in the bank, and pipelines the next-free encoder and
the scrubber compare. Run r03 measures the result.
